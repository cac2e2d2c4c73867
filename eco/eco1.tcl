# paths that the change enters, reported before and after
set eco_watch {
  readout_ready u_readout.readout_taken*/D
  obs_valid u_obs_input.obs_count*/D
  axi_awaddr* u_control_regs.*/D
  axi_araddr* u_control_regs.axi_rdata*/D
}

proc eco_change {} {
  global block

  # signals at hand
  set write_address {}
  set read_address {}
  for {set bit 2} {$bit < 12} {incr bit} {
    dict set write_address $bit [eco_port_signal "axi_awaddr\[$bit\]"]
    dict set read_address $bit [eco_port_signal "axi_araddr\[$bit\]"]
  }
  set strobe {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend strobe [eco_port_signal "axi_wstrb\[$bit\]"]
  }
  set awvalid [eco_port_signal axi_awvalid]
  set wvalid [eco_port_signal axi_wvalid]
  set arvalid [eco_port_signal axi_arvalid]
  set write_ready_n [eco_pin_net [eco_find_inst {u_control_regs.write_ready$_SDFF_PP0_}] QN]
  set read_response_n [eco_pin_net [eco_find_inst {u_control_regs.read_response$_DFF_P_}] QN]
  set control_reset [eco_pin_net [eco_find_inst {u_control_reset_sync.reset_out_n$_DFF_PN0_}] QN]

  # write strobe with any byte enabled, out of control reset
  set any_strobe [eco_net eco_any_strobe]
  eco_cell OR4x1_ASAP7_75t_R eco_any_strobe_or [list A [lindex $strobe 0] B [lindex $strobe 1] C [lindex $strobe 2] \
    D [lindex $strobe 3] Y $any_strobe]
  set ready_out_of_reset [eco_net eco_write_ready]
  eco_cell NOR2x1_ASAP7_75t_R eco_write_ready_nor [list A $write_ready_n B $control_reset Y $ready_out_of_reset]
  set counter_write [eco_net eco_counter_write]
  eco_cell AND4x1_ASAP7_75t_R eco_counter_write_and [list A $awvalid B $wvalid C $ready_out_of_reset D $any_strobe \
    Y $counter_write]

  # write address decode: bits 11:6 zero for both counters, 5:2 0101 for OBS_COUNT and 1000 for FRAME_ERRORS
  set high_low [eco_net eco_write_address_high_low]
  eco_cell NOR3x1_ASAP7_75t_R eco_write_address_high_low_nor [list A [dict get $write_address 6] \
    B [dict get $write_address 7] C [dict get $write_address 8] Y $high_low]
  set high_high [eco_net eco_write_address_high_high]
  eco_cell NOR3x1_ASAP7_75t_R eco_write_address_high_high_nor [list A [dict get $write_address 9] \
    B [dict get $write_address 10] C [dict get $write_address 11] Y $high_high]
  set bits_5_3_low [eco_net eco_write_address_5_3]
  eco_cell NOR2x1_ASAP7_75t_R eco_write_address_5_3_nor [list A [dict get $write_address 5] \
    B [dict get $write_address 3] Y $bits_5_3_low]
  set low_obs [eco_net eco_write_address_obs]
  eco_cell AND3x1_ASAP7_75t_R eco_write_address_obs_and [list A [dict get $write_address 2] \
    B [dict get $write_address 4] C $bits_5_3_low Y $low_obs]
  set bits_4_2_low [eco_net eco_write_address_4_2]
  eco_cell NOR3x1_ASAP7_75t_R eco_write_address_4_2_nor [list A [dict get $write_address 4] \
    B [dict get $write_address 3] C [dict get $write_address 2] Y $bits_4_2_low]

  # clear registers
  set obs_count_clear_next [eco_net eco_obs_count_clear_next]
  eco_cell AND4x1_ASAP7_75t_R eco_obs_count_clear_and [list A $counter_write B $high_low C $high_high D $low_obs \
    Y $obs_count_clear_next]
  set frame_errors_clear_next [eco_net eco_frame_errors_clear_next]
  eco_cell AND5x1_ASAP7_75t_R eco_frame_errors_clear_and [list A $counter_write B $high_low C $high_high \
    D $bits_4_2_low E [dict get $write_address 5] Y $frame_errors_clear_next]
  global dbu
  lassign [[eco_find_inst {u_control_regs.write_ready$_SDFF_PP0_}] getLocation] ready_x ready_y
  set ahead [eco_nearest_register {u_control_regs.*} [expr {$ready_x / double($dbu)}] [expr {$ready_y / double($dbu)}]]
  set obs_count_clear [eco_scan_register SDFHx1_ASAP7_75t_R {u_control_regs.obs_count_clear$_SDFF_PP0_} \
    $obs_count_clear_next $ahead]
  set frame_errors_clear [eco_scan_register SDFHx1_ASAP7_75t_R {u_control_regs.frame_errors_clear$_SDFF_PP0_} \
    $frame_errors_clear_next {u_control_regs.obs_count_clear$_SDFF_PP0_}]

  # counters loaded with zero
  # Each bit's next state is ANDed with the clear register's output QN, which is low while the clear is set.
  set obs_count_keep [eco_pin_net $obs_count_clear QN]
  for {set bit 0} {$bit < 32} {incr bit} {
    eco_gate_pin "u_obs_input.obs_count\[$bit\]\$_DFFE_PP_" D AND2x2_ASAP7_75t_R eco_obs_count_clear_$bit \
      [list B $obs_count_keep]
  }
  set frame_errors_keep [eco_pin_net $frame_errors_clear QN]
  for {set bit 0} {$bit < 16} {incr bit} {
    eco_gate_pin "u_obs_input.frame_errors\[$bit\]\$_DFFE_PP_" D AND2x2_ASAP7_75t_R eco_frame_errors_clear_$bit \
      [list B $frame_errors_keep]
  }

  # REVISION reads 2
  # A read accepted at address 0x024 (bits 11:2 000001001) takes bit 0 of its data low and bit 1 high.
  set read_high_low [eco_net eco_read_address_high_low]
  eco_cell NOR3x1_ASAP7_75t_R eco_read_address_high_low_nor [list A [dict get $read_address 6] \
    B [dict get $read_address 7] C [dict get $read_address 8] Y $read_high_low]
  set read_high_high [eco_net eco_read_address_high_high]
  eco_cell NOR3x1_ASAP7_75t_R eco_read_address_high_high_nor [list A [dict get $read_address 9] \
    B [dict get $read_address 10] C [dict get $read_address 11] Y $read_high_high]
  set read_bits_4_3 [eco_net eco_read_address_4_3]
  eco_cell NOR2x1_ASAP7_75t_R eco_read_address_4_3_nor [list A [dict get $read_address 4] \
    B [dict get $read_address 3] Y $read_bits_4_3]
  set read_low [eco_net eco_read_revision_low]
  eco_cell AND5x1_ASAP7_75t_R eco_read_revision_low_and [list A $arvalid B $read_response_n C $read_bits_4_3 \
    D [dict get $read_address 2] E [dict get $read_address 5] Y $read_low]
  set read_revision_n [eco_net eco_read_revision_n]
  eco_cell NAND3x1_ASAP7_75t_R eco_read_revision_nand [list A $read_high_low B $read_high_high C $read_low \
    Y $read_revision_n]
  set read_revision [eco_net eco_read_revision]
  eco_cell NOR2x1_ASAP7_75t_R eco_read_revision_nor [list A $read_revision_n B $control_reset Y $read_revision]
  set read_other [eco_net eco_read_other]
  eco_cell INVx1_ASAP7_75t_R eco_read_other_inv [list A $read_revision Y $read_other]
  eco_gate_pin {u_control_regs.axi_rdata[0]$_DFFE_PP_} D AND2x2_ASAP7_75t_R eco_revision_bit_0 [list B $read_other]
  eco_gate_pin {u_control_regs.axi_rdata[1]$_DFFE_PP_} D OR2x2_ASAP7_75t_R eco_revision_bit_1 [list B $read_revision]
}

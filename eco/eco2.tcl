set dbu [$::block getDbUnitsPerMicron]
set used_spares [dict create]
set spare_log {}

# names as the netlist writes them, without the escapes that the database keeps before brackets
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  eco_touch $net
  return $net
}

# a spare is free while every input is on a tie cell and its output drives nothing
proc spare_free {inst} {
  if {[dict exists $::used_spares [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
      }
      continue
    }
    if {[[$term getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of a cell type to a point, taken for a purpose
proc take_spare {cell point purpose {accept {}}} {
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {![string match spare_c* [$inst getName]] || [[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
      continue
    }
    if {![spare_free $inst] || ($accept ne {} && ![{*}$accept $inst])} {
      continue
    }
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $cell spare for $purpose"
  }
  dict set ::used_spares [$best getName] 1
  $best setDoNotTouch 0
  foreach term [$best getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      [$term getNet] setDoNotTouch 0
    }
  }
  lappend ::spare_log [format "%-34s %-10s %-22s %6.1f um" $purpose $cell [$best getName] \
    [expr {$best_distance / double($::dbu)}]]
  return $best
}

# a spare gate wired as GATE PIN NET ... with its output on a new net
proc wire_spare {inst inputs output_pin output_name} {
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set output [new_net $output_name]
  eco_connect $inst $output_pin $output
  return $output
}

# a net of the same signal that stays below M6, for a pin that only taps it
# A net routed on M6 or M7 could not be routed again in metal alone, so the tap moves through the buffers that
# drive the net, or to the output of a buffer that it drives.
proc tap {net} {
  if {[wire_top_level $net] <= 5} {
    return $net
  }
  set candidates {}
  set back $net
  while 1 {
    set driver [$back getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set back [eco_pin_net [$driver getInst] A]
    lappend candidates $back
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      lappend candidates [eco_pin_net [$term getInst] Y]
    }
  }
  foreach candidate $candidates {
    if {[wire_top_level $candidate] <= 5} {
      puts "eco: [$net getName] runs above M5, tapped at [$candidate getName]"
      return $candidate
    }
  }
  error "eco: [$net getName] runs above M5 and has no buffered copy below it"
}

# the net that drives a clock pin, followed back through the tree's buffers to its root
proc clock_root {inst} {
  set net [eco_pin_net $inst CLK]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]] &&
        ![string match INV* [$master getName]]} {
      return [$net getName]
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    set net $input
  }
}

# combinational fan-in of a net as far as registers and ports: the set of their names
proc support {net {depth 0}} {
  if {[info exists ::support_of([$net getName])]} {
    return $::support_of([$net getName])
  }
  set sources {}
  if {[llength [$net getBTerms]]} {
    lappend sources PORT:[[lindex [$net getBTerms] 0] getName]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sources [plain_name $inst]
    } elseif {$depth < 40} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend sources {*}[support [$term getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set ::support_of([$net getName]) [lsort -unique $sources]
}

# the registers that a net reaches through combinational cells
proc reach {net {depth 0}} {
  set ends {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend ends [plain_name $inst]
      continue
    }
    if {$depth < 40} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[reach [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  lsort -unique $ends
}

# a net followed back through buffers and inverters: its first other driver's net and the number of inversions
proc signal_root {net} {
  set inversions 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [eco_pin_net [$driver getInst] A]
    } elseif {[string match INV* $master]} {
      set net [eco_pin_net [$driver getInst] A]
      incr inversions
    } else {
      break
    }
  }
  list [$net getName] $inversions
}

# what a net's fan-in holds: the counter, the reset and the clear, or the commit term alone
proc net_kind {net counter_names} {
  set sources [support $net]
  if {[llength [lmap source $sources {expr {$source in $counter_names ? $source : [continue]}}]]} {
    return count
  }
  if {[llength [lmap source $sources {expr {[string match *obs_count_clear* $source] || [string match core_reset_n* $source] ? $source : [continue]}}]]} {
    return clear
  }
  return commit
}

proc eco_change {} {
  global block

  # counter
  set counter {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set matches [lmap inst [$block getInsts] {
      expr {[string match "u_obs_input.obs_count\\\[$bit\\\]*" [plain_name $inst]] ? $inst : [continue]}
    }]
    if {[llength $matches] != 1} {
      error "eco: [llength $matches] registers for obs_count bit $bit"
    }
    lappend counter [lindex $matches 0]
  }
  set counter_names [lmap inst $counter {plain_name $inst}]
  set counter_point [mean_point [lmap inst $counter {inst_point $inst}]]

  # hold term
  # The counter keeps its value where the commit term, free of the counter, meets the term of the reset and
  # the clear in an AND gate; that gate's output is the hold term.
  set cone {}
  set pending [lmap inst $counter {eco_pin_net $inst D}]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    lappend cone [$driver getInst]
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
  set hold_gates {}
  foreach inst [lsort -unique $cone] {
    if {![string match AND2* [[$inst getMaster] getName]]} {
      continue
    }
    set kinds {}
    foreach pin {A B} {
      set sources [support [eco_pin_net $inst $pin]]
      set counts [llength [lmap source $sources {expr {$source in $counter_names ? $source : [continue]}}]]
      set clears [llength [lmap source $sources {expr {[string match *obs_count_clear* $source] ? $source : [continue]}}]]
      set resets [llength [lmap source $sources {expr {[string match core_reset_n* $source] ? $source : [continue]}}]]
      lappend kinds [expr {$counts ? "count" : ($clears && $resets && [llength $sources] == $clears + $resets ? "clear" :
        ($clears || $resets ? "mixed" : "commit"))}]
    }
    if {[lsort $kinds] eq {clear commit}} {
      lappend hold_gates [list $inst [expr {[lindex $kinds 0] eq "clear" ? "A" : "B"}]]
    }
  }
  if {[llength $hold_gates] != 1} {
    error "eco: [llength $hold_gates] AND gates join the commit term with the reset and clear"
  }
  lassign [lindex $hold_gates 0] hold_gate clear_pin
  set hold [eco_pin_net $hold_gate Y]
  set clear_term [tap [eco_pin_net $hold_gate $clear_pin]]
  foreach term [$hold getITerms] {
    if {[$term isInputSignal] && [lsearch -not -inline -all [reach [$term getNet]] u_obs_input.obs_count*] ne {}} {
      error "eco: the hold term reaches registers other than the counter"
    }
  }
  puts "eco: hold term [$hold getName] from [$hold_gate getName], reset and clear on its pin $clear_pin"

  # detect
  # Eight OR4 gates take four QN outputs each, the nearest four to their spare, two more OR4 and an OR2 join
  # them, and a spare register of the counter's clock holds the result, so that its QN is the full flag.
  set clock [clock_root [lindex $counter 0]]
  set register [take_spare SDFHx1 $counter_point "full flag register" [list apply {{clock inst} {
    set chain [eco_pin_net $inst QN]
    expr {[clock_root $inst] eq $clock && [llength [$chain getITerms]] == 2 && [wire_top_level $chain] <= 5}
  }} $clock]]
  set full [eco_pin_net $register QN]

  # gating
  # Two spare NORs take the hold term and the AND of the reset and clear term with the flag. One drives the buffer
  # of the inverted hold term alone, in place of the hold term's inverter, whose other loads move to that buffer's
  # output. The other drives the hold term's inverter, which then gives the gated hold term to every other load, so
  # that the hold term's AND gate drives two spare inputs and each spare drives one load on the worst path.
  set loads [lmap term [$hold getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set inverters [lmap term $loads {expr {[string match INV* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]}}]
  if {[llength $inverters] != 1} {
    error "eco: the hold term has [llength $inverters] inverters among its loads"
  }
  set inverter [lindex $inverters 0]
  set inverted [eco_pin_net $inverter Y]
  set plain [lmap term $loads {expr {[$term getInst] eq $inverter ? [continue] : $term}}]
  set inverted_loads [lmap term [$inverted getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set inverted_buffers [lmap term $inverted_loads {
    expr {[string match BUF* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]}
  }]
  if {[llength $inverted_buffers] != 1} {
    error "eco: the inverted hold term has [llength $inverted_buffers] buffers among its loads"
  }
  set inverted_buffer [lindex $inverted_buffers 0]
  set inverted_others [lmap term $inverted_loads {expr {[$term getInst] eq $inverted_buffer ? [continue] : $term}}]
  set to_buffer [take_spare NOR2x1 [mean_point [list [inst_point $hold_gate] [inst_point $inverted_buffer]]] \
    "gating, inverted hold"]
  set to_inverter [take_spare NOR2x1 [mean_point [list [inst_point $hold_gate] [inst_point $inverter]]] \
    "gating, hold through its inverter"]
  set spare [take_spare AND2x2 [mean_point [list [inst_point $hold_gate] [inst_point $to_buffer] [inst_point $to_inverter]]] \
    "gating, full and clear"]
  set full_hold [wire_spare $spare [list A $clear_term B $full] Y eco2_full_hold]

  set buffered [eco_pin_net $inverted_buffer Y]
  foreach term $inverted_others {
    eco_connect [$term getInst] [[$term getMTerm] getName] $buffered
  }
  eco_touch $inverted
  [$inverter findITerm Y] disconnect
  eco_connect $to_buffer A $hold
  eco_connect $to_buffer B $full_hold
  eco_connect $to_buffer Y $inverted
  set inverted_copy [wire_spare $to_inverter [list A $hold B $full_hold] Y eco2_inverted_hold]
  eco_connect $inverter A $inverted_copy
  set gated [new_net eco2_hold]
  foreach term $plain {
    eco_connect [$term getInst] [[$term getMTerm] getName] $gated
  }
  eco_connect $inverter Y $gated

  # other entries of the commit term
  # Synthesis may also take the commit term, not inverted, straight into a bit's increment term, as an AND with
  # the reset and clear term. Such a term is ANDed with the inverted flag after its gate, whose input wire may run
  # above M5.
  set commit_root [signal_root [eco_pin_net $hold_gate [expr {$clear_pin eq "A" ? "B" : "A"}]]]
  set not_full ""
  foreach inst [lsort -unique $cone] {
    if {$inst eq $hold_gate} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
    if {$output eq "" || $output eq "NULL" || [net_kind $output $counter_names] eq "commit"} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [net_kind [$term getNet] $counter_names] ne "commit"} {
        continue
      }
      lassign [signal_root [$term getNet]] root inversions
      if {$root ne [lindex $commit_root 0] || ($inversions - [lindex $commit_root 1]) % 2 == 0 ||
          ![string match AND* [[$inst getMaster] getName]]} {
        error "eco: the commit term enters [$inst getName]/[[$term getMTerm] getName] in a form that the change does not gate"
      }
      if {[lsearch -not -inline -all [reach $output] u_obs_input.obs_count*] ne {}} {
        error "eco: [$inst getName] reaches registers other than the counter"
      }
      if {$not_full eq ""} {
        set spare [take_spare INVx1 [inst_point $register] "gating, inverted flag"]
        set not_full [wire_spare $spare [list A $full] Y eco2_not_full]
      }
      set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set spare [take_spare AND2x2 [mean_point [concat [list [inst_point $inst]] [lmap load $loads {inst_point [$load getInst]}]]] \
        "gating, [plain_name $inst] term"]
      set gated [new_net eco2_term_[llength $::spare_log]]
      foreach load $loads {
        eco_connect [$load getInst] [[$load getMTerm] getName] $gated
      }
      eco_connect $spare A $output
      eco_connect $spare B $not_full
      eco_connect $spare Y $gated
      puts "eco: the commit term also enters [plain_name $inst]/[[$term getMTerm] getName], gated after it"
    }
  }

  set waiting $counter
  set first_level {}
  for {set gate 0} {$gate < 8} {incr gate} {
    set anchor [mean_point [lmap inst $waiting {inst_point $inst}]]
    set spare [take_spare OR4x1 $anchor "detect, bits [expr {$gate * 4}] up"]
    set spare_point [inst_point $spare]
    set by_distance [lsort -real -index 1 [lmap inst $waiting {
      lassign [inst_point $inst] x y
      list $inst [expr {abs($x - [lindex $spare_point 0]) + abs($y - [lindex $spare_point 1])}]
    }]]
    set bits [lmap entry [lrange $by_distance 0 3] {lindex $entry 0}]
    set waiting [lmap entry [lrange $by_distance 4 end] {lindex $entry 0}]
    set inputs {}
    foreach pin {A B C D} inst $bits {
      lappend inputs $pin [tap [eco_pin_net $inst QN]]
    }
    lappend first_level [list $spare [wire_spare $spare $inputs Y eco2_detect_$gate]]
  }
  set first_level [lsort -integer -index 0 [lmap entry $first_level {
    list [lindex [inst_point [lindex $entry 0]] 0] {*}$entry
  }]]
  set second_level {}
  foreach half {0 1} {
    set group [lrange $first_level [expr {$half * 4}] [expr {$half * 4 + 3}]]
    set spare [take_spare OR4x1 [mean_point [lmap entry $group {inst_point [lindex $entry 1]}]] "detect, half $half"]
    set inputs {}
    foreach pin {A B C D} entry $group {
      lappend inputs $pin [lindex $entry 2]
    }
    lappend second_level $spare [wire_spare $spare $inputs Y eco2_detect_half_$half]
  }
  lassign $second_level low low_net high high_net
  set spare [take_spare OR2x2 [mean_point [list [inst_point $low] [inst_point $high] [inst_point $register]]] "detect, all"]
  set any_zero [wire_spare $spare [list A $low_net B $high_net] Y eco2_count_not_full]
  eco_connect $register D $any_zero

  # REVISION
  # Bit 0 of the read data register also loads 1 for a read accepted at 0x024, address bits 11:2 at 0x009. Bits
  # 2 to 5 are taken behind the inverters that the read multiplexer has on them, whose nets stay below M6.
  set read_data [eco_find_inst [lindex [lmap inst [$block getInsts] {
    expr {[string match "u_control_regs.axi_rdata\\\[0\\\]*" [plain_name $inst]] ? [$inst getName] : [continue]}
  }] 0]]
  set address {}
  for {set bit 2} {$bit < 12} {incr bit} {
    set port [$block findBTerm "axi_araddr\[$bit\]"]
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set buffered [eco_pin_net $buffer Y]
    set inverted ""
    foreach term [$buffered getITerms] {
      if {[$term isInputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]} {
        set inverted [eco_pin_net [$term getInst] Y]
      }
    }
    dict set address $bit [list $buffered $inverted]
  }
  proc address_bit {address bit inverted} {
    set net [lindex [dict get $address $bit] $inverted]
    if {$net eq ""} {
      error "eco: address bit $bit has no inverter"
    }
    return [tap $net]
  }
  set valid [tap [eco_pin_net [[lindex [[[$block findBTerm axi_arvalid] getNet] getITerms] 0] getInst] Y]]
  set ready_port [[$block findBTerm axi_arready] getNet]
  set ready_buffer [[$ready_port getFirstOutput] getInst]
  set ready [tap [eco_pin_net $ready_buffer A]]
  set near [inst_point $read_data]
  set spare [take_spare OR4x1 $near "REVISION, bits 2 5 6 7"]
  set upper_low [wire_spare $spare [list A [address_bit $address 2 1] B [address_bit $address 5 1] \
    C [address_bit $address 6 0] D [address_bit $address 7 0]] Y eco2_address_low]
  set spare [take_spare OR4x1 $near "REVISION, bits 8 to 11"]
  set upper_high [wire_spare $spare [list A [address_bit $address 8 0] B [address_bit $address 9 0] \
    C [address_bit $address 10 0] D [address_bit $address 11 0]] Y eco2_address_high]
  set spare [take_spare NOR2x1 $near "REVISION, others low"]
  set others_low [wire_spare $spare [list A $upper_low B $upper_high] Y eco2_address_others]
  set spare [take_spare AND2x2 [mean_point [list [inst_point $read_data] [inst_point $ready_buffer]]] "REVISION, read taken"]
  set taken [wire_spare $spare [list A $valid B $ready] Y eco2_read_taken]
  set spare [take_spare AND4x1 $near "REVISION, read of 0x024"]
  set revision_read [wire_spare $spare [list A [address_bit $address 3 1] B [address_bit $address 4 1] C $others_low D $taken] \
    Y eco2_revision_read]

  # hold at FF
  # A read address with no delay outside reaches the read data register through the new gates 1 ps after its
  # hold time at FF, against about 20 ps through the old multiplexer, so the term passes two spare buffers.
  for {set stage 0} {$stage < 2} {incr stage} {
    set spare [take_spare BUFx2 $near "REVISION, hold delay $stage"]
    set revision_read [wire_spare $spare [list A $revision_read] Y eco2_revision_read_$stage]
  }
  set old_data [eco_pin_net $read_data D]
  set spare [take_spare OR2x2 $near "REVISION, bit 0"]
  set data [wire_spare $spare [list A $old_data B $revision_read] Y eco2_read_data_0]
  eco_connect $read_data D $data

  # the spares left free keep their tie nets from repair
  foreach net [$block getNets] {
    if {[string match spare_c*_low* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  set file [open $::eco_log/spares_used.rpt w]
  puts $file [join $::spare_log \n]
  close $file
  puts "eco: [llength $::spare_log] spares used\n[join $::spare_log \n]"
}

# outline
# The point engine (95.3 by 164.4 um) and the 2 by 2 tiles (102.8 by 77.2 um each) stand between strips
# for the top's own logic: 20 um on the west (observation input, pair scheduler, link drivers, control,
# clock and reset) and on the east (readout), and 4 um on the south and north (first and last map
# stages). Plain 10 um channels part the partitions. That gives a die of 360.8 by 172.5 um, 2.1:1.
set core_margin {0.54 0.54}
set core_sites 6662
set core_rows 635
set strip_west 20.0
set strip_south 4.0
set partition_channel 10.0

# partitions
set macro_masters {point_engine scatter_tile}
set macro_orient {u_point_engine R0 u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX}
set macro_channel 0
set macro_arrangement partitions
set row_halo {0.54 0.54}
set buffer_strip 0

# pins
# The map bus crosses the die over a 70 um span centred on the channel between the tile columns
# (228.0 to 238.0 um).
set pin_edges {
  left {obs_*}
  right {readout_*}
  bottom:0-60 {clk rst_n ctrl_rst_n scan_en test_mode scan_in* scan_out*}
  top:0-100 {ctrl_clk axi_*}
  bottom:198-268 {map_in*}
  top:198-268 {map_out*}
}
set pin_layers {M4 M5}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# M5 straps in the strips and channels take the rails up to a mesh of M8 and M9, which also joins the
# M5 supply pins of the partitions. The mesh steps down through M6 and M7 straps of their own: a stack
# from M5 straight to M8 takes the size of the crossing, which leaves an M6 piece taller than the 640 nm
# that the horizontal layer allows and V7 cuts outside M7. The M7 straps lie under the M9 straps, and both
# widths are odd multiples of the layers' 32 nm minimum. The cut pitches keep the vias of the upper layers
# apart.
set supply_layer M9
set straps {
  M5 0.12 0.072 2.88 1.0
  M6 0.288 5.112 10.8 1.0
  M7 0.544 2.656 10.8 2.528
  M8 1.6 1.6 10.8 2.0
  M9 1.6 1.6 10.8 2.0
}
set strap_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8 0.078} {M8 M9 0.114}}
set macro_connects {{M5 M6}}

# placement
set place_density 0.60
set scan_chains 4

# revisions laid out at 1.000 ns
set grade [expr {$::env(REVISION) in {1ghz eco2 lp}}]

# spare cells
# Only the revisions at 1.000 ns have spares: a cluster for every 200 registers of a module, and more wherever a cell
# would be farther than spare_reach from one.
set spares $grade
set spare_registers_per_cluster 200
set spare_reach 25.0
set unscanned_cells {DFFASRHQN*}

# clock tree and repair
# The top's registers are balanced against each partition's clock pin plus the latency that its view
# gives, and every clock net above the registers' own nets gets the double-spaced rule. The control
# registers sit behind the test clock mux in the north of the west strip and are reached about 300 ps
# before the core registers. The control clock is delayed to the core clock's mean arrival in steps of
# one BUFx2. As in the partitions, repair keeps 20 ps of setup and 10 ps of hold in hand.
set clock_buffers {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
}
# Every revision's tree is bounded to 20 ps of skew, and the top's own registers are then brought ahead on the tree's
# estimate (flow/register_lead.tcl), since the builder puts them at the partitions' latest register or after it. With
# the tiles of three entries the base's unbounded tree clocked tiles 0 and 2 53 ps before tiles 1 and 3 (every sink
# within 70.9 ps at SS against 55), and the final revision's bounded tree without a lead put the top's registers at up
# to 241.2 ps at FF against 240 (runs/rate.rst). The 900 MHz tops lead by 20 ps. The 1.0 GHz grade leads by 30: with
# the spares its registers came up to 13.8 ps over the plan's insertion delay at SS (runs/grade_1ghz.rst, the clock
# targets with spares, trials T9-1 to T9-8).
set cts_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -apply_ndr full \
  -max_skew 20]
# The ECO tops' trees came 35 ps (ECO 1) and 20 ps (ECO 2) after those of the final revision and the grade on the same
# partitions and floorplans, and the final revision's about 30 ps after its earlier layout once the top's ports took
# their handshakes through the reset gate (runs/last_beat_reset.rst): the builder gave the way to the partitions smaller
# buffers and hung the tiles' branch on a net that also runs to far top registers. Their buffers on the way to the
# partitions' pins are therefore sized for the earliest latest pin once the lead is made (flow/trunk_sizing.tcl), which
# brought ECO 2's latest pin from 247.4 to 219.3 ps on the tree's estimate.
set trunk_sizing [expr {$::env(REVISION) in {final eco1 eco2}}]
# The ECO tops take no lead: on their layouts of 8cdecba the lead fed their registers' subtrees from nets 148 and 203
# um away, which the estimate reads slow, so that routed they came up to 57 ps ahead of the partitions' registers
# (ECO 2's top's registers at 300 to 323 ps at SS on the flow's extraction, the partitions' at 356 to 386 ps). Without
# a lead, and with their way to the partitions sized, ECO 1's came to 344 to 367 ps and ECO 2's to 336 to 354 ps, beside
# the partitions' 331 to 367 ps.
set register_lead [expr {$::env(REVISION) in {eco1 eco2} ? 0.0 : $grade ? 30.0 : 20.0}]
set register_lead_tolerance 5.0
set lead_clock_ports {clk}
# The grade's clock gates are held in place while the tree is built: with the spares, the builder moved two of the
# readout's gates 70 to 86 um east of their registers, out of the spares' reach.
set keep_clock_gates $grade
set design_repair_options {}
set repair_after_hold 0
set clock_balance {ctrl_clk core_clk}
set balance_cell BUFx2_ASAP7_75t_R
set balance_step 10
# In the grade the control clock aims 20 ps before the core clock's mean on the estimate: the core tree's long wires
# come about 30 ps earlier once extracted and the control clock's chain of cells does not, so that on a routed trial
# the control registers came 40 ps after the top's core registers and 1.1 ps over their insertion delay at SS. One
# BUFx2 of the chain is 22.8 ps there. ECO 1's top, whose tree's way to the partitions is sized after the lead, aims
# the same: its chain ended 10.7 ps after the core clock's mean on the estimate, and its control registers came to
# 414.7 ps at SS against 410. So does the final revision's, whose control registers came to 422.7 ps at SS on its
# layout of 8cdecba (8cdecba's sign-off run), where the chain ended 11 ps after the core clock's mean on the estimate.
set balance_offset [expr {$grade || $::env(REVISION) in {final eco1} ? 20 : 0}]
set setup_margin 20
# The low-power revision repairs to 15 ps of setup after global routing, on estimated wires scaled to the
# extraction (wire_rc_scale, flow/rc.tcl), as its partitions do. With the grade's estimate and margins at the top, its
# partitions' pins came 10 ps later and every sink spread over 51.2 ps at FF against 45 (runs/lp.rst, P7).
set route_setup_margin [expr {$::env(REVISION) eq "lp" ? 15 : $setup_margin}]
if {$::env(REVISION) eq "lp"} {
  set wire_rc_scale {0.85 0.86}
}
set hold_margin 10

# routing and fill
set layer_adjustments {M2-M7 0.3}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# the 1.0 GHz grade's SLVT cells need fillers of their own flavour beside them
if {$grade} {
  lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# power recovery after routing
# In the low-power revision, cells off the late paths go to a higher Vt while the worst setup slack through each
# stays at this margin on the extracted wires, as repair keeps on the estimates. The batch is the number of cells
# tried between two timings of the whole design.
set recover_setup_margin 20
set recover_batch 500
# The top swaps no cell: its paths from the partitions are timed through the partitions' views, which read them up to
# 38 ps better than flat timing does, and the swaps left flat setup at -4.0 ps on P5 (runs/lp.rst).
set recover_cells 0

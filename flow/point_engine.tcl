# outline
# Sized for the final revision, whose weighting stage adds about 4,000 cells. The base revision's cells
# after the scan swap (5,035 um2) fill 47% of the area outside the three macros (4,668 um2), and the final
# revision's are to fill 56%. The height, 605 rows, is that of two tiles and the channel between them at
# the top, which leaves 1,744 sites across: 94.2 by 163.4 um.
set core_margin {0.54 0.54}
set core_sites 1744
set core_rows 605

# macros
# Three SRAMs in a column along the east edge in R0, so that their pins face west into the logic.
set macro_masters fakeram7_64x256
set macro_orient R0
set macro_channel 0
set macro_arrangement column
set row_halo {0.54 0.54}
set buffer_strip 4.0

# pins
set pin_edges {
  left {*}
}
set pin_layers {M4 M5}

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# power grid
# Vertical M5 straps, 0.12 um wide in pairs every 2.88 um, cross the rails and the SRAMs' horizontal M4
# supply stripes, and are the supply pins that the top joins from above.
set supply_layer M5
set straps {M5 0.12 0.072 2.88 1.0}
set strap_connects {{M1 M2} {M2 M5}}
set macro_connects {{M4 M5}}

# placement
set place_density 0.68
set scan_chains 4

# revisions laid out at 1.000 ns
set grade [expr {$::env(REVISION) in {1ghz lp}}]

# spare cells
# Only the revisions at 1.000 ns have spares: a cluster for every 400 registers of a module, and more wherever a cell
# would be farther than spare_reach from one.
set spares $grade
set spare_registers_per_cluster 400
set spare_reach 25.0
set unscanned_cells {}

# clock tree and repair
# As in the tile, the tree is built of LVT buffers, and repair keeps 20 ps of setup and 10 ps of hold in
# hand.
set clock_buffers {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
}
set cts_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -apply_ndr half]
# The final revision fills the outline to 56%, and its routed wires into the SRAMs' data inputs came out up to 4%
# above the slew limit that repair had met on the estimate, with a hold buffer on the same net. Repair keeps 20% of
# each slew limit in hand there (10% left one net over), and repairs again after the hold buffers.
set design_repair_options [dict get {base {} final {-slew_margin 20} 1ghz {-slew_margin 20} lp {-slew_margin 20}} $::env(REVISION)]
set repair_after_hold [dict get {base 0 final 1 1ghz 1 lp 1} $::env(REVISION)]
set clock_balance {}
set setup_margin 20
# The low-power revision repairs to 15 ps of setup after global routing, on estimated wires scaled to the
# extraction (wire_rc_scale, flow/rc.tcl), since its power is spent on margins that the sign-off does not need
# (plan, Power: flow timing against the sign-off's).
set route_setup_margin [expr {$::env(REVISION) eq "lp" ? 15 : $setup_margin}]
if {$::env(REVISION) eq "lp"} {
  set wire_rc_scale {0.85 0.86}
}
set hold_margin 10

# routing and fill
set layer_adjustments {M2-M5 0.3}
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
set recover_cells 1

# targets
set utilization_target {base 47 final 56 1ghz 56 lp 56}
set utilization_tolerance 2

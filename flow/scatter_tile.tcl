# outline
# The core holds the synthesized cells after the scan swap (3,042 um2) at 54% of the area outside the
# three macros (2,107 um2), in the 4:3 outline of the plan: 1,883 sites by 282 rows, 101.7 by 76.1 um.
set core_margin {0.54 0.54}
set core_sites 1883
set core_rows 282

# macros
# Three SRAMs in a row along the north edge in R0, pins on their west side. Each keeps a 3 um channel
# to its west without rows, where its pin wires turn south on M3 and M5. Cells in the channels doubled
# the overflow at their mouths in a trial route.
set macro_masters fakeram_256x64
set macro_orient R0
set macro_channel 3.0
set macro_arrangement row
set row_halo {3.0 0.54}
set buffer_strip 4.0

# pins
set pin_edges {
  left {link_* clk rst_n scan_en test_mode scan_in* scan_out*}
  right {rdo_* status_idle}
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
# Only the revisions at 1.000 ns have spares: a cluster for every 300 registers of a module, and more wherever a cell
# would be farther than spare_reach from one.
set spares $grade
set spare_registers_per_cluster 300
set spare_reach 25.0
set unscanned_cells {}

# clock tree and repair
# The tree is built of LVT buffers, which reach the registers about 45 ps sooner than the RVT ones that
# the builder would pick, and every picosecond of latency here is repeated at the top. Repair keeps 20 ps
# of setup in hand for the routed wires and 10 ps of hold, which flat timing at the top reads a few
# picoseconds worse than the tile alone.
set clock_buffers {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
}
set cts_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -apply_ndr half]
# The low-power tile bounds its tree to 20 ps of skew, since its gated lane branches otherwise come up to 18 ps after
# the registers' mean. The same bound added a level and 36 ps of latency to the grade's tree, which stays unbounded.
# Bounded, the tree drove a gated lane branch's 32 registers from one buffer, 65.8 ps of clock slew at TT against the
# sign-off's 60, so the low-power tile also limits the slew at the registers.
if {$::env(REVISION) eq "lp"} {
  lappend cts_options -max_skew 20 -max_sink_slew 50
}
# In the 1.0 GHz grade, whose spares moved the placement, the macro tree brought one SRAM's clock pin 46 ps after
# the registers (runs/grade_1ghz.rst), so each SRAM clock pin gets a buffer of its own (flow/macro_clock.tcl).
set macro_clock_balance $grade
# Once routed, the SRAM pins came 4 to 6 ps before the place that this estimate gives them among the registers, so
# they aim 5 ps after the registers' estimated mean.
set macro_clock_offset 5.0
set macro_clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The grade's tiles repair slew with 20% in hand, as the point engine's do: with the third operand entry the scan enable
# of the grade's tile reached 342 ps at SS at a clock gate's SE pin against 320 (release run of 7c8d670).
set design_repair_options [expr {$grade ? "-slew_margin 20" : ""}]
# At 1.000 ns the scan enable's nets are repaired as any other (flow/repair.tcl): with them held constant, the grade
# tile's readout gate saw 334.7 ps at its SE pin at SS in the sign-off, against 320.
set free_test_ports [expr {$grade ? {scan_en test_mode} : {}}]
set repair_after_hold 0
# In the low-power tile three SRAM write-data nets came out of the route stage at up to 379 ps of slew (320), after the
# hold buffers and legalization had lengthened their routes.
set repair_on_routes [expr {$::env(REVISION) eq "lp"}]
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
set utilization_target {base 54 final 54 1ghz 54 lp 54}
set utilization_tolerance 2

# setup repair of a stage
# Cells that LATE_VT_CELLS names (the 1.0 GHz grade's SLVT) stay barred in the first round. Where that round
# leaves the setup margin unmet, they are freed for a second round, which then reaches only the paths that
# LVT and RVT could not close, and barred again. Cells that the other patterns bar, such as the scan flops,
# stay barred in every flavour, and registers, latches and clock gates keep their Vt.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  set late [expr {[info exists ::env(LATE_VT_CELLS)] ? $::env(LATE_VT_CELLS) : {}}]
  if {[llength $late] == 0} {
    return
  }
  set worst [worst_slack -max]
  if {$worst >= $margin} {
    puts "repair: setup slack [format %.1f $worst] meets the margin without [join $late { }]"
    return
  }
  puts "repair: setup slack [format %.1f $worst] under the margin of $margin, second round with [join $late { }]"
  unset_dont_use $late
  set_dont_use [lmap pattern $::env(DONT_USE_CELLS) { expr {$pattern in $late ? [continue] : $pattern} }]
  set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin $margin
  set_dont_use $late
  puts "repair: setup slack [format %.1f [worst_slack -max]] after the second round"
}

# design repair with the test inputs free
# The constraints hold scan_en and test_mode by case analysis in both modes, so the timer gives the nets behind them no
# slew, while the sign-off reads slew at every pin. Where a level names free_test_ports, design repair sees those
# ports free in the func mode, and the case analysis is set again after it.
proc repair_design_free {options} {
  if {![info exists ::free_test_ports] || ![llength $::free_test_ports]} {
    repair_design {*}$options
    return
  }
  set_mode func
  unset_case_analysis [get_ports $::free_test_ports]
  repair_design {*}$options
  set_case_analysis 0 [get_ports $::free_test_ports]
}

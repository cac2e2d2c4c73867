# stage checks
# Each of these stops the stage: an endpoint or port without timing, a macro off its place, or a cell
# whose supply pins are not on the grid.
set block [ord::get_db_block]
set faults {}

with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  lappend faults "timing setup: $setup_report"
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
    set expected [expr {[llength $macro_orient] > 1 ? [dict get $macro_orient [$inst getName]] : $macro_orient}]
    if {[$inst getOrient] ne $expected} {
      lappend faults "macro [$inst getName] is in [$inst getOrient], not $expected"
    }
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend faults "supply pin [$term getName] is not connected"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}

if {[llength $faults]} {
  error "checks failed:\n[join $faults "\n"]"
}
puts "checks: clean"

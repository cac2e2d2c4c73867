source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The flavour is the suffix of the cell name: L, R or SL. Taps and fill are not counted.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL vt mix: [$inst getName] is a [$master getName], of no known flavour"
    exit 1
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > 25.0} {
  puts "FAIL vt mix: SLVT over 25% of the cells"
  exit 1
}
puts "PASS vt mix"

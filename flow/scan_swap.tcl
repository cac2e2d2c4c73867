# scan flop swap
# SDFH has the pins of DFFHQN plus SE and SI, and the same QN function while SE is low. The database only
# swaps masters of equal pin count, so each register is made again under its own name on the same nets.
# Every other sequential cell stops the run, since it would stay out of the chains, but for the kinds that
# the level leaves unscanned on purpose.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $cell] && ![$master isBlock] &&
      ![tcl::mathop::| 0 {*}[lmap pattern $unscanned_cells { string match $pattern $cell }]]} {
    error "scan swap: [$inst getName] is a $cell, which has no scan twin"
  }
}
puts "scan swap: $swapped registers"

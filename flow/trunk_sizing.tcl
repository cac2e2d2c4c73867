# the clock tree's way to the partitions sized for their pins

proc trunk_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 2 $pin }
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+) } $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "trunk sizing: no rising clock arrival at $pin"
}

set block [ord::get_db_block]
estimate_parasitics -placement

# the partitions' clock pins, the aim
set trunk_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend trunk_pins [$inst getName]/clk
  }
}
if {![llength $trunk_pins]} {
  error "trunk sizing: no partition clock pins"
}
# the latest of them, which sets the tree's latency
proc trunk_latest {} {
  global trunk_pins
  tcl::mathfunc::max {*}[lmap pin $trunk_pins { trunk_arrival $pin }]
}

# the buffers on the way from the clock port to each partition's pin
# Resizing them moves the partitions and the top's registers behind them alike. This runs after the register lead,
# whose earlier feeds load these nets.
set trunk {}
foreach pin $trunk_pins {
  set term [$block findITerm $pin]
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    if {$inst ni $trunk} {
      lappend trunk $inst
    }
    set term [$inst findITerm A]
  }
}
if {![llength $trunk]} {
  error "trunk sizing: no tree buffer drives a partition's clock pin"
}
set before [trunk_latest]
foreach round {1 2} {
  foreach inst $trunk {
    set best [list [trunk_latest] [[$inst getMaster] getName]]
    foreach cell $clock_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set latest [trunk_latest]
      if {$latest < [lindex $best 0] - 0.1} {
        set best [list $latest $cell]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
  }
}
puts [format "trunk sizing: %s; the partitions' latest pin %.1f -> %.1f ps" \
  [join [lmap inst $trunk { format "%s %s" [$inst getName] [[$inst getMaster] getName] }] ", "] $before [trunk_latest]]

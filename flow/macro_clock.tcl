# SRAM clock pins on buffers of their own, chosen by arrival

proc macro_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 2 $pin }
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+) } $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "macro clock: no rising clock arrival at $pin"
}

# whether a clock net is reached from the clock port through buffers alone, with no clock gate on the way
proc macro_clock_ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc macro_clock_point {x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The SRAMs' new clock nets are not in the timer's clock network, so the estimate gives them the signal wires'
# values, which made a 42 um wire up a channel 9 to 13 ps slower than extracted. While the SRAM buffers are chosen,
# signal wires therefore take the clock's M5 values as well.
set_wire_rc -signal -layer M5
estimate_parasitics -placement

# a register clock pin behind a tree buffer, through buffers and clock gates, or the buffer's own output
proc macro_clock_probe {inst} {
  set net [[$inst findITerm Y] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach term [$net getITerms] {
      set load [$term getInst]
      set master [$load getMaster]
      if {[$term isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        set output [[$load findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        return [$load getName]/[[$term getMTerm] getName]
      } else {
        set output [[$load findITerm Y] getNet]
      }
      if {$next eq "NULL"} {
        set next $output
      }
    }
    set net $next
  }
  return [$inst getName]/Y
}

# every tree buffer's arrival as built, at a register behind it
# The register's arrival takes in the slew that the buffer passes on, which its own output arrival leaves out: a
# buffer sized by its output alone put the leaves behind it 10 ps late.
set tree_arrivals {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set probe [macro_clock_probe $inst]
    dict set tree_arrivals [$inst getName] [list $probe [macro_clock_arrival $probe]]
  }
}

# the registers' mean arrival, the aim
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_clock_gate] || [[[$block findInst [get_full_name $instance]] getMaster] isBlock]} {
    continue
  }
  lappend register_arrivals [macro_clock_arrival $pin]
}
if {![llength $register_arrivals]} {
  error "macro clock: no register clock pins"
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set aim [expr {$mean + $macro_clock_offset}]
puts [format "macro clock: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, aim %.1f ps" [llength $register_arrivals] \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $mean $aim]

set macro_count 0
set macro_buffers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm clk]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "macro clock: [$inst getName] has no clock net"
  }
  set name [$inst getName]
  set before [macro_clock_arrival $name/clk]
  lassign [$term getAvgXY] ok px py
  set box [$inst getBBox]

  # the buffer's place: beside the pin across the channel where rows stand there, else below the channel's mouth
  set channel [expr {round($macro_channel * $dbu)}]
  set x [expr {[$box xMin] - $channel - round(1.0 * $dbu)}]
  set y [expr {$py - round(0.3 * $dbu)}]
  if {![macro_clock_point $x $y]} {
    set x [expr {[$box xMin] - $channel / 2}]
    set y [expr {[$box yMin] - round(([lindex $row_halo 1] + 0.3) * $dbu)}]
    if {![macro_clock_point $x $y]} {
      error "macro clock: no row beside or below the clock pin of $name"
    }
  }

  # candidate feeds: clock nets of the tree, near the place, early enough to leave a buffer and a wire
  set old_net [$term getNet]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $old_net} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [macro_clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival > $aim - 20.0 || $arrival < $aim - 160.0} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  # A net behind a clock gate would stop the SRAM's clock with the gate's registers, so it is never a feed.
  set candidates [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 23] {
    if {![macro_clock_ungated [lindex $candidate 1]]} {
      continue
    }
    set candidate
  }]
  if {![llength $candidates]} {
    error "macro clock: no ungated tree net to feed $name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] macro_clkbuf_$macro_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block macro_clknet_$macro_count]
  $output setSigType CLOCK
  $term disconnect
  $term connect $output
  [$buffer findITerm Y] connect $output

  set best {}
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    foreach cell $macro_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [macro_clock_arrival $name/clk]
      if {![llength $best] || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $arrival $net $cell]
      }
    }
  }
  lassign $best arrival net cell
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  puts [format "macro clock: %s clock pin %.1f -> %.1f ps (aim %.1f), %s fed from %s, at %.1f %.1f um" $name $before \
    $arrival $aim $cell [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend macro_buffers $buffer $name
  incr macro_count
}

# the macro tree's buffers that drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "macro clock: $macro_count SRAM clock pins on buffers of their own, $removed tree buffers removed"

# tree buffers whose load changed: a buffer that lost the macro tree or drives an SRAM's buffer now takes the size
# that brings the arrival behind it back nearest to the tree as built, so that the registers beside it keep theirs
estimate_parasitics -placement
set resized 0
foreach round {1 2} {
  dict for {name built} $tree_arrivals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $built probe before
    set now [macro_clock_arrival $probe]
    if {abs($now - $before) < 1.0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set best [list [expr {abs($now - $before)}] $master $now]
    foreach cell $clock_buffers {
      if {$cell eq $master} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [macro_clock_arrival $probe]
      if {abs($arrival - $before) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $before)}] $cell $arrival]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    if {[lindex $best 1] ne $master} {
      puts [format "macro clock: %s %s -> %s, %s %.1f -> %.1f ps (as built %.1f)" $name $master [lindex $best 1] \
        $probe $now [lindex $best 2] $before]
      incr resized
    }
  }
}
puts "macro clock: $resized tree buffers resized"

# the SRAM buffers sized again, since the resized tree buffers move their feeds
foreach {buffer name} $macro_buffers {
  set best {}
  foreach cell $macro_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set arrival [macro_clock_arrival $name/clk]
    if {![llength $best] || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $arrival $cell]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "macro clock: %s clock pin %.1f ps (aim %.1f)" [$inst getName] [macro_clock_arrival [$inst getName]/clk] $aim]
  }
}

# signal wires back to the flow's values
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer M5

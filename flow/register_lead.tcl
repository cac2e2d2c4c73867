# the top's own registers ahead of the partitions

proc lead_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc lead_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc lead_children {inst} {
  set output [lead_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  lmap term [lead_loads [$output getNet]] { $term getInst }
}

proc lead_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc lead_input {inst} {
  foreach pin {A CLK} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      return $term
    }
  }
  error "register lead: [$inst getName] has no clock input"
}

# whether a clock cell's subtree reaches a partition, and the clock pins of the registers that it reaches
proc lead_reach {inst} {
  global lead_memo
  set name [$inst getName]
  if {[info exists lead_memo($name)]} {
    return $lead_memo($name)
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [set lead_memo($name) {1 {}}]
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [set lead_memo($name) [list 0 [list $name/CLK]]]
  }
  set partition 0
  set pins {}
  foreach child [lead_children $inst] {
    lassign [lead_reach $child] p r
    set partition [expr {$partition || $p}]
    lappend pins {*}$r
  }
  return [set lead_memo($name) [list $partition $pins]]
}

proc lead_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 2 $pin }
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+) } $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "register lead: no rising clock arrival at $pin"
}

proc lead_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lead_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# a buffer out of the tree: its driver takes over its loads
proc lead_bypass {inst} {
  set input [[lead_input $inst] getNet]
  set output [[lead_output $inst] getNet]
  set loads [lead_loads $output]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $input
  }
}

source $::env(LAYOUT_TRIAL)
set block [ord::get_db_block]
array unset lead_memo
estimate_parasitics -placement

# subtrees that reach top registers and no partition
set roots {}
set queue {}
foreach port $lead_clock_ports {
  foreach load [lead_loads [[$block findBTerm $port] getNet]] {
    lappend queue [$load getInst]
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] && ![string match ICG* $master] &&
      !([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
    # not a cell of the clock tree (a cell that takes the clock as data)
    continue
  }
  lassign [lead_reach $inst] partition pins
  if {!$partition} {
    if {[llength $pins]} {
      lappend roots [$inst getName]
    }
    continue
  }
  lappend queue {*}[lead_children $inst]
}
set roots [lsort -unique $roots]
if {![llength $roots]} {
  error "register lead: no subtree of top registers"
}
set all_pins [lsort -unique [concat {*}[lmap root $roots {lindex [lead_reach [$block findInst $root]] 1}]]]

# the ungated nets of the tree: from the clock ports through the tree's buffers, not through gates
set lead_main_nets [dict create]
set queue {}
foreach port $lead_clock_ports {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $lead_main_nets [$net getName]]} {
    continue
  }
  dict set lead_main_nets [$net getName] 1
  foreach load [lead_loads $net] {
    set inst [$load getInst]
    if {[lead_is_buffer $inst]} {
      lappend queue [[lead_output $inst] getNet]
    }
  }
}

# a clock cell fed from an earlier ungated net of the tree: of the nets whose driver's output comes early enough for
# the lead, the nearest six are tried with each size of the tree's buffers, and the one that brings the cell's
# registers nearest the lead is kept; a cell behind a clock gate is not fed from elsewhere
proc lead_refeed {name} {
  global block lead_aim lead_taken lead_registers lead_refed
  set inst [$block findInst $name]
  set pins [lindex [lead_reach $inst] 1]
  set input [lead_input $inst]
  set old [$input getNet]
  # only a cell on an ungated net is fed from another: one behind a clock gate stays behind it
  if {![dict exists $::lead_main_nets [$old getName]]} {
    return {}
  }
  set arrival [lead_arrival $name/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach net [$block getNets] {
    if {![dict exists $::lead_main_nets [$net getName]] || $net eq $old} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set early [lead_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$early > $arrival - $lead_aim + 5.0 || $early < $arrival - $lead_aim - 60.0} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] [$net getName]]
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 5]
  if {![llength $candidates]} {
    return {}
  }
  set start [lead_mean $pins]
  set best {}
  set term_name [[$input getMTerm] getName]
  set master [[$inst getMaster] getName]
  set sizes [expr {[lead_is_buffer $inst] ? $::clock_buffers : [list $master]}]
  foreach candidate $candidates {
    set net [$block findNet [lindex $candidate 1]]
    set term [[$block findInst $name] findITerm $term_name]
    $term disconnect
    $term connect $net
    foreach size $sizes {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set shift [expr {[lead_mean $pins] - $start}]
      if {![llength $best] || abs($shift + $lead_aim) < abs([lindex $best 1] + $lead_aim)} {
        set best [list [$net getName] $shift $size]
      }
    }
  }
  lassign $best net_name shift size
  set term [[$block findInst $name] findITerm $term_name]
  $term disconnect
  $term connect [$block findNet $net_name]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  return [list [$old getName] $net_name $shift $pins $master $size]
}

proc lead_refeed_log {name result} {
  global lead_refed lead_registers
  lassign $result old net shift count master size
  puts [format "register lead: %d registers under %s (%s), fed from %s in place of %s, %.1f ps" [llength $count] $name $size $net \
    $old $shift]
  incr lead_refed
  lappend lead_registers {*}$count
}

# a subtree still more than the tolerance short of its lead gets one more round for the rest
proc lead_again {root_name aim shift depth} {
  global register_lead_tolerance
  if {abs($shift + $aim) > $register_lead_tolerance && $depth < 1} {
    puts [format "register lead: %s %.1f ps short, one more round" $root_name [expr {$aim + $shift}]]
    lead_subtree $root_name [expr {$aim + $shift}] [expr {$depth + 1}]
  }
}

# one subtree: the buffers on its trunk, from its root down to its first branching, that are each the only load of
# their driver are tried out of the tree; if none brings the subtree within register_lead_tolerance of the lead, the
# root fed from an earlier net is tried too, and the nearer of the two is kept. A clock gate passes its subtrees on.
proc lead_subtree {root_name {aim {}} {depth 0}} {
  global block register_lead register_lead_tolerance lead_taken lead_registers lead_aim
  if {$aim eq {}} {
    set aim $register_lead
  }
  set lead_aim $aim
  set root [$block findInst $root_name]
  set pins [lindex [lead_reach $root] 1]
  set master [[$root getMaster] getName]
  if {[string match ICG* $master]} {
    # a clock gate passes the clock on: the buffers behind it are taken for its registers, or, where it clocks
    # registers itself, the gate is fed earlier
    set children [lead_children $root]
    if {[llength [lmap child $children {expr {[lead_is_buffer $child] ? [continue] : $child}}]]} {
      set result [lead_refeed $root_name]
      if {![llength $result]} {
        error "register lead: no earlier net to feed the clock gate $root_name"
      }
      lead_refeed_log $root_name $result
      return
    }
    foreach child $children {
      lead_subtree [$child getName] $aim $depth
    }
    return
  }
  if {![lead_is_buffer $root]} {
    error "register lead: $root_name is taken as a subtree"
  }
  set candidates {}
  set cell $root
  while {[lead_is_buffer $cell] || [string match ICG* [[$cell getMaster] getName]]} {
    set children [lead_children $cell]
    if {[lead_is_buffer $cell] && [llength [lead_loads [[lead_input $cell] getNet]]] == 1} {
      lappend candidates [$cell getName]
    }
    if {[llength $children] != 1} {
      break
    }
    set cell [lindex $children 0]
  }
  set best {}
  if {[llength $candidates]} {
    set start [lead_mean $pins]
    foreach name $candidates {
      layout_trial_open
      lead_bypass [$block findInst $name]
      estimate_parasitics -placement
      set shift [expr {[lead_mean $pins] - $start}]
      layout_trial_undo
      if {![llength $best] || abs($shift + $aim) < abs([lindex $best 1] + $aim)} {
        set best [list $name $shift]
      }
    }
  }
  # a change is kept only if it brings the registers nearer the lead than they stand: a feed that loads a net already
  # led can move them away from it
  if {[llength $best] && abs([lindex $best 1] + $aim) >= abs($aim)} {
    set best {}
  }
  set within [expr {[llength $best] && abs([lindex $best 1] + $aim) <= $register_lead_tolerance}]
  set result {}
  if {!$within} {
    set result [lead_refeed $root_name]
  }
  if {[llength $result] && abs([lindex $result 2] + $aim) < abs($aim) &&
      (![llength $best] || abs([lindex $result 2] + $aim) < abs([lindex $best 1] + $aim))} {
    lead_refeed_log $root_name $result
    lead_again $root_name $aim [lindex $result 2] $depth
    return
  }
  if {[llength $result]} {
    set term [lead_input [$block findInst $root_name]]
    $term disconnect
    $term connect [$block findNet [lindex $result 0]]
    [$block findInst $root_name] swapMaster [[ord::get_db] findMaster [lindex $result 4]]
    estimate_parasitics -placement
    if {![llength $best]} {
      puts [format "register lead: %s fed from %s would move its registers %.1f ps, no nearer the lead of %.1f; kept as it was" \
        $root_name [lindex $result 1] [lindex $result 2] $aim]
    }
  }
  if {![llength $best]} {
    if {$depth > 0} {
      return
    }
    error "register lead: [llength $pins] registers under $root_name have no buffer to take out and no earlier net to take"
  }
  lassign $best name shift
  set master [[[$block findInst $name] getMaster] getName]
  lead_bypass [$block findInst $name]
  estimate_parasitics -placement
  puts [format "register lead: %d registers under %s, %s (%s) taken out of %d candidates, %.1f ps" [llength $pins] \
    $root_name $name $master [llength $candidates] $shift]
  incr lead_taken
  lappend lead_registers {*}$pins
  lead_again $root_name $aim $shift $depth
}

set before [lead_mean $all_pins]
set lead_taken 0
set lead_refed 0
set lead_registers {}
set groups [dict create]
foreach root $roots {
  set inst [$block findInst $root]
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups [[lead_input $inst] getNet] $root
  } else {
    lead_subtree $root
  }
}
# registers on a leaf net that also clocks a partition: a leaf buffer of their own, fed early, among them
set group_count 0
set lead_kept 0
dict for {net names} $groups {
  if {![dict exists $lead_main_nets [$net getName]]} {
    puts "register lead: [llength $names] registers on [$net getName], a gated net that also clocks a partition, keep their arrival"
    incr lead_kept [llength $names]
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] lead_clkbuf_$group_count]
  $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block lead_clknet_$group_count]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  foreach name $names {
    set term [[$block findInst $name] findITerm CLK]
    $term disconnect
    $term connect $output
  }
  array unset lead_memo lead_clkbuf_$group_count
  puts "register lead: [llength $names] registers on [$net getName], which also clocks a partition, on a leaf buffer of their own"
  set result [lead_refeed [$buffer getName]]
  if {![llength $result]} {
    error "register lead: no earlier net to feed the leaf buffer of the registers on [$net getName]"
  }
  lead_refeed_log [$buffer getName] $result
  incr group_count
}
set lead_registers [lsort -unique $lead_registers]
puts [format "register lead: %d buffers taken out and %d cells fed earlier for %d of %d registers, %d kept, their mean arrival %.1f -> %.1f ps" \
  $lead_taken $lead_refed [llength $lead_registers] [llength $all_pins] $lead_kept $before [lead_mean $all_pins]]
if {[llength $lead_registers] + $lead_kept < [llength $all_pins] || $lead_kept > 0.02 * [llength $all_pins]} {
  error "register lead: [llength $lead_registers] of [llength $all_pins] registers were brought ahead and $lead_kept kept"
}

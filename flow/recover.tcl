set ::clock_tree_built 1
set stage_input $::env(RESULTS)/route/route.odb
set typical_scene 1
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS)/recover

# extracted wires
# A change of Vt keeps every footprint and pin, so the wires and their extraction hold for the whole stage.
# Each re-timing reads the file again for every scene, which times the whole design anew.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/recover.spef

proc read_wires {} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::results/recover.spef
  }
}
read_wires

# Power is reported with the default activity, which serves for leakage and the Vt swap's share alone; the
# workload's power is measured on the whole hierarchy (make power-run).

# power and timing summaries
# Cells' power leaves out the SRAMs and partitions, which report_power counts as macros.
proc cell_power {scene} {
  with_output_to_variable report { report_power -scene $scene -digits 6 }
  regexp -line {^Total +(\S+) +(\S+) +(\S+)} $report -> internal switching leakage
  regexp -line {^Macro +(\S+) +(\S+) +(\S+)} $report -> macro_internal macro_switching macro_leakage
  list [expr {1e3 * ($internal - $macro_internal)}] [expr {1e3 * ($switching - $macro_switching)}] \
    [expr {1e6 * ($leakage - $macro_leakage)}]
}

proc limit_violators {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  lmap line [split $report \n] { expr {[string match *VIOLATED* $line] ? [lindex $line 0] : [continue]} }
}

proc summary {label} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-8s %-13s setup %8.2f %10.2f   hold %8.2f %10.2f" $label $name \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach scene {func_typical func_slow} {
    lassign [cell_power $scene] internal switching leakage
    lappend lines [format "%-8s %-13s cells internal %.4f mW, switching %.4f mW, leakage %.3f uW" \
      $label $scene $internal $switching $leakage]
  }
  lappend lines [format "%-8s limit violators %d" $label [llength [limit_violators]]]
  return $lines
}

# ends under the margins
# Endpoints that already miss a margin may keep their slack but lose none of it. Timing anew can move a slack
# by a few thousandths of a picosecond, so 0.01 ps is allowed.
proc ends_under {delay margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack $end]
    }
  }
  return $ends
}

proc losses {delay margin floor} {
  set failing {}
  dict for {name item} [ends_under $delay $margin] {
    lassign $item slack end
    if {![dict exists $floor $name] || $slack < [lindex [dict get $floor $name] 0] - 0.01} {
      lappend failing $end
    }
  }
  return $failing
}

set before [summary before]
puts [join $before \n]
set setup_floor [ends_under max $recover_setup_margin]
set hold_floor [ends_under min $hold_margin]
set limit_floor [limit_violators]
puts "recover: [dict size $setup_floor] endpoints under the setup margin and [dict size $hold_floor] under the hold margin"

# candidates
# Registers, latches and clock gates keep their Vt, and so do the clock tree, the spare cells, the hold buffers,
# ties, fillers and taps. Macros have no flavour.
set flavours {SL L R}
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]
      || [string match spare_* $name] || [regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  if {$clock || [get_property $cell is_clock_gate] || [get_property $cell is_sequential]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]]} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $cell
  }
}
# Cells in the cone of an input port keep their Vt: the flow's timer takes a port's reference register at its
# early arrival with pessimism removed, where the sign-off takes its late arrival, so input paths read up to
# 36 ps better here than at sign-off (plan, Flow timing against the sign-off's).
set input_cone {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -only_cells] {
  dict set input_cone [get_full_name $cell] 1
}
set candidates [lmap cell $candidates { expr {[dict exists $input_cone [get_full_name $cell]] ? [continue] : $cell} }]
if {!$recover_cells} {
  puts "recover: the level swaps no cell"
  set candidates {}
}
set candidates [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $candidates]
puts "recover: [llength $candidates] cells of lower Vt may change, [dict size $input_cone] cells in the inputs' cones kept"

# Vt swap in batches
# Cells go up one at a time, most setup slack first, each to the highest flavour that keeps the worst late
# slack through it at the margin. After each batch the whole design is timed again. Where an endpoint then
# misses a margin that it met, or misses it by more than before, or a pin breaks a limit, the batch's cells on
# those paths and nets go back.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc revert {cell} {
  upvar #0 batch batch
  set name [get_full_name $cell]
  replace_cell $cell [dict get $batch $name]
  dict unset batch $name
}

proc revert_on_paths {ends} {
  upvar #0 batch batch
  set reverted 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[dict exists $batch [get_full_name $cell]]} {
        revert $cell
        incr reverted
      }
    }
  }
  return $reverted
}

proc revert_on_nets {pins} {
  upvar #0 batch batch
  set reverted 0
  foreach name $pins {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pattern]
    }
    if {![llength $pin]} {
      continue
    }
    foreach cell [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $pin]]] {
      if {[dict exists $batch [get_full_name $cell]]} {
        revert $cell
        incr reverted
      }
    }
  }
  return $reverted
}

set done {}
set swaps {}
set round 0
set started [clock seconds]
while {1} {
  set open {}
  foreach cell $candidates {
    set name [get_full_name $cell]
    if {[dict exists $done $name]} {
      continue
    }
    set slack [cell_slack $cell]
    if {$slack < $recover_setup_margin} {
      dict set done $name 1
    } else {
      lappend open [list $cell $slack]
    }
  }
  if {![llength $open]} {
    break
  }
  incr round

  # lsort is stable, so cells of equal slack stay in name order
  set batch {}
  foreach item [lrange [lsort -real -decreasing -index 1 $open] 0 [expr {$recover_batch - 1}]] {
    set cell [lindex $item 0]
    set name [get_full_name $cell]
    dict set done $name 1
    regexp {^(.+_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> stem flavour
    set start [lsearch $flavours $flavour]
    for {set index [expr {[llength $flavours] - 1}]} {$index > $start} {incr index -1} {
      replace_cell $cell $stem[lindex $flavours $index]
      if {[cell_slack $cell] >= $recover_setup_margin} {
        dict set batch $name $stem$flavour
        break
      }
      replace_cell $cell $stem$flavour
    }
  }

  # whole design again
  set tried [llength [lrange $open 0 [expr {$recover_batch - 1}]]]
  set reverted 0
  for {set check 1} {1} {incr check} {
    read_wires
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set setup_losses [losses max $recover_setup_margin $setup_floor]
    set hold_losses [losses min $hold_margin $hold_floor]
    set violators [lmap pin [limit_violators] { expr {$pin in $limit_floor ? [continue] : $pin} }]
    puts [format "recover: batch %d check %d, setup %.4f, hold %.4f, %d setup and %d hold endpoints lost, %d new limit violators" \
      $round $check $setup $hold [llength $setup_losses] [llength $hold_losses] [llength $violators]]
    if {![llength $setup_losses] && ![llength $hold_losses] && ![llength $violators]} {
      break
    }
    if {![dict size $batch]} {
      error "recover: batch $round is taken back whole and the design still loses slack"
    }
    set count [revert_on_paths [concat $setup_losses $hold_losses]]
    incr count [revert_on_nets $violators]
    if {!$count || $check > 3} {
      foreach name [dict keys $batch] {
        revert [get_cells [string map {[ \\[ ] \\]} $name]]
        incr count
      }
    }
    incr reverted $count
  }
  dict for {name flavour} $batch {
    dict set swaps $name [list $flavour [get_property [get_cells [string map {[ \\[ ] \\]} $name]] ref_name]]
  }
  puts [format "recover: batch %d, %d cells tried, %d swapped, %d taken back, setup %.2f, hold %.2f, %d s" \
    $round $tried [dict size $batch] $reverted $setup $hold [expr {[clock seconds] - $started}]]
}

# swaps by kind
set kinds {}
dict for {name change} $swaps {
  lassign $change from to
  regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $from -> cell from_flavour
  regexp {_ASAP7_75t_(SL|L|R)$} $to -> to_flavour
  dict incr kinds [format "%-16s %s -> %s" $cell $from_flavour $to_flavour]
}
set file [open $results/swaps.rpt w]
dict for {name change} $swaps {
  puts $file "$name [join $change { }]"
}
close $file

set after [summary after]
set file [open $results/recover.rpt w]
puts $file "recover: [dict size $swaps] cells swapped in $round batches at a setup margin of $recover_setup_margin"
foreach kind [lsort [dict keys $kinds]] {
  puts $file [format "%6d %s" [dict get $kinds $kind] $kind]
}
puts $file [join [concat $before $after] \n]
close $file
puts [exec cat $results/recover.rpt]

write_db $results/recover.odb
write_def $results/recover.def

source scripts/flat_load.tcl

set targets_file scripts/clock_targets.tcl
if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
  set targets_file $::env(CLOCK_TARGETS)
}
source $targets_file

# triggering edge of each register
set source_edges {}
foreach clock $clocks {
  set name [get_name $clock]
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      dict lappend source_edges [get_full_name $pin] $name $edge
    }
  }
  set waveform [$clock waveform]
  set edge_time($name,^) [sta::time_sta_ui [lindex $waveform 0]]
  set edge_time($name,v) [sta::time_sta_ui [lindex $waveform 1]]
}

# latency of every sink
# The latency of a sink is midway between the early and late arrival of the clock edge that triggers it,
# less the time of that edge at the source. Clock gates pass the clock on and are not sinks.
set unclocked {}
set sinks 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  regexp {^(u_point_engine|u_tile[0-3])/} $name -> group
  incr sinks

  with_output_to_variable text { report_arrival -digits 3 $pin }
  set arrivals {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      dict set arrivals $clock $edge [list $rise_early $rise_late $fall_early $fall_late]
    } elseif {![regexp {^r \S+:\S+ f \S+:\S+$} $line]} {
      error "clock $mode $corner: unexpected arrival line at $name: $line"
    }
  }

  set reached 0
  foreach {clock edge} [expr {[dict exists $source_edges $name] ? [dict get $source_edges $name] : {}}] {
    if {![dict exists $arrivals $clock $edge]} {
      continue
    }
    set times [lmap value [dict get $arrivals $clock $edge] { expr {$value eq "---" ? "" : $value} }]
    lassign $times rise_early rise_late fall_early fall_late
    if {$rise_early ne "" && $fall_early ne ""} {
      error "clock $mode $corner: $clock reaches $name with both senses"
    }
    if {$rise_early ne ""} {
      set latency [expr {($rise_early + $rise_late) / 2.0 - $edge_time($clock,$edge)}]
    } elseif {$fall_early ne ""} {
      set latency [expr {($fall_early + $fall_late) / 2.0 - $edge_time($clock,$edge)}]
    } else {
      continue
    }
    lappend latencies($clock,$group) $latency
    lappend latencies($clock,all) $latency
    incr reached
  }
  if {!$reached} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  error "clock $mode $corner: [llength $unclocked] of $sinks register clock pins see no clock, among them [join [lrange $unclocked 0 4] {, }]"
}

# figures against the targets
set prefix $results/${mode}_$corner
set report [open $prefix.rpt w]
puts $report "clock insertion delay and skew, mode $mode, corner $corner, in ps"
puts $report "runs: [join [lsort -unique [lmap {instance spef} $parasitics { file dirname [file dirname $spef] }]] {, }]"
puts $report "targets: $targets_file"
puts $report ""
puts $report [format "%-9s %-15s %6s %8s %8s %8s %8s %9s %8s  %s" clock group sinks min max mean skew max_limit skew_limit result]
set failed {}
foreach clock [lmap clock $clocks {get_name $clock}] {
  foreach group {top u_point_engine u_tile0 u_tile1 u_tile2 u_tile3 all} {
    if {![info exists latencies($clock,$group)]} {
      continue
    }
    set values $latencies($clock,$group)
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$most - $least}]
    if {![dict exists $clock_targets $clock $group $corner latency] || ![dict exists $clock_targets $clock $group $corner skew]} {
      error "clock $mode $corner: no target for $clock $group at $corner in $targets_file"
    }
    set latency_limit [dict get $clock_targets $clock $group $corner latency]
    set skew_limit [dict get $clock_targets $clock $group $corner skew]
    set result PASS
    if {$most > $latency_limit || $skew > $skew_limit} {
      set result FAIL
      lappend failed "$clock $group"
    }
    puts $report [format "%-9s %-15s %6d %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f  %s" \
      $clock $group [llength $values] $least $most $mean $skew $latency_limit $skew_limit $result]
    puts [format "clock %s %s %s %s: %d sinks, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (limits %.1f and %.1f ps) %s" \
      $mode $corner $clock $group [llength $values] $least $most $mean $skew $latency_limit $skew_limit $result]
  }
}

# partition clock pins
# The arrival at a partition's clock pin is the part of its registers' latency that the top's tree adds.
puts $report ""
foreach {instance spef} [lrange $parasitics 2 end] {
  set found 0
  foreach pin [get_pins $instance/*] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split [string trim $text] \n] {
      if {[regexp {^\((\S+) \^\) r ([0-9.]+):([0-9.]+) } $line -> clock early late]} {
        set latency [expr {($early + $late) / 2.0 - $edge_time($clock,^)}]
        puts $report [format "%-9s %-21s arrival %8.1f" $clock [get_full_name $pin] $latency]
        puts [format "clock %s %s %s pin %s: arrival %.1f ps" $mode $corner $clock [get_full_name $pin] $latency]
        incr found
      }
    }
  }
  if {!$found} {
    error "clock $mode $corner: no clock arrives at a pin of $instance"
  }
}
close $report

if {[llength $failed]} {
  puts "FAIL clock $mode $corner: [join $failed {, }] over the limits"
  exit 1
}
puts "PASS clock $mode $corner"

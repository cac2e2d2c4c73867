set corner $::env(FLAT_CORNER)
set revision $::env(REVISION)
set results $::env(FLAT_RESULTS)
set scope [string map {. /} $::env(POWER_SCOPE)]
set start $::env(POWER_START)

proc finite {value} {
  expr {[string is double -strict $value] && $value == $value && abs($value) < 1e30}
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# libraries of the corner
set kit_libraries 0
foreach library $::env(FLAT_LIBS) {
  if {![file exists $library]} {
    error "power-run $corner: no library $library"
  }
  if {[regexp {_(SS|TT|FF)_nldm_} [file tail $library] -> library_corner]} {
    if {$library_corner ne $corner} {
      error "power-run $corner: $library is a view of the $library_corner corner"
    }
    incr kit_libraries
  }
}
if {!$kit_libraries} {
  error "power-run $corner: no cell library of the corner among [llength $::env(FLAT_LIBS)] libraries"
}

source scripts/flat_load.tcl

set runs {}
foreach level {bushlark_scu point_engine scatter_tile} {
  set run build/signoff/$level-$revision
  if {[info exists ::env(FLAT_RUN_$level)] && $::env(FLAT_RUN_$level) ne ""} {
    set run $::env(FLAT_RUN_$level)
  }
  lappend runs "$level $run"
}

# simulated window
# The window file holds the test, its period in ns, the window's first and last cycle, the simulated period
# and the window's bounds in ps.
set window_file $results/window.txt
if {![file exists $window_file]} {
  error "power-run $corner: no simulated window $window_file"
}
lassign [read_text $window_file] test period_ns first_cycle last_cycle period_ps window_from window_end
foreach value [list $first_cycle $last_cycle $period_ps $window_from $window_end] {
  if {![string is integer -strict $value]} {
    error "power-run $corner: unreadable window in $window_file"
  }
}
set cycles [expr {$last_cycle - $first_cycle}]
set saif $results/activity.saif
if {![file exists $saif]} {
  error "power-run $corner: no activity $saif"
}
set file [open $saif]
set header [read $file 4096]
close $file
if {![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns)\)} $header -> scale time_unit]
    || ![regexp {\(DURATION\s+([0-9]+)\)} $header -> duration]} {
  error "power-run $corner: $saif has no timescale or duration"
}
set tick_ps [expr {$scale * [dict get {fs 0.001 ps 1 ns 1000} $time_unit]}]
set duration_ps [expr {$duration * $tick_ps}]
if {abs($duration_ps - ($window_end - $window_from)) > 0.5 || abs($duration_ps - $cycles * $period_ps) > 0.5} {
  error "power-run $corner: $saif lasts $duration_ps ps, the window $cycles cycles of $period_ps ps"
}
puts "power-run window: $test at $period_ns ns, start state $start, cycles $first_cycle to $last_cycle ($cycles cycles of $period_ps ps)"

# activity
read_saif -scope $scope $saif
set seconds_per_unit [sta::time_ui_sta 1.0]
set cycle_seconds [expr {$period_ps * 1e-12}]
set clock_port [get_ports clk]
set clock_edges [expr {[lindex [get_property $clock_port activity] 0] * $cycle_seconds}]
if {![finite $clock_edges] || abs($clock_edges - 2.0) > 0.01} {
  error "power-run $corner: clk reads back $clock_edges transitions a simulated cycle, where 2 were simulated"
}
set clock ""
foreach candidate [all_clocks] {
  if {[lsearch -exact [lmap source [get_property $candidate sources] { get_full_name $source }] clk] >= 0} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  error "power-run $corner: no clock of the constraints comes from clk"
}
set sdc_period_ps [expr {[get_property $clock period] * $seconds_per_unit * 1e12}]
puts [format "power-run clock: %s from clk, %.1f ps in the constraints, %d ps simulated" [get_name $clock] $sdc_period_ps $period_ps]

# cells by group, Vt and level
# The clock tree is every clock gate and every buffer or inverter that drives a clock net. Repair cells are
# known by the names that repair gives them (scripts/cell_kinds.tcl).
set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaf_cells $cell
  }
}
set repair_names {^(hold|rebuffer|remap|split|clone|load_slew|max_length|max_cap|wire|input|output)[0-9]+$|^scan_en_buffer_}
set groups {clock registers combinational repair spares srams}
set group_title {
  clock "clock tree" registers registers combinational combinational repair "repair and hold cells"
  spares "spare cells" srams SRAMs
}
set info {}
set outputs {}
foreach cell $leaf_cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set level top
  set local $name
  regexp {^(u_point_engine|u_tile[0-3])/(.*)$} $name -> level local
  set vt ""
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt

  set cell_outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[string match fakeram* $master]} {
    set group srams
  } elseif {[get_property $cell is_clock_gate]} {
    set group clock
  } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [regexp $repair_names $local]} {
    set group repair
  } elseif {[regexp {^spare_c[0-9]+_} $local]} {
    set group spares
  } elseif {[get_property $cell is_sequential]} {
    set group registers
  } elseif {[regexp $repair_names $local]} {
    set group repair
  } else {
    set group combinational
  }
  if {[regexp {^spare_c[0-9]+_} $local] && $group ne "clock"} {
    set group spares
  }
  if {$group ne "srams" && $vt eq ""} {
    error "power-run $corner: $name is a $master, of no known Vt"
  }
  set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  dict set info $name [list $level $local $master $group $vt $buffer]
  dict set outputs $name $cell_outputs
}

# loads and drivers of every cell
# A load on a partition pin is followed to the cells inside.
set loads {}
set drivers {}
set clock_loads {}
foreach {name pins} $outputs {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set load_pins {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $load]]
        if {[llength $inner]} {
          foreach inner_load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
            if {![get_property $inner_load is_hierarchical]} {
              lappend load_pins $inner_load
            }
          }
        }
      } else {
        lappend load_pins $load
      }
    }
    foreach load $load_pins {
      set load_name [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]]
      dict lappend loads $name $load_name
      dict lappend drivers $load_name $name
      if {[get_property $load is_register_clock]} {
        dict set clock_loads $name 1
      }
    }
  }
}

# clock tree
# A buffer or inverter belongs to the tree where it drives a register's, clock gate's or SRAM's clock pin,
# or another cell of the tree.
set tree_names {^clkbuf_|^clkload[0-9]+$|_balance[0-9]+$|^macro_clkbuf_[0-9]+$|^lead_clkbuf_[0-9]+$}
set changed 1
while {$changed} {
  set changed 0
  foreach {name value} $info {
    lassign $value level local master group
    if {$group eq "clock"} {
      continue
    }
    if {![lindex $value 5]} {
      continue
    }
    set tree [expr {[dict exists $clock_loads $name] || [regexp $tree_names $local]}]
    foreach load [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] {
      if {[lindex [dict get $info $load] 3] eq "clock"} {
        set tree 1
      }
    }
    if {$tree} {
      dict set info $name [lreplace $value 3 3 clock]
      set changed 1
    }
  }
}
set named_clock 0
set unnamed_clock 0
foreach {name value} $info {
  lassign $value level local master group
  set by_name [regexp $tree_names $local]
  if {$group eq "clock" && !$by_name && ![string match ICG* $master]} {
    incr unnamed_clock
  } elseif {$group ne "clock" && $by_name} {
    incr named_clock
  }
}
puts "power-run clock tree: [llength [lsearch -all -index 3 [dict values $info] clock]] cells, $unnamed_clock of them without a tree builder's name, $named_clock cells with such a name outside it"

# units
# A cell that synthesis named after its RTL instance (u_map_pipe.state_q[3]$_DFF_P_) belongs to that
# instance, cut after its third module instance, with generate blocks and clock-gate wrappers below the
# last one dropped. Synthesis and repair leave most logic without such a name, so such a cell takes the
# unit that most of its loads have, and then that of its drivers. The tree builder's cells and the
# spares are units of their own at each level.
proc named_unit {local} {
  set parts [split $local .]
  if {[llength $parts] < 2} {
    return ""
  }
  set kept {}
  set instances 0
  foreach part [lrange $parts 0 end-1] {
    if {[regexp {^u_(icg|gate|cg)$|^u_[a-z_]*_gate$} $part]} {
      break
    }
    lappend kept $part
    if {[string match u_* $part]} {
      incr instances
      set cut [llength $kept]
      if {$instances == 3} {
        break
      }
    }
  }
  if {!$instances} {
    return [regsub {\[[0-9]+\]$} [lindex $parts 0] {}]
  }
  return [join [lrange $kept 0 $cut-1] .]
}

set unit {}
foreach {name value} $info {
  lassign $value level local master group
  set found ""
  if {$group eq "spares"} {
    set found "(spare cells)"
  } elseif {$group eq "clock" && [named_unit $local] eq ""} {
    set found "(clock tree)"
  } elseif {$group eq "srams"} {
    set found [lindex [split $local .] 0]
  } else {
    set found [named_unit $local]
  }
  if {$found ne ""} {
    dict set unit $name "$level/$found"
  }
}

proc spread {unit neighbours info} {
  set passes 0
  set changed 1
  while {$changed && $passes < 200} {
    set changed 0
    incr passes
    foreach {name value} $info {
      if {[dict exists $unit $name] || ![dict exists $neighbours $name]} {
        continue
      }
      set votes {}
      foreach other [dict get $neighbours $name] {
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
      if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set unit $name $best
        set changed 1
      }
    }
  }
  return $unit
}
set named [dict size $unit]
set unit [spread $unit $loads $info]
set by_loads [expr {[dict size $unit] - $named}]
set unit [spread $unit $drivers $info]
set by_drivers [expr {[dict size $unit] - $named - $by_loads}]
set unplaced 0
foreach {name value} $info {
  if {![dict exists $unit $name]} {
    dict set unit $name "[lindex $value 0]/(unattributed)"
    incr unplaced
  }
}
puts "power-run units: $named cells by name, $by_loads by their loads, $by_drivers by their drivers, $unplaced in none"

# annotation
# Every pin of a cell and every port should take its activity from the simulation. The power engine
# gives the pins of an ungated clock net their clock's activity in place of the file's, so for those
# pins the file's toggles are read here and must match the clock's within 1%. The rest is listed with
# its kind, and more than 5% of them fails the run.
set pins 0
set annotated 0
set clock_pins {}
set other {}
set pin_names {}
foreach cell $leaf_cells {
  set group [lindex [dict get $info [string map {\\ {}} [get_full_name $cell]]] 3]
  foreach pin [get_pins -of_objects $cell] {
    incr pins
    dict set pin_names [string map {\\ {}} [get_full_name $pin]] 1
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      set name [string map {\\ {}} [get_full_name $pin]]
      set slash [string last / $name]
      dict lappend clock_pins [string range $name 0 $slash-1] [list [string range $name $slash+1 end] $density $group]
    } else {
      lappend other [list [get_full_name $pin] "$group [get_property $pin direction] ($origin)"]
    }
  }
}
foreach port [get_ports *] {
  incr pins
  dict set pin_names [get_full_name $port] 1
  lassign [get_property $port activity] density duty origin
  if {$origin eq "saif"} {
    incr annotated
  } elseif {$origin eq "clock"} {
    dict lappend clock_pins "" [list [get_full_name $port] $density port]
  } else {
    lappend other [list [get_full_name $port] "port [get_property $port direction] ($origin)"]
  }
}

# Pins that were unknown for part of the window are counted too, since their toggles fall short.
set scope_depth [llength [split $scope /]]
set simulated {}
set unknown 0
set unknown_share 0.0
set unknown_examples {}
set file [open $saif]
set stack {}
while {[gets $file line] >= 0} {
  if {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
    lappend stack [string map {\\ {}} $instance]
  } elseif {$line eq "(NET"} {
    lappend stack ""
  } elseif {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
  } elseif {[lindex $stack end] eq "" && [llength $stack] > $scope_depth
            && [regexp {^\((\S+) .*\(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> net unknown_time toggles]} {
    set path [join [lrange $stack $scope_depth end-1] /]
    set net [string map {\\ {}} $net]
    set name [expr {$path eq "" ? $net : "$path/$net"}]
    if {$unknown_time > 0 && [dict exists $pin_names $name]} {
      incr unknown
      set unknown_share [expr {$unknown_share + $unknown_time * $tick_ps / $duration_ps}]
      if {[llength $unknown_examples] < 5} {
        lappend unknown_examples $name
      }
    }
    if {[dict exists $clock_pins $path]} {
      dict set simulated $name $toggles
    }
  }
}
close $file
set unknown_share [expr {100.0 * $unknown_share / [dict size $pin_names]}]
puts [format "power-run unknown: %d of %d pins and ports were unknown for part of the window, %.2f%% of their time in all%s" \
  $unknown [dict size $pin_names] $unknown_share [expr {$unknown ? ", among them [join $unknown_examples {, }]" : ""}]]

set clock_matched 0
foreach {path entries} $clock_pins {
  foreach entry $entries {
    lassign $entry pin_name density group
    set name [expr {$path eq "" ? $pin_name : "$path/$pin_name"}]
    set kind "$group clock pin"
    if {![dict exists $simulated $name]} {
      lappend other [list $name "$kind, not in the file"]
      continue
    }
    set file_rate [expr {1e12 * [dict get $simulated $name] / $duration_ps}]
    if {abs($file_rate - $density) <= 0.01 * $density} {
      incr clock_matched
      incr annotated
    } else {
      lappend other [list $name [format "%s, simulated %.4g a second where its clock gives %.4g" $kind $file_rate $density]]
    }
  }
}

set kinds {}
set file [open $results/unannotated_$corner.txt w]
foreach item $other {
  lassign $item name kind
  regsub {, simulated .*} $kind {, simulated otherwise} kind_key
  dict incr kinds $kind_key
  puts $file "$name $kind"
}
close $file
set share [expr {100.0 * $annotated / $pins}]
puts [format "power-run annotation: %d of %d pins and ports from the simulation (%.2f%%), %d of them on ungated clock nets with their clock's activity, which the file matches" \
  $annotated $pins $share $clock_matched]
foreach {kind number} $kinds {
  puts "power-run unannotated: $number $kind"
}
if {$share < 95.0} {
  error "power-run $corner: only [format %.2f $share]% of the pins take their activity from the simulation, see $results/unannotated_$corner.txt"
}

# registers' changes
# A register's output changes in the cycles where its D differed from its Q at a clock edge that it
# received, so the output's transitions a cycle are that share, and half the clock pin's are the share of
# cycles that it was clocked.
set register_stats {}
foreach cell $leaf_cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[lindex [dict get $info $name] 3] ne "registers"} {
    continue
  }
  set changes ""
  set clocked ""
  foreach pin [get_pins -of_objects $cell] {
    set rate [expr {[lindex [get_property $pin activity] 0] * $cycle_seconds}]
    if {[get_property $pin direction] eq "output" && $changes eq ""} {
      set changes $rate
    } elseif {[get_property $pin is_register_clock]} {
      set clocked [expr {$rate / 2.0}]
    }
  }
  if {$changes eq "" || $clocked eq "" || ![finite $changes] || ![finite $clocked]} {
    error "power-run $corner: no output or clock activity of the register $name"
  }
  dict set register_stats $name [list $changes $clocked]
}

# clock gates
# A gate's registers are those that its output reaches through the tree's buffers and inverters; a register
# behind a second gate counts for the nearer one. The power analysis gives a gate's output the clock times its
# enable input's simulated share of time high, the gate's mean enable, and each of its registers must have been
# clocked in that share of the cycles by its own clock pin's simulated toggles, within 1%.
set gate_rows {}
set gated_registers {}
foreach {name value} $info {
  lassign $value level local master group
  if {$group ne "clock" || ![string match ICG* $master]} {
    continue
  }
  set cell_pins [dict get $outputs $name]
  if {[llength $cell_pins] != 1} {
    error "power-run $corner: the clock gate $name has [llength $cell_pins] outputs"
  }
  set enable [expr {[lindex [get_property [lindex $cell_pins 0] activity] 0] * $cycle_seconds / 2.0}]
  if {![finite $enable] || $enable > 1.01} {
    error "power-run $corner: the clock gate $name reads a mean enable of $enable"
  }
  set registers {}
  set frontier [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
  while {[llength $frontier]} {
    set next {}
    foreach load $frontier {
      lassign [dict get $info $load] - - load_master load_group - load_buffer
      if {$load_group eq "registers"} {
        lappend registers $load
      } elseif {$load_group eq "clock" && $load_buffer && [dict exists $loads $load]} {
        lappend next {*}[dict get $loads $load]
      }
    }
    set frontier $next
  }
  foreach register $registers {
    set clocked [lindex [dict get $register_stats $register] 1]
    if {abs($clocked - $enable) > 0.01 * max($enable, 0.01)} {
      error "power-run $corner: $register behind the clock gate $name was clocked in [format %.4f $clocked] of the cycles, its gate enabled in [format %.4f $enable]"
    }
    dict set gated_registers $register $name
  }
  dict set gate_rows $name [list $level $local [llength $registers] $enable]
}
set register_count [dict size $register_stats]
set gated_count [dict size $gated_registers]
set enabled_sum 0.0
foreach register [dict keys $gated_registers] {
  set enabled_sum [expr {$enabled_sum + [lindex [dict get $register_stats $register] 1]}]
}
set mean_enable [expr {$gated_count ? $enabled_sum / $gated_count : 0.0}]
puts [format "power-run clock gates: %d gates, %d of %d registers behind them (%.1f%%), clocked in %.3f of the cycles on average" \
  [dict size $gate_rows] $gated_count $register_count [expr {100.0 * $gated_count / max($register_count, 1)}] $mean_enable]
set file [open $results/gates_$corner.tsv w]
puts $file [join {level gate registers mean_enable} \t]
foreach {name row} $gate_rows {
  lassign $row level local count enable
  puts $file [join [list $level $local $count [format %.4f $enable]] \t]
}
close $file

# power of every cell
# The SRAMs' Liberty power is set aside, and each macro counts with the specification's 2.5 mW.
set sram_mw 2.5
with_output_to_variable design { report_power -digits 6 }
if {![regexp -line {^Total +(\S+) +(\S+) +(\S+) +(\S+)} $design -> design_internal design_switching design_leakage design_total]
    || ![finite $design_total]} {
  error "power-run $corner: no total in the power report"
}
with_output_to_variable report { report_power -instances $leaf_cells -digits 6 -format json }
set entry {"name": "([^"]*)",\s*"internal": ([^,]+),\s*"switching": ([^,]+),\s*"leakage": ([^,]+),\s*"total": ([-+.0-9eE]+|[a-zA-Z]+)}
set power {}
set sum 0.0
foreach {match name internal switching leak total} [regexp -all -inline $entry $report] {
  set name [string map {\\ {}} $name]
  foreach value [list $internal $switching $leak $total] {
    if {![finite $value]} {
      error "power-run $corner: unreadable power of $name: $match"
    }
  }
  if {![dict exists $info $name]} {
    error "power-run $corner: the power report names $name, which is no cell of the design"
  }
  if {[dict exists $power $name]} {
    error "power-run $corner: the power report lists $name twice"
  }
  dict set power $name [list [expr {1e3 * ($internal + $switching)}] [expr {1e3 * $leak}]]
  set sum [expr {$sum + $total}]
}
unset report
if {[dict size $power] != [dict size $info]} {
  error "power-run $corner: the power report lists [dict size $power] of [dict size $info] cells"
}
if {abs($sum - $design_total) > 1e-3 * $design_total} {
  error "power-run $corner: the cells add up to $sum W, the design to $design_total W"
}

# totals
set levels {top u_point_engine u_tile0 u_tile1 u_tile2 u_tile3}
set vts {L R SL}
foreach key [concat $levels $groups $vts all] {
  set sum_dynamic($key) 0.0
  set sum_leakage($key) 0.0
  set sum_cells($key) 0
  set sum_srams($key) 0
}
set unit_rows {}
foreach {name value} $info {
  lassign $value level local master group vt
  lassign [dict get $power $name] cell_dynamic cell_leakage
  set key [dict get $unit $name]
  if {![dict exists $unit_rows $key]} {
    dict set unit_rows $key {cells 0 registers 0 srams 0 dynamic 0.0 leakage 0.0 changes 0.0 clocked 0.0}
  }
  set row [dict get $unit_rows $key]
  if {$group eq "srams"} {
    dict incr row srams
  } else {
    dict incr row cells
    dict set row dynamic [expr {[dict get $row dynamic] + $cell_dynamic}]
    dict set row leakage [expr {[dict get $row leakage] + $cell_leakage}]
  }
  if {$group eq "registers"} {
    dict incr row registers
    lassign [dict get $register_stats $name] register_changes register_clocked
    dict set row changes [expr {[dict get $row changes] + $register_changes}]
    dict set row clocked [expr {[dict get $row clocked] + $register_clocked}]
  }
  dict set unit_rows $key $row

  if {$group eq "srams"} {
    foreach key [list $level srams all] {
      incr sum_srams($key)
    }
    continue
  }
  foreach key [list $level $group $vt all] {
    set sum_dynamic($key) [expr {$sum_dynamic($key) + $cell_dynamic}]
    set sum_leakage($key) [expr {$sum_leakage($key) + $cell_leakage}]
    incr sum_cells($key)
  }
}
if {$sum_srams(all) != 15} {
  error "power-run $corner: $sum_srams(all) SRAM macros in the flat design, where the floorplan has 15"
}
set cells_mw [expr {$sum_dynamic(all) + $sum_leakage(all)}]
set srams_mw [expr {$sum_srams(all) * $sram_mw}]
set total_mw [expr {$cells_mw + $srams_mw}]
if {$sum_dynamic(all) <= 0.0 || ![finite $total_mw]} {
  error "power-run $corner: the cells draw $sum_dynamic(all) mW dynamic power"
}
puts [format "power-run %s: total %.2f mW, cells %.2f mW (%.2f dynamic, %.3f leakage), SRAMs %.2f mW" \
  $corner $total_mw $cells_mw $sum_dynamic(all) $sum_leakage(all) $srams_mw]
foreach level $levels {
  puts [format "power-run level %s: %.2f mW cells (%.2f dynamic, %.3f leakage) in %d cells, %d SRAMs" $level \
    [expr {$sum_dynamic($level) + $sum_leakage($level)}] $sum_dynamic($level) $sum_leakage($level) $sum_cells($level) $sum_srams($level)]
}
foreach group $groups {
  if {$group ne "srams"} {
    puts [format "power-run group %s: %.2f mW (%.2f dynamic, %.3f leakage) in %d cells" $group \
      [expr {$sum_dynamic($group) + $sum_leakage($group)}] $sum_dynamic($group) $sum_leakage($group) $sum_cells($group)]
  }
}
foreach vt $vts {
  puts [format "power-run vt %s: %.2f mW (%.2f dynamic, %.3f leakage) in %d cells" $vt \
    [expr {$sum_dynamic($vt) + $sum_leakage($vt)}] $sum_dynamic($vt) $sum_leakage($vt) $sum_cells($vt)]
}

# units table
set file [open $results/units_$corner.tsv w]
puts $file [join {level unit cells registers srams dynamic_mw leakage_mw cells_mw register_changes_per_cycle registers_clocked_per_cycle} \t]
set order {}
foreach {key row} $unit_rows {
  lappend order [list $key [expr {[dict get $row dynamic] + [dict get $row leakage]}]]
}
foreach item [lsort -real -decreasing -index 1 $order] {
  set key [lindex $item 0]
  set row [dict get $unit_rows $key]
  set registers [dict get $row registers]
  set changes [expr {$registers ? [format %.4f [expr {[dict get $row changes] / $registers}]] : "-"}]
  set clocked [expr {$registers ? [format %.4f [expr {[dict get $row clocked] / $registers}]] : "-"}]
  set slash [string first / $key]
  puts $file [join [list [string range $key 0 $slash-1] [string range $key $slash+1 end] [dict get $row cells] $registers \
    [dict get $row srams] [format %.4f [dict get $row dynamic]] [format %.5f [dict get $row leakage]] \
    [format %.4f [lindex $item 1]] $changes $clocked] \t]
}
close $file
puts "power-run units: [dict size $unit_rows] units in $results/units_$corner.tsv"

# results table
# Each session writes its own row, and the table is rebuilt from every row in the folder.
set row [list corner $corner share $share unknown $unknown_share total $total_mw cells $cells_mw dynamic $sum_dynamic(all) leakage $sum_leakage(all) sram_mw $srams_mw \
  gate_count [dict size $gate_rows] gated_count $gated_count register_count $register_count mean_enable $mean_enable]
foreach key [concat $levels $groups $vts] {
  lappend row $key [list [expr {$sum_dynamic($key) + $sum_leakage($key)}] $sum_dynamic($key) $sum_leakage($key) $sum_cells($key) $sum_srams($key)]
}
set file [open $results/power_run_$corner.row w]
puts $file $row
close $file

set rows {}
foreach row_corner {SS TT FF} {
  if {[file exists $results/power_run_$row_corner.row]} {
    lappend rows [string trim [read_text $results/power_run_$row_corner.row]]
  }
}
proc table {file title headings rows} {
  puts $file ".. list-table:: $title"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach row [concat [list $headings] $rows] {
    set mark "*"
    foreach value $row {
      puts $file "   $mark - $value"
      set mark " "
    }
  }
  puts $file ""
}
set file [open $results/power_run.rst w]
puts $file ".. generated by scripts/power_run.tcl, revision $revision, $test at $period_ns ns over cycles $first_cycle to $last_cycle with start state $start, on the runs [join [lmap run $runs { join $run { in } }] {, }]"
puts $file ""
set lines {}
foreach row $rows {
  lappend lines [list [dict get $row corner] [format %.2f [dict get $row total]] [format %.2f [dict get $row cells]] \
    [format %.2f [dict get $row dynamic]] [format %.3f [dict get $row leakage]] [format %.2f [dict get $row sram_mw]] \
    [format %.2f [dict get $row share]] [format %.2f [dict get $row unknown]]]
}
table $file "Power of the flat hierarchy in func mode, revision $revision (mW)" \
  {corner total cells "cells, dynamic" "cells, leakage" SRAMs "annotated pins (%)" "pin time unknown (%)"} $lines
set lines {}
foreach row $rows {
  lappend lines [list [dict get $row corner] [dict get $row gate_count] [dict get $row gated_count] [dict get $row register_count] \
    [format %.1f [expr {100.0 * [dict get $row gated_count] / max([dict get $row register_count], 1)}]] \
    [format %.3f [dict get $row mean_enable]]]
}
table $file "Registers behind clock gates, revision $revision" \
  {corner "clock gates" "registers behind a gate" registers "share (%)" "mean enable"} $lines
foreach {title keys names} [list \
  "Power by level, cells and SRAMs, revision $revision (mW)" $levels {top "point engine" "tile 0" "tile 1" "tile 2" "tile 3"} \
  "Power by group, revision $revision (mW)" $groups [lmap group $groups { dict get $group_title $group }] \
  "Cells' power by Vt, revision $revision (mW)" $vts {LVT RVT SLVT}] {
  set lines {}
  foreach row $rows {
    set line [list [dict get $row corner]]
    foreach key $keys {
      lassign [dict get $row $key] cells_value dynamic_value leakage_value cell_count sram_count
      lappend line [format %.2f [expr {$cells_value + $sram_count * $sram_mw}]]
    }
    lappend lines $line
  }
  table $file $title [concat corner $names] $lines
}
set lines {}
foreach row $rows {
  set line [list [dict get $row corner]]
  foreach key [concat $levels [lrange $groups 0 end-1] $vts] {
    lappend line [format %.4f [lindex [dict get $row $key] 2]]
  }
  lappend lines $line
}
table $file "Cells' leakage by level, group and Vt, revision $revision (mW)" \
  [concat corner {top "point engine" "tile 0" "tile 1" "tile 2" "tile 3"} [lmap group [lrange $groups 0 end-1] { dict get $group_title $group }] {LVT RVT SLVT}] $lines
set line {cells}
foreach key [concat $levels $groups $vts] {
  lappend line [expr {$key eq "srams" ? $sum_srams(srams) : $sum_cells($key)}]
}
table $file "Cells by level, group and Vt, revision $revision" \
  [concat {{}} {top "point engine" "tile 0" "tile 1" "tile 2" "tile 3"} [lmap group $groups { dict get $group_title $group }] {LVT RVT SLVT}] [list $line]
close $file
puts "power-run table: $results/power_run.rst"
puts "PASS power-run $corner"

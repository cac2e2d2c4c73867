# spare cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_kinds {
  inv INVx1 2 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1 and4 AND4x1 1 or4 OR4x1 2
  aoi21 AOI21x1 1 oai21 OAI21x1 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x1 1 ff SDFHx1 2
}
set spare_ties 2

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no cell ${name}_ASAP7_75t_R"
  }
  return $master
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by module
set modules [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [spare_center $inst] x y
  if {[$master isSequential]} {
    lappend logic [list $x $y]
    set name [$inst getName]
    set module [expr {[string first . $name] > 0 ? [string range $name 0 [expr {[string first . $name] - 1}]] : "top"}]
    dict lappend modules $module [list $x $y [$inst getName]]
  }
}

# one cluster for every spare_registers_per_cluster registers of a module, by k-means over their places
set centers {}
dict for {module registers} $modules {
  set count [expr {max(1, round([llength $registers] / double($spare_registers_per_cluster)))}]
  if {[llength $registers] < 8} {
    continue
  }
  set step [expr {[llength $registers] / $count}]
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
  set means {}
  for {set k 0} {$k < $count} {incr k} {
    lappend means [lrange [lindex $sorted [expr {$k * $step + $step / 2}]] 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach register $registers {
      lassign $register x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $means $k] mx my
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset means $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  # a small module beside a cluster shares it
  foreach mean $means {
    set near 0
    foreach center $centers {
      if {abs([lindex $center 0] - [lindex $mean 0]) + abs([lindex $center 1] - [lindex $mean 1]) < $spare_reach * $dbu / 5} {
        set near 1
      }
    }
    if {!$near} {
      lappend centers [list {*}$mean $module]
    }
  }
}

# more clusters where registers are out of reach
set reach [expr {$spare_reach * $dbu}]
proc spare_distances {} {
  global logic centers
  set distances {}
  foreach cell $logic {
    lassign $cell x y
    set best Inf
    foreach center $centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}
while 1 {
  set distances [spare_distances]
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $reach} {
    break
  }
  lappend centers [list {*}[lindex $logic [lsearch -exact $distances $farthest]] reach]
}

# cells of each cluster, in two rows about its center
# Each half of a cluster's inputs has a tie cell of its own, to keep the tie nets short.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(RESULTS)/place/spares.rpt w]
set cluster 0
set spare_count 0
foreach center $centers {
  lassign $center cx cy module
  set prefix [format spare_c%02d $cluster]
  set ties {}
  for {set t 0} {$t < $spare_ties} {incr t} {
    set tie [odb::dbInst_create $block [spare_master TIELOx1] ${prefix}_tie$t]
    set net [odb::dbNet_create $block ${prefix}_low$t]
    [$tie findITerm L] connect $net
    lappend ties $tie
  }
  set members $ties

  # the clock of the nearest register, ahead of any clock gate
  set nearest ""
  set best Inf
  dict for {name registers} $modules {
    foreach register $registers {
      set distance [expr {abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest [lindex $register 2]
      }
    }
  }
  set clock [[[$block findInst $nearest] findITerm CLK] getNet]
  while 1 {
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set clock [[[$driver getInst] findITerm CLK] getNet]
  }

  set input 0
  foreach {kind cell count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_${kind}_$n]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set pin [[$term getMTerm] getName]
        if {$kind eq "ff" && $pin eq "CLK"} {
          $term connect $clock
        } elseif {$kind eq "ff" && $pin eq "SE"} {
          $term connect $scan_enable
        } elseif {$kind eq "ff" && $pin eq "SI"} {
          continue
        } else {
          $term connect [[[lindex $ties [expr {$input % $spare_ties}]] findITerm L] getNet]
          incr input
        }
      }
      if {$kind eq "ff"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${n}_qn]
      } else {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }

  # two rows, so that the cluster is about as wide as it is tall
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$cx - $width / 4}]
  set y [expr {$cy - $row_height}]
  set run 0
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr run [[$inst getMaster] getWidth]
    if {$run >= $width / 2 && $y < $cy} {
      set x [expr {$cx - $width / 4}]
      set y $cy
      set run -$width
    }
  }
  foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  puts $report [format "%s %s %.2f %.2f %d cells, clock %s" $prefix $module [expr {$cx / double($dbu)}] \
    [expr {$cy / double($dbu)}] [llength $members] [$clock getName]]
  incr spare_count [llength $members]
  incr cluster
}
global_connect

# The constraints name the registers of each clock, so they are read again with the spare registers in place.
read_sdc $::env(SDC_FUNC)
set distances [spare_distances]
puts $report [format "%d clusters, %d cells; farthest register %.1f um from a cluster (reach %.1f um)" $cluster $spare_count \
  [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}] $spare_reach]
close $report
puts "spares: $cluster clusters, $spare_count cells"

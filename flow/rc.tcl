source $::env(PLATFORM_DIR)/setRC.tcl

# estimate against extraction
# Where a level sets wire_rc_scale, the platform's layer and wire values are scaled by it (resistance, then
# capacitance). On the grade's routed levels the global route's estimate held 15 to 17% more wire
# capacitance than the sign-off's extraction and 15 to 22% more resistance per micron.
if {[info exists wire_rc_scale]} {
  lassign $wire_rc_scale resistance_scale capacitance_scale
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set scaled 0
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
        -capacitance [expr {$capacitance * $capacitance_scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -$kind -resistance [expr {$resistance * $resistance_scale}] -capacitance [expr {$capacitance * $capacitance_scale}]
      incr scaled
    }
  }
  close $file
  if {$scaled != 9} {
    error "wire_rc_scale: $scaled of the platform's nine layer and wire values were read"
  }
}

source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(RESULTS)/synth/netlist.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $core_margin margin_x margin_y
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Origins sit on the M4 and M5 track pitch (0.048 um), which puts every macro pin on a track.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set count [llength $macros]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
set track 0.048
proc master_size {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set places {}
if {$macro_arrangement eq "row"} {
  lassign [master_size [lindex $macros 0]] macro_width macro_height
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$core_right - ($count - $i) * $macro_width - ($count - 1 - $i) * $macro_channel}]
    lappend places [lindex $macros $i] [list $x [expr {$core_top - $macro_height}] $macro_orient]
  }
} elseif {$macro_arrangement eq "column"} {
  lassign [master_size [lindex $macros 0]] macro_width macro_height
  set gap [expr {($core_height - $count * $macro_height) / ($count + 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$margin_y + $gap + $i * ($macro_height + $gap)}]
    lappend places [lindex $macros $i] [list [expr {$core_right - $macro_width}] $y $macro_orient]
  }
} else {
  # The point engine stands west of the four tiles, which form two columns with a channel between
  # them and between their rows. Tiles in the south row are mirrored (MX), so that the SRAMs of every
  # tile line the outer edge of the die.
  set engine [lindex $macros [lsearch -exact $macros u_point_engine]]
  lassign [master_size $engine] engine_width engine_height
  lassign [master_size u_tile0] tile_width tile_height
  set near [expr {$strip_west + $engine_width + $partition_channel}]
  set far [expr {$near + $tile_width + $partition_channel}]
  set south $strip_south
  set north [expr {$south + $tile_height + $partition_channel}]
  lappend places $engine [list $strip_west $strip_south R0]
  lappend places u_tile0 [list $near $north R0] u_tile1 [list $far $north R0]
  lappend places u_tile2 [list $near $south MX] u_tile3 [list $far $south MX]
}
foreach {name place} $places {
  lassign $place x y orient
  set height [lindex [master_size $name] 1]
  # A mirrored pin at y lands at the origin plus the height less y, which is on a track only for this shift.
  set shift [expr {$orient eq "MX" ? fmod(fmod(0.024 - $height, $track) + $track, $track) : 0.0}]
  set x [expr {floor($x / $track) * $track}]
  set y [expr {floor(($y - $shift) / $track) * $track + $shift}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and taps
lassign $row_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# keep-outs
# The halos have no rows, and blockages over them keep the global placer out of the pin channels too.
set core_box [$block getCoreArea]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set low_x [expr {max([$core_box xMin], [$box xMin] - round($halo_x * $dbu))}]
  set low_y [expr {max([$core_box yMin], [$box yMin] - round($halo_y * $dbu))}]
  set high_x [expr {min([$core_box xMax], [$box xMax] + round($halo_x * $dbu))}]
  set high_y [expr {min([$core_box yMax], [$box yMax] + round($halo_y * $dbu))}]
  create_blockage -region [lmap value [list $low_x $low_y $high_x $high_y] { expr {double($value) / $dbu} }]
}

# hold-buffer strip
# A soft blockage along the pin side of the macro row or column keeps the global placer out of the band
# where the pin wires fan out. Legalization and the hold repair may still put cells there.
set depth $buffer_strip
set boxes [lmap name $macros { [$block findInst $name] getBBox }]
set low_x [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set low_y [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set high_x [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set high_y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
if {$depth == 0} {
  set strip {}
} elseif {$macro_arrangement eq "row"} {
  set strip [list [expr {$low_x - round(($macro_channel + $depth) * $dbu)}] [expr {$low_y - round(($halo_y + $depth) * $dbu)}] \
    $high_x [expr {$low_y - round($halo_y * $dbu)}]]
} else {
  set strip [list [expr {$low_x - round(($halo_x + $depth) * $dbu)}] $low_y [expr {$low_x - round($halo_x * $dbu)}] $high_y]
}
if {[llength $strip]} {
  create_blockage -region [lmap value $strip { expr {double($value) / $dbu} }] -soft
}

# pins
# Pins stay off the stretch of an edge that a macro touches, where M4 is blocked.
set excluded {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set low_x [expr {double([$box xMin]) / $dbu}]
  set high_x [expr {double([$box xMax]) / $dbu}]
  set low_y [expr {double([$box yMin]) / $dbu}]
  set high_y [expr {double([$box yMax]) / $dbu}]
  set span_y "[expr {max(0, $low_y - 2)}]-[expr {min($die_height, $high_y + 2)}]"
  set span_x "[expr {max(0, $low_x - 2)}]-[expr {min($die_width, $high_x + 2)}]"
  if {$die_width - $high_x < 1} { lappend excluded -exclude right:$span_y }
  if {$low_x < 1} { lappend excluded -exclude left:$span_y }
  if {$die_height - $high_y < 1} { lappend excluded -exclude top:$span_x }
  if {$low_y < 1} { lappend excluded -exclude bottom:$span_x }
}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region [expr {[string match *:* $edge] ? $edge : "$edge:*"}]
}
lassign $pin_layers horizontal vertical
if {[info exists ::env(FROZEN_START)] && $::env(FROZEN_START) ne ""} {
  source $::env(FLOW_DIR)/frozen_pins.tcl
} else {
  place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks {*}$excluded
}

source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(RESULTS)/floorplan/floorplan.odb
write_def $::env(RESULTS)/floorplan/floorplan.def

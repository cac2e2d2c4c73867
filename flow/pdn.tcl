source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/floorplan/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. The straps of the supply layer are the supply pins of the level.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Only the straps of the supply layer run out to the boundary, where they are the pins.
foreach {layer width spacing pitch offset} $straps {
  set extend [expr {$layer eq $supply_layer ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$extend
}
foreach connect $strap_connects {
  lassign $connect lower upper cut_pitch
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
}

# macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_masters |] -halo {0.5 0.5 0.5 0.5}
foreach connect $macro_connects {
  lassign $connect lower upper cut_pitch
  add_pdn_connect -grid macros -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS)/pdn/pdn.odb
write_def $::env(RESULTS)/pdn/pdn.def

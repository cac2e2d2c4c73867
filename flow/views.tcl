source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/final/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set results $::env(RESULTS)/views

# constraints without the port drivers
# The top times its own drivers, and a driver in the constraints would be counted into every arc of the
# view, so those lines are left out of the copy that is read here.
set file [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set file [open $results/views_$::env(VIEW_CORNER).sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $results/views_$::env(VIEW_CORNER).sdc
read_spef $::env(RESULTS)/final/final.spef

# views for the top
# One corner a session, since a view written with several corners loaded takes the slow clock-to-output.
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) -cell_name $::env(TOP) \
  $results/$::env(TOP)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(TOP).lef
}

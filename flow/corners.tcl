set_thread_count $::env(THREADS)
source $::env(LEVEL_SETTINGS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# libraries of both corners
set slow_libs $::env(LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

read_db $stage_input
source $::env(FLOW_DIR)/rc.tcl

# modes and scenes
# From the clock tree on, every stage times func and shift at the slow and the fast corner, so that hold
# repair also sees the scan paths, which func holds still by case analysis.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
# A stage that reports power at the typical corner asks for its libraries with typical_scene. They are read
# after the constraints, whose port delays take the mean clock arrival of the libraries read before.
set typical_libs {}
if {[info exists typical_scene] && $typical_scene} {
  set typical_libs $::env(TYPICAL_LIB_FILES)
  foreach lib $typical_libs {
    read_liberty $lib
  }
}
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
if {[llength $typical_libs]} {
  define_scene func_typical -mode func -liberty $typical_libs
}
set_mode func

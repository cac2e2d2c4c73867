set_thread_count $::env(THREADS)
source $::env(LEVEL_SETTINGS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS)/place/place.def
save_image -resolution 0.05 $::env(RESULTS)/place/place.png

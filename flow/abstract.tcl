# Partition views

source flow/common.tcl
read_stage placed

# Write the abstract, or the timing view of one corner
if { $::env(VIEW) == "lef" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
} else {
  read_constraints $::env(SDC_FILE)
  set_parasitics
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
}

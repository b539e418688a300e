# Partition views

source flow/common.tcl

# Write the abstract from the placed database
if { $::env(VIEW) == "lef" } {
  read_stage placed
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit
}

# Build a provisional clock tree for the timing views. The model writer
# propagates clocks, and through the unbuffered clock nets of the placed
# database it gives an insertion delay of 400 to 600 ps that no tree will
# have. The tree is kept only in the views' own database.
if { $::env(VIEW) == "tree" } {
  read_stage placed
  read_constraints $::env(SDC_FILE)
  set_parasitics
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -sink_clustering_enable
  detailed_placement
  write_db $build_dir/view_tree.odb
  exit
}

# Write the timing view of one corner
read_stage view_tree
read_constraints $::env(SDC_FILE)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

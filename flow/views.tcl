# Hand-off views of a routed level

source flow/common.tcl
read_stage final

# Write the abstract
if { $::env(VIEW) == "lef" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit
}

# Write the timing view of one corner on the extracted wires. The session
# holds this corner alone, because with several loaded every view gets the
# slow corner's clock-to-output.
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "views: wrote $build_dir/${design}_$corner.lib"

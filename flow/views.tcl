# Views of a routed level

source flow/common.tcl
read_stage final

# Write the abstract
if { $::env(VIEW) == "lef" } {
  set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/$design.lef"}]
  write_abstract_lef -bloat_occupied_layers $out
  puts "views: wrote $out"
  exit
}

# Write the timing view of one corner and mode on the extracted wires. The
# session holds this corner alone, because with several loaded every view
# gets the slow corner's clock-to-output. The library is named after the
# file (dcmp_chan_ss, or dcmp_chan_shift_ss in the hand-off).
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/${design}_$corner.lib"}]
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name [file rootname [file tail $out]] -cell_name $design $out
puts "views: wrote $out from $::env(SDC_FILE) at $corner"

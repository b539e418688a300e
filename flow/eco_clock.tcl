# Clock leaf repair on the routed database, the first session of the ECO

# In run top-10 the gated clocks of u_rsp_merge and u_dispatch reached
# registers spread over up to 90 um of the response band from one leaf
# buffer, and 45 clock pins saw up to 195.5 ps of slew at TT against a limit
# of 60 ps. Each such leaf is split by location here, with a copy of its
# buffer for every further group of sinks (flow/eco_nets.tcl). A level
# without clock_leaf_split passes its database through unchanged.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
source flow/eco_nets.tcl
read_stage routed
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_clock_before.spef
read_spef $build_dir/eco_clock_before.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Split the leaves over the slew limit, place the new buffers with every
# other cell held in place, and route the changed nets globally. The later
# sessions time them on that route.
set changed {}
if { [info exists clock_leaf_split] } {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  load_global_route
  set masters [inst_masters]
  set before [net_signatures]
  global_route -start_incremental
  split_clock_leaves {*}$clock_leaf_split
  set held [hold_cells $masters]
  detailed_placement
  release_cells $held
  check_placement
  global_route -end_incremental
  set changed [changed_nets $before]
}
write_net_list eco_clock $changed
write_db $build_dir/eco_clock.odb

# Timing ECO on the routed database

# The stage runs at SS alone, so that the SDC places the outside clocks
# exactly for that corner. With FF loaded as well, output hold takes the FF
# lead, which leaves SS short. Added hold delay only helps at FF.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
read_stage routed
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage eco_before

# Leave the ports that the level lists out of hold repair
foreach port [get_ports -quiet $hold_exempt_ports] {
  if { [get_property $port direction] == "input" } {
    set_false_path -hold -from $port
  } else {
    set_false_path -hold -to $port
  }
}

# Repair the last misses and reroute only what changed
global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  error "eco: unrouted nets are left"
}
write_db $build_dir/eco.odb

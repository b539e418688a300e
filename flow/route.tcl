# Detailed route

source flow/common.tcl
source flow/backend/$design.tcl
read_stage grt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
if { ![grt::have_routes] } {
  error "route: no global routes in grt.odb"
}

# Route, then repair antennas while any are left. Each check takes minutes
# at this size, and a check with a report file runs on one thread, so the
# count alone is asked for.
set route_args [list -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
set antennas [check_antennas]
while { $antennas > 0 && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  set antennas [check_antennas]
  incr rounds
}
puts "route: $antennas antenna violations after $rounds repair rounds"

# Stop on unrouted nets
if { ![design_is_routed] } {
  error "route: unrouted nets are left"
}
report_design_area
write_db $build_dir/routed.odb

# Global placement and scan stitch

source flow/common.tcl
read_stage scan
read_constraints $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Spread cells with timing weights
global_placement -timing_driven -density $place_density

# Stitch chains on the placed flops, then legalize
source flow/scan_stitch.tcl
detailed_placement
check_placement

write_db $build_dir/place_global.odb

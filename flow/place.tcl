# Repair and timing after placement

source flow/common.tcl
read_stage place_global
read_constraints $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffer the ports before repair, where the level asks for it
# (flow/port_buffers.tcl): first the outputs that a hardened block drives,
# beside the block's pin, then every port that still meets logic, beside the
# port. Repair then sees a cell at the head of each long port wire. The top
# buffered its ports only in the ECO until run top-13, and its placement
# left the scan wires between the west pins and the far partitions
# unrepaired: 864 ps of slew at partition 3's scan_in[3] on placed wires.
if { [info exists placement_port_buffers] && $placement_port_buffers } {
  source flow/port_buffers.tcl
  puts "place: [buffer_block_outputs $port_buffer_cell] block outputs buffered"
  puts "place: [buffer_bare_ports $port_buffer_cell $port_buffer_exempt] ports buffered"
  global_connect
}

# Repair slew, capacitance, fanout and long wires, and legalize the new
# buffers before setup repair. Those on wires that cross a partition or a
# macro move off it, up to 69 um at the top: setup repaired on the buffers'
# first sites came back as a 120 ps miss after legalization, and a second
# round mends the long wires that the moves leave (run top-13's placements).
# The test enables are repaired here too, as buffer trees for shift: left
# to the ECO, their split buffers reached 1.04 ns of slew (run top-13).
set wire_option [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
set held [lift_case_analysis $::env(SDC_FILE)]
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design {*}$wire_option
  detailed_placement
}
restore_case_analysis $held
estimate_parasitics -placement

# Repair setup on the placed wires
repair_timing -setup -setup_margin 0

# Legalize the new buffers
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: timing report in $report"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/placed.odb

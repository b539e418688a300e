# Top level, functional mode

source /opt/signoff/sdc.tcl

source constraints/outside_clock.tcl

# Define the clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]

# cfg_clk comes from the same generator at half the rate with rising edges
# aligned, so it is timed together with core_clk and not as a separate group.
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]

foreach channel {0 1 2 3} {
  create_clock -name ch_clk$channel -period 1250 [get_ports ch_clk$channel]
}

# Add uncertainty
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off, so that the root muxes pass core_clk and cfg_clk and the scan muxes pass functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the metadata macros twice as much, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# Place the outside registers 600 ps after the pin edge at SS
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set core_setup [outside_offset core_clk 600 540 setup]
set core_hold [outside_offset core_clk 600 540 hold]
set cfg_setup [outside_offset cfg_clk 600 540 setup]
set cfg_hold [outside_offset cfg_clk 600 540 hold]

# Host request and response (north)
set host_in [get_ports {req_valid req_data* rsp_ready}]
set_input_delay {*}$core -max [expr {450 + $core_setup}] $host_in
set_input_delay {*}$core -min 0 $host_in
set host_out [get_ports {req_ready rsp_valid rsp_data* rsp_tag* rsp_status*}]
set_output_delay {*}$core -max 450 $host_out
set_output_delay {*}$core -min [expr {-$core_hold}] $host_out

# Controller requests (south)
set request_in [get_ports {mc0_req_ready mc1_req_ready mc2_req_ready mc3_req_ready}]
set_input_delay {*}$core -max [expr {500 + $core_setup}] $request_in
set_input_delay {*}$core -min 0 $request_in
set request_out [get_ports {mc*_req_valid mc*_req_addr* mc*_req_len*}]
set_output_delay {*}$core -max 500 $request_out
set_output_delay {*}$core -min [expr {-$core_hold}] $request_out

# Controller read data (south)
# The top has no ch_clk register of its own, so once the tree is built these
# ports count from the pin edge, and the partitions' timing views add their
# ch_clk trees on the capture side. Before the tree, ideal clocks take the
# partitions' trees out of their input checks as well, so the planned mean
# is the partition's ch_clk tree (240 ps in the clock plan), which keeps the
# placed budget of these paths at what sign-off will time. With 0 here the
# read data missed setup by 144 ps on placed wires with no wire to speak of
# (run top-10's placement on run chan-14's views).
set ch_planned 240
foreach channel {0 1 2 3} {
  set ch [at_mean_arrival ch_clk$channel]
  set ch_setup [outside_offset ch_clk$channel 600 $ch_planned setup]
  set ch_hold [outside_offset ch_clk$channel 600 $ch_planned hold]
  set read_in [get_ports [list mc${channel}_rd_valid mc${channel}_rd_data*]]
  set_input_delay {*}$ch -max [expr {560 + $ch_setup}] $read_in
  set_input_delay {*}$ch -min 0 $read_in
}

# AXI4-Lite (west)
set axil_in [get_ports -filter {direction == input} axil_*]
set_input_delay {*}$cfg -max [expr {1200 + $cfg_setup}] $axil_in
set_input_delay {*}$cfg -min 0 $axil_in
set axil_out [get_ports -filter {direction == output} axil_*]
set_output_delay {*}$cfg -max 1200 $axil_out
set_output_delay {*}$cfg -min [expr {-$cfg_hold}] $axil_out

# Scan ports (west), each on its chain's clock
# The tester drives scan_in and reads scan_out only in shift, so in func the
# ports get no budget and are timed against the outside edge, which leaves
# the whole cycle inside and keeps the SI setup and the ports' hold checks.
# The budget is 1 ps, since sign-off reads an output -max of 0 as unset.
set scan_budget 1
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
foreach bit $core_chains {
  set_input_delay {*}$core -max [expr {$scan_budget + $core_setup}] [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$core -max $scan_budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$core -min [expr {-$core_hold}] [get_ports "scan_out\[$bit\]"]
}
foreach channel {0 1 2 3} {
  set bit [expr {4 * $channel + 3}]
  set ch [at_mean_arrival ch_clk$channel]
  set ch_setup [outside_offset ch_clk$channel 600 $ch_planned setup]
  set ch_hold [outside_offset ch_clk$channel 600 $ch_planned hold]
  set_input_delay {*}$ch -max [expr {$scan_budget + $ch_setup}] [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$ch -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$ch -max $scan_budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$ch -min [expr {-$ch_hold}] [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$cfg -max [expr {$scan_budget + $cfg_setup}] [get_ports {scan_in[19]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$cfg -min [expr {-$cfg_hold}] [get_ports {scan_out[19]}]

# Bound the reset pins into the reset synchronizers, here and in each
# partition. They are asserted asynchronously and have no clock to be timed
# against.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]

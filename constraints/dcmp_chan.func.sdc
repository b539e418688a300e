# Channel partition, functional mode

source /opt/signoff/sdc.tcl

source constraints/outside_clock.tcl

# Define the clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]

# Add uncertainty
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ch_clk}]

# Hold scan off, so that the ch_clk mux passes ch_clk and the scan muxes pass functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the landing macros twice as much, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Place the outside registers
# Seen from the partition's pins, the top's registers are clocked at 285 ps
# and the controllers at 345 ps after the core_clk edge at SS (540 ps and
# 600 ps less the shortest top route of 255 ps). The controllers are at
# 600 ps after the ch_clk edge, since the top's ch_clk route may be as short
# as 0 ps.
set core [at_mean_arrival core_clk]
set ch [at_mean_arrival ch_clk]
set top_setup [outside_offset core_clk 285 270 setup]
set top_hold [outside_offset core_clk 285 270 hold]
set controller_setup [outside_offset core_clk 345 270 setup]
set controller_hold [outside_offset core_clk 345 270 hold]
set ch_setup [outside_offset ch_clk 600 240 setup]
set ch_hold [outside_offset ch_clk 600 240 hold]

# Commands and control from the top
set command_in [get_ports {cmd_valid cmd_kind cmd_block* cmd_base* cmd_count* cmd_line* cmd_tag* ctl_enable line_ready}]
set_input_delay {*}$core -max [expr {600 + $top_setup}] $command_in
set_input_delay {*}$core -min 0 $command_in

# Lines and status to the top
set line_out [get_ports {cmd_ready line_valid line_data* line_tag* line_kind line_status* sts_ch_reset}]
set_output_delay {*}$core -max 600 $line_out
set_output_delay {*}$core -min [expr {-$top_hold}] $line_out

# Controller request
set_input_delay {*}$core -max [expr {540 + $controller_setup}] [get_ports mc_req_ready]
set_input_delay {*}$core -min 0 [get_ports mc_req_ready]
set request_out [get_ports {mc_req_valid mc_req_addr* mc_req_len*}]
set_output_delay {*}$core -max 540 $request_out
set_output_delay {*}$core -min [expr {-$controller_hold}] $request_out

# Controller read data
set read_in [get_ports {mc_rd_valid mc_rd_data*}]
set_input_delay {*}$ch -max [expr {600 + $ch_setup}] $read_in
set_input_delay {*}$ch -min 0 $read_in

# Scan ports, each on its chain's clock
# The tester uses them only in shift. In func the top times its scan ports
# against the outside edge, and the partition keeps 250 ps for the
# top's repeated wire from the west edge.
set scan_budget 250
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max [expr {$scan_budget + $controller_setup}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min [expr {-$controller_hold}] $core_scan_out
set_input_delay {*}$ch -max [expr {$scan_budget + $ch_setup}] [get_ports {scan_in[3]}]
set_input_delay {*}$ch -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ch -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$ch -min [expr {-$ch_hold}] [get_ports {scan_out[3]}]

# Bound the Gray write pointer into its core_clk synchronizers. Only one bit
# changes per ch_clk edge, and a bound under one ch_clk period keeps each code
# ahead of the next one.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_cells *u_landing*u_sync*stage1*]
set_false_path -hold -from [get_clocks ch_clk] -to [get_cells *u_landing*u_sync*stage1*]

# Bound the ch side's out-of-reset level into its core_clk synchronizer. It
# changes only around a reset, so any bound within a cycle serves.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_cells *u_ch_up_seen*stage1*]
set_false_path -hold -from [get_clocks ch_clk] -to [get_cells *u_ch_up_seen*stage1*]

# Bound release_ch into the ch_clk reset synchronizer. The core_clk register
# asserts the ch side's reset asynchronously, and its release passes both
# synchronizer stages.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_ch_reset*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_ch_reset*]

# Bound the reset pins into their synchronizers. Both are asserted
# asynchronously and have no clock to be timed against, and ch_rst_n is also
# sampled as a level by a core_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n}]

# Channel partition, scan shift

source /opt/signoff/sdc.tcl

source constraints/outside_clock.tcl

# Define scan_clk on the core_clk pin, where it arrives from the top's core_clk root mux
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# Add uncertainty
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the shift mode, in which the ch_clk mux selects the core_clk pin and every scan mux takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the landing macros twice as much, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Place the tester side 345 ps after the core_clk pin edge at SS, which is 600 ps less the shortest top route
set scan [at_mean_arrival scan_clk]
set scan_setup [outside_offset scan_clk 345 270 setup]
set scan_hold [outside_offset scan_clk 345 270 hold]

# Budget every data port
set data_in [get_ports {cmd_valid cmd_kind cmd_block* cmd_base* cmd_count* cmd_line* cmd_tag* ctl_enable line_ready mc_req_ready mc_rd_valid mc_rd_data* scan_in*}]
set_input_delay {*}$scan -max [expr {2500 + $scan_setup}] $data_in
set_input_delay {*}$scan -min 0 $data_in
set data_out [all_outputs]
set_output_delay {*}$scan -max 2500 $data_out
set_output_delay {*}$scan -min [expr {-$scan_hold}] $data_out

# Bound the reset pins into their synchronizers. test_mode holds every
# synchronized reset inactive, but the raw pins still reach the synchronizer
# stages, which run on scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n}]

# Top level, scan shift

source /opt/signoff/sdc.tcl

source constraints/outside_clock.tcl

# Define scan_clk, which reaches every register through the core_clk and cfg_clk root muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Add uncertainty
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the shift mode, in which the root muxes select scan_clk and every scan mux takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the channel clock pins at 0. In shift each partition's ch_clk mux
# selects its core_clk pin, so ch_clk0-3 reach no register, and the
# partition's timing view cannot show that. The partition's own shift run
# times its ch_clk registers on scan_clk.
set_case_analysis 0 [get_ports ch_clk*]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the metadata macros twice as much, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# Place the tester side 600 ps after the pin edge, like the functional logic
set scan [at_mean_arrival scan_clk]
set scan_setup [outside_offset scan_clk 600 540 setup]
set scan_hold [outside_offset scan_clk 600 540 hold]

# Budget every data port
set data_in [get_ports {req_valid req_data* rsp_ready mc*_req_ready mc*_rd_valid mc*_rd_data* scan_in*}]
lappend data_in {*}[get_ports -filter {direction == input} axil_*]
set_input_delay {*}$scan -max [expr {2000 + $scan_setup}] $data_in
set_input_delay {*}$scan -min 0 $data_in
set data_out [all_outputs]
set_output_delay {*}$scan -max 2000 $data_out
set_output_delay {*}$scan -min [expr {-$scan_hold}] $data_out

# Bound the reset pins into the reset synchronizers, here and in each
# partition. test_mode holds every synchronized reset inactive, but the raw
# pins still reach the synchronizer stages, which run on scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]

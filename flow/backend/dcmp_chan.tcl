# Partition back-end settings

# Clock tree
set clock_layers M5-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R

# Mean register arrival at SS from the clock pin, in ps, as {port clock target}.
# The ch_clk tree is padded below its mux to 30 ps short of core_clk, the
# delay of the shift input's buffer and the mux's test gate, so that both
# meet in shift.
set clock_root_targets {{core_clk core_clk 270} {ch_clk ch_clk 240}}
set clock_tolerance 15
set block_clock_targets {}

# Shift inputs of inner clock muxes, as {port instance pattern}
set clock_mux_inputs {{core_clk u_ch_clk_mux/*}}

# Timing repair
set hold_exempt_ports {}
set setup_margin 5
set hold_margin 12

# Routing
# A quarter of each layer held back left one track short in a few gcells
# along the mc_rd_data pins at the south edge (29 overflows in run chan-10)
set routing_adjustment 0.20

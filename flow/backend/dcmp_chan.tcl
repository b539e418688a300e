# Partition back-end settings

# Clock tree
set clock_layers M5-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R

# Mean register arrival at SS from the clock pin, in ps, as {port clock target}
set clock_root_targets {{core_clk core_clk 390}}
set clock_tolerance 15
set block_clock_targets {}

# Timing repair
set setup_margin 5
set hold_margin 12

# Routing
set routing_adjustment 0.25

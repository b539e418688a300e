# Top back-end settings

# Clock tree
set clock_layers M5-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R

# Metadata macro clock pins farther than this from their leaf driver, in um,
# get a buffer of their own
set macro_buffer_distance 20

# Mean register arrival at SS from the clock pin, in ps, as {port clock target}
set clock_root_targets {{core_clk core_clk 540} {cfg_clk cfg_clk 540}}
set clock_tolerance 15

# Arrival at each partition's clock pin, in ps, as {pin clock target}
set block_clock_targets {{core_clk core_clk 270}}

# Shift inputs of inner clock muxes, as {port instance pattern}
set clock_mux_inputs {}

# Timing repair
# The top has no ch_clk register, so sign-off counts the hold of the read
# data from the pin edge, while the controller launches at 600 ps. With the
# 560 ps budget that leaves 90 ps at the top's pins for the partitions'
# setup, hold and uncertainty, and repair would only add buffers that break
# setup. Flat timing, which sees the partitions' registers, holds them.
set hold_exempt_ports {mc*_rd_*}
set setup_margin 5
set hold_margin 8

# Routing
set routing_adjustment 0.25

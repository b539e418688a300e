# Top back-end settings

# Clock tree
set clock_layers M5-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R

# Metadata macro clock pins farther than this from their leaf driver, in um,
# get a buffer of their own
set macro_buffer_distance 20

# Tree stages above the nearest leaf from which such a buffer is fed
set macro_tap_levels 2

# Mean register arrival at SS from the clock pin, in ps, as {port clock target}
set clock_root_targets {{core_clk core_clk 540} {cfg_clk cfg_clk 540}}
set clock_tolerance 15

# Arrival at each partition's clock pin, in ps, as {pin clock target}
set block_clock_targets {{core_clk core_clk 270}}

# Shift inputs of inner clock muxes, as {port instance pattern}
set clock_mux_inputs {}

# Timing repair
# The top has no ch_clk register, and sign-off leaves the partitions out of
# a clock's mean arrival, so every ch_clk port counts its budget from the pin
# edge while the controller is clocked 600 ps after it. That leaves the read
# data 90 ps at the top's pins and the ch_clk scan outputs 152 ps, less than
# the partitions' flops and the wire to the west edge need, and hold repair
# on them only breaks setup. Flat timing, which sees the partitions'
# registers, checks these ports.
set hold_exempt_ports {mc*_rd_* scan_in[3] scan_in[7] scan_in[11] scan_in[15]
  scan_out[3] scan_out[7] scan_out[11] scan_out[15]}
set setup_margin 5
set hold_margin 8

# Routing
set routing_adjustment 0.25

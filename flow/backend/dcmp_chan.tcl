# Partition back-end settings

# Clock tree
set clock_layers M5-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R

# Leaf clusters of at most 12 sinks and 30 um across. With the tool's
# default, a ch_clk leaf of run chan-11 drove 63 fF and its pins' slew
# reached 62.8 ps at TT, over the 60 ps limit. With the diameter alone (run
# chan-12) the tool chose larger clusters: a ch_clk leaf drove 32 sinks and
# their slew reached 99.1 ps at TT.
set clock_tree_options {-sink_clustering_size 12 -sink_clustering_max_diameter 30}

# Pads stand beside their single load. Beside the ch_clk pin, between two
# landing macros, they were moved away by legalization, and the ch_clk mean
# of run chan-12 came to 279.9 ps after padding to 236.8 ps.
set clock_pad_at_load 1

# Mean register arrival at SS from the clock pin, in ps, as {port clock
# target}, with a fourth field of port to pad the port's own net.
# The ch_clk pads stand ahead of the ch_clk mux, on its functional input
# only. Below the mux, as in run chan-11, they delayed the shift path too:
# its buffer, wire and test gate take about 130 ps to the mux output, and
# the ch_clk registers were clocked about 100 ps after the core_clk ones in
# shift. Ahead of the mux, the shift path meets core_clk's 270 ps mean
# through the unpadded tree.
set clock_root_targets {{core_clk core_clk 270} {ch_clk ch_clk 240 port}}
set clock_tolerance 15
set block_clock_targets {}
set block_repeater_distance 200

# Shift inputs of inner clock muxes, as {port instance pattern}
set clock_mux_inputs {{core_clk u_ch_clk_mux/*}}

# Timing repair
set hold_exempt_ports {}
# Setup is repaired to 20 ps above zero before the detailed route. Run
# chan-18 left global route at +5.5 ps with a 5 ps margin and signed off
# at +0.5 ps at SS after the ECO.
set setup_margin 20
set hold_margin 12

# The ECO's full new route moved setup by up to 23 ps: run chan-16 repaired
# scan_in[3] into u_reset/ch_up to +6.2 ps on the old wires and signed off
# at -16.7 ps. The ECO repairs setup with this margin.
set eco_setup_margin 25

# Routing
# The ECO routes in detail along the guides of the route stage and of its
# own global routes of the changed nets. Its earlier full new route moved
# output hold on scan_out[3] at FF by 11 ps after the hold sessions had
# repaired it (run chan-19).
set eco_route incremental
# A quarter of each layer held back left one track short in a few gcells
# along the mc_rd_data pins at the south edge (29 overflows in run chan-10)
set routing_adjustment 0.20

# ECO: clock leaves whose register pins see over 55 ps of slew at SS are
# split into groups at most 30 um across (flow/eco_clock.tcl). Run chan-16
# left 5 pins of u_decomp at 73.2 ps at TT.
set clock_leaf_split {55 30}

# ECO: the FF sessions split a net whose loads see more than this many ps
# of slew on the extracted wires (flow/eco_hold.tcl). Sign-off's
# extraction read 14% more slew than the flow's on the worst net of run
# chan-18 (336 against 295 ps), against a limit of 320 ps.
set slew_split_ps 270
set slew_split_cell BUFx12f_ASAP7_75t_L

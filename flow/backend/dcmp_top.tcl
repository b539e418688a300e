# Top back-end settings

# Clock tree
# Clock wires on M4 to M7. With M5 to M7 the only horizontal clock layer
# was M6, which the line wires fill in the band: global routing of run
# top-10 took small clock nets there on long detours (a 14-pin leaf over
# 28 um took 113 ps at FF), and hold repair then faced 3,142 endpoints.
set clock_layers M4-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_cell BUFx4_ASAP7_75t_R
set clock_trim_cell BUFx12_ASAP7_75t_L
set clock_strong_cell BUFx16f_ASAP7_75t_L

# Leaf clusters of at most 16 clock pins within 20 um. With the tool's own
# choice (up to 30 pins within 50 um) run top-13's held-line leaves reached
# 245.1 ps of clock-pin slew at TT on routed wires. A BUFx12 reaches 60 ps
# at TT into about 75 fF, and the RC of a 50 um M5 leaf alone costs the far
# pin about 50 ps, so a leaf must stay well under 50 um once routed. Sixteen
# pins (7.9 fF) and some 30 um of wire (5 fF) within 20 um keep the far pin
# near 30 ps on estimates, and a cluster fits twice over in the 31 x 10 um
# held-line groups (flow/dcmp_top/settings.tcl).
set clock_tree_options {-sink_clustering_size 16 -sink_clustering_max_diameter 20}

# The pads stand beside the tree's root buffer. In the first tree of run
# top-9 the pad beside the core_clk mux drove the wire to the tree's root, a
# step of 88 ps. The root clock muxes are held FIRM beside their ports from
# global placement on (flow/dcmp_top/settings.tcl), so no gate is moved here.
set clock_gates_at_port {}
set clock_pad_at_load 1

# Metadata macro clock pins farther than this from their leaf driver, in um,
# get a buffer of their own
set macro_buffer_distance 20

# Tree stages above the nearest leaf from which such a buffer is fed at
# first. The buffer stands beside that tap's driver, and a macro clocked
# later than its clock's register mean plus the tolerance is then fed from
# higher up, stage by stage.
set macro_tap_levels 2
set macro_buffer_at_tap 1
set macro_tap_balance 1

# Spacing of the buffers from the tap to a far macro, in um: about the
# length at which a BUFx12 stage (25 ps) equals the RC delay that it saves
set macro_repeater_distance 70

# Mean register arrival at SS from the clock pin, in ps, as {port clock target}
set clock_root_targets {{core_clk core_clk 540} {cfg_clk cfg_clk 540}}
set clock_tolerance 15

# Clock gates padded until their registers reach the register mean, as
# {instance clock}. The response head registers drive rsp_data and are held
# to 55.6 ps of the mean as port registers. Sign-off of run top-13 read
# them 65.2 ps before the mean at SS. In run top-15's first tree the second
# entry behind them came 39 ps before the mean, and the command registers
# down to 52 ps before it.
set clock_gate_targets {{u_rsp_merge/u_head_gate/u_icg core_clk} {u_rsp_merge/u_second_gate/u_icg core_clk}}
foreach index {0 1 2 3} {
  foreach gate {u_gate u_skid_gate} {
    lappend clock_gate_targets [list "u_dispatch/gen_command\\\[$index\\\].$gate/u_icg" core_clk]
  }
}

# Arrival at each partition's clock pin, in ps, as {pin clock target}
set block_clock_targets {{core_clk core_clk 270}}

# Repeaters on the wire from the root to the partition trunk, one for every
# this many um. A BUFx12 stage costs about 25 ps, and cutting a 122 um clock
# wire in two saves about 14 ps of its RC delay at M5's resistance: with one
# repeater there, the first tree of run top-9 reached the partition pins at
# 334 ps, against 271 ps over 91 um without one in run top-8.
set block_repeater_distance 200

# A BUFx12 beside the root clock mux drives the wire to the partition trunk.
# In run top-13 the mux (AO21x2) drove that 107 um wire and the register
# tree's root together, 19.7 fF at 135 ps of slew, and the trunk buffer
# took 64.5 ps from that slew: the partition pins stood at 281.6 ps before
# padding and at 317.7 ps on global-route wires, with no pad to take away.
set block_root_buffer 1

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
# A fifth of each layer held back, as in the partition. With a quarter, the
# trial global route of run top-10's tree (three congestion iterations,
# partition side pins buffered) ended with 687 overflows, and the full
# route was still iterating after 33 rounds; with a fifth, 319 overflows in
# 65 gcells of the middle.
set routing_adjustment 0.20

# Clock nets are routed globally ahead of the rest (flow/clock_first.tcl).
# Routed with the rest, run top-17's registers spread from 544.8 to 753.7 ps
# (late, SS) on global-route wires against 529 to 610 ps on the tree stage's
# estimates; routed first on the same tree, from 541.5 to 641.6 ps, with no
# overflow and 4% less wire.
set clock_first_route 1

# Buffer cell for the partition side pins of nets that reach several
# partitions. Without them, the trial global routes of runs top-9 and
# top-10 ended with 765 and 767 overflowing gcells over the partitions, on
# test_mode and core_rst_n; with them, none.
set split_block_net_cell BUFx4_ASAP7_75t_R

# ECO: port buffers as the settings give them (flow/dcmp_top/settings.tcl),
# for any port that the placement's buffers left bare

# ECO: no clock leaf is split at the top. With the held lines grouped and
# the clock routed first, 11 clock pins of run top-20 saw up to 74.7 ps at
# TT. Split by flow/eco_clock.tcl, the leaves of gen_command[2] and two
# core_clk leaves came up to 100 ps later at FF on their global route, and
# the functional FF session then found 1,969 hold misses and added 2,698
# hold buffers. The ECO routes in detail along the guides of every net.
set eco_route incremental

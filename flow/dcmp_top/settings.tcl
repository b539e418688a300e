# Top settings

# Libraries
set vt_list {L R SL}
set macro_masters {fakeram_256x128 fakeram7_64x21}
set block_masters {dcmp_chan}
set block_lefs [list $build_dir/../dcmp_chan/dcmp_chan.lef]

# Floorplan
set utilization {}
set core_margin {1.08 1.08}
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25
set partition_channel 10.8
set controller_strip 4.86
# The band between the partition row and the data macros carries each
# partition's 512 line wires and its command wires toward the middle, and the
# west pins. Partitions 0 and 3 stand under the banks, where the macros leave
# only M6 for horizontal wires, so their line wires run in the band. At 8.1 um
# global routing overflowed there (run top-8).
set partition_gap 21.6
set pin_channel 8.0

# Size the core from the partition row and the metadata macros above it,
# with 0.2 um each way for the macros' snap to the tracks
proc derive_core_size { } {
  global partition_channel controller_strip partition_gap
  set db [ord::get_db]
  set partition [$db findMaster dcmp_chan]
  set memory [$db findMaster fakeram_256x128]
  set width [expr {4 * [ord::dbu_to_microns [$partition getWidth]] + 3 * $partition_channel + 0.2}]
  set height [expr {$controller_strip + [ord::dbu_to_microns [$partition getHeight]] + $partition_gap + [ord::dbu_to_microns [$memory getHeight]] + 0.2}]
  return [list [expr {ceil($width / 0.054) * 0.054}] [expr {ceil($height / 0.27) * 0.27}]]
}

# Pin sides as {edge from to port patterns}, with from and to as fractions of
# the edge, or the word band for the west edge of the band above the partition
# row. The west pins stand in the band: beside partition 0 their wires had only
# the strip at the die edge (run top-7), and beside bank 0 they had to cross
# four data macros on M6 (run top-8).
#
# The three clock pins stand together at the middle of the north edge, so
# that scan_clk reaches both root clock muxes over a few um. From the west
# pins it took two repeaters and a 93 um wire to the core_clk mux, and shift
# reached 940.9 ps at SS on run top-28's global route. core_clk and cfg_clk
# come from one generator and stay side by side.
set pin_groups {
  {top    0.30 0.70 {req_* rsp_*}}
  {top    0.49 0.51 {core_clk cfg_clk scan_clk}}
  {top    0.45 0.55 {core_rst_n}}
  {left   band band {axil_* cfg_rst_n scan_en scan_in* scan_out* test_mode}}
  {bottom 0.02 0.22 {mc0_* ch_clk0 ch_rst_n0}}
  {bottom 0.27 0.47 {mc1_* ch_clk1 ch_rst_n1}}
  {bottom 0.53 0.73 {mc2_* ch_clk2 ch_rst_n2}}
  {bottom 0.78 0.98 {mc3_* ch_clk3 ch_rst_n3}}
}
set pin_layers {M4 M5}


# Port buffers of this cell at placement, beside each output that a
# partition drives and each port that meets logic (flow/port_buffers.tcl).
# scan_clk is no clock in the functional SDC, so it gets one too, which
# feeds the scan inputs of both root clock muxes. The ECO buffers any port
# left bare after them.
set placement_port_buffers 1
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_exempt {}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Power grid
# M8 and M9 carry the partitions' current from the bumps. At the layers'
# 0.4 ohm a square, straps of 1.6 um every 25 um left the partitions'
# supply pins 24 to 30 mV down (run top-10); straps of the layers' widest
# 2.0 um every 10 um, 14 mV.
set pdn_rails {M1 M2}
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.192 10.8 1.0}
  {M8 2.0 0.8 10.0 2.0}
  {M9 2.0 0.8 10.0 2.0}
}
# Cut pitches above M6 keep pdngen's via arrays inside the V6 and V8 spacing rules
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}

# Macro grids as {name masters halo lower upper cut_pitch straps}, with the
# halo as one value or as {left bottom right top}, and each strap as {layer
# width spacing pitch offset above}. A tag macro is 5.5 um wide, and with the
# core's M5 pairs 5.4 um apart its M4 supply pins met one pair: the four tags
# on the north edge dropped 32 to 38 mV while the cells around them dropped
# 10 to 20 (run top-10). They get M5 pairs of their own every 1.35 um.
# The tags of a bank stand 0.22 um apart, and pdngen cuts a macro's pairs
# where the next macro's halo lies. With 2 um above and below, the pairs of
# the north tags lost their three lowest VSS pins and the VSS strap on M6
# under them, and those tags dropped 19.8 mV on VSS (run top-13). The tags
# therefore keep their halo at the sides only, which brought them to 11.2 mV
# on run top-13's database (run ir-15).
set pdn_macro_grids {
  {metadata_data fakeram_256x128 2.0 M4 M5 {}}
  {metadata_tags fakeram7_64x21 {2.0 0.0 2.0 0.0} M4 M5 {} {{M5 0.12 0.072 1.35 0.3 M6}}}
  {partitions dcmp_chan 0.0 M6 M7 0.078}
}

# Scan
set scan_enable_port scan_en
set clock_ports {cfg_clk core_clk}
set scan_chains {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] core_clk}
  {scan_in[19] scan_out[19] cfg_clk}
}
set synchronizer_modules {dcmp_sync dcmp_reset_sync}

# Chains through the partitions as {input output channel pin_in pin_out}
set scan_passes {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend scan_passes [list "scan_in\[$bit\]" "scan_out\[$bit\]" [expr {$bit / 4}] "scan_in\[[expr {$bit % 4}]\]" "scan_out\[[expr {$bit % 4}]\]"]
}

# Placement
set place_density 0.60

# Cells of the root clock muxes as {pattern port}, held FIRM beside their
# port from global placement on. Left to the placer, the core_clk mux's AND2
# on the scan_clk input stood 93 um from the rest of the mux (run top-28),
# and the tree builder moves a mux that is only PLACED toward its
# registers: 170 um west for cfg_clk in a trial tree.
set clock_mux_cells {{u_core_clock_mux/* core_clk} {u_cfg_clock_mux/* cfg_clk}}

# Reach of the legalizer after global placement, in um across and up. The
# timing-driven placer puts buffers for the data macros' top write-data pins
# in the top row, which the macros leave open only in their pin channels,
# and in a trial placement 19 of them found no site within the default
# reach.
set place_max_displacement {100 30}


# Register groups placed beside each partition ahead of global placement, as
# {name pins rows width rows_below patterns}. A group is centred on the
# partition pins that match pins, which also order its cells, stands
# rows_below rows above the first row over the partition, and spans rows
# rows of width um. Each pattern is a regular expression over instance names
# without their escapes, with %d for the partition's index.
#
# The held line of a partition is 527 SDFHx1 (192.1 um2) under one clock
# gate. Its line pins span 56.7 um of the partition's north edge, and the
# band above holds 65 rows (17.55 um) under the metadata macros' halo. In
# run top-13 the placer stretched each entry along those pins, so that one
# gated tree spanned 75 to 127 um and its leaves reached 803.6 ps. A block
# of 36 rows by 30.24 um (294 um2, 65% filled) keeps the gated tree within
# 31 x 10 um, so that every leaf cluster fits in it, and the 35% left over
# takes the tree's buffers and hold repair. The line wires fan in from the
# 58.3 um of line pins by about 14 um each side.
#
# Only the held data and its gate are grouped. The command registers, their
# valid bits, arrived_q and line_ready are read by stage 3 and the response
# merge in the middle and stay free: grouped beside the partitions in run
# top-15, they put the long wire ahead of that logic, and global route
# missed setup by 160.1 ps at gen_command[3].
set register_groups {
  {held line_* 36 30.24 0 {{^u_rsp_merge/gen_held\[%d\]\.}}}
}

# Placement density in the band between the partition row and the metadata
# macros. Run top-18 left the response merge's 4:1 line select there (about
# 4,000 cells, their select nets fanning out to 50 to 100 gates), beside
# the held groups and under the line wires of all four partitions. Its
# global route had no overflow, but its detailed route stalled there, with
# 11,701 violations after ten iterations, most of them in x 150 to 220 um,
# y 140 to 160 um.
set band_density 0.35

# Repeat wires longer than this, in um. Slew is checked at cell pins only,
# so a buffer driving an output port across the die broke no limit: the
# 300 um scan wire from partition 3 to its west pin took 515 ps at SS on
# placed wires (run top-13's first placement).
set max_wire_length 100

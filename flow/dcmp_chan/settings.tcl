# Partition settings

# Libraries
set vt_list {L R SL}
set macro_masters {fakeregfile_128x64}
set block_masters {}
set block_lefs {}

# Floorplan
set utilization 0.54
set aspect_ratio 1.5
set core_margin {1.08 1.08}
set core_size {}
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25

# Pin sides as {edge from to port patterns}, with from and to as fractions of the edge
set pin_groups {
  {top    0.05 0.95 {line_* cmd_* ctl_enable sts_ch_reset}}
  {top    0.48 0.52 {core_clk}}
  {bottom 0.02 0.22 {mc_req_*}}
  {bottom 0.49 0.51 {ch_clk}}
  {bottom 0.25 0.98 {mc_rd_*}}
  {left   0.20 0.80 {test_mode scan_en scan_in* scan_out* core_rst_n ch_rst_n}}
}
set pin_layers {M4 M5}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Power grid
set pdn_rails {M1 M2}
# A row end beside a macro's halo is fed from one side only, and the M1 and
# M2 rails together have about 30 ohm/um. With a 5.4 um pitch the nearest
# pair stood up to 3.4 um from the row ends in the channels, where clock
# buffers of run chan-17 dropped 0.513%. This pitch and offset put a pair
# within 0.7 um of both ends of every row.
set pdn_straps {
  {M5 0.12 0.072 5.37 0.12}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
# Macro grids as {name masters halo lower upper cut_pitch straps}, each strap
# as {layer width spacing pitch offset above}. A landing macro draws about 9 mA
# through its M4 pins in sign-off's power, so it gets three M5 pairs of its own
# rather than the one or two core pairs that happened to cross it.
set pdn_macro_grids {
  {landing fakeregfile_128x64 0.0 M4 M5 {} {{M5 0.12 0.072 2.7 1.2 M6}}}
}

# Scan
set scan_enable_port scan_en
set clock_ports {ch_clk core_clk}
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] ch_clk}
}
set synchronizer_modules {dcmp_sync dcmp_reset_sync}

# Placement
set place_density 0.65
set scan_passes {}

# Floorplan

source flow/common.tcl

# Read the synthesized netlist
read_verilog $build_dir/synth.v
link_design $design
apply_dont_use
puts "floorplan: [mark_synchronizers $build_dir/synth.v $design] synchronizer cells marked"
read_constraints $::env(SDC_FILE)

# Sum the synthesized area and the growth of the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if { [regsub {^DFFHQN} [$master getName] SDFH scan_name] && ![is_synchronizer $inst] } {
    set scan_master [$db findMaster $scan_name]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [expr {[$scan_master getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Size the core: by the level's own rule, by a fixed size, or at the starting
# utilization and aspect ratio
set site_width 0.054
set row_height 0.27
if { [info procs derive_core_size] != "" } {
  lassign [derive_core_size] core_width core_height
} elseif { [llength $core_size] == 2 } {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set starting_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $starting_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization $starting_utilization

# Place macros
source flow/$design/macros.tcl

# Cut rows around macros and insert taps
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_list 0]
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# Constrain each pin group to its stretch of edge
set block [ord::get_db_block]
set assigned [dict create]
foreach group $pin_groups {
  lassign $group edge from to patterns
  set pins {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        if { [dict exists $assigned [$bterm getName]] } {
          error "port [$bterm getName] is in two pin groups"
        }
        dict set assigned [$bterm getName] $edge
        lappend pins [$bterm getName]
      }
    }
  }
  if { [llength $pins] == 0 } {
    error "pin group $patterns matches no port"
  }
  if { $from == "band" } {
    # The level's macro script sets pin_band, in um from the die's origin
    lassign $pin_band start end
    set start [format %.3f $start]
    set end [format %.3f $end]
  } else {
    set length [expr {$edge == "top" || $edge == "bottom" ? $die_width : $die_height}]
    set start [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
  }
  set_io_pin_constraint -region $edge:$start-$end -pin_names $pins
}

# Check that every signal port has a side
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && ![dict exists $assigned [$bterm getName]] } {
    error "port [$bterm getName] is in no pin group"
  }
}

# Place pins
lassign $pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb

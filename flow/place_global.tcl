# Global placement and scan stitch

source flow/common.tcl
read_stage scan
read_constraints $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Return the x of the first pin of an instance, among the given ones, that
# shares a net with a cell, or an empty string
proc pin_x_of { inst pin_nets } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [dict exists $pin_nets [$net getName]] } {
      return [dict get $pin_nets [$net getName]]
    }
  }
  return {}
}

# Place the level's register groups beside each hardened block, as the
# settings give them. Each cell is set FIRM, so the placer spreads the rest
# around the groups, and PLACED again after it.
set grouped {}
if { [info exists register_groups] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
      lappend partitions $inst
    }
  }

  foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> index
    set box [$partition getBBox]
    foreach group $register_groups {
      lassign $group name pin_pattern rows width rows_below patterns

      # Find the partition pins and their nets
      set pin_nets [dict create]
      set xs {}
      foreach iterm [$partition getITerms] {
        if { [string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
          lassign [$iterm getAvgXY] found x y
          dict set pin_nets [[$iterm getNet] getName] $x
          lappend xs $x
        }
      }
      if { [llength $xs] == 0 } {
        error "place: no pins $pin_pattern on [$partition getName]"
      }
      set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

      # Find the group's cells, keyed by the x of the partition pin on
      # their nets, or the centre for cells without one
      set members {}
      set fed 0
      foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
          if { [regexp [format $pattern $index] $plain] } {
            set key [pin_x_of $inst $pin_nets]
            if { $key == {} } {
              set key $centre
            } else {
              incr fed
            }
            lappend members [list $key $inst]
            break
          }
        }
      }
      if { [llength $members] == 0 } {
        error "place: group $name of [$partition getName] matches no cells"
      }
      set members [lsort -real -index 0 $members]

      # Find the group's rows: the first rows above the partition's north edge
      set first_y {}
      foreach row [$block getRows] {
        set row_y [[$row getBBox] yMin]
        if { $row_y >= [$box yMax] && ($first_y == {} || $row_y < $first_y) } {
          set first_y $row_y
        }
      }
      set bottom [expr {$first_y + $rows_below * $row_height}]
      set group_width [expr {int(round($width * $dbu / $site_width)) * $site_width}]
      set left [expr {int(round(($centre - $group_width / 2.0) / $site_width)) * $site_width}]
      set columns [expr {int(ceil(double([llength $members]) / $rows))}]
      set pitch [expr {$group_width / $columns / $site_width * $site_width}]
      set row_orients [dict create]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if { [$row_box xMin] <= $left && [$row_box xMax] >= $left + $group_width } {
          dict set row_orients [$row_box yMin] [$row getOrient]
        }
      }

      # Fill the block column by column in the order of the pins, so that
      # the line wires do not cross
      set slot 0
      foreach member $members {
        set inst [lindex $member 1]
        set column [expr {$slot / $rows}]
        set y [expr {$bottom + ($slot % $rows) * $row_height}]
        if { ![dict exists $row_orients $y] } {
          error "place: group $name of [$partition getName] has no row at [ord::dbu_to_microns $y] um"
        }
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation [expr {$left + $column * $pitch}] $y
        $inst setPlacementStatus FIRM
        lappend grouped $inst
        incr slot
      }
      puts [format "place: group %s of %s, %d cells (%d on its pins) in %.2f x %.2f um at %.2f %.2f" \
        $name [$partition getName] [llength $members] $fed [ord::dbu_to_microns $group_width] \
        [expr {$rows * [ord::dbu_to_microns $row_height]}] [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]]
    }
  }
}

# Hold the root clock muxes FIRM beside their ports during global placement
set clock_muxes {}
if { [info exists clock_mux_cells] } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach entry $clock_mux_cells {
    lassign $entry pattern port
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    set members 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight]}]
        $inst setPlacementStatus FIRM
        lappend grouped $inst
        lappend clock_muxes $inst
        incr members
      }
    }
    if { $members == 0 } {
      error "place: clock mux $pattern matches no cells"
    }
    puts [format "place: %d cells of %s beside port %s" $members $pattern $port]
  }
}

# Screen the band between the partition row and the metadata macros, which
# carries the line wires from every partition, so that the placer leaves
# room there and puts the merge logic into the open core above it
set screen {}
if { [info exists band_density] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_top 0
  foreach inst [$block getInsts] {
    if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  set macro_bottom {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0 && [$box yMin] > $row_top } {
      if { $macro_bottom == {} || [$box yMin] < $macro_bottom } {
        set macro_bottom [$box yMin]
      }
    }
  }
  set core [$block getCoreArea]
  set region [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $row_top] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $macro_bottom]]
  set screen [create_blockage -region $region -max_density [expr {$band_density * 100}]]
  puts [format "place: band %.2f to %.2f um held to %.0f%% density" \
    [lindex $region 1] [lindex $region 3] [expr {$band_density * 100}]]
}

# Spread cells with timing weights
global_placement -timing_driven -density $place_density
if { $screen != {} } {
  odb::dbBlockage_destroy $screen
}
foreach inst $grouped {
  $inst setPlacementStatus PLACED
}

# Stitch chains on the placed flops, then legalize
source flow/scan_stitch.tcl
set legalize_args [expr {[info exists place_max_displacement] ? [list -max_displacement $place_max_displacement] : {}}]
detailed_placement {*}$legalize_args
check_placement

# Keep the clock muxes where they stand, since the tree builder moves a
# PLACED gate toward its registers
foreach inst $clock_muxes {
  $inst setPlacementStatus FIRM
}

write_db $build_dir/place_global.odb

# ECO bookkeeping: changed nets, held cells and split clock leaves

# Describe every net by its pins, each with its cell and placement
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Name the nets that are new since the signatures were taken, or whose pins
# changed or moved
proc changed_nets { before } {
  set changed {}
  dict for {name pins} [net_signatures] {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      lappend changed $name
    }
  }
  return $changed
}

# Read and write a session's list of changed nets, one name a line
proc read_net_list { stage } {
  global build_dir
  set path $build_dir/$stage.nets
  if { ![file exists $path] } {
    return {}
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

proc write_net_list { stage names } {
  global build_dir
  set channel [open $build_dir/$stage.nets w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
  puts "eco: [llength [lsort -unique $names]] changed nets listed in $stage.nets"
}

# Destroy the wires of the named nets that still exist
proc destroy_wires { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Load the guides of the database as the global route. The global router
# reroutes a net only when its pins change after the guides are loaded, so
# this comes before any edit of a session, and every session routes its own
# changes before it writes its database.
proc load_global_route { } {
  guide_unguided_nets {M1 M2 M3 M4 M5} 1.0
  if { ![grt::have_routes] } {
    error "eco: the database has no complete set of guides"
  }
}

# Time the named nets on their global route and every other net on its
# extracted wires. The named nets lose their old wires, which no longer
# reach their pins, and the SPEF of the rest then overwrites the global
# route's estimate. Later repairs estimate the nets that they change from
# their new global route, where a routed session would otherwise time them
# without wire (EST-0027).
proc time_on_global_route { names stage } {
  global build_dir platform_dir
  set destroyed [destroy_wires $names]
  puts "eco: $stage, [llength $names] changed nets on the global route, $destroyed old wires destroyed"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  estimate_parasitics -global_routing
  read_spef $build_dir/$stage.spef
}

# Legalize the new and resized cells and route their nets globally again
proc place_changed_cells { masters } {
  global_route -start_incremental
  set held [hold_cells $masters]
  detailed_placement
  release_cells $held
  check_placement
  global_route -end_incremental
}

# Give a guide to each net that has none. The incremental global router
# leaves local nets, whose pins share a routing cell, without guides, and
# the detailed router then leaves them unrouted: in run top-12, the hold
# buffers of the earlier sessions. The guide covers the pins' bounding box
# and margin um around it on each layer of the list.
proc guide_unguided_nets { layer_names margin } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set layers [lmap name $layer_names {$tech findLayer $name}]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getGuides]] > 0 } {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if { [llength $boxes] < 2 } {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set rect [odb::new_Rect [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set below {}
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $rect 0
      if { $below != {} } {
        odb::dbGuide_create $net $below $layer $rect 0
      }
      set below $layer
    }
    incr count
  }
  return $count
}

# Repair antennas after a route, a few rounds, and fail on unrouted nets,
# keeping the database for a look
proc finish_eco_route { route_args } {
  global build_dir
  set rounds 0
  set antennas [check_antennas]
  while { $antennas > 0 && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    set antennas [check_antennas]
    incr rounds
  }
  puts "eco: $antennas antenna violations after $rounds repair rounds"
  if { ![design_is_routed -verbose] } {
    write_db $build_dir/eco_unrouted.odb
    error "eco: unrouted nets are left, database in eco_unrouted.odb"
  }
  report_design_area
}

# Lock every placed cell whose master is unchanged since the list was
# taken, so that legalization moves only new and resized cells. Returns
# the locked cells, for release_cells.
proc inst_masters { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc hold_cells { masters } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $masters $name] } {
      continue
    }
    if { [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells { held } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Split clock leaves whose register pins see more than max_slew_ps at the
# loaded corner. The sinks are grouped by location into clusters at most
# diameter um across (width plus height); the group nearest the driver
# keeps it, and each other group gets a copy of the driver at its centre,
# fed from the driver's input net. Returns the changed nets.
proc split_clock_leaves { max_slew_ps diameter } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set name [get_full_name $net]
    if { $slew > $max_slew_ps && (![dict exists $leaves $name] || [dict get $leaves $name] < $slew) } {
      dict set leaves $name $slew
    }
  }
  dict for {name slew} $leaves {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      puts [format "eco: clock leaf %s (%.1f ps) has no buffer driver, left alone" $name $slew]
      continue
    }
    # Group the sinks from west to east
    set groups {}
    set group {}
    foreach sink [lsort -real -index 1 $sinks] {
      set trial [concat $group [list $sink]]
      set xs [lmap s $trial {lindex $s 1}]
      set ys [lmap s $trial {lindex $s 2}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if { $group != {} && $span > $diameter } {
        lappend groups $group
        set group [list $sink]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    if { [llength $groups] < 2 } {
      puts [format "eco: clock leaf %s (%.1f ps) is one cluster, left alone" $name $slew]
      continue
    }
    # Keep the driver on the group nearest to it
    lassign [$driver getLocation] driver_x driver_y
    set nearest 0
    set best 1e9
    set centres {}
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group]}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - double($driver_x) / $dbu) + abs($cy - double($driver_y) / $dbu)}]
      if { $distance < $best } {
        set best $distance
        set nearest [llength $centres]
        incr nearest -1
      }
    }
    set input_net {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input_net [$iterm getNet]
      }
    }
    set index 0
    foreach group $groups centre $centres {
      if { $index != $nearest } {
        set copy_name [$driver getName]_split$index
        set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block [$net getName]_split$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        lassign $centre cx cy
        $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $copy setPlacementStatus PLACED
        lappend changed [$copy_net getName]
      }
      incr index
    }
    lappend changed [$net getName] [$input_net getName]
    puts [format "eco: clock leaf %s (%.1f ps) split into %d groups" $name $slew [llength $groups]]
  }
  return $changed
}

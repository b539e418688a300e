# Floorplan and scan check

set design $::env(DESIGN)
set database $::env(CHECK_DB)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$design/settings.tcl"}]
set build_dir build/$design
source $settings
source flow/procs.tcl
puts "check: $database against $settings"
read_db $database
set block [ord::get_db_block]
set failures 0

proc judge { ok message } {
  global failures
  if { $ok } {
    puts "check: ok    $message"
  } else {
    puts "check: FAIL  $message"
    incr failures
  }
}

# Return a net and every net that buffers drive from it
proc buffered_nets { net } {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "A" && [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# Targets of each level
set pin_sides [dict create \
  dcmp_chan {{line_* top} {cmd_* top} {ctl_enable top} {sts_ch_reset top} {core_clk top}
             {mc_req_* bottom} {mc_rd_* bottom} {ch_clk bottom}} \
  dcmp_top  {{req_* top} {rsp_* top} {core_clk top} {cfg_clk top} {scan_clk top} {core_rst_n top}
             {axil_* left} {cfg_rst_n left} {scan_en left} {scan_in* left} {scan_out* left} {test_mode left}
             {mc?_* bottom} {ch_clk? bottom} {ch_rst_n? bottom}}]
set chain_domains [dict create \
  dcmp_chan {0 core_clk 1 core_clk 2 core_clk 3 ch_clk} \
  dcmp_top  {16 core_clk 17 core_clk 18 core_clk 19 cfg_clk}]
set starting_target 0.54
set aspect_target 1.5
set channel_limit 12.0
set halo_target 2.0

# Read the layer targets from the locked limits
set limits_file signoff/$design.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if { ![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
     ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer] } {
  error "no routing layers in $limits_file"
}

# Routing layers
judge [expr {$max_routing_layer == $top_layer}] "signal layers end at $max_routing_layer, target $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set type [$bterm getSigType]
      set limit [expr {$type == "POWER" || $type == "GROUND" ? $supply_level : $top_level}]
      if { $level > $limit } {
        incr high_pins
      }
    }
  }
}
judge [expr {$high_pins == 0}] "$high_pins pin shapes above their layer"
set high_supply 0
set strap_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      if { [$layer getRoutingLevel] > $supply_level } {
        incr high_supply
      }
      dict set strap_layers [$layer getName] 1
    }
  }
}
judge [expr {$high_supply == 0}] "supply grid ends at $top_supply_layer ([lsort [dict keys $strap_layers]])"
judge [expr {$supply_pin_layer == $top_supply_layer}] "supply pins on $supply_pin_layer, target $top_supply_layer"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "check: die %.2f x %.2f um" $die_width $die_height]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "check: utilization now %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
if { $design == "dcmp_chan" } {
  set starting [odb::dbDoubleProperty_find $block starting_utilization]
  judge [expr {$utilization == $starting_target}] "utilization setting $utilization, target $starting_target"
  judge [expr {$starting != "NULL" && abs([$starting getValue] - $starting_target) <= 0.01}] \
    [format "starting utilization %.3f" [expr {$starting == "NULL" ? 0 : [$starting getValue]}]]
  judge [expr {abs($die_height / $die_width - $aspect_target) <= 0.02 * $aspect_target}] \
    [format "outline %.3f:1, target %.1f:1" [expr {$die_height / $die_width}] $aspect_target]
}

# Keep-outs: no row in a macro's halo, and no short row
judge [expr {$macro_halo >= $halo_target}] "macro halo $macro_halo um"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set halo_rows 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [microns [$box dx]] < $row_min_width } {
    incr short_rows
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    if { [$box xMin] < [$macro xMax] + $halo - 1 && [$macro xMin] - $halo + 1 < [$box xMax] &&
         [$box yMin] < [$macro yMax] + $halo - 1 && [$macro yMin] - $halo + 1 < [$box yMax] } {
      incr halo_rows
    }
  }
}
judge [expr {$halo_rows == 0}] "$halo_rows rows inside a macro halo"
judge [expr {$short_rows == 0}] "$short_rows rows shorter than $row_min_width um"

# Pin sides
foreach rule [dict get $pin_sides $design] {
  lassign $rule pattern side
  set wrong 0
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set edge [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" :
                    [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "none"}]
    if { $edge != $side } {
      incr wrong
    }
  }
  judge [expr {$count > 0 && $wrong == 0}] "$count pins $pattern on the $side edge, $wrong elsewhere"
}

# Macro orientation: the pins stand on the left edge in R0, so a macro's pin
# edge is west in R0 and east in MY
proc pin_edge_x { inst } {
  set box [$inst getBBox]
  return [expr {[$inst getOrient] == "MY" ? [$box xMax] : [$box xMin]}]
}
proc pin_faces_east { inst } {
  return [expr {[$inst getOrient] == "MY"}]
}
set bad_orient 0
if { $design == "dcmp_chan" } {
  foreach inst $macros {
    set orient [$inst getOrient]
    if { $orient != "R0" && $orient != "MY" } {
      incr bad_orient
      continue
    }
    set facing 0
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      if { [pin_faces_east $inst] && ![pin_faces_east $other] && [pin_edge_x $other] > [pin_edge_x $inst] } {
        set facing 1
      }
      if { ![pin_faces_east $inst] && [pin_faces_east $other] && [pin_edge_x $other] < [pin_edge_x $inst] } {
        set facing 1
      }
    }
    if { !$facing } {
      incr bad_orient
    }
  }
  judge [expr {[llength $macros] == 4 && $bad_orient == 0}] "[llength $macros] landing macros in facing pairs, $bad_orient not"
} else {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set memories 0
  set partitions {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if { $master == "dcmp_chan" } {
      lappend partitions $inst
      continue
    }
    incr memories
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $middle}]
    if { ($west && [$inst getOrient] != "MY") || (!$west && [$inst getOrient] != "R0") } {
      incr bad_orient
    }
  }
  judge [expr {$memories == 16 && $bad_orient == 0}] "$memories metadata macros with pins toward the middle, $bad_orient not"

  # Partitions in channel order along the south edge
  set order {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set net [[$block findBTerm mc${channel}_req_valid] getNet]
    foreach inst $partitions {
      set iterm [$inst findITerm mc_req_valid]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [lsearch -exact [buffered_nets [$iterm getNet]] $net] >= 0 } {
        lappend order $inst
      }
    }
  }
  judge [expr {[llength $order] == 4}] "[llength $order] partitions found by their controller ports"
  set widest 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set left [[lindex $order [expr {$index - 1}]] getBBox]
    set right [[lindex $order $index] getBBox]
    set gap [microns [expr {[$right xMin] - [$left xMax]}]]
    if { $gap < 0 || $gap > $widest } {
      set widest [expr {$gap < 0 ? 1e9 : $gap}]
    }
  }
  judge [expr {$widest <= $channel_limit}] [format "channels between partitions at most %.2f um, limit %.0f" $widest $channel_limit]
}

# Scan chains, traced across any buffers that repair inserted


set domains [clock_domains $clock_ports]
set targets [dict get $chain_domains $design]
set chained [dict create]
judge [expr {[llength $scan_chains] == [dict size $targets]}] "[llength $scan_chains] own chains, target [dict size $targets]"
foreach {bit domain} $targets {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set output [$block findBTerm "scan_out\[$bit\]"]
  set length 0
  set wrong_domain 0
  set synchronizers 0
  set broken ""
  while { $net != "NULL" } {
    set reached [buffered_nets $net]
    if { [lsearch -exact $reached [$output getNet]] >= 0 } {
      break
    }
    set next NULL
    set loads 0
    foreach candidate $reached {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] != "SI" } {
          continue
        }
        incr length
        incr loads
        dict set chained [$inst getName] 1
        if { ![dict exists $domains [$inst getName]] || [dict get $domains [$inst getName]] != $domain } {
          incr wrong_domain
        }
        if { [is_synchronizer $inst] } {
          incr synchronizers
        }
        set next [[$inst findITerm QN] getNet]
      }
    }
    if { $next == "NULL" || $loads > 1 || $length > 100000 } {
      set broken " broken at [$net getName]"
      break
    }
    set net $next
  }
  judge [expr {$broken == "" && $length > 0 && $wrong_domain == 0 && $synchronizers == 0}] \
    "chain $bit: $length flops in $domain, $wrong_domain in another domain, $synchronizers synchronizers$broken"
}
set loose 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]] } {
    incr loose
  }
}
judge [expr {$loose == 0}] "$loose scan flops outside every chain"

# Chains through the partitions
if { $design == "dcmp_top" } {
  set passes 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set partition [lindex $order [expr {$bit / 4}]]
    set pin [expr {$bit % 4}]
    set in_net [[$partition findITerm "scan_in\[$pin\]"] getNet]
    set out_net [[$partition findITerm "scan_out\[$pin\]"] getNet]
    set top_in [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set top_out [[$block findBTerm "scan_out\[$bit\]"] getNet]
    if { $in_net != "NULL" && $top_in != "NULL" && [lsearch -exact [buffered_nets $top_in] $in_net] >= 0 &&
         $out_net != "NULL" && $top_out != "NULL" && [lsearch -exact [buffered_nets $out_net] $top_out] >= 0 } {
      incr passes
    }
  }
  judge [expr {$passes == 16}] "$passes of 16 chains pass through their partition"
}

if { $failures > 0 } {
  puts "check: $failures failures"
  exit 1
}
puts "check: all targets met"

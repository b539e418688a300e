# Clock tree ECO of the top on the routed database, the first session of
# the top's ECO, in place of flow/eco_clock.tcl
#
# The tree is built and trimmed on placement and global-route estimates, and
# on the detailed route's wires every clock of run top-20 came out 20 to
# 30 ps earlier. Two things then missed, each read on the extracted wires
# of run top-20 after its ECO:
# - the partitions' core_clk pins stood at 240.3 to 245.2 ps at SS
#   (nominal) against the 270 +- 15 ps plan, and flat timing found the held lines' hold missed
#   by up to 38.0 ps at SS and 19.0 ps at FF: their data leaves the
#   partitions' u_line_out registers, clocked through that short branch,
#   and is captured by u_rsp_merge/gen_held[].data_q, clocked 551 to 580 ps
#   (late) through an ICGx1 gate of 38 ps;
# - the latest clock pin (u_meta_cache/u_plru/root[32]) stood at 601.6 ps
#   at SS against the 600 ps cap, below a BUFx8 stage of 55 ps.
# This session measures each on the extracted wires, makes the edits
# below, routes the changed nets globally and measures again on that
# route. The later sessions (flow/eco_hold.tcl, flow/eco.tcl) repair hold
# and setup around the edited tree.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
source flow/eco_nets.tcl
read_stage routed
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Settings of this stage
# Goal for the mean late arrival at the partitions' core_clk pins at SS, in
# ps. The plan (270 +- 15 ps) is nominal, the mean of the early and the
# late arrival, which at this latency lies about 16 ps under the late one:
# run top-20's pins read 255.8 to 260.9 ps late and 240.3 to 245.2 ps
# nominal in flat timing on sign-off's extraction, and 258.5 to 263.2 ps
# late in this session. A goal of 290 ps here is thus about 272 ps
# nominal. The latest partition register of run top-20 (563.4 ps, late)
# then comes near 595 ps, under the 600 ps cap.
set branch_goal_ps 290
# Gates of the held lines, made stronger (ICGx1 took 38 ps at SS in run
# top-20)
set held_gates {u_rsp_merge/gen_held*u_gate/u_icg}
set held_gate_cell ICGx2_ASAP7_75t_L
# Clock-pin slew at SS, in ps, above which report_tree counts a pin
set leaf_slew_ps 70
# Register clock pins later than this at SS, in ps (late-derated), below
# leaves of the ungated register tree (late_leaf_pattern) have their
# nearest BUFx8 or BUFx4 stage made leaf_cell. In a trial on run top-20's
# route this took u_meta_cache/u_plru from 601.7 to 599.0 ps.
set latest_pin_ps 590
set late_leaf_pattern clkbuf_leaf_*_core_clock_regs
set leaf_cell BUFx12_ASAP7_75t_L
# Clock leaves whose register pins read more than leaf_slew_move_ps at SS
# on the routed wires have their driver moved leaf_move_fraction of the
# way towards their loads' centre, where that centre lies more than
# leaf_move_um from it (see below)
set leaf_slew_move_ps 60
set leaf_move_um 20
set leaf_move_fraction 0.3
# Single-load signal nets whose load reads more than long_wire_slew_ps at SS
# on the routed wires, or whose load stands more than long_wire_um from the
# driver, get a long_wire_cell repeater halfway along (see below).
# Sign-off's limit is 320 ps.
set long_wire_slew_ps 290
set long_wire_um 120
set long_wire_cell BUFx12f_ASAP7_75t_R
# Driver of such a wire where no point along it lies outside the partitions
set long_wire_driver BUFx16f_ASAP7_75t_SL
# Clock-gate enables that read more than enable_slew_ps of slew and less
# than enable_slack_ps of setup slack at SS on the routed wires have their
# driver made stronger (see below)
set enable_slew_ps 60
set enable_slack_ps 60
# Register clock pins that still read more than far_pin_slew_ps at SS once
# the edits are routed globally get a far_pin_cell beside them (see below).
# Sign-off's limit is 60 ps at TT, where a pin at the end of a long leaf
# wire reads about 0.9 of its slew at SS.
set far_pin_slew_ps 65
set far_pin_cell BUFx4_ASAP7_75t_L
# Margins of the slew (%) and setup (ps) repair that follows the edits
set tree_slew_margin 20
set tree_setup_margin 20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires at SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_clock_before.spef
read_spef $build_dir/eco_clock_before.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Return the driving iterm of a database net, or NULL
proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return the partitions' clock pins
proc branch_pins { } {
  global block_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
      lappend pins [get_pins [$inst getName]/core_clk]
    }
  }
  return $pins
}

# Return the clock pins of registers, SRAMs left out
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Make the BUFx8 or BUFx4 tree stage nearest a clock pin leaf_cell, once
proc stronger_stage { pin reason } {
  global stronger leaf_cell
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set level 0} {$level < 12} {incr level} {
    set driver [tree_driver $net]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { [lsearch -exact $stronger $inst] >= 0 } {
      return
    }
    set master [[$inst getMaster] getName]
    if { [string match BUFx8_* $master] || [string match BUFx4_* $master] } {
      lappend stronger $inst
      replace_cell [$inst getName] $leaf_cell
      puts "tree: [$inst getName] ($master) above [get_full_name $pin] made $leaf_cell, $reason"
      return
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return
    }
    set net [$input getNet]
  }
}

# Return the held lines' gates
proc held_gate_insts { } {
  global held_gates
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $held_gates [$inst getName]] } {
      lappend insts $inst
    }
  }
  if { [llength $insts] == 0 } {
    error "tree: no gate matches $held_gates"
  }
  return $insts
}

# Report what this stage judges, on the current parasitics
proc report_tree { label } {
  global held_gates leaf_slew_ps latest_pin_ps
  sta::worst_slack_cmd max
  set times {}
  foreach pin [branch_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  puts [format "tree: %s: partition core_clk pins %.1f to %.1f ps, mean %.1f ps (late, SS)" $label \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach inst [held_gate_insts] {
    set pin [get_pins [$inst getName]/CLK]
    regexp {gen_held\\\[(\d+)\\\]} [$inst getName] -> entry
    set sum 0.0
    set count 0
    foreach register [all_registers -edge_triggered -clock_pins] {
      if { [string match "u_rsp_merge/gen_held\\\[$entry\\\].data_q*" [get_full_name $register]] } {
        set sum [expr {$sum + [get_property $register arrival_max_rise]}]
        incr count
      }
    }
    puts [format "tree: %s: %s %s clock at %.1f ps, its %d registers at %.1f ps" $label [$inst getName] \
      [[$inst getMaster] getName] [get_property $pin arrival_max_rise] $count [expr {$count ? $sum / $count : 0}]]
  }
  set latest 0.0
  set latest_name ""
  set slew_name ""
  set slow 0
  set worst_slew 0.0
  foreach pin [register_clock_pins] {
    if { [get_property $pin arrival_max_rise] > $latest } {
      set latest [get_property $pin arrival_max_rise]
      set latest_name [get_full_name $pin]
    }
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $pin_slew > $worst_slew } {
      set slew_name [get_full_name $pin]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if { $slew > $leaf_slew_ps } {
      incr slow
    }
  }
  puts [format "tree: %s: latest clock pin %.1f ps (%s), worst clock-pin slew %.1f ps (%s), %d pins over %d ps (SS)" \
    $label $latest $latest_name $worst_slew $slew_name $slow $leaf_slew_ps]
}
report_tree "routed"

# Clock leaves and long single-load wires over their slew, on the routed
# wires, before any edit
proc slow_leaves { } {
  global leaf_slew_move_ps
  set leaves {}
  foreach pin [register_clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew > $leaf_slew_move_ps } {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if { ![dict exists $leaves [$net getName]] || [dict get $leaves [$net getName]] < $slew } {
        dict set leaves [$net getName] $slew
      }
    }
  }
  return $leaves
}
proc long_wires { } {
  global long_wire_slew_ps long_wire_um dbu
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "NULL" || [llength $loads] != 1 } {
      continue
    }
    set load [lindex $loads 0]
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    if { $pin == "" } {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if { $slew > $long_wire_slew_ps || $length > $long_wire_um } {
      lappend wires [list $net $driver $load $slew]
    }
  }
  return $wires
}
set leaves [slow_leaves]
set wires [long_wires]
puts "tree: routed: [dict size $leaves] clock leaves over $leaf_slew_move_ps ps, [llength $wires] single-load nets over $long_wire_slew_ps ps (SS) or $long_wire_um um"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
load_global_route
set masters [inst_masters]
set before [net_signatures]
global_route -start_incremental

# Partition branch: pads ahead of the trunk until the pins reach the goal.
# A pad (clock_pad_cell) took about 32 ps at SS in run top-20's branch.
set times {}
foreach pin [branch_pins] {
  lappend times [get_property $pin arrival_max_rise]
}
set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set pads [expr {max(0, int(round(($branch_goal_ps - $branch_mean) / 32.0)))}]
set trunk {}
foreach inst [$block getInsts] {
  if { [string match clkblock_core_clk_trunk* [$inst getName]] } {
    set trunk $inst
  }
}
if { $trunk == "" } {
  error "tree: no partition trunk clkblock_core_clk_trunk*"
}
for {set index 0} {$index < $pads} {incr index} {
  set head [$trunk findITerm A]
  lassign [$head getAvgXY] found x y
  insert_buffer -buffer_cell $clock_pad_cell -net [[$head getNet] getName] \
    -load_pins [list [$trunk getName]/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkblock_eco_pad_core_clk_
}
puts [format "tree: partition branch at %.1f ps, goal %.1f ps: %d pads added" $branch_mean $branch_goal_ps $pads]

# Held-line gates made stronger
foreach inst [held_gate_insts] {
  if { [[$inst getMaster] getName] != $held_gate_cell } {
    replace_cell [$inst getName] $held_gate_cell
    puts "tree: [$inst getName] made $held_gate_cell"
  }
}

# Slow clock leaves keep their cell (see below for their place). Made
# BUFx12 in place in a trial on run top-20's route, the BUFx8 leaf of
# gen_command[2] got a new global route through the crowded band, and its
# registers then read 104.8 ps of slew and 626.2 ps of latency at SS there,
# against 82.3 and 580 ps.
set stronger {}

# Late clock pins of the register tree: the BUFx8 stage nearest each on
# its clock path made leaf_cell
foreach pin [register_clock_pins] {
  set driver [tree_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  if { $driver == "NULL" || ![string match $late_leaf_pattern [[$driver getInst] getName]] } {
    continue
  }
  if { [get_property $pin arrival_max_rise] > $latest_pin_ps } {
    stronger_stage $pin "arrival [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}

# Slow clock leaves: the driver moved part of the way to its loads. The
# global router keeps the clock layers (M4 to M7) for clock nets that drive
# no register and routes a leaf, which does, on the signal layers. In run
# top-22 the leaves of u_dispatch/gen_command[3] and [2] ran up to 67 um,
# nearly all on M2, from drivers east of their registers in the band, and
# their 10 far pins read up to 74.2 ps of slew at TT against the 60 ps
# limit. Trials on run top-22's route, read on the changed nets' global
# route at SS (far loads' mean latency, worst slew):
# - a buffer at the loads' centre (for those beyond 20 um): 20.2 to 25.4
#   ps, but 23.3 to 44.0 ps later (gen_command[3] at 632.9 ps against the
#   600 ps cap): the wire to it went round the band (16.8 fF for 56 um)
#   and the stage took 65.4 ps;
# - the driver moved to the loads' centre: 26.8 to 58.5 ps, 26.9 to
#   35.1 ps later;
# - moved half the way: 43.1 to 61.8 ps, 8.5 ps earlier to 11.5 ps later;
# - moved 0.3 of the way: 55.0 to 58.4 ps, 2.1 to 8.2 ps earlier.
# Split in parallel from the leaf's parent (run top-20's first ECO), the
# parent's new global route made its leaves up to 100 ps later at FF.
set moved {}
set moved_loads {}
dict for {name slew} $leaves {
  set net [$block findNet $name]
  set driver [tree_driver $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    puts [format "tree: leaf %s (%.1f ps) has no buffer driver, left alone" $name $slew]
    continue
  }
  # A leaf made stronger above for its late pins keeps its place
  if { [lsearch -exact $stronger [$driver getInst]] >= 0 } {
    puts [format "tree: leaf %s (%.1f ps) was made %s above, left alone" $name $slew $leaf_cell]
    continue
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend loads $load
    set sum_arrival [expr {$sum_arrival + [get_property [get_pins $load] arrival_max_rise]}]
  }
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
  if { $distance <= $leaf_move_um } {
    puts [format "tree: leaf %s (%.1f ps) has its loads' centre %.1f um away, left alone" $name $slew $distance]
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {round($x + $leaf_move_fraction * ($centre_x - $driver_x))}]
  set y [expr {round($y + $leaf_move_fraction * ($centre_y - $driver_y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst
  dict set moved_loads $name $loads
  puts [format "tree: leaf %s (%.1f ps, %d loads at %.1f ps): %s moved %.1f um towards their centre, %.1f um away" \
    $name $slew [llength $loads] [expr {$sum_arrival / [llength $loads]}] [$inst getName] \
    [expr {$leaf_move_fraction * $distance}] $distance]
}

# Long single-load wires: a repeater halfway along. In run top-22 the wire
# from wire16105 at the south edge up the 10.8 um channel between
# partitions 0 and 1 to wire16104 above them, 136 um on the signal layers,
# read 363.2 ps at SS on its load (limit 320), and five more of 136 to
# 175 um read 305.3 to 318.7 ps; repair_design had buffered them on
# placement estimates, and an SLVT driver moved the first by 6.5 ps (run
# top-21v). The same wire read under 290 ps on the route stage's wires and
# 363.2 ps once the ECO had routed it again, so length counts as well as
# slew. The repeater stands on an L from driver to load, the upright leg
# first, then the level leg first: halfway along, or failing that at 40,
# 60, 30 or 70% of the way, at the first point outside the partitions.
set block_boxes {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
    lappend block_boxes [$inst getBBox]
  }
}
proc in_block { x y } {
  global block_boxes
  foreach box $block_boxes {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
foreach wire $wires {
  lassign $wire net driver load slew
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set dx [expr {$x1 >= $x0 ? 1 : -1}]
  set dy [expr {$y1 >= $y0 ? 1 : -1}]
  set places {}
  foreach fraction {0.5 0.4 0.6 0.3 0.7} {
    set part [expr {$length * $fraction}]
    foreach order {upright level} {
      if { $order == "upright" } {
        set first [expr {abs($y1 - $y0)}]
        set point [expr {$part <= $first ? [list $x0 [expr {$y0 + $dy * $part}]] : [list [expr {$x0 + $dx * ($part - $first)}] $y1]}]
      } else {
        set first [expr {abs($x1 - $x0)}]
        set point [expr {$part <= $first ? [list [expr {$x0 + $dx * $part}] $y0] : [list $x1 [expr {$y0 + $dy * ($part - $first)}]]}]
      }
      lappend places $point
    }
  }
  set place {}
  foreach point $places {
    if { ![in_block {*}$point] } {
      set place $point
      break
    }
  }
  if { $place == {} } {
    # A wire that crosses a partition from edge to edge: its driver made
    # long_wire_driver where it is a buffer. In run top-23 the route from
    # blockbuf_scan_out_0_ (BUFx4, SLVT after the VT sessions) on the south
    # edge over partition 0 to wire16112 on its north edge, 136 um at
    # x = 2.4 um, read 334.3 ps at SS in sign-off (190.0 ps on the route
    # stage's wires); timed on the same wires with a BUFx16f SLVT driver,
    # 298.4 ps.
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] && $master != $long_wire_driver } {
      replace_cell [$inst getName] $long_wire_driver
      puts [format "tree: net %s (%.1f ps at SS) crosses a partition: driver %s made %s" [$net getName] $slew \
        [$inst getName] $long_wire_driver]
    } else {
      puts [format "tree: net %s (%.1f ps): every point tried lies in a partition, left alone" [$net getName] $slew]
    }
    continue
  }
  lassign $place x y
  insert_buffer -buffer_cell $long_wire_cell -net [$net getName] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name longwire_
  puts [format "tree: net %s from %s to %s (%.1f ps at SS): %s at (%.1f, %.1f)" [$net getName] \
    [[$driver getInst] getName] [[$load getInst] getName] $slew $long_wire_cell [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Slow clock-gate enables: the driver made the strongest of its family and
# flavor up to drive 4. A gate is clocked from the tree about 240 ps ahead
# of its registers, so its enable has that much less of the cycle, and the
# gate's setup time grows with the enable's slew. On run top-22's route the
# enable of u_rsp_merge/u_second_gate, driven from rsp_ready through an
# AND3x1 over 9.3 fF of wire, read 150 ps of slew and -1.5 ps of setup at
# SS. The shift sessions then put two hold buffers (58 ps) ahead of the
# port buffer, since shift holds rsp_ready only from the tester's mean
# clock, and in run top-24 the path missed setup at SS by 0.9 ps after the
# VT session had put back its swaps near the port.
set enables 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins [$inst getName]/ENA]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set slack [get_property $pin slack_max]
  if { $slew <= $enable_slew_ps || $slack >= $enable_slack_ps } {
    continue
  }
  set driver [tree_driver [[$inst findITerm ENA] getNet]]
  if { $driver == "NULL" } {
    continue
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if { ![regexp {^(.*)x(\d+)_ASAP7_75t_(\w+)$} $master -> family drive flavor] } {
    puts [format "tree: enable of %s (%.1f ps, slack %.1f ps): driver %s left alone" [$inst getName] $slew $slack $master]
    continue
  }
  set strong {}
  foreach size {4 3 2} {
    set candidate ${family}x${size}_ASAP7_75t_$flavor
    if { $size > $drive && [[ord::get_db] findMaster $candidate] != "NULL" } {
      set strong $candidate
      break
    }
  }
  if { $strong == {} } {
    puts [format "tree: enable of %s (%.1f ps, slack %.1f ps): driver %s has no stronger twin" [$inst getName] $slew $slack $master]
    continue
  }
  replace_cell [$gate getName] $strong
  incr enables
  puts [format "tree: enable of %s (%.1f ps, slack %.1f ps at SS): driver %s made %s" [$inst getName] $slew $slack \
    [$gate getName] $strong]
}
puts "tree: $enables clock-gate enable drivers made stronger"

# Legalize the new and resized cells with every other cell held,
# route the changed nets globally and time them there
set held [hold_cells $masters]
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
detailed_placement
release_cells $held
check_placement
global_route -end_incremental
set changed [changed_nets $before]
time_on_global_route $changed eco_tree
report_tree "edited, changed nets on the global route"
dict for {name loads} $moved_loads {
  set sum 0.0
  set worst 0.0
  foreach load $loads {
    set pin [get_pins $load]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts [format "tree: leaf %s: loads at %.1f ps, slew up to %.1f ps (SS, global route)" $name \
    [expr {$sum / [llength $loads]}] $worst]
}

# Repair slew and setup with wider margins than the later sessions, on the
# routed wires of every net that this session left alone. In run top-20 the
# ECO's last session repaired at margins of 10% and 5 ps on global-route
# wires, and its detailed route then left three data pins up to 365.4 ps
# of slew at SS (limit 320) and setup at -9.0 ps on 7 endpoints.
set masters [inst_masters]
global_route -start_incremental

# Slow register clock pins: a buffer beside each, fed from its leaf, so that
# the long branch ends in the buffer's input and the register sees a short
# wire. The pin is then clocked one stage later, which the setup repair
# below and the hold sessions after this one see.
set far_pins 0
foreach pin [register_clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if { $slew <= $far_pin_slew_ps } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set driver [tree_driver $net]
  set from [expr {$driver == "NULL" ? "no driver" : [[$driver getInst] getName]}]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $far_pin_cell -net [$net getName] -load_pins [list [get_full_name $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkpin_
  incr far_pins
  puts [format "tree: clock pin %s (%.1f ps at SS, leaf %s from %s): %s beside it" [get_full_name $pin] $slew \
    [$net getName] $from $far_pin_cell]
}
puts "tree: $far_pins clock pins over $far_pin_slew_ps ps given a buffer"

set lifted [lift_case_analysis $::env(SDC_FILE)]
repair_design -slew_margin $tree_slew_margin -cap_margin 10
restore_case_analysis $lifted
repair_timing -setup -setup_margin $tree_setup_margin -verbose
set held [hold_cells $masters]
detailed_placement
release_cells $held
check_placement
global_route -end_incremental
set changed [changed_nets $before]
time_on_global_route $changed eco_tree_repair
report_tree "repaired, changed nets on the global route"
report_stage eco_tree
write_net_list eco_clock $changed
write_db $build_dir/eco_clock.odb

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
  set slow 0
  set worst_slew 0.0
  foreach pin [register_clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if { $slew > $leaf_slew_ps } {
      incr slow
    }
  }
  puts [format "tree: %s: latest clock pin %.1f ps, worst clock-pin slew %.1f ps, %d pins over %d ps (SS)" \
    $label $latest $worst_slew $slow $leaf_slew_ps]
}
report_tree "routed"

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

# Slow clock leaves are left as they are. Made BUFx12 in place in a trial
# on run top-20's route, the BUFx8 leaf of gen_command[2] got a new global
# route through the crowded band, and its registers then read 104.8 ps of
# slew and 626.2 ps of latency at SS there, against 82.3 and 580 ps; moved
# to the middle of its registers in another, it lengthened its parent's
# net, which took 55 ps more on the way to the leaf's siblings.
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

# Legalize the new and resized cells with every other cell held,
# route the changed nets globally and time them there
set held [hold_cells $masters]
detailed_placement
release_cells $held
check_placement
global_route -end_incremental
set changed [changed_nets $before]
time_on_global_route $changed eco_tree
report_tree "edited, changed nets on the global route"

# Repair slew and setup with wider margins than the later sessions, on the
# routed wires of every net that this session left alone. In run top-20 the
# ECO's last session repaired at margins of 10% and 5 ps on global-route
# wires, and its detailed route then left three data pins up to 365.4 ps
# of slew at SS (limit 320) and setup at -9.0 ps on 7 endpoints.
set masters [inst_masters]
global_route -start_incremental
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

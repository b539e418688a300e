# Hold at the partitions' outputs: a top ECO session at FF in func, after
# the hold sessions (flow/eco_hold.tcl) and before the functional session
# (flow/eco.tcl)
#
# The model writer builds each clock-to-output arc of a partition's view
# from the output's latest path and sets the SDC's derates aside. On that
# view alone a hold path from a partition starts as late as setup does and
# then takes the top's early derate (x0.95), where flat timing starts it on
# the partition's shortest path, so the view reads 0.95 of the spread
# between the two paths late. In run top-22 the held line
# u_rsp_merge/gen_held[3].data_q[140] met hold at FF by 17.7 ps on the view
# (u_chan3/line_data[140] at 357.5 ps) and missed it by 8.6 ps in flat
# timing (331.7 ps through u_chan3/u_line_out/line_data[140]), 26.3 ps
# apart. The top's sessions therefore read each partition's early view for
# hold, whose arcs come from the shortest paths without derate. The SDC's
# early derate scales them as flat timing scales the partition's cells and
# nets, so this session adds no derate of its own.
#
# The session repairs hold at FF in func at a margin wider than the
# level's, keeping setup whole. It places the new cells, routes the changed
# nets globally and repairs again on that route. The output ports are left
# out: the ch_clk ports are timed from the pin edge (Tools in the README),
# and flat timing checks them. SS hold is repaired by the functional
# session, which reads the early views as well.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
source flow/eco_nets.tcl
set eco_from $::env(ECO_FROM)
read_stage $eco_from
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Settings of this session
# Margin of this session's hold repair, in ps. With the level's 8 ps, run
# top-23's flat timing still read -0.3 ps at FF on
# u_rsp_merge/gen_held[2].data_q[188] after the last detailed route, and
# with 14 ps run top-24's read +1.6 ps, for 2,043 more hold cells. In those
# runs this session derated the late arcs by 0.95 / 1.05 more, which at
# line_data[140] still left 6.7 ps of the spread uncovered. The early
# views remove that part, but the margin stays at 14 ps until flat timing
# after the detailed route has been read on a run built with them.
set boundary_hold_margin 14

# Time the nets of the earlier sessions on their global route and the rest
# on the routed wires
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
define_process_corner -ext_model_index 0 X
set earlier [read_net_list $eco_from]
load_global_route
time_on_global_route $earlier eco_boundary_before
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage eco_boundary_before

# Leave the ports that the level lists out of hold repair
foreach port [get_ports -quiet $hold_exempt_ports] {
  if { [get_property $port direction] == "input" } {
    set_false_path -hold -from $port
  } else {
    set_false_path -hold -to $port
  }
}

# The registers whose D pin a partition output reaches, and their clock
# pins. Every wire between a partition and the top is register to register
# (Interface, boundary registers), so the trace follows buffers and
# inverters alone, the hold sessions' delay cells among them, and counts
# what else it meets.
set endpoints {}
set clock_pins {}
set other_loads 0
proc trace_to_registers { net depth } {
  global endpoints clock_pins other_loads
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" && [[$iterm getMTerm] getName] == "D" } {
      dict set endpoints "[$inst getName]/D" 1
      dict set clock_pins "[$inst getName]/CLK" 1
    } elseif { [regexp {^(BUF|INV|HB)} $master] && $depth < 10 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          trace_to_registers [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      incr other_loads
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [lsearch -exact $block_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      trace_to_registers [$iterm getNet] 0
    }
  }
}
if { [dict size $clock_pins] == 0 } {
  error "boundary: no top register takes a partition output"
}
puts "boundary: [dict size $endpoints] register D pins take a partition output through buffers and inverters; $other_loads other loads (ports, partitions, logic) left out"
# One name a call: get_pins finds none of a list of escaped names
set endpoint_pins {}
foreach name [dict keys $endpoints] {
  lappend endpoint_pins [get_pins $name]
}
set capture_pins {}
foreach name [dict keys $clock_pins] {
  lappend capture_pins [get_pins $name]
}
proc report_boundary { label } {
  global endpoint_pins
  set worst 1e30
  set misses 0
  foreach pin $endpoint_pins {
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if { $slack < 0 } {
      incr misses
    }
  }
  puts [format "boundary: %s: %d endpoints, worst hold slack %.1f ps, %d below zero (FF, func)" \
    $label [llength $endpoint_pins] $worst $misses]
}
foreach port [all_outputs] {
  set_false_path -hold -to $port
}
report_boundary "the early views' arcs"

# Repair hold, keeping setup whole, then again on the new cells' global route
set masters [inst_masters]
set before [net_signatures]
if { [catch {repair_timing -hold -hold_margin $boundary_hold_margin -setup_margin 0 -verbose} message] } {
  puts "boundary: hold repair stopped: $message"
}
place_changed_cells $masters
set changed [concat $earlier [changed_nets $before]]
time_on_global_route $changed eco_boundary_groute
report_stage eco_boundary_groute
report_boundary "repaired, on the global route"
if { [catch {repair_timing -hold -hold_margin $boundary_hold_margin -setup_margin 0 -verbose} message] } {
  puts "boundary: hold repair stopped: $message"
}
place_changed_cells $masters

write_net_list eco_boundary [concat $changed [changed_nets $before]]
report_stage eco_boundary
write_db $build_dir/eco_boundary.odb

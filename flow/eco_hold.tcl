# Hold repair on the routed database in one mode at one corner, the first
# sessions of the ECO

# In shift every clock pin carries scan_clk, so the crossings between the
# core_clk and ch_clk registers (and at the top between core_clk and
# cfg_clk) become paths of one clock with a hold check. The functional SDC
# leaves them without one, and the earlier stages repair in func only: run
# chan-12 missed shift hold by 29.4 ps at SS into the first stage of the
# landing's Gray synchronizers. Each mode gets a session of its own, since
# the sign-off SDC helpers refuse a second mode's port delays in one
# session, and each corner too, so that the SDC places the outside clocks
# exactly for it: repaired at SS alone, run chan-14 still missed shift hold
# at FF by 3.4 ps.
#
# ECO_MODE names the mode (its SDC is constraints/LEVEL.MODE.sdc), CORNER
# the corner, and ECO_FROM the database to start from (default routed). The
# session repairs hold alone, keeping setup whole in its mode, places the
# new cells, routes the changed nets globally, repairs again on that route
# and writes eco_MODE_CORNER.odb. The functional session (flow/eco.tcl)
# then repairs setup and hold at SS on the result and routes it in detail.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
source flow/eco_nets.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "shift"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
read_stage $eco_from
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Time the nets of the earlier sessions on their global route and the rest
# on the routed wires
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
define_process_corner -ext_model_index 0 X
set earlier [read_net_list $eco_from]
load_global_route
time_on_global_route $earlier eco_${mode}_${corner}_before
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
report_stage eco_${mode}_${corner}_before

# Leave the ports that the level lists out of hold repair
foreach port [get_ports -quiet $hold_exempt_ports] {
  if { [get_property $port direction] == "input" } {
    set_false_path -hold -from $port
  } else {
    set_false_path -hold -to $port
  }
}

# Repair hold with the level's margin, keeping setup whole
set masters [inst_masters]
set before [net_signatures]

# Split the loads of slow nets at FF. The functional session repairs slew
# at SS alone, and in run chan-18 a BUFx10 with 101 loads in u_line_out read
# 295 ps on the extracted wires and 336 ps in sign-off, against 320 ps,
# where a larger driver moved it by 3 ps. A net whose loads see more than
# slew_split_ps gives its farther half of loads a buffer of its own, placed
# at their centre.
if { $corner == "ff" && [info exists slew_split_ps] } {
  # Legalize once with every cell held, so that the detailed placer has its
  # grid. With the parasitics on the global route, insert_buffer asks it for
  # a legal spot and stops on a floating point exception without one.
  set held [hold_cells $masters]
  detailed_placement
  release_cells $held
  global_route -start_incremental
  set split 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver NULL
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" } {
        lappend loads $iterm
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if { $driver == "NULL" || $worst <= $slew_split_ps || [llength $loads] < 4 } {
      continue
    }
    set origin [[$driver getInst] getBBox]
    set ranked {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
      lappend ranked [list $distance $iterm [$box xMin] [$box yMin]]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set pins {}
    set x 0
    set y 0
    foreach entry $far {
      lassign $entry distance iterm load_x load_y
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / double([llength $far]) / $units}]
    set y [expr {$y / double([llength $far]) / $units}]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -buffer_cell $slew_split_cell -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name slewsplit_$name
    puts [format "eco: %s split, %d of %d loads to a buffer at (%.1f, %.1f), %.0f ps at FF" \
      [$net getName] [llength $pins] [llength $loads] $x $y $worst]
    incr split
  }
  global_route -end_incremental
  puts "eco: $split nets split for slew at FF"
}
if { [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose} message] } {
  puts "eco: hold repair stopped: $message"
}
place_changed_cells $masters

# Repair again once legalization has moved the new cells and their nets
# have a global route of their own. Timed without wire on those nets, run
# chan-19 lost 11 ps of hold margin on scan_out[3] at FF in its route.
set changed [concat $earlier [changed_nets $before]]
time_on_global_route $changed eco_${mode}_${corner}_groute
report_stage eco_${mode}_${corner}_groute
if { [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose} message] } {
  puts "eco: hold repair stopped: $message"
}
place_changed_cells $masters

write_net_list eco_${mode}_$corner [concat $changed [changed_nets $before]]
report_stage eco_${mode}_$corner
write_db $build_dir/eco_${mode}_$corner.odb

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
# new cells and writes eco_MODE_CORNER.odb. The functional session
# (flow/eco.tcl) then repairs setup and hold at SS on the result and routes
# it.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
source flow/eco_nets.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "shift"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
read_stage $eco_from
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Time the routed wires. Nets that an earlier session added have no wires
# yet and are timed without wire load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_${mode}_${corner}_before.spef
read_spef $build_dir/eco_${mode}_${corner}_before.spef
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

# Repair hold with the level's margin, keeping setup whole, and place the
# new and resized cells around the others; the functional session routes
# every net that changed
set masters [inst_masters]
set before [net_signatures]
if { [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose} message] } {
  puts "eco: hold repair stopped: $message"
}
set held [hold_cells $masters]
detailed_placement
release_cells $held
check_placement
write_net_list eco_${mode}_$corner [concat [read_net_list $eco_from] [changed_nets $before]]
report_stage eco_${mode}_$corner
write_db $build_dir/eco_${mode}_$corner.odb

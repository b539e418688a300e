# Shift-mode hold repair on the routed database, first session of the ECO

# In shift every clock pin carries scan_clk, so the crossings between the
# core_clk and ch_clk registers become paths of one clock with a hold check.
# The functional SDC leaves them without one, and the earlier stages repair
# in func only: run chan-12 missed shift hold by 29.4 ps at SS into the first
# stage of the landing's Gray synchronizers. The shift SDC gets a session of
# its own, since the sign-off SDC helpers refuse a second mode's port delays
# in one session. This session repairs hold alone and places the new cells;
# the functional session (flow/eco.tcl) then repairs setup and hold on the
# result and routes it.
#
# The session runs at one corner, CORNER, so that the SDC places the outside
# clocks exactly for it, and writes eco_shift_CORNER.odb. It runs at SS on the
# routed database and then at FF on the SS result (ECO_SHIFT_FROM): repaired
# at SS alone, run chan-14 still missed shift hold at FF by 3.4 ps.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
read_stage [expr {[info exists ::env(ECO_SHIFT_FROM)] ? $::env(ECO_SHIFT_FROM) : "routed"}]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Time the routed wires in shift
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_shift_${corner}_before.spef
read_spef $build_dir/eco_shift_${corner}_before.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
report_stage eco_shift_${corner}_before

# Leave the ports that the level lists out of hold repair
foreach port [get_ports -quiet $hold_exempt_ports] {
  if { [get_property $port direction] == "input" } {
    set_false_path -hold -from $port
  } else {
    set_false_path -hold -to $port
  }
}

# Repair hold with the level's margin, keeping shift setup whole, and place
# the new cells; the functional session routes them
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement
report_stage eco_shift_$corner
write_db $build_dir/eco_shift_$corner.odb

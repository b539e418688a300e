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

# Upsize the buffers and inverters that drive slow nets at FF. The
# functional session repairs slew at SS alone, and in run chan-18 a BUFx10
# driving 101 gates in u_line_out gave 336 ps at FF in sign-off against
# 320 ps. This session's extraction read 295 ps there, and repair_design,
# which sizes on placement estimates in a routed session (EST-0027), 135 ps,
# so it repaired nothing. A driver whose loads see more than
# slew_upsize_ps on the extracted wires takes the next size up.
if { $corner == "ff" && [info exists slew_upsize_ps] } {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" } {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if { $driver == "NULL" || $worst <= $slew_upsize_ps } {
      continue
    }
    set inst [$driver getInst]
    regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7.*)$} [[$inst getMaster] getName] -> size suffix
    set next ""
    foreach ladder $ladders {
      set index [lsearch -exact $ladder $size]
      if { $index >= 0 && $index + 1 < [llength $ladder] } {
        set next [lindex $ladder [expr {$index + 1}]]$suffix
      }
    }
    if { $next == "" } {
      puts [format "eco: %s (%s) drives %.0f ps at FF and has no larger size" [$inst getName] [[$inst getMaster] getName] $worst]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    puts [format "eco: %s upsized to %s, %.0f ps at FF" [$inst getName] $next $worst]
    incr upsized
  }
  puts "eco: $upsized drivers upsized for slew at FF"
}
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

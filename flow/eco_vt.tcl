# Threshold-voltage ECO on the routed database, the top's last stage before
# fill
#
# The ECO's last session repairs setup on the global route of the nets that
# it changes, and its detailed route then moves a few paths by some ps: run
# top-20 ended at -9.0 ps of setup on 7 endpoints, and run top-21 at -5.3 ps
# on 4 endpoints. ASAP7's threshold-voltage flavors of a cell share its
# outline and pins, so a cell swapped for its SLVT twin keeps every wire,
# and this stage changes no route.
#
# It runs in three sessions on eco.odb. The first two load SS and FF on the
# extracted wires and write lists of swaps, not databases:
# - func (VT_MODE=func) swaps the cells of every path that misses setup at
#   SS by less than vt_setup_margin (launch register included), then the
#   driver of every pin over the slew limit, puts back each swap after which
#   a pin of the cell misses hold by less than vt_hold_margin (or
#   vt_port_hold_margin near an input port), and writes eco_vt_func.swaps;
# - shift (VT_MODE=shift) makes those swaps again and puts back each that
#   misses hold in shift by the same margins, since a trial that checked
#   func alone left rsp_ready to u_rsp_merge/rsp_valid at -7.4 ps in shift
#   at FF in sign-off; it writes eco_vt_shift.swaps;
# - apply (VT_MODE=apply) makes the kept swaps on eco.odb with no
#   extraction and writes eco_vt.odb, from which the finish stage fills and
#   writes the final database.
# On run top-21's ECO (run top-21v) the swaps met setup in func and hold in
# shift at every corner in sign-off. The slew pin wire16104/A, at the end
# of 136 um of wire, went from 363.2 to 356.7 ps only.
source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
set vt_mode [expr {[info exists ::env(VT_MODE)] ? $::env(VT_MODE) : "func"}]
read_stage eco

# Read a list of swaps, one {instance old-master} a line
proc read_swaps { path } {
  set swaps [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { [llength $line] == 2 } {
      dict set swaps {*}$line
    }
  }
  close $channel
  return $swaps
}

proc write_swaps { path swaps } {
  set channel [open $path w]
  dict for {name old} $swaps {
    puts $channel [list $name $old]
  }
  close $channel
}

# Apply the swaps that the shift session kept to the routed database and
# write it, with no extraction in the session: an extraction drops the
# detailed router's patches from the database, and a finish built on such a
# database failed DRC and LVS (20,321 M2 minimum-area markers).
if { $vt_mode == "apply" } {
  set swaps [read_swaps $build_dir/eco_vt_shift.swaps]
  dict for {name old} $swaps {
    set inst [[ord::get_db_block] findInst $name]
    set twin [regsub {_ASAP7_75t_(L|R)$} $old _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "vt: apply: [dict size $swaps] cells swapped to SLVT"
  write_db $build_dir/eco_vt.odb
  exit
}

set vt_setup_margin 5
set vt_hold_margin 5
set vt_port_hold_margin 20
set vt_rounds 6

# Time the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_vt_${vt_mode}.spef
set_parasitics
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/eco_vt_${vt_mode}.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/$design.$vt_mode.sdc
set_propagated_clock [all_clocks]
report_stage eco_vt_${vt_mode}_before

# Return the SLVT twin of a master name, or {} without one. Clock gates
# keep theirs: OpenSTA times a gate's enable by its Liberty's own checks,
# and a trial that swapped and restored one left a setup figure of
# -1,178.6 ps in the session.
proc slvt_twin { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor] || [string match ICG* $master] } {
    return {}
  }
  set twin ${base}_ASAP7_75t_SL
  if { [[ord::get_db] findMaster $twin] == "NULL" } {
    return {}
  }
  return $twin
}

# Swap a cell (an STA object) for its SLVT twin, remembering the old master
# under the database's name of the instance
set swapped [dict create]
proc swap_slvt { cell reason } {
  global swapped
  set inst [sta::sta_to_db_inst $cell]
  if { $inst == "NULL" } {
    return 0
  }
  set name [$inst getName]
  if { [dict exists $swapped $name] } {
    return 0
  }
  set old [[$inst getMaster] getName]
  set twin [slvt_twin $old]
  if { $twin == {} } {
    return 0
  }
  replace_cell $name $twin
  dict set swapped $name $old
  puts "vt: $name $old made $twin ($reason)"
  return 1
}

# Return the instances of a path's data part, from its endpoint back to and
# including the launching register or the input port. A path to an output
# port returns none.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
proc path_cells { path_end } {
  global clock_pins
  set cells {}
  set pins [[$path_end path] pins]
  if { [get_cells -quiet -of_objects [lindex $pins 0]] == "" } {
    return {}
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" } {
      break
    }
    if { [lsearch -exact $cells $cell] < 0 } {
      lappend cells $cell
    }
    if { [dict exists $clock_pins [get_full_name $pin]] } {
      break
    }
  }
  return $cells
}

# Name the cells that an input port reaches within a few stages. Their
# hold in these two-corner sessions is off by up to about 12 ps, since the
# SDC places the outside clock for the worst corner only: in a trial on
# run top-21 a swap on rsp_ready's path, at +5 ps here, read -7.4 ps in
# shift at FF in sign-off. Their swaps need vt_port_hold_margin.
set near_ports [dict create]
set frontier {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend frontier $iterm
      }
    }
  }
}
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach iterm $frontier {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [dict exists $near_ports $name] } {
      continue
    }
    dict set near_ports $name 1
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        foreach load [[$out getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend next $load
          }
        }
      }
    }
  }
  set frontier $next
}
puts "vt: [dict size $near_ports] cells within four stages of an input port"

# In shift, only check the swaps of the functional session, made again
# here on the routed database
if { $vt_mode == "shift" } {
  dict for {name old} [read_swaps $build_dir/eco_vt_func.swaps] {
    replace_cell $name [regsub {_ASAP7_75t_(L|R)$} $old _ASAP7_75t_SL]
    dict set swapped $name $old
  }
  set vt_rounds 0
}

# Setup at SS
for {set round 0} {$round < $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 -slack_max [expr {$vt_setup_margin}]]
  set count 0
  foreach path_end $ends {
    foreach cell [path_cells $path_end] {
      incr count [swap_slvt $cell "setup [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"]
    }
  }
  puts "vt: setup round $round, [llength $ends] endpoints under $vt_setup_margin ps, $count cells swapped"
  if { $count == 0 } {
    break
  }
}

# Slew: the driver of each pin over its limit
set slew_report {}
if { $vt_mode == "func" } {
  tee -variable slew_report {report_check_types -max_slew -violators}
}
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> load_inst load_pin] } {
    set net [get_nets -of_objects [get_pins $load_inst/$load_pin]]
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] == "output" } {
        swap_slvt [get_cells -of_objects $pin] "slew at $load_inst/$load_pin"
      }
    }
  }
}

# Put back every swap after which a pin of the cell misses hold
set restored 0
dict for {name old} $swapped {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  set margin [expr {[dict exists $near_ports $name] ? $vt_port_hold_margin : $vt_hold_margin}]
  if { $worst < $margin } {
    replace_cell $name $old
    puts "vt: $name back to $old (hold [format %.1f $worst] ps in $vt_mode)"
    dict unset swapped $name
    incr restored
  }
}
puts "vt: $vt_mode: [expr {[dict size $swapped] + $restored}] cells swapped to SLVT, $restored put back"
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_stage eco_vt_$vt_mode
write_swaps $build_dir/eco_vt_$vt_mode.swaps $swapped

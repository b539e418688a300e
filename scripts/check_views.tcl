# User check of the hand-off views

set handoff $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set tag "user check $mode $corner"

proc fail { message } {
  global tag
  puts "$tag: error: $message"
  puts "$tag: FAIL"
  exit 1
}

proc need { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing or empty $path"
  }
  return $path
}

# Read the layer rules and both abstracts
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $handoff/dcmp_chan.lef $handoff/dcmp_top.lef]
foreach lef $lefs {
  read_lef [need $lef]
}

# Read the cells that the top's SDC names and the views of both levels. The
# top's SDC derates the metadata macros by library cell and drives every
# input from BUFx4_ASAP7_75t_R, so those libraries are read and nothing else
# of the platform.
set libraries [list \
  [lindex [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_*.lib.gz] 0] \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram7_64x21.lib]
foreach library $libraries {
  read_liberty [need $library]
}

# Read each level's late view for setup and its early view for hold
foreach level {dcmp_chan dcmp_top} {
  set late $handoff/${level}_${mode}_$corner.lib
  set early $handoff/${level}_${mode}_${corner}_early.lib
  read_liberty -max [need $late]
  read_liberty -min [need $early]
  lappend libraries "$late (setup)" "$early (hold)"
}
puts "$tag: read [join [concat $lefs $libraries] {, }]"
puts "$tag: not read: the netlists, SPEF, GDS, the platform's other cell libraries and LEFs"

# Compare each abstract's signal pins with its timing view
set db [ord::get_db]
foreach level {dcmp_chan dcmp_top} {
  set master [$db findMaster $level]
  if { $master == "NULL" } {
    fail "no $level in the LEF views"
  }
  set lef_pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if { [$term getSigType] in {POWER GROUND} } {
      lappend supplies [$term getName]
    } else {
      lappend lef_pins [$term getName]
    }
  }
  if { [llength $supplies] < 2 } {
    fail "$level LEF has supply pins {$supplies}"
  }
  set cell [sta::find_liberty_cell $level]
  if { $cell == "NULL" } {
    fail "no $level cell in the Liberty views"
  }
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      regexp {\[(\d+):(\d+)\]} [$port bus_name] -> from to
      for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
        lappend lib_pins "[get_name $port]\[$bit\]"
      }
    } else {
      lappend lib_pins [get_name $port]
    }
  }
  $ports finish
  # The model writer lists the supply pins as plain inputs without arcs
  set lib_supplies [lmap pin $lib_pins { expr {$pin in $supplies ? $pin : [continue]} }]
  set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins || $pin in $supplies ? [continue] : $pin} }]
  if { [llength $lef_only] || [llength $lib_only] } {
    fail "$level pins differ: LEF only {[lrange $lef_only 0 9]}, Liberty only {[lrange $lib_only 0 9]}"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts "$tag: $level $width x $height um, [llength $lef_pins] signal pins in LEF and Liberty, supplies [lsort $supplies] in LEF, [lsort $lib_supplies] as plain pins in Liberty"
}

# Wrap the top's timing view in a netlist with the same ports
set work [file join $handoff work]
file mkdir $work
set wrapper [file join $work user_${mode}_$corner.v]
set handle [open $wrapper w]
set names {}
set declarations {}
set connections {}
set ports [[sta::find_liberty_cell dcmp_top] liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  set name [get_name $port]
  set direction [dict get {input input output output bidirect inout} [sta::liberty_port_direction $port]]
  set range ""
  regexp {\[\d+:\d+\] } "[$port bus_name] " range
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
puts $handle "module dcmp_top_user ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  dcmp_top u_top (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design dcmp_top_user

# Read the mode's SDC as the block's sign-off reads it after the tree. With no
# register in the view, the mean clock arrival is 0 and every port delay
# counts the full outside latency from the pin edge.
set ::clock_tree_built 1
set sdc [need $handoff/constraints/dcmp_top.$mode.sdc]
set here [pwd]
cd $handoff
tee -variable messages [list read_sdc constraints/dcmp_top.$mode.sdc]
cd $here
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|no matching|Error).*$} $messages]
if { [llength $unmatched] > 0 } {
  fail "the SDC does not read cleanly:\n[join $unmatched \n]"
}
puts "$tag: read $sdc and the files it sources, with ::clock_tree_built 1"
puts "$tag: the view has no registers, so port delays count from the pin edge, and input hold and output setup are tighter than in sign-off by the mean clock arrival"

# Time the top at its pins
set clocks [lmap clock [all_clocks] {get_name $clock}]
if { [llength $clocks] == 0 } {
  fail "the SDC defines no clock"
}
puts "$tag: clocks [join $clocks {, }]"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
foreach side {max min} {
  set name [dict get {max setup min hold} $side]
  foreach clock $clocks {
    if { [llength [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]] == 0 } {
      fail "$clock times no path for $name"
    }
  }
  set slack [sta::worst_slack_cmd $side]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $tag $name \
    [sta::time_sta_ui $slack] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side] [sta::endpoint_count]]
  report_checks -path_delay $side -group_path_count 3 -format end
}
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
puts "$tag: PASS (figures above are the views' own, not a sign-off)"

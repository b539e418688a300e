# Clock pin latencies of the flat hierarchy

set flat_tag schedule
source scripts/flat_design.tcl
set table $::env(SCHEDULE_CSV)
if { $clocks != "propagated" } {
  flat_fail "latencies need propagated clocks"
}

# Refuse a design without a clock tree. The tree builder names its buffers
# clkbuf_*, and before it the clock nets are single unbuffered nets whose
# delays mean nothing.
set tree_cells [get_cells -quiet -hierarchical clkbuf_*]
puts "schedule: [llength $tree_cells] clock tree buffers"
if { [llength $tree_cells] == 0 } {
  if { ![info exists ::env(SCHEDULE_WITHOUT_TREE)] } {
    flat_fail "no clock tree (no clkbuf_ cells)"
  }
  puts "schedule: error: no clock tree (no clkbuf_ cells), measuring the untreed nets"
}

# Collect register and SRAM clock pins, each once. The two-clock SRAMs
# list their read clock among the registers as well.
set endpoints [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set endpoints [get_full_name $pin] [list $pin register]
}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
foreach macro $macros {
  foreach name {clk wclk rclk} {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if { [llength $pin] == 1 } {
      dict set endpoints [get_full_name $pin] [list $pin sram]
    }
  }
}
puts "schedule: [dict size $endpoints] clock pins, [llength $macros] macros"

# Mark the port registers in func, those that capture from an input port or
# launch to an output port through logic alone. The reset ports are bounded
# by set_max_delay and are left out, as sign-off leaves them out.
sta::worst_slack_cmd max
set port_pins [dict create]
if { $mode == "func" } {
  set inputs [all_inputs -no_clocks]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
    if { [$end is_path_delay] || !([$end is_check] || [$end is_latch_check]) } {
      continue
    }
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
    if { [$end is_output_delay] } {
      lappend outputs [$end pin]
    }
  }
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  set marked 0
  foreach name [dict keys $port_pins] {
    if { [dict exists $endpoints $name] } {
      incr marked
    }
  }
  puts "schedule: $marked port registers, from [llength $inputs] inputs and [llength $outputs] outputs"
}

# Write each pin's rise latency. A pin reached by no clock or by two keeps
# its clocks, and the schedule fails it.
set handle [open $table w]
puts $handle "pin,kind,clocks,min_ps,max_ps,port"
set unclocked 0
dict for {name endpoint} $endpoints {
  lassign $endpoint pin kind
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if { [llength $names] == 0 } {
    incr unclocked
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set port [dict exists $port_pins $name]
  puts $handle [format "%s,%s,%s,%.1f,%.1f,%d" $name $kind [join $names " "] $early $late $port]
}
close $handle
puts "schedule: $unclocked pins reached by no clock"

# Write the scheduled offsets of both levels from their settings
set handle [open $table.offsets w]
foreach level {dcmp_top dcmp_chan} {
  set settings flow/$level/settings.tcl
  if { ![file exists $settings] } {
    flat_fail "no $settings"
  }
  set reader [interp create]
  $reader eval [list set build_dir build/$level]
  if { [catch {$reader eval [list source $settings]} message] } {
    flat_fail "cannot read $settings: $message"
  }
  if { [$reader eval {info exists clock_offsets}] } {
    foreach {pattern offset} [$reader eval {set clock_offsets}] {
      puts $handle "$level,$pattern,$offset"
    }
  }
  interp delete $reader
}
close $handle
puts "schedule: wrote $table"

# Views of a routed level

source flow/common.tcl
read_stage final

# Write the abstract
if { $::env(VIEW) == "lef" } {
  set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/$design.lef"}]
  write_abstract_lef -bloat_occupied_layers $out
  puts "views: wrote $out"
  exit
}

# Write the timing view of one corner and mode on the extracted wires. The
# session holds this corner alone, because with several loaded every view
# gets the slow corner's clock-to-output. The library is named after the
# file (dcmp_chan_ss, or dcmp_chan_shift_ss in the hand-off).
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/${design}_$corner.lib"}]
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name [file rootname [file tail $out]] -cell_name $design $out
puts "views: wrote $out from $::env(SDC_FILE) at $corner"

# The model writer takes each clock-to-output arc from the output's latest
# path and sets the SDC's derates aside, so a hold check on this view sees
# every output change as late as setup does. The early view beside it moves
# each such arc by the output's earliest less its latest arrival from that
# clock edge. Both are timed as the writer times them, with no derate, no
# port load and from registers only, so the reading session's own early
# derate applies to the early view as it does to flat cells.
set early_out "[file rootname $out]_early.lib"
unset_timing_derate
sta::find_timing -full_update

# Collect each output's earliest and latest arrival by clock edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}
set sources [concat {*}[dict values $clock_ports]]
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        # The launching clock edge is read from the path's tag (such as
        # "^min core_clk ^"). Should the tool change that format, arcs go
        # without an early figure and the copy below stops.
        if { ![regexp {[\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge] } {
          continue
        }
        set start [$path start_path]
        if { $start != "NULL" && [[$start pin] is_top_level_port] && [get_full_name [$start pin]] ni $sources } {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        set type [dict get {^ rising_edge v falling_edge} $edge]
        foreach clock_port [dict get $clock_ports $clock] {
          set key [list $name $clock_port $type $rf]
          if { [dict exists $arrivals $key $side] } {
            set other [dict get $arrivals $key $side]
            set arrival [expr {$side == "min" ? min($arrival, $other) : max($arrival, $other)}]
          }
          dict set arrivals $key $side $arrival
        }
      }
      $paths finish
    }
  }
}

# Copy the late view with its clock-to-output delay tables moved. Any other
# delay arc to an output, such as an input to output path, has no early
# figure here, so the view is refused rather than given a late one.
set channel [open $out]
set late [split [read -nonewline $channel] \n]
close $channel
set early {}
set pin ""
set related ""
set type ""
set table ""
set moved 0
set widest 0.0
foreach line $late {
  if { [regexp {^library\s*\(} $line] } {
    set line "library ([file rootname [file tail $early_out]]) \{"
  }
  regexp {^\s*pin\("(.*)"\)} $line -> pin
  if { [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set type combinational
  }
  regexp {^\s*related_pin\s*:\s*"(.*)";} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type
  regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
  if { [regexp {^(\s*values\(")(.*)("\);)$} $line -> head numbers tail] && $table in {cell_rise cell_fall}
       && $type ni {min_clock_tree_path max_clock_tree_path} } {
    set key [list $pin $related $type [dict get {cell_rise rise cell_fall fall} $table]]
    if { $type ni {rising_edge falling_edge} || ![dict exists $arrivals $key min] || ![dict exists $arrivals $key max] } {
      error "views: no early figure for the $type arc from $related to $pin ($table) in $out"
    }
    set shift [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
    set widest [expr {max($widest, -$shift)}]
    set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line "$head[join $values ,]$tail"
    incr moved
  }
  lappend early $line
}
set channel [open $early_out w]
puts $channel [join $early \n]
close $channel
puts [format "views: wrote %s, %d clock-to-output tables moved to the earliest arrival, by up to %.1f ps" \
  $early_out $moved $widest]

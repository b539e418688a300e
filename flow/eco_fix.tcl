# Hold fix on the routed database, the top's last ECO stage before fill
#
# The hold sessions repair at the level's margin on the changed nets' global
# route, and the detailed route then moves a path by some ps. In shift they
# also see fewer registers than sign-off: with scan_en held at 1, OpenSTA
# passes no clock through an ICG cell whose Liberty arc has the condition
# "(ENA) + (!ENA * SE)", so the registers behind the clock gates are left
# untimed and the SDC's outside clock, at the registers' mean arrival, comes
# out elsewhere. In run top-25 the shift sessions read +5.6 ps of hold at FF
# on rsp_ready to u_rsp_merge/rsp_valid, and sign-off -2.7 ps (outside clock
# at 444.9 ps against 436.6 ps).
#
# FIX_MODE=list (CORNER=ff, ECO_MODE func or shift) times the routed wires of
# eco_vt.odb with the clock gates' arcs unconditioned, as sign-off times
# them, and lists each register D pin under fix_hold_margin with its slack
# (eco_fix_MODE.list). FIX_MODE=check (CORNER=ss) keeps the pins whose setup
# at SS in func leaves room for the buffers (eco_fix.list). Neither writes a
# database, since a database written after an extraction loses the detailed
# router's patches.
#
# FIX_MODE=apply puts fix_cell buffers ahead of each kept pin, legalizes
# them with every other cell held, routes their nets globally and in detail
# among the other wires, and writes eco_fix.odb.
set fix_mode $::env(FIX_MODE)

# Settings of these sessions
# Hold margin at FF, in ps (the level's hold margin)
set fix_hold_margin 8
# Hold buffer and its delay at FF, in ps (BUFx2 RVT, 11.4 ps on rsp_ready in
# run top-25)
set fix_cell BUFx2_ASAP7_75t_R
set fix_cell_ps 10
# Setup room at SS that a pin keeps for each buffer, in ps
set fix_setup_ps 40
# Detailed-route attempts, each after the wires of the nets named in a
# DRT-1231 stop are destroyed
set fix_route_attempts 4

# Read the clock gates' Liberty without the condition on their clock arc, in
# run-time copies of the sequential libraries
if { $fix_mode == "list" } {
  rename read_liberty read_liberty_as_given
  proc read_liberty { args } {
    global build_dir
    set path [lindex $args end]
    if { [string match *asap7sc7p5t_SEQ_* $path] } {
      file mkdir $build_dir/eco_fix_liberty_$::env(ECO_MODE)
      set copy $build_dir/eco_fix_liberty_$::env(ECO_MODE)/[file tail $path]
      set channel [open $path]
      set text [read $channel]
      close $channel
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      puts "fix: [file tail $path]: $count clock-gate arc conditions left out"
      set args [lreplace $args end end $copy]
    }
    read_liberty_as_given {*}$args
  }
}

source flow/common.tcl
source flow/backend/$design.tcl
source flow/eco_nets.tcl
read_stage eco_vt
set block [ord::get_db_block]

# Time the routed wires in one mode at one corner
proc time_routed { mode } {
  global build_dir platform_dir
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_fix_$mode.spef
  read_spef $build_dir/eco_fix_$mode.spef
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints constraints/dcmp_top.$mode.sdc
  set_propagated_clock [all_clocks]
}

proc read_pin_list { path } {
  set pins [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { [llength $line] == 2 } {
      dict set pins {*}$line
    }
  }
  close $channel
  return $pins
}

# List the register D pins short of hold at FF
if { $fix_mode == "list" } {
  set mode $::env(ECO_MODE)
  time_routed $mode
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      dict set data_pins [get_full_name $pin] 1
    }
  }
  set pins [dict create]
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $fix_hold_margin]
  foreach path_end $ends {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [get_full_name $pin]
    if { ![dict exists $data_pins $name] } {
      puts [format "fix: %s at %.1f ps is no register D pin, left alone" $name $slack]
      continue
    }
    dict set pins $name $slack
    puts [format "fix: %s at %.1f ps in %s at FF" $name $slack $mode]
  }
  set channel [open $build_dir/eco_fix_$mode.list w]
  dict for {name slack} $pins {
    puts $channel [list $name $slack]
  }
  close $channel
  puts "fix: $mode: [dict size $pins] register pins under $fix_hold_margin ps at FF"
  exit
}

# Keep the pins whose setup at SS leaves room for their buffers
if { $fix_mode == "check" } {
  time_routed func
  set need [dict create]
  foreach mode {shift func} {
    dict for {name slack} [read_pin_list $build_dir/eco_fix_$mode.list] {
      set count [expr {int(ceil(($fix_hold_margin - $slack) / double($fix_cell_ps)))}]
      if { ![dict exists $need $name] || [dict get $need $name] < $count } {
        dict set need $name $count
      }
    }
  }
  set channel [open $build_dir/eco_fix.list w]
  dict for {name count} $need {
    set setup [get_property [get_pins $name] slack_max]
    if { $setup < $count * $fix_setup_ps } {
      puts [format "fix: %s keeps %.1f ps of setup at SS, under %d ps for %d buffers: left alone" \
        $name $setup [expr {$count * $fix_setup_ps}] $count]
      continue
    }
    puts $channel [list $name $count]
    puts [format "fix: %s: %d buffers (setup %.1f ps at SS)" $name $count $setup]
  }
  close $channel
  exit
}

# Put the buffers ahead of each listed pin, beside its register
set pins [read_pin_list $build_dir/eco_fix.list]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
load_global_route
set masters [inst_masters]
set before [net_signatures]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added 0
dict for {name count} $pins {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    error "fix: no pin $name"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $fix_cell -net [[$iterm getNet] getName] -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name holdfix_
    incr added
  }
  puts "fix: $name: $count $fix_cell ahead of it"
}
puts "fix: $added hold buffers at [dict size $pins] pins"
global_connect
set held [hold_cells $masters]
detailed_placement
release_cells $held
check_placement
global_route -end_incremental
set changed [changed_nets $before]
puts "fix: wires of [destroy_wires $changed] changed nets destroyed ([llength $changed] nets)"

# Route in detail. A stop on a pin without an access point (DRT-1231) names
# a pin of a net that was not changed, and one stop can name several: the
# wires of every named pin's net are destroyed too, and the route runs
# again. The error that detailed_route raises holds only the message's code,
# so the pins are read from the router's own messages, which are captured
# for that and printed when the attempt ends. A stop that names only nets
# whose wires were destroyed already ends the stage.
proc route_attempt { route_args } {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  return [list $failed $message $output]
}

proc net_of_pin { block pin } {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if { $inst != "NULL" } {
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  error "fix: no net at pin $pin"
}

set route_args [list -output_drc $build_dir/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1]
set destroyed {}
if { $added > 0 } {
  for {set attempt 1} {$attempt <= $fix_route_attempts} {incr attempt} {
    lassign [route_attempt $route_args] failed message output
    if { !$failed } {
      break
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]]
    if { $pins == {} || $attempt == $fix_route_attempts } {
      error "fix: detailed route stopped: $message"
    }
    set nets {}
    foreach pin $pins {
      set name [[net_of_pin $block $pin] getName]
      if { [lsearch -exact $destroyed $name] < 0 && [lsearch -exact $nets $name] < 0 } {
        lappend nets $name
      }
    }
    if { $nets == {} } {
      error "fix: attempt $attempt stopped again at [join $pins {, }], whose nets' wires were destroyed already"
    }
    lappend destroyed {*}$nets
    puts "fix: attempt $attempt stopped at [join $pins {, }]: wires of [destroy_wires $nets] nets destroyed"
  }
}
finish_eco_route $route_args
write_db $build_dir/eco_fix.odb

# Bring the partitions' clock pins back to their place under the top's
# registers once the nets are routed globally. The tree is built and padded
# on placement estimates, and on global-route wires run top-10's registers
# came 69 ps later (543 to 612 ps at SS) while its partition branch came
# 55 ps earlier (282 to 227 ps). Every partition register then ran about
# 110 ps ahead of the top's, and hold repair faced about 4,000 endpoints on
# the line data. Pads (clock_pad_cell) go in ahead of the branch's trunk
# buffer, one at a time, each rerouted incrementally, until the pins' mean
# is within the tolerance of the top's register mean less the partition's
# planned tree.

# Return the slow corner's mean arrival of a clock at a list of pins, in ps
proc branch_pin_mean { clock pins } {
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [sta::time_sta_ui [dict get $found $clock ss]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pad_branches { } {
  global block_clock_targets clock_root_targets block_masters clock_pad_cell clock_tolerance
  set block [ord::get_db_block]
  foreach target $block_clock_targets {
    lassign $target pin_name clock target_ps
    set root_target {}
    foreach entry $clock_root_targets {
      if { [lindex $entry 1] == $clock } {
        set root_target [lindex $entry 2]
      }
    }
    if { $root_target == "" } {
      error "grt: no register target for $clock"
    }
    set pins {}
    foreach inst [$block getInsts] {
      if { [lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0 } {
        lappend pins [$inst getName]/$pin_name
      }
    }
    set trunk {}
    foreach inst [$block getInsts] {
      if { [string match clkblock_${clock}_trunk* [$inst getName]] } {
        set trunk $inst
      }
    }
    if { $trunk == "" || [llength $pins] == 0 } {
      error "grt: no partition branch of $clock"
    }
    for {set count 0} {$count <= 20} {incr count} {
      set registers [mean_clock_arrival $clock ss]
      set goal [expr {$registers - ($root_target - $target_ps)}]
      set mean [branch_pin_mean $clock $pins]
      puts [format "grt: %s partition pins at %.1f ps after %d pads, goal %.1f (registers at %.1f)" \
        $clock $mean $count $goal $registers]
      if { $mean >= $goal - $clock_tolerance } {
        break
      }
      set input [[$trunk findITerm A] getNet]
      lassign [[$trunk findITerm A] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      global_route -start_incremental
      insert_buffer -buffer_cell $clock_pad_cell -net [$input getName] \
        -load_pins [list [$trunk getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkblock_late_${clock}_$count
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
}
pad_branches

# Bring the top's register mean and the partitions' clock pins back to their
# plan once the nets are routed globally. The tree is built and padded on
# placement estimates, and on global-route wires run top-10's registers
# came 69 ps later (543 to 612 ps at SS) while its partition branch came
# 55 ps earlier (282 to 227 ps). Every partition register then ran about
# 110 ps ahead of the top's, and hold repair faced about 4,000 endpoints on
# the line data. In run top-13 both came later instead: the registers from
# 513.3 to 577.4 ps and the branch from 281.6 to 317.7 ps. Each chain of
# pads is therefore trimmed both ways, one pad at a time and each change
# rerouted incrementally: a late chain has its pads swapped to the faster
# clock_trim_cell, an early one gets a clock_pad_cell. The registers come
# first, then the branch, whose goal is the top's register mean less the
# partition's planned tree.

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

# Return the slow corner's mean register arrival of a clock, in ps
proc register_mean { clock } {
  return [mean_clock_arrival $clock ss]
}

# Return the pads whose names start with any of the prefixes
proc chain_pads { prefixes } {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if { [string match ${prefix}* [$inst getName]] } {
        lappend pads $inst
      }
    }
  }
  return $pads
}

# Move a chain's mean within the tolerance of its goal. The head is the
# input pin ahead of which an early chain gets its next pad, and a late
# chain without pads has the buffers in stronger made clock_strong_cell,
# one at a time.
# The trim's incremental routes accept congestion: after a trunk buffer was
# made BUFx16f, one of them ended with overflow and stopped the stage with
# GRT-0116 in run top-17. The stage's last incremental route, after repair,
# still stops on congestion.
proc trim_chain { label prefixes head measure goal {stronger {}} } {
  global clock_pad_cell clock_trim_cell clock_strong_cell clock_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set step 0} {$step <= 12} {incr step} {
    set mean [{*}$measure]
    puts [format "grt: %s at %.1f ps after %d changes, goal %.1f" $label $mean $step $goal]
    if { abs($mean - $goal) <= $clock_tolerance } {
      return $mean
    }
    global_route -start_incremental
    if { $mean > $goal } {
      set pads [chain_pads $prefixes]
      set coarse {}
      foreach pad $pads {
        if { [[$pad getMaster] getName] != $clock_trim_cell } {
          set coarse $pad
        }
      }
      if { $coarse != {} } {
        replace_cell [$coarse getName] $clock_trim_cell
        puts "grt: $label pad [$coarse getName] made $clock_trim_cell"
      } elseif { [llength $stronger] > 0 && [info exists clock_strong_cell] } {
        set buffer [lindex $stronger 0]
        set stronger [lrange $stronger 1 end]
        replace_cell [$buffer getName] $clock_strong_cell
        puts "grt: $label buffer [$buffer getName] made $clock_strong_cell"
      } else {
        global_route -end_incremental -allow_congestion
        puts "grt: $label is late and has no pad left"
        return $mean
      }
    } else {
      set input [$head getNet]
      lassign [$head getAvgXY] found x y
      insert_buffer -buffer_cell $clock_pad_cell -net [$input getName] \
        -load_pins [list [[$head getInst] getName]/[[$head getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [lindex $prefixes end]
      set head [[[net_driver [$head getNet]] getInst] findITerm A]
      puts "grt: $label pad [[$head getInst] getName] added"
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  # Leave a chain that keeps stepping across its goal as it stands, so that
  # the stage still repairs and writes its database
  puts "grt: $label does not settle within the tolerance"
  return [{*}$measure]
}

# Return the driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc pad_branches { } {
  global block_clock_targets clock_root_targets block_masters
  set block [ord::get_db_block]

  # Trim each register tree's root pads to the planned mean
  set register_means [dict create]
  foreach entry $clock_root_targets {
    lassign $entry port clock target_ps
    set pads [chain_pads [list clkpad_${clock}_]]
    if { [llength $pads] == 0 } {
      dict set register_means $clock [register_mean $clock]
      continue
    }
    # The newest pad is the one that the root net drives
    set head {}
    foreach pad $pads {
      set driver [net_driver [[$pad findITerm A] getNet]]
      if { $driver == "NULL" || ![string match clkpad_${clock}_* [[$driver getInst] getName]] } {
        set head [$pad findITerm A]
      }
    }
    dict set register_means $clock [trim_chain "$clock registers" [list clkpad_${clock}_ clkpad_late_${clock}_] \
      $head [list register_mean $clock] $target_ps]
  }

  # Trim each partition branch to the register mean less the planned tree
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
    # The branch's own buffers, from the trunk out to the pins, then the
    # head beside the root
    set stronger [list $trunk]
    foreach inst [$block getInsts] {
      if { [regexp "^clkblock_${clock}_\\d" [$inst getName]] } {
        lappend stronger $inst
      }
    }
    foreach inst [$block getInsts] {
      if { [string match clkblock_${clock}_repeater_* [$inst getName]] } {
        lappend stronger $inst
      }
    }
    set goal [expr {[dict get $register_means $clock] - ($root_target - $target_ps)}]
    trim_chain "$clock partition pins" [list clkblock_pad_${clock}_ clkblock_late_${clock}_] \
      [$trunk findITerm A] [list branch_pin_mean $clock $pins] $goal $stronger
  }
}
pad_branches

# Estimate every net from placement and then from the routes again. A cell
# swapped by replace_cell left nets that the global-route estimate alone did
# not clear, and repair_design then stopped with EST-0104 (inconsistent
# parasitics state) in run top-15.
estimate_parasitics -placement
estimate_parasitics -global_routing

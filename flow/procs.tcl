# Netlist queries

# Find the clock domain of every register clock pin by tracing forward
# from the clock ports, through gates and clock gates, to register pins.
# A register reached from several ports takes the first port in the list.
proc clock_domains { clock_ports } {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach port [lreverse $clock_ports] {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      error "clock port $port not found"
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match ICG* $master_name] && $pin == "CLK" } {
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif { [string match -nocase *clk $pin] } {
          dict set domains [$inst getName] $port
        } else {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# Mark the cells of the synchronizer modules. The flat link keeps no module
# names, so the module tree is read from the netlist itself.
proc mark_synchronizers { netlist top } {
  global synchronizer_modules
  set handle [open $netlist]
  set module ""
  set children [dict create]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^module\s+\\?(\S+)\s*\(} $line -> name] } {
      set module $name
      dict set children $module {}
    } elseif { [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\(\s*$} $line -> master instance] } {
      dict lappend children $module [list $master $instance]
    }
  }
  close $handle

  # Walk the tree from the top and collect the paths of synchronizer instances
  set paths {}
  set stack [list [list $top ""]]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] module path
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $children $module] {
      lassign $child master instance
      if { ![dict exists $children $master] } {
        continue
      }
      set child_path [expr {$path == "" ? $instance : "$path/$instance"}]
      set base [lindex [split $master \$] 0]
      if { [lsearch -exact $synchronizer_modules $base] >= 0 } {
        lappend paths $child_path/
      } else {
        lappend stack [list $master $child_path]
      }
    }
  }

  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $paths {
      if { [string equal -length [string length $path] $path $name] } {
        odb::dbBoolProperty_create $inst synchronizer 1
        incr count
        break
      }
    }
  }
  return $count
}

# Tell whether an instance belongs to a synchronizer
proc is_synchronizer { inst } {
  return [expr {[odb::dbBoolProperty_find $inst synchronizer] != "NULL"}]
}

# Case analysis during design repair

# Lift the SDC's case analysis on ports and return what was held. repair_design
# leaves a net under case analysis alone, yet test_mode and scan_en switch
# in shift, where they reach every scan flop, clock gate and partition.
proc lift_case_analysis { sdc } {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set held {}
  foreach {line value pattern} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    lappend held $value $pattern
    unset_case_analysis [get_ports $pattern]
    puts "repair: case analysis on $pattern lifted for repair_design"
  }
  return $held
}

# Put back the case analysis that lift_case_analysis took off
proc restore_case_analysis { held } {
  foreach {value pattern} $held {
    set_case_analysis $value [get_ports $pattern]
  }
}

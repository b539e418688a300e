# Scan stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex $vt_list 0]]

# Remove the cells that drove a net which now has no load, back to the tie cell
# Without this the port buffer of a tied scan output stays behind with a net
# of the port's name, which the netlist writer then prints as a second driver.
proc remove_dangling { net } {
  set block [$net getBlock]
  set pending [list [$net getName]]
  while { [llength $pending] > 0 } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial] } {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if { ![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          set name [[$input getNet] getName]
          if { [lsearch -exact $pending $name] < 0 } {
            lappend pending $name
          }
        }
      }
      puts "scan stitch: removing [$inst getName] ($master), left without a load"
      odb::dbInst_destroy $inst
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Give a port a net of its own, away from any shared tie net
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if { $net != "NULL" && [$bterm getIoType] == "OUTPUT" } {
    $bterm disconnect
    remove_dangling $net
    set net NULL
  }
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [regsub -all {[\[\]]} $name _]net]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, creating one if the pin is open
proc output_net { block iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]_net]
    $iterm connect $net
  }
  return $net
}

# Sort scan flops by clock domain
set domains [clock_domains $clock_ports]
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $domains [$inst getName]] } {
    error "scan flop [$inst getName] is reached by no clock port"
  }
  dict lappend flops [dict get $domains [$inst getName]] $inst
}
set chain_count [dict create]
foreach chain $scan_chains {
  dict incr chain_count [lindex $chain 2]
}
foreach domain [dict keys $flops] {
  if { ![dict exists $chain_count $domain] } {
    error "[llength [dict get $flops $domain]] scan flops in $domain have no chain"
  }
}

# Order a domain's flops for its chains. Each chain takes a horizontal
# stripe and runs east through its lower half and back west through its
# upper half, in columns of alternating direction, so that both of its ends
# lie near the scan ports on the west edge.
set column_width [ord::microns_to_dbu 5.4]
proc column_order { located ascending } {
  global column_width
  set keyed {}
  foreach item $located {
    lassign $item inst x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 [expr {$ascending ? "-increasing" : "-decreasing"}] $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 0]
  }
  return $order
}

set orders [dict create]
dict for {domain count} $chain_count {
  if { ![dict exists $flops $domain] } {
    error "no scan flops in $domain"
  }
  set located {}
  foreach inst [dict get $flops $domain] {
    set box [$inst getBBox]
    lappend located [list $inst [$box xMin] [$box yMin]]
  }
  set located [lsort -integer -index 2 $located]
  set total [llength $located]
  set stripes {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]
    lappend stripes [concat [column_order $lower 1] [column_order $upper 0]]
  }
  dict set orders $domain $stripes
}

# Give each domain's stripes to its chains in the order of their input pins
set by_pin {}
foreach chain $scan_chains {
  set box [[$block findBTerm [lindex $chain 0]] getBBox]
  lappend by_pin [list $chain [$box yMin]]
}
set used [dict create]
set stripe_of [dict create]
foreach item [lsort -integer -index 1 $by_pin] {
  set chain [lindex $item 0]
  set domain [lindex $chain 2]
  dict incr used $domain
  dict set stripe_of $chain [expr {[dict get $used $domain] - 1}]
}

# Return the position in a list of the flop nearest to a port
proc nearest_flop { block members port } {
  set pin [[$block findBTerm $port] getBBox]
  set best 0
  set best_distance -1
  set index 0
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Stitch each chain from its input port to its output port. The flops
# nearest the two ports open and close the chain, because the port budgets
# leave little time for wire.
foreach chain $scan_chains {
  lassign $chain input output domain
  set members [lindex [dict get $orders $domain] [dict get $stripe_of $chain]]
  set first [nearest_flop $block $members $input]
  set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  set last [expr {[nearest_flop $block [lrange $members 1 end] $output] + 1}]
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  set previous [port_net $block $input]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }
  set out_net [port_net $block $output]
  set name [regsub -all {[\[\]]} $output _]buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $members end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: $input to $output in $domain, [llength $members] flops"
}

# Pass the partitions' chains through to the top's ports
foreach pass $scan_passes {
  lassign $pass input output channel pin_in pin_out
  set request [[$block findBTerm mc${channel}_req_valid] getNet]
  set inst NULL
  foreach candidate [$block getInsts] {
    set iterm [$candidate findITerm mc_req_valid]
    if { [[$candidate getMaster] isBlock] && $iterm != "NULL" && [$iterm getNet] == $request } {
      set inst $candidate
    }
  }
  if { $inst == "NULL" } {
    error "no partition drives mc${channel}_req_valid"
  }
  set instance [$inst getName]
  set in_term [$inst findITerm $pin_in]
  set in_net [port_net $block $input]
  if { [$in_term getNet] != $in_net } {
    $in_term connect $in_net
  }
  set out_term [$inst findITerm $pin_out]
  set out_net [$out_term getNet]
  set bterm [$block findBTerm $output]
  if { $out_net == "NULL" || [$bterm getNet] != $out_net } {
    set old [port_net $block $output]
    $bterm disconnect
    odb::dbNet_destroy $old
    set out_net [output_net $block $out_term]
    $bterm connect $out_net
  }
  puts "scan stitch: $input to $output through $instance"
}

global_connect

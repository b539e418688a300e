# IR sources of the top

set odb $::env(ODB)
set out $::env(OUT)
set layer_name [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "M9"}]
set pitch [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 50.0}]
set pad [expr {[info exists ::env(PAD)] ? $::env(PAD) : 16.0}]

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts [format "power sources: die %.2f x %.2f um, %s straps, %.0f um pitch, %.0f um pads" $die_width $die_height $layer_name $pitch $pad]

# Collect each supply's strap boxes on the layer, in um
proc strap_boxes { block net_name layer_name } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "power sources: no net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if { [llength $boxes] == 0 } {
    error "power sources: $net_name has no straps on $layer_name"
  }
  return $boxes
}

# Place points along every strap that a pad covers: both ends of the covered
# length and its middle, on the strap's centre line
proc pad_points { boxes x y half } {
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {max($x0, $x - $half)}]
    set right [expr {min($x1, $x + $half)}]
    set bottom [expr {max($y0, $y - $half)}]
    set top [expr {min($y1, $y + $half)}]
    if { $left >= $right || $bottom >= $top } {
      continue
    }
    if { $x1 - $x0 < $y1 - $y0 } {
      set centre [expr {($x0 + $x1) / 2.0}]
      foreach along [list $bottom [expr {($bottom + $top) / 2.0}] $top] {
        lappend points [list $centre $along]
      }
    } else {
      set centre [expr {($y0 + $y1) / 2.0}]
      foreach along [list $left [expr {($left + $right) / 2.0}] $right] {
        lappend points [list $along $centre]
      }
    }
  }
  return $points
}

# Move a bump site across the straps onto the centre line of the nearest
# strap of its supply, as a bump map drawn over the grid would stand
proc snap_to_strap { boxes x y } {
  set best {}
  set distance 1e9
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x1 - $x0 < $y1 - $y0 } {
      set site [list [expr {($x0 + $x1) / 2.0}] $y]
      set away [expr {abs(($x0 + $x1) / 2.0 - $x)}]
      if { $y < $y0 || $y > $y1 } {
        continue
      }
    } else {
      set site [list $x [expr {($y0 + $y1) / 2.0}]]
      set away [expr {abs(($y0 + $y1) / 2.0 - $y)}]
      if { $x < $x0 || $x > $x1 } {
        continue
      }
    }
    if { $away < $distance } {
      set distance $away
      set best $site
    }
  }
  if { $best == {} } {
    error [format "power sources: no strap crosses the site at (%.1f, %.1f)" $x $y]
  }
  return $best
}

# Lay the bumps out as a checkerboard centred on the die: rows one pitch
# apart, and in each row a bump every half pitch, VDD and VSS in turn, the
# order swapped from row to row. Each supply then has a bump every pitch
# along a row and one in every row, so no edge lies more than about half a
# pitch from either supply. With each supply on a grid of its own, the
# sources of run top-10 left VSS's last row 45 um under the north edge.
set half [expr {$pad / 2.0}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set columns [expr {int(floor(($die_width - $pad) / ($pitch / 2.0))) + 1}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
set x0 [expr {($die_width - ($columns - 1) * $pitch / 2.0) / 2.0}]
puts [format "power sources: %d rows from y = %.2f, %d sites a row from x = %.2f" $rows $y0 $columns $x0]
set lines {}
foreach net_name {VDD VSS} parity {0 1} {
  set boxes [strap_boxes $block $net_name $layer_name]
  set points {}
  set sites 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if { ($row + $column) % 2 != $parity } {
        continue
      }
      lassign [snap_to_strap $boxes [expr {$x0 + $column * $pitch / 2.0}] [expr {$y0 + $row * $pitch}]] x y
      set found [pad_points $boxes $x $y $half]
      if { [llength $found] == 0 } {
        error [format "power sources: the %s pad at (%.1f, %.1f) covers no %s strap" $net_name $x $y $layer_name]
      }
      incr sites
      lappend points {*}$found
    }
  }
  puts [format "power sources: %s at %d pads, %d points" $net_name $sites [llength $points]]
  lappend lines "sources.$net_name = \["
  foreach point $points {
    lassign $point px py
    lappend lines [format "  \[\"%s\", %.3f, %.3f\]," $layer_name $px $py]
  }
  lappend lines "\]"
}

# Write the sources for the sign-off configuration
set stream [open $out w]
puts $stream "# IR sources of dcmp_top, one pad footprint at every bump site of each supply,"
puts $stream "# on a checkerboard of bumps centred on the die."
puts $stream "# Generated by scripts/power_sources.tcl from $odb. Do not edit."
puts $stream ""
puts $stream "\[power\]"
puts $stream [join $lines "\n"]
close $stream
puts "power sources: wrote $out"

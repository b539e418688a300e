# Give each partition's pin its own buffer on a net that reaches several
# partitions. A partition blocks M1 to M6 over its whole outline, and such a
# net's Steiner tree joins the partitions' west pins straight across them:
# in the trial routes of runs top-9 and top-10 most overflowing gcells lay
# on the two nets test_mode and core_rst_n. Each buffer stands in the band
# just above the partition, beside the edge that holds the pin, so that the
# wire to the pin runs down the channel beside it and the net's own tree
# stays in the band. Pins on the north edge are reached from the band and
# are left alone. The buffers are made in odb, since insert_buffer
# crashed on a partition's pin.

proc split_block_nets { cell masters } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    # Only pins on a partition's west or east edge: the north pins are
    # reached from the band itself
    set block_pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [lsearch -exact $masters [[[$iterm getInst] getMaster] getName]] >= 0 } {
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if { $pin_x <= [$box xMin] + $dbu || $pin_x >= [$box xMax] - $dbu } {
          lappend block_pins $iterm
        }
      }
    }
    if { [llength $block_pins] < 2 } {
      continue
    }
    foreach iterm $block_pins {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { $pin_x <= [$box xMin] + $dbu } {
        set x [expr {max([$box xMin] - 2 * $dbu, [$core xMin])}]
      } else {
        set x [expr {min([$box xMax] + $dbu, [$core xMax] - 2 * $dbu)}]
      }
      set y [expr {[$box yMax] + 2 * $dbu}]
      set name split_[llength [$block getInsts]]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "grt: [$net getName] reaches [llength $block_pins] partition pins, one buffer each"
  }
  return $count
}

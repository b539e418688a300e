# Give each signal port that meets logic a buffer of its own.
#
# Sign-off wants a buffer or pad between every port and the logic of the
# level. In run top-10, 17 ports met logic directly: an output driven by a
# partition pin that top logic also reads (mc0_req_valid), or a scan output
# taken from a flop that also feeds its neighbour. A partition's pin counts
# as logic: run top-11, which left partition pins alone, buffered only 6 of
# the 17. An output driven by a buffer, an inverter or a flop, or an input
# read only by such cells, is left alone. The buffer
# stands beside the port, the port's net then joins the port to the buffer
# alone, and the cells that were on it move to a new net behind the
# buffer. The buffers are made in odb, as in flow/split_block_nets.tcl.

proc buffer_bare_ports { cell {exempt {}} } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  # Clock sources keep their own root cells, and so do the ports that the
  # level exempts
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [lsearch -exact [concat $clock_ports $exempt] [$bterm getName]] >= 0 } {
      continue
    }
    # An output is bare when a cell other than a buffer, an inverter or a
    # flop drives it (a partition's pin counts as logic), an input when such
    # a cell reads it
    set bare 0
    set input [expr {[$bterm getIoType] == "INPUT"}]
    foreach iterm [$net getITerms] {
      set driver [expr {[$iterm getIoType] == "OUTPUT"}]
      set master_of [[$iterm getInst] getMaster]
      set plain [expr {[string match BUF* [$master_of getName]] || [string match INV* [$master_of getName]]
        || ([$master_of isSequential] && ![$master_of isBlock])}]
      if { $driver != $input && !$plain } {
        set bare 1
      }
    }
    if { !$bare } {
      continue
    }
    # The buffer goes beside the port, inside the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    set name portbuf_[$bterm getName]
    regsub -all {[\[\]]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    # The port keeps its net, whose name is the port's: written as Verilog,
    # a port moved to a new net would share its name with the old one, and
    # in run top-11 the buffer then drove the flop that fed it. The cells
    # move to a new net behind the buffer instead.
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if { [$bterm getIoType] == "INPUT" } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: port [$bterm getName] buffered by $name"
    incr count
  }
  return $count
}

# Give each output port that a hardened block's pin drives a buffer beside
# that pin. repair_design leaves a net alone whose driver is a block's pin:
# in run top-12 partition 3's scan outputs drove the wire to their west-edge
# port buffers unrepaired, with 1.82 ns of slew at the buffer. Behind a
# buffer of its own the long net has a cell for a driver, which repair can
# resize and repeat. The port keeps its net, as above; the block's pin moves
# to a new net that joins it to the buffer alone.
proc buffer_block_outputs { cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set source {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" && [[[$iterm getInst] getMaster] isBlock] } {
        set source $iterm
      }
    }
    if { $source == {} } {
      continue
    }
    # Stand outside the block, past the end of its edge nearer the port. A
    # partition's side pins face channels without rows, and legalization
    # took a buffer from partition 3's west pins to the strip below it,
    # away from the west port (run top-13's third placement).
    set box [$source getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [[$source getInst] getBBox]
    set port [$bterm getBBox]
    set port_y [expr {([$port yMin] + [$port yMax]) / 2}]

    # Find the pin's edge as the one nearest its centre. A side pin's centre
    # lies 0.042 um inside the outline, and a test for a centre on or
    # outside the edge sent every partition scan output's buffer under its
    # partition (run top-29: scan_out[15] wire 514 um where 376 would reach).
    set distances [list \
      west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
      south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set edge west
    foreach {side distance} $distances {
      if { $distance < [dict get $distances $edge] } {
        set edge $side
      }
    }
    if { $edge == "west" || $edge == "east" } {
      set y [expr {$port_y > $y ? [$outline yMax] + $dbu : [$outline yMin] - $dbu}]
    } elseif { $edge == "north" } {
      set y [expr {[$outline yMax] + $dbu}]
    } else {
      set y [expr {[$outline yMin] - $dbu}]
    }
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    set name blockbuf_[$bterm getName]
    regsub -all {[\[\]]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $source disconnect
    $source connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "place: output [$bterm getName] buffered beside [[$source getInst] getName]/[[$source getMTerm] getName] by $name at the pin's $edge edge"
    incr count
  }
  return $count
}

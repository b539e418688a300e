# Give each signal port that meets logic a buffer of its own.
#
# Sign-off wants a buffer or pad between every port and the logic of the
# level. In run top-10, 17 ports met logic directly: an output driven by a
# partition pin that top logic also reads (mc0_req_valid), or a scan output
# taken from a flop that also feeds its neighbour. A partition's pin counts
# as logic: run top-11, which left partition pins alone, buffered only 6 of
# the 17. A port whose net reaches only buffers is left alone. The buffer stands beside
# the port, and the port's net then joins the port to the buffer alone. The
# buffers are made in odb, as in flow/split_block_nets.tcl.

proc buffer_bare_ports { cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  # Clock sources keep their own root cells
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
    if { [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
      continue
    }
    # Does the net reach any cell other than a buffer?
    set bare 0
    foreach iterm [$net getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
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
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    if { [$bterm getIoType] == "INPUT" } {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: port [$bterm getName] buffered by $name"
    incr count
  }
  return $count
}

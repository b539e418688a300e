# Cell shares and channels

set design $::env(DESIGN)
set database $::env(SHARES_DB)
puts "shares: $design from $database"
if { ![file exists $database] } {
  puts "shares: error: no database $database"
  puts "shares: FAIL $design"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set hold_limit [dict get {dcmp_chan 8.0 dcmp_top 10.0} $design]
set slvt_limit 35.0
set channel_limit 12.0
set failures 0

proc judge { ok key figure message } {
  global failures
  if { $ok } {
    puts "shares: ok    $message"
  } else {
    puts "shares: FAIL  $message"
    puts "shares: pending $key $figure"
    incr failures
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# Count cells and area by kind. Physical-only cells (taps, fillers, decaps)
# have no signal pin and are left out of every share.
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    if { [$master getName] == "dcmp_chan" } {
      lappend partitions $inst
    }
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set signal 1
      break
    }
  }
  if { !$signal } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }

  # Hold repair names each buffer it inserts hold<N>, and the top's hold
  # fix holdfix_<N>
  if { [regexp {^hold(fix_)?\d+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if { $cells == 0 } {
  puts "shares: error: no standard cells in $database"
  puts "shares: FAIL $design"
  exit 1
}
puts [format "shares: %d standard cells, %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]

# Judge the hold-buffer share
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_share < $hold_limit}] shares/$design/hold_buffer_share [format "%.2f%%" $hold_share] \
  [format "hold buffers %d cells, %.1f um2, %.2f%% of cell area (limit under %.0f%%)" \
     $hold_cells $hold_area $hold_share $hold_limit]

# Judge the SLVT share
set slvt_share [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] shares/$design/slvt_share [format "%.2f%%" $slvt_share] \
  [format "SLVT %d of %d cells, %.2f%% (limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
puts "shares: cells $design $cells slvt $slvt"

# Report the core utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "shares: utilization %.1f%% of %.1f um2 core (cells and macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]

# Measure the channels between neighbouring partitions, west to east
if { $design == "dcmp_top" } {
  if { [llength $partitions] != 4 } {
    puts "shares: error: [llength $partitions] partitions found, 4 expected"
    puts "shares: FAIL $design"
    exit 1
  }
  set placed {}
  foreach inst $partitions {
    lappend placed [list $inst [[$inst getBBox] xMin]]
  }
  set placed [lsort -integer -index 1 $placed]
  set widest 0.0
  for {set index 1} {$index < 4} {incr index} {
    set west [[lindex $placed [expr {$index - 1}] 0] getBBox]
    set east [[lindex $placed $index 0] getBBox]
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    puts [format "shares: channel %s to %s %.2f um" [[lindex $placed [expr {$index - 1}] 0] getName] \
      [[lindex $placed $index 0] getName] $width]
    set widest [expr {max($widest, $width)}]
    if { $width < 0 } {
      set widest 1e9
    }
  }
  judge [expr {$widest <= $channel_limit}] shares/dcmp_top/channel_width [format "%.2f um" $widest] \
    [format "widest channel %.2f um (limit %.0f um)" $widest $channel_limit]
}

if { $failures > 0 } {
  puts "shares: FAIL $design: $failures figures over their limits"
  exit 1
}
puts "shares: PASS $design"

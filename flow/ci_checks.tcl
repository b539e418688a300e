# Flow checks for CI

source flow/common.tcl
read_stage place_global
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set failures {}

# Check that every endpoint and register is timed
puts "ci checks: timing setup"
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}

# Accept an endpoint that check_setup lists as unconstrained only where a
# set_max_delay bounds it: an asynchronous input into a synchronizer has no
# clocked input delay by design, and OpenSTA still lists its first stage.
set remaining {}
set in_endpoints 0
foreach line [split $setup_messages "\n"] {
  set text [string trim $line]
  if { $text == "" } {
    continue
  }
  if { [regexp {unconstrained endpoint} $text] } {
    set in_endpoints 1
    continue
  }
  if { $in_endpoints && ![regexp {^Warning} $text] } {
    set pins [get_pins -quiet $text]
    if { [llength $pins] == 1 } {
      set ends [sta::find_timing_paths -to $pins -path_delay max -group_path_count 1]
      if { [llength $ends] == 1 && [[lindex $ends 0] is_path_delay] } {
        puts "ci checks: $text is bounded by set_max_delay"
        continue
      }
    }
    lappend remaining $text
    continue
  }
  set in_endpoints 0
  lappend remaining $text
}
if { [llength $remaining] > 0 } {
  lappend failures "check_setup: [join $remaining {; }]"
}

# Check that macros are placed, on grid, inside the core and apart
puts "ci checks: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check that standard cells are legal
puts "ci checks: placement"
if { [catch {check_placement} message] } {
  lappend failures "check_placement: $message"
}

# Check that every supply pin is connected and both grids are whole
puts "ci checks: supplies"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "ci checks: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

if { [llength $failures] > 0 } {
  puts "ci checks: FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "ci checks: passed"

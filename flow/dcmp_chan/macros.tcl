# Landing buffer macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Find the four slices in name order
set landing {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend landing [$inst getName]
  }
}
set landing [lsort -dictionary $landing]
if { [llength $landing] != 4 } {
  error "expected 4 landing macros, found [llength $landing]"
}

# Stand the slices on the south edge as two pairs whose pin edges face a
# shared channel. The middle two stand back to back, and the outer two are
# flush with the core edges, so that no short row is left beside a macro.
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set channel [expr {floor(($core_width - 4 * $macro_width) / 2 / 0.054) * 0.054}]
if { $channel < $row_min_width + 2 * $macro_halo } {
  error [format "landing channel %.2f um is too narrow for tapped rows" $channel]
}
set offsets [list 0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel}] [expr {$core_width - $macro_width}]]
set orients {MY R0 MY R0}
foreach name $landing offset $offsets orient $orients {
  set x [format %.3f [expr {$core_x + $offset}]]
  place_macro -macro_name $name -location [list $x $core_y] -orientation $orient
  puts "floorplan: $name at $x $core_y $orient"
}
puts [format "floorplan: landing channels %.3f um" $channel]

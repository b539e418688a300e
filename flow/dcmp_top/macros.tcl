# Partitions and metadata macros

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Return the instances of a master in name order
proc instances_of { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# place_macro snaps each macro's pins to the routing tracks and may move it
# by up to half a track, so every position keeps this much room
set snap_room 0.1

# Place partition c above the controller strip, in channel order from west
# to east, found by the controller port that it drives
set partition_width [ord::dbu_to_microns [[$db findMaster dcmp_chan] getWidth]]
set partition_y [expr {$core_y + $controller_strip}]
for {set channel 0} {$channel < 4} {incr channel} {
  set request [[$block findBTerm mc${channel}_req_valid] getNet]
  set found {}
  foreach name [instances_of dcmp_chan] {
    set iterm [[$block findInst $name] findITerm mc_req_valid]
    if { [$iterm getNet] == $request } {
      lappend found $name
    }
  }
  if { [llength $found] != 1 } {
    error "expected one partition on mc${channel}_req_valid, found [llength $found]"
  }
  set x [format %.3f [expr {$core_x + $snap_room + $channel * ($partition_width + $partition_channel)}]]
  place_macro -macro_name [lindex $found 0] -location [list $x $partition_y] -orientation R0
  puts "floorplan: partition $channel [lindex $found 0] at $x $partition_y"
}

# Stand each bank's data macros against the top of the core with their pins
# toward the middle, each followed by its pin channel, and stack the bank's
# tag macros on the inner side. Bank 0 is west and mirrored, bank 1 east.
set data [instances_of fakeram_256x128]
set tags [instances_of fakeram7_64x21]
if { [llength $data] != 8 || [llength $tags] != 8 } {
  error "expected 8 data and 8 tag macros, found [llength $data] and [llength $tags]"
}
set data_master [$db findMaster fakeram_256x128]
set tag_master [$db findMaster fakeram7_64x21]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set data_y [expr {$core_top - $snap_room - $data_height}]
set step [expr {$data_width + $pin_channel}]
set tag_step [expr {$tag_height + 2 * $snap_room}]
for {set way 0} {$way < 4} {incr way} {
  set west_x [format %.3f [expr {$core_x + $snap_room + $way * $step}]]
  set east_x [format %.3f [expr {$core_right - $snap_room - $data_width - $way * $step}]]
  place_macro -macro_name [lindex $data $way] -location [list $west_x $data_y] -orientation MY
  place_macro -macro_name [lindex $data [expr {4 + $way}]] -location [list $east_x $data_y] -orientation R0
  set tag_y [format %.3f [expr {$core_top - ($way + 1) * $tag_step}]]
  set west_tag_x [format %.3f [expr {$core_x + $snap_room + 4 * $step}]]
  set east_tag_x [format %.3f [expr {$core_right - $snap_room - 4 * $step - $tag_width}]]
  place_macro -macro_name [lindex $tags $way] -location [list $west_tag_x $tag_y] -orientation MY
  place_macro -macro_name [lindex $tags [expr {4 + $way}]] -location [list $east_tag_x $tag_y] -orientation R0
}
# The band between the partition row and the data macros, less 1 um at each
# end, is where the west pins stand
set partition_top [expr {$partition_y + [ord::dbu_to_microns [[$db findMaster dcmp_chan] getHeight]]}]
set pin_band [list [expr {$partition_top + $snap_room + 1.0}] [expr {$data_y - 1.0}]]
puts [format "floorplan: band from %.2f to %.2f um" $partition_top $data_y]
puts [format "floorplan: middle region %.2f um wide" [expr {$core_right - $core_x - 2 * (4 * $step + $tag_width)}]]

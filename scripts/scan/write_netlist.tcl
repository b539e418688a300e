# Netlist for scan simulation

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
if { ![file exists $database] } {
  puts "scan netlist: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Rename nets that carry a port's name without being connected to that port.
# write_verilog would print them under the port's name, which shorts a stale
# driver onto the port in the netlist although the database keeps them apart.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if { $net == "NULL" || $net == [$bterm getNet] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  puts "scan netlist: warning: net $name is not port $name, driven by [join $drivers {, }]"
  $net rename [regsub -all {[\[\]]} $name _]stale
  incr renamed
}
puts "scan netlist: $renamed nets renamed away from port names"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "scan netlist: wrote $netlist"

# Scan flop swap

source flow/common.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if { $scan_enable == "NULL" } {
  error "scan enable port $scan_enable_port drives no net"
}

# Replace each logic flop by the scan flop of the same drive. The two
# masters differ in pin count, so a new instance takes the old one's name,
# nets and source properties.
set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    continue
  }
  if { [is_synchronizer $inst] } {
    incr kept
    continue
  }
  if { ![regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} $master_name {SDFH\1} scan_name] } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  foreach property {src_file_id src_file_line} {
    set value [odb::dbIntProperty_find $inst $property]
    if { $value != "NULL" } {
      odb::dbIntProperty_create $scan_inst $property [$value getValue]
    }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on a logic register that has no scan twin
if { [llength $refused] > 0 } {
  error "registers without a scan flop:\n[join $refused \n]"
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

global_connect
write_db $build_dir/scan.odb

# Power grid

source flow/common.tcl
read_stage floorplan

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if { $cut_pitch == "" } {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Join the macros' own supply pins
foreach grid $pdn_macro_grids {
  lassign $grid name masters halo lower upper cut_pitch straps
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters -halo $halo
  if { $cut_pitch == "" } {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }

  # Strap the macro and tie its straps to the core grid above
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset above
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid $name -layers [list $layer $above]
  }
}

pdngen

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb

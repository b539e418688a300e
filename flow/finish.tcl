# Fill, final database and parasitics

source flow/common.tcl
source flow/backend/$design.tcl
source flow/report.tcl
read_stage $::env(ROUTED_STAGE)

# Fill every row gap and join the new cells to the supplies. Each threshold
# voltage needs fillers of its own implant.
set fill_cells {}
foreach vt $vt_list {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement
global_connect

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extract parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Report timing on the extracted wires
set_parasitics
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/final.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage final

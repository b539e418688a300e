# Shared setup for the Tcl stages

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

source flow/$design/settings.tcl
set_thread_count $::env(NUM_CORES)

# Read technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Read timing views of one corner, or of each corner that CORNERS lists
set corners $corner
if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 } {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}
suppress_message STA 1212
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  set corner_tag [dict get {ss SS tt TT ff FF} $lib_corner]
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib.gz] 0]
    }
    read_liberty {*}$corner_option [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] 0]
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$master.lib
  }
  # Read each block's late view for setup and its early view for hold
  foreach block $block_masters {
    read_liberty {*}$corner_option -max $build_dir/../$block/${block}_$lib_corner.lib
    read_liberty {*}$corner_option -min $build_dir/../$block/${block}_${lib_corner}_early.lib
  }
}

# Keep repair off the cells that the platform bars
proc apply_dont_use { } {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Read the design database of a previous stage
proc read_stage { name } {
  global build_dir
  read_db $build_dir/$name.odb
  apply_dont_use
}

# Read constraints, failing on any object that matches nothing
proc read_constraints { sdc } {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|no matching).*$} $messages]
  if { [llength $unmatched] > 0 } {
    error "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# Set wire parasitics, with clock wires on M5
proc set_parasitics { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

source flow/procs.tcl

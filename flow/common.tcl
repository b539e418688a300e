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

# Read timing views of one corner
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] 0]
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach block $block_masters {
  read_liberty $build_dir/../$block/${block}_$corner.lib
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
  set unmatched [regexp -all -line -inline {^.*(not found|no matching|matched nothing).*$} $messages]
  if { [llength $unmatched] > 0 } {
    error "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# Set wire parasitics; clock wires use M5 and above
proc set_parasitics { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Sum the area of standard cells and of macros
proc instance_areas { } {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if { [$master isBlock] } {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

source flow/procs.tcl

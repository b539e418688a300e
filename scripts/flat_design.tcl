# Flat hierarchy for timing

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner_name [dict get {ss slow ff fast} $corner]
set corner_tag [dict get {ss SS ff FF} $corner]

# Stop with a verdict on a missing input
proc flat_fail { message } {
  global flat_tag corner mode
  puts "$flat_tag: error: $message"
  puts "$flat_tag: FAIL $mode $corner"
  exit 1
}

proc input_path { variable default } {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if { ![file exists $path] } {
    flat_fail "no $path ($variable)"
  }
  return $path
}

set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF_DIR)] ? $::env(FLAT_SIGNOFF_DIR) : "build/signoff"}]
set top_netlist [input_path FLAT_TOP_NETLIST $signoff_dir/dcmp_top/layout/final.v]
set chan_netlist [input_path FLAT_CHAN_NETLIST $signoff_dir/dcmp_chan/layout/final.v]
set top_spef [input_path FLAT_TOP_SPEF $signoff_dir/dcmp_top/parasitics/$corner_tag.spef]
set chan_spef [input_path FLAT_CHAN_SPEF $signoff_dir/dcmp_chan/parasitics/$corner_tag.spef]
set sdc [input_path FLAT_SDC constraints/dcmp_top.$mode.sdc]
puts "$flat_tag: $mode at $corner, $clocks clocks"
puts "$flat_tag: netlists $top_netlist, $chan_netlist"
puts "$flat_tag: parasitics $top_spef, $chan_spef"

# Read the corner's cells and macros, the same releases as the platform's lists
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz
  }
  lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_64x21 fakeregfile_128x64} {
  lappend libraries $platform_dir/lib/NLDM/$master.lib
}
foreach library $libraries {
  if { ![file exists $library] } {
    flat_fail "no Liberty file $library"
  }
}
# Read the clock gates without the condition on their clock arc, from
# copies of the sequential libraries. With scan_en held at 1 in shift,
# OpenSTA passes no clock through an ICG whose arc reads
# "(ENA) + (!ENA * SE)", and the registers behind the gates are left
# untimed and out of the outside clock's mean arrival. Sign-off times them.
set liberty_dir [expr {[info exists ::env(FLAT_LIBERTY_DIR)] ? $::env(FLAT_LIBERTY_DIR) : "build/h_own/liberty"}]/${flat_tag}_${mode}_$corner
file mkdir $liberty_dir
set read_list {}
foreach library $libraries {
  if { ![string match *asap7sc7p5t_SEQ_* $library] } {
    lappend read_list $library
    continue
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if { $count == 0 } {
    flat_fail "no clock-gate arc condition found in $library"
  }
  set copy $liberty_dir/[file tail $library]
  set channel [open $copy.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.tmp $copy
  lappend read_list $copy
}
suppress_msg 1212
foreach library $read_list {
  read_liberty $library
}

# Link the top over the partition's netlist, not its timing view
read_verilog $chan_netlist
read_verilog $top_netlist
link_design dcmp_top
set partitions [get_cells -filter "ref_name == dcmp_chan" *]
if { [llength $partitions] != 4 } {
  flat_fail "[llength $partitions] dcmp_chan instances linked, 4 expected"
}
set partition_names {}
foreach cell $partitions {
  lappend partition_names [get_full_name $cell]
}
puts "$flat_tag: linked dcmp_top with [join $partition_names {, }]"

# Annotate each level's parasitics
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $chan_spef
}
report_parasitic_annotation

# Constrain with the top's SDC. After the tree the SDC measures the mean
# arrival itself. Before it, the planned mean stands in.
set ::clock_tree_built [expr {$clocks == "propagated"}]
read_sdc $sdc
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}

# Apply the partition's own crossing exceptions to every copy. They are read
# from its SDC and moved onto the copy's cells and channel clock, so that the
# two cannot drift apart. Its reset-pin bounds are left out, because the
# top's SDC bounds the same pins from the top's ports.
set chan_sdc [input_path FLAT_CHAN_SDC constraints/dcmp_chan.$mode.sdc]
set handle [open $chan_sdc]
set exceptions 0
while { [gets $handle line] >= 0 } {
  if { ![regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path|set_clock_groups)\M} $line] } {
    continue
  }
  if { [string index [string trimright $line] end] == "\\" } {
    flat_fail "continued exception in $chan_sdc: $line"
  }
  if { [regexp {get_ports\s+\{?([^\]\}]*)} $line -> ports] } {
    foreach port $ports {
      if { $port ni {core_rst_n ch_rst_n} } {
        flat_fail "exception on partition port $port has no flat form: $line"
      }
    }
    continue
  }
  if { [regexp {get_(pins|nets)|set_clock_groups} $line] } {
    flat_fail "exception without a flat form in $chan_sdc: $line"
  }
  for {set channel 0} {$channel < 4} {incr channel} {
    set flat_line [regsub -all {\[get_clocks ch_clk\]} $line "\[get_clocks ch_clk$channel\]"]
    set flat_line [regsub -all {\[get_cells ([^\]]+)\]} $flat_line "\[get_cells u_chan$channel/\\1\]"]
    eval $flat_line
    incr exceptions
  }
}
close $handle
puts "$flat_tag: $exceptions partition exceptions applied to the four copies"

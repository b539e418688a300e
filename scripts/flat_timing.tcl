# Flat timing across the hierarchy

set flat_tag flat
source scripts/flat_design.tcl
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/h_own/flat"}]
file mkdir $report_dir
set report $report_dir/flat_${mode}_$corner.rpt
# The reports below are appended to the file: start it empty, or a report
# of an earlier run stays at its head
file delete -force $report

# Refuse an unconstrained or loop-cut design
check_setup -verbose

# Convert slack from the timer's seconds to ps
proc slack_ps { side } {
  return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}
proc tns_ps { side } {
  return [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
}

# Report setup and hold
set failures 0
foreach {side check} {max setup min hold} {
  set worst [slack_ps $side]
  set total [tns_ps $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "ok  "}]
  puts [format "flat: %s %-5s WNS %8.1f ps  TNS %10.1f ps" $verdict $check $worst $total]
  if { $worst < 0 } {
    puts [format "flat: pending flat_timing/%s/%s/%s %.1f ps" $check $mode $corner $worst]
    incr failures
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
}

# Report the worst paths across the partition boundary
set boundary [get_pins -quiet {u_chan*/cmd_* u_chan*/line_* u_chan*/ctl_enable u_chan*/sts_ch_reset}]
if { [llength $boundary] == 0 } {
  flat_fail "no partition command or line pins found"
}
foreach {side check} {max setup min hold} {
  puts "flat: worst $check paths through the partition command and line pins"
  report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end
}
puts "flat: worst setup path"
report_checks -path_delay max -digits 1
puts "flat: worst hold path"
report_checks -path_delay min -digits 1
puts "flat: paths written to $report"

if { $failures > 0 } {
  puts "flat: FAIL $mode $corner"
  exit 1
}
puts "flat: PASS $mode $corner"

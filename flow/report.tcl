# Stage timing reports

# Write setup, hold, clock and area reports of a stage at every corner, and
# print the summary lines
proc report_stage { stage } {
  global build_dir
  set report $build_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 1 >> $report
  report_design_area >> $report
  puts "$stage: timing report in $report"
  foreach scene [sta::scenes] {
    puts "$stage: worst setup and hold endpoints at $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
  report_clock_means $stage
  report_design_area
}

# Print each clock's register arrival mean, earliest and latest at every corner
proc report_clock_means { stage } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set per_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend per_corner $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner times} $per_corner {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "$stage: %s %s %d pins, mean %.1f ps, min %.1f, max %.1f" $clock $corner \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

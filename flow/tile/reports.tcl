# STAGE REPORTS
# Worst slack and TNS per corner, limits, skew and the worst paths. The
# parasitics must be set up before the call.
proc report_stage {report_dir corners} {
  file mkdir $report_dir
  set summary [open $report_dir/timing_summary.rpt w]
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $summary [format "%-3s %-4s worst %8.1f  tns %9.1f  failing %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        $worst $total [llength $failing]]
    }
  }
  close $summary
  report_design_area >> $report_dir/timing_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_summary.rpt
  report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
  report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.rpt
  report_clock_latency -digits 1 >> $report_dir/clock_skew.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/worst_hold_paths.rpt
}

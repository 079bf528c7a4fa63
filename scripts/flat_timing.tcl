source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] flat_constraints.tcl]

# SLACK
# Setup at the slow corner, hold at both.
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failed 0
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {abs($wns) > 1e20} {
    error "$mode $corner $check: no constrained path"
  }
  puts [format "RESULT %-8s %-5s %-6s wns %9.1f ps  tns %12.1f ps" $mode $corner $check $wns $tns]
  if {$wns < 0} {
    set failed 1
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $report_dir/${mode}_${corner}_${check}.rpt
}
if {$failed} {
  error "$mode $corner: negative slack, paths in $report_dir"
}

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/ports.tcl

set corner $::env(HANDOFF_CORNER)
read_top_views $corner
read_sdc $::env(HANDOFF_SDC)
read_top_parasitics

# MEAN CLOCK ARRIVALS
# Read with a mode's own SDC, the mean arrival at the top's registers of each clock, from the sign-off
# command's procedure that the SDC uses for its port budgets
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
  set out [open $::env(HANDOFF_ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    puts $out [format "%s %.1f" $name $mean]
    puts [format "ARRIVAL %s %.1f ps" $name $mean]
  }
  close $out
}

# PORT SLACK
if {[info exists ::env(HANDOFF_SLACKS)]} {
  write_port_slacks $::env(HANDOFF_SLACKS)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

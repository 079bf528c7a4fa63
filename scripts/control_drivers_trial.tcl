# SETTINGS
set level $::env(TRIAL_LEVEL)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common/platform.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/control_drivers.tcl

# CLOCK TREE STAGE
set ::clock_tree_built 1
if {$level eq "tile"} {
  open_stage $build_dir/cts/$design_name.odb $sdc_file
  set_propagated_clock [all_clocks]
} else {
  open_top_stage $build_dir/cts/$design_name.odb slow
}
estimate_parasitics -placement

# SIZING
size_control_drivers $level $::env(TRIAL_REPORT)
detailed_placement
check_placement

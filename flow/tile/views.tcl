source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

# One corner per session, because a second corner loaded alongside would
# give every view the slow clock-to-output.
set corner $::env(TILE_VIEW_CORNER)
set views_dir $build_dir/views

read_platform_corners [list $corner]
read_db $build_dir/final/$design_name.odb
set ::clock_tree_built 1
read_sdc $views_dir/${design_name}_view.sdc
set_propagated_clock [all_clocks]
set_platform_rc
read_spef $build_dir/final/$design_name.spef

# TIMING VIEW
set view_name ${design_name}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design_name $views_dir/$view_name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

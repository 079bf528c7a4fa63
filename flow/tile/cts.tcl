source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../common/control_drivers.tcl

open_stage $build_dir/stitch/$design_name.odb $sdc_file $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS
# The SDC is read again once the tree stands, so that at_mean_arrival puts
# every port delay on the registers' mean clock arrival. The old port delays
# go first, since those added with -add_delay would stay on the ideal clock.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
add_mode_scenes [mode_sdcs $sdc_file] [dict create SS [corner_libs SS] FF [corner_libs FF]]
estimate_parasitics -placement
apply_coupling_model

# REPAIR
repair_design
size_control_drivers [list rst_n scan_en {*}[register_output_nets tile_rst_n*]]
repair_timing -setup -setup_margin $setup_margin
size_short_links $hold_margin [expr {$setup_margin + $hold_twin_setup_reserve}] $hold_twin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

apply_coupling_model off
write_stage $build_dir/cts $design_name

# REPORTS
estimate_parasitics -placement
report_stage $build_dir/cts/reports $repair_corners

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl
source [file dirname [info script]]/reports.tcl

# The tree is built, so the SDC puts the port delays on its mean arrival.
set ::clock_tree_built 1
open_stage $build_dir/cts/$design_name.odb $sdc_file $repair_corners
set_propagated_clock [all_clocks]
add_mode_scenes [mode_sdcs $sdc_file] [dict create SS [corner_libs SS] FF [corner_libs FF]]
apply_coupling_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report_dir $build_dir/route/reports
file mkdir $report_dir

# GLOBAL ROUTE
tee -file $report_dir/global_route.rpt {global_route -verbose}
estimate_parasitics -global_routing
report_stage $report_dir/global_route [scene_names]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
size_short_links $hold_margin [expr {$setup_margin + $hold_twin_setup_reserve}] $hold_twin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $report_dir/global_route_repaired [scene_names]

# DECAP AND FILL
# Fill goes in before detailed routing, because decap cells added later can break spacing to wires. The
# widest cells come first, so plain fillers only close the gaps that no decap fits.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna violations: $antenna_count"

report_fill $report_dir/fill.rpt
apply_coupling_model off
write_stage $build_dir/route $design_name

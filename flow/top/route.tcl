source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl
source [file dirname [info script]]/../common/control_drivers.tcl

set ::clock_tree_built 1
open_top_stage $build_dir/cts/$design_name.odb {slow fast}
add_mode_scenes [mode_sdcs $sdc_file] [dict create slow [list {*}$slow_libs $sram_lib $tile_lib] \
  fast [list {*}$fast_libs $sram_lib $tile_lib_fast]]
apply_coupling_model
set out $build_dir/route
file mkdir $out

# GLOBAL ROUTE
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR AT GLOBAL ROUTE
# repair_design also buffers and sizes nets into and over the tiles and SRAMs against crosstalk, which no
# limit asks for, so it runs only where the global routes break a slew, capacitance or fanout limit. Hold
# is repaired under the model and then nominally, as at the clock tree. Hold repair may spend setup slack
# down to nothing, so setup is repaired once more behind it.
# Setup passes under the model run with the ports' credit too. Without it the pass reads hold at the input
# ports and tile pins 25 to 41 ps worse than the timing-window sessions do, counts its own moves as costing
# that hold, and takes the whole repair back: in release 1.4 neither setup pass of this stage was kept,
# and the reset paths to stream lane 3 ended 36 to 47 ps short under the windows.
global_route -start_incremental
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts "limit violations on the global routes: $limit_violations"
if {$limit_violations > 0} {
  repair_design
}
set setup_credit [concat [credit_ports min] [credit_ports max]]
repair_timing -setup -setup_margin $setup_margin
restore_ports $setup_credit
size_short_links $link_hold_margin [expr {$setup_margin + $hold_twin_setup_reserve}] $hold_twin
unset_dont_use $hold_cells
set port_credit [concat [credit_ports min] [credit_ports max]]
repair_timing -hold -hold_margin $window_hold_margin -setup_margin 0
restore_ports $port_credit
apply_coupling_model off
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells

# CONTROL NETS
# Long control runs get repeaters where the nominal setup slack behind them allows, and every driver on
# them is sized to x8, ahead of the last setup pass so that it sees them. That pass can add buffers of its
# own to these nets, so their drivers are sized again behind it.
split_control_nets [top_control_starts]
apply_coupling_model
size_control_drivers [top_control_starts]
set setup_credit [concat [credit_ports min] [credit_ports max]]
repair_timing -setup -setup_margin $setup_margin
restore_ports $setup_credit

# HOLD AFTER THE LAST SETUP PASS
# The setup pass may take hold slack that the passes ahead of it left, so both hold passes run again.
unset_dont_use $hold_cells
set port_credit [concat [credit_ports min] [credit_ports max]]
repair_timing -hold -hold_margin $window_hold_margin -setup_margin 0
restore_ports $port_credit
apply_coupling_model off
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
apply_coupling_model
set_dont_use $hold_cells
size_control_drivers [top_control_starts]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_top_timing $out

# DECAP AND FILL
# Fill goes in before detailed routing, because decap cells added later can break spacing to wires. The
# widest cells come first, so plain fillers only close the gaps that no decap fits.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $out/antenna.rpt

report_fill $out/fill.rpt
apply_coupling_model off
write_stage $out $design_name

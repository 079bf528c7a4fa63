source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl
source [file dirname [info script]]/../common/control_drivers.tcl

# Port delays count from the mean clock arrival at the registers, so the SDC is read with the tree in place.
set ::clock_tree_built 1
open_top_stage $build_dir/stitch/$design_name.odb {slow fast}
add_mode_scenes [mode_sdcs $sdc_file] [dict create slow [list {*}$slow_libs $sram_lib $tile_lib] \
  fast [list {*}$fast_libs $sram_lib $tile_lib_fast]]
apply_coupling_model
set_routing_layers -signal $signal_layers
set out $build_dir/cts
file mkdir $out
estimate_parasitics -placement

# REPAIR
# The tree and its balance buffers are kept as built, so that repairs do not shift the tiles' clocks.
set_dont_touch [get_cells {clkbuf_* balance*}]
repair_design
size_control_drivers [list rst_core_n rst_axil_n scan_en scan_mode {*}[register_output_nets u_core_reset_sync.*] \
  {*}[register_output_nets u_axi_reset_sync.*]]
repair_timing -setup -setup_margin $setup_margin
size_short_links $link_hold_margin [expr {$setup_margin + $hold_twin_setup_reserve}] $hold_twin

# Hold under the model with the ports' credit, then on nominal timing
unset_dont_use $hold_cells
set port_credit [concat [credit_ports min] [credit_ports max]]
repair_timing -hold -hold_margin $window_hold_margin -setup_margin 0
restore_ports $port_credit
apply_coupling_model off
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
apply_coupling_model
set_dont_use $hold_cells
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_top_timing $out
apply_coupling_model off
write_stage $out $design_name

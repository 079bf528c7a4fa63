source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage $build_dir/place/$design_name.odb $sdc_file $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

write_stage $build_dir/tree $design_name

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build_dir/tree/clock_tree.rpt
report_clock_skew -digits 1 > $build_dir/tree/clock_skew.rpt
report_clock_latency -digits 1 >> $build_dir/tree/clock_skew.rpt

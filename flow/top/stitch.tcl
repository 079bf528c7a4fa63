source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl

# Clock arrivals at the fast corner, where the chains' hold is decided
set ::clock_tree_built 1
open_top_stage $build_dir/tree/$design_name.odb {fast}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# SCAN CHAINS
set out $build_dir/stitch
file mkdir $out
restitch_chains {16 17} $out/scan_chains.txt $stitch_arrival_window

write_stage $out $design_name

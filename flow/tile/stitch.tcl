source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl

# Clock arrivals at the fast corner, where the chains' hold is decided
open_stage $build_dir/tree/$design_name.odb $sdc_file {FF}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
file mkdir $build_dir/stitch
restitch_chains $chains $build_dir/stitch/scan_chains.txt $stitch_arrival_window

write_stage $build_dir/stitch $design_name

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage $build_dir/scan/$design_name.odb $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# Starts from the scan stage's placement, which keeps the PE quadrants.
global_placement -timing_driven -skip_initial_place -density $place_density

# SPARE CELLS
source [file dirname [info script]]/../common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cluster 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns) / $dbu}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows) / $dbu}]
    add_spare_cluster $cluster $x $y $spare_mix
    incr cluster
  }
}

# REPAIR
# Port buffers give the top level a single known load and driver per pin.
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
fix_spares
global_connect

write_stage $build_dir/place $design_name
write_verilog $build_dir/place/$design_name.v

# REPORTS
set report_dir $build_dir/place/reports
file mkdir $report_dir
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report_dir/timing_summary.rpt
report_tns -digits 1 >> $report_dir/timing_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/timing_summary.rpt
report_design_area >> $report_dir/timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_summary.rpt

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths.rpt

# One line per endpoint for the 20 worst, with the number of cell stages.
set path_file [open $report_dir/worst_paths.txt w]
puts $path_file [format "%-8s  %-6s  %-50s  %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $path_file [format "%-8.1f  %-6d  %-50s  %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $path_file

set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/utilization.rpt w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
  $cell_count $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
close $summary

# ROUTE ESTIMATE
# Global routing on the placed design only to read congestion and wire
# parasitics. Nothing of it is saved.
tee -file $report_dir/global_route.rpt {global_route -allow_congestion -verbose}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/timing_global_route.rpt
report_tns -digits 1 >> $report_dir/timing_global_route.rpt

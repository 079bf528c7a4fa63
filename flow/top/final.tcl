source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
open_top_stage $build_dir/route/$design_name.odb {slow fast}
set out $build_dir/final
file mkdir $out

# LAYOUT FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_stage $out $design_name
write_verilog $out/$design_name.v
write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $decap_cells] $out/${design_name}_power.v

# EXTRACTION
# The platform has one set of rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design_name.spef
}

# TIMING AND CHECKS
report_top_timing $out
check_placement
report_design_area

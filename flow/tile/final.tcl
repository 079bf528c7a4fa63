source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

set ::clock_tree_built 1
open_stage $build_dir/route/$design_name.odb $sdc_file $final_corners
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# LAYOUT AND NETLIST
# The DEF is written before extraction, which drops the router's patches.
write_stage $final_dir $design_name

# Taps and fillers have no Liberty view, so they are named by master.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/$design_name.v

# PARASITICS
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $final_dir/$design_name.spef
read_spef $final_dir/$design_name.spef

# REPORTS
report_stage $final_dir/reports $final_corners
check_placement -verbose

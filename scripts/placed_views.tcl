source flow/common/platform.tcl

# A placed level's netlist and estimated parasitics, so that the checks can run before the final views exist.
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
file mkdir $view_dir

read_platform
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_db $::env(PLACED_DB)
set_platform_rc

estimate_parasitics -placement -spef_file $view_dir/$design.spef
write_verilog $view_dir/$design.v

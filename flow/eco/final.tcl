source [file dirname [info script]]/../common/platform.tcl

set design_name $::env(ECO_DESIGN)
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/route/$design_name.odb
set out $eco_dir/final
file mkdir $out

# LAYOUT FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_stage $out $design_name

# NETLIST
# Taps, fill and decap have no Liberty view and are left out by their LEF class. The power netlist keeps
# the taps, as the top's own does.
set physical_masters {}
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_WELLTAP {
        lappend physical_masters [$master getName]
      }
      CORE_SPACER {
        lappend physical_masters [$master getName]
        lappend fill_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $out/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/${design_name}_power.v

# PARASITICS
# The platform has one set of rules, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design_name.spef

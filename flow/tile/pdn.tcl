source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage $build_dir/floorplan/$design_name.odb $sdc_file

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each strap pair starts half a pitch in, so the tile's edges stay free for
# the neighbours' straps at the top level.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset [expr {$pitch / 2}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_via_pitch
pdngen

write_stage $build_dir/pdn $design_name

# ABSTRACT
# The top floorplan needs the tile's outline, pins and supply pins before
# the tile is placed.
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design_name.lef

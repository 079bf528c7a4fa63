source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(SPARES_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_IMAGE_DEF)

# PICTURE
# Wires, supplies and fill are hidden, so that the cells and the highlighted spare clusters stand out.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
select -type Inst -name "spare_*" -highlight 0

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width $::env(SPARES_IMAGE_WIDTH) \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(SPARES_IMAGE)
exit

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $tile_lef
set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "place"}]
read_def $build_dir/$stage/$design_name.def

# PICTURE
# Supply nets are hidden, because the M8 and M9 mesh would cover the whole die.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# At this scale a row is under one pixel, so the placed spine's cells are shown as a density map.
if {$stage eq "place"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Fillers are hidden on the routed top, to keep the picture small.
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# SPARE CLUSTERS
select -type Inst -name "spare_*" -highlight 0

# The offscreen window has no size, so the die is given as the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# The routed picture is drawn narrower, because its wires would take it over 200 KB at 800 pixels.
set width [expr {$stage eq "place" ? 800 : 640}]
save_image -width $width \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(TOP_IMAGE)

source [file dirname [info script]]/../common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(TILE_IMAGE_DEF)

# The supply straps would cover the cells, so only the signal side is drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  gui::set_display_controls "Layers/$layer" visible false
}

# PE REGIONS
# Each PE's cells in a highlight colour of its own, spine logic left plain.
# The DEF reader may keep the escapes of the brackets, so both forms are tried.
for {set pe 0} {$pe < 4} {incr pe} {
  foreach pattern [list "g_pe?$pe?.*" "g_pe??$pe??.*"] {
    select -type Inst -name $pattern -highlight $pe
  }
}

# SPARE CLUSTERS
select -type Inst -name "spare_*" -highlight 7

# The window has no size offscreen, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width 720 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(TILE_IMAGE)
exit

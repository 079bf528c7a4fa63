source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_top_stage $build_dir/scan/$design_name.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND DIE GRID
# The rails and the M5 to M7 straps serve the spine. M8 and M9 cover the whole die and carry nothing
# but supply.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} strap [list $m5_strap $m6_strap $m7_strap] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Every bump lies midway between a VDD and a VSS strap of the mesh, so that each pad covers two straps
# of its own net, whichever net it carries.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
dict with mesh_strap {
  set half_pair [expr {($width + $spacing) / 2}]
  set m9_offset [expr {fmod([first_bump [expr {double([$die xMax]) / $dbu}]] - $half_pair - $width / 2 \
    - double([$core xMin]) / $dbu + 10 * $pitch, $pitch)}]
  set m8_offset [expr {fmod([first_bump [expr {double([$die yMax]) / $dbu}]] - $half_pair - $width / 2 \
    - double([$core yMin]) / $dbu + 10 * $pitch, $pitch)}]
  foreach layer {M8 M9} offset [list $m8_offset $m9_offset] {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
      -extend_to_boundary
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_via_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $mesh_via_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $mesh_via_pitch

# TILES
# The tiles bring their own M6 and M7 straps as supply pins, and the die's M8 straps land on the M7 ones.
# A halo here would cut the spine's straps short at the tile corners and strand rails there, so the
# channels keep short pieces of the M5 to M7 straps instead.
define_pdn_grid -name tile_grid -macro -cells finkel_tile -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M7 M8} -cut_pitch $mesh_via_pitch

# CONTEXT SRAMS
# The SRAM supply pins are M4 bars across the macro, reached by the spine's M5 straps.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# M7 STRAP ENDS AT THE TILES
# The tile abstracts block all of M7, and pdngen leaves some strap ends of the spine closer than the M7
# spacing to the tiles below it. Those ends are pulled back to a full spacing from the tile edge.
set m7 [[ord::get_db_tech] findLayer M7]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "finkel_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set m7_spacing [$m7 getSpacing [expr {[$box xMax] - [$box xMin]}]]
      set bottom [$box yMin]
      set top [$box yMax]
      foreach tile $tiles {
        if {[$box xMax] <= [$tile xMin] || [$box xMin] >= [$tile xMax]} {
          continue
        }
        if {$bottom >= [$tile yMax] && $bottom < [$tile yMax] + $m7_spacing} {
          set bottom [expr {[$tile yMax] + $m7_spacing}]
        }
        if {$top <= [$tile yMin] && $top > [$tile yMin] - $m7_spacing} {
          set top [expr {[$tile yMin] - $m7_spacing}]
        }
      }
      if {$bottom != [$box yMin] || $top != [$box yMax]} {
        odb::dbSBox_create $swire $m7 [$box xMin] $bottom [$box xMax] $top [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
puts "M7 straps cut back at the tiles: $trimmed"

check_power_grid -net VDD
check_power_grid -net VSS

write_stage $build_dir/pdn $design_name

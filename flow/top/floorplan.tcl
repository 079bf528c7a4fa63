source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

# DESIGN
read_platform
read_lef $sram_lef
read_lef $tile_lef
read_liberty $sram_lib
read_liberty $tile_lib
read_verilog $::env(TOP_NETLIST)
link_design $design_name
read_sdc $sdc_file

# SIZES FROM THE VIEWS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [$db findMaster finkel_tile]
set sram [$db findMaster $sram_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set row_height [expr {double([[$db findMaster TAPCELL_ASAP7_75t_R] getHeight]) / $dbu}]
set y_step [expr {2 * $row_height}]
lassign $sram_halo sram_halo_x sram_halo_y

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# SPINE
# The spine is as wide as the tile row. Its height is the SRAM's plus halos and a routing channel above
# and below, unless the logic needs more at the target utilization beside the four SRAM pairs. The SRAMs
# block M2 to M4, and without the channels every wire along the spine has to pass them on M6 alone.
set channel [snap_up $channel_width $x_step]
set column_pitch [expr {[snap_up $tile_width $x_step] + $channel}]
set spine_width [expr {3 * $column_pitch + $tile_width}]
set sram_columns_width [expr {4 * (2 * $sram_width + 2 * $sram_halo_x)}]
set logic_height [expr {$cell_growth * $cell_area / $spine_utilization / ($spine_width - $sram_columns_width)}]
set spine_height [snap_up [expr {max($sram_height + 2 * ($sram_halo_y + $sram_channel), $logic_height)}] $y_step]

# DIE
set spine_bottom [snap_up [expr {$die_margin + $tile_height}] $y_step]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_width [snap_up [expr {2 * $die_margin + $spine_width}] $x_step]
set die_height [snap_up [expr {$spine_top + $tile_height + $die_margin}] $y_step]

# The core covers the tiles too, so that the grid spans the die, but rows are kept only in the spine.
initialize_floorplan -site $platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
foreach row [$block getRows] {
  set row_y [expr {double([[$row getBBox] yMin]) / $dbu}]
  if {$row_y < $spine_bottom - 1e-6 || $row_y > $spine_top - $row_height + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# TILES
# Tiles 0 to 3 sit above the spine and 4 to 7 below it, mirrored so that their pin edge faces the spine.
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$die_margin + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name u_tile_$index -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name u_tile_$index -location [list $x [expr {$spine_bottom - $tile_height}]] \
      -orientation MX -exact
  }
}

# CONTEXT SRAMS
# Banks k and k+4 stand back to back under tile column k. Bank k faces its pins west and bank k+4,
# mirrored, east, each toward its own load channel.
# The SRAM pins lie on M4 tracks only when the macro's origin is a whole number of M4 pitches from the die's.
set sram_y [expr {floor(($spine_bottom + ($spine_height - $sram_height) / 2) / 0.048) * 0.048}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {u_ctx_sram_([0-9]+)} [$inst getName] -> bank
  set center [expr {$die_margin + ($bank % 4) * $column_pitch + $tile_width / 2}]
  set x [expr {floor(($center - $sram_width) / $x_step) * $x_step}]
  if {$bank < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $sram_width}] $sram_y] \
      -orientation MY -exact
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

set free_area [expr {$spine_width * $spine_height - 8 * ($sram_width + 2 * $sram_halo_x) * ($sram_height + 2 * $sram_halo_y)}]
puts [format "die %.3f x %.3f um, spine %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $spine_width $spine_height $channel]
puts [format "synthesized cell area %.1f um2 over %.0f um2 of spine rows, %.1f %%" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

# PINS
# Lanes 0 and 1, the AXI4-Lite slave, the clocks, resets and the scan ports of tile columns 0 and 1 enter
# at the west end. Lanes 2 and 3, the scan control and the other chains enter at the east end.
proc bus_bits {name lsb msb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_pins [concat \
  [bus_bits s_axis_tvalid 0 1] [bus_bits s_axis_tready 0 1] [bus_bits s_axis_tdata 0 63] \
  [bus_bits m_axis_tvalid 0 1] [bus_bits m_axis_tready 0 1] [bus_bits m_axis_tdata 0 63] \
  [lmap port [get_ports axil_*] {get_property $port name}] clk_core clk_axi_en rst_core_n rst_axil_n \
  [bus_bits scan_in 0 3] [bus_bits scan_in 8 11] [bus_bits scan_out 0 3] [bus_bits scan_out 8 11]]
set east_pins [concat \
  [bus_bits s_axis_tvalid 2 3] [bus_bits s_axis_tready 2 3] [bus_bits s_axis_tdata 64 127] \
  [bus_bits m_axis_tvalid 2 3] [bus_bits m_axis_tready 2 3] [bus_bits m_axis_tdata 64 127] \
  scan_clk scan_mode scan_en \
  [bus_bits scan_in 4 7] [bus_bits scan_in 12 17] [bus_bits scan_out 4 7] [bus_bits scan_out 12 17]]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east_pins -region right:$spine_bottom-$spine_top
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

write_stage $build_dir/floorplan $design_name

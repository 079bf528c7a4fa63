set design_name finkel_top
set build_dir $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set_thread_count 4

# MACROS
set tile_lef $::env(TOP_TILE_LEF)
set tile_lib $::env(TOP_TILE_LIB)   ;# the placed tile's slow view, once it exists
set sram_master fakeram7_256x34
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib

# FLOORPLAN
# Macro x positions and the channel snap to whole sites and M3, M5 and M7 tracks, as in the tile, and
# rows are counted in pairs so that the rails match above and below the spine.
set x_step 1.728
set channel_width 5.0             ;# before snapping, 10 at most
set die_margin 3.456
set sram_halo {2.16 1.08}         ;# rows kept clear of the SRAM edges, x and y
set spine_utilization 0.55
set cell_growth 1.25              ;# scan flops, taps and repair buffers over the synthesized area
set tap_distance 25

# SCAN
# The reset synchronizers, the clk_axi_en register and the phase counter stay plain flops.
set plain_flop_patterns {*reset_sync* *clk_axi_en* u_scan_phase*}
set scan_flops {DFFHQN SDFHx1_ASAP7_75t_R DFFLQN SDFLx1_ASAP7_75t_R}

# POWER
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
set mesh_strap {width 1.6 spacing 3.4 pitch 10.0}   ;# M8 and M9, placed from the bumps
set m7_via_pitch 0.078            ;# V6 cuts 45 nm apart for the deck, not pdngen's 34
set mesh_via_pitch 0.114          ;# V7 and V8

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0

# The bump array is centred on the die. This gives the first bump's centre along one side.
proc first_bump {length} {
  global bump_pitch
  set count [expr {int(floor($length / $bump_pitch))}]
  return [expr {($length - ($count - 1) * $bump_pitch) / 2}]
}

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7

# Stages read the previous database with the slow views of the cells, the SRAM and the tile.
proc open_top_stage {db_file} {
  global tile_lef tile_lib sram_lef sram_lib sdc_file repair_dont_use
  read_platform
  read_lef $sram_lef
  read_lef $tile_lef
  read_liberty $sram_lib
  if {[file exists $tile_lib]} {
    read_liberty $tile_lib
  } else {
    puts "WARNING: no timing view of finkel_tile, the tiles are black boxes"
  }
  read_db $db_file
  read_sdc $sdc_file
  set_platform_rc
  set_dont_use $repair_dont_use

  # The platform gives M8 and M9 no resistance, which stops any analysis of the grid.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

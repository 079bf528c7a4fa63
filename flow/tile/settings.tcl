set design_name finkel_tile
set build_dir $::env(TILE_BUILD)
set sdc_file $::env(TILE_SDC)
set_thread_count 4

# FLOORPLAN
set target_utilization 0.54       ;# cells after the scan swap, over the core
set target_aspect 1.6             ;# width over height
set core_margin 1.08              ;# 20 sites, 4 rows
# The width step holds whole sites and M3, M5 and M7 tracks, and the height step
# 16 rows and whole M4 tracks, so that R0 and MX copies land on the same grids.
set width_step 1.728
set height_step 4.32
# Each design's file freezes its outline. Empty values derive it from the netlist.
set die_width $::env(TILE_DIE_WIDTH)
set die_height $::env(TILE_DIE_HEIGHT)
set tap_distance 25               ;# checkerboard, so no cell is more than 12.5 um from a tap

# PINS
set pin_order_file [file dirname [info script]]/../spine_bit_order.txt
set pin_layers {M3 M5}
set pin_length 0.4

# POWER
# Rails on M1 and M2 follow the rows. Strap pitches are whole numbers of their
# own layer's tracks (M5 108, M6 72, M7 108) and M6 and M7 are the block pins.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.184}
set m6_strap {width 0.288 spacing 0.096 pitch 4.608}
set m7_strap {width 0.544 spacing 0.128 pitch 6.912}
set supply_pin_layers {M6 M7}
set upper_via_pitch 0.078         ;# V6 cuts 45 nm apart for the deck, not pdngen's 34

# SCAN
set scan_chains 2
set scan_place_density 0.60

# PLACEMENT
# PE p starts in quadrant row p / 2 (0 at the spine edge) and column p % 2.
set pe_seeds 1
set pe_instance_pattern {^g_pe\\?\[([0-3])\\?\]\.}   ;# brackets may come escaped
set place_density 0.60

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# SPARE CELLS
# Clusters on a 3 x 2 grid over the core leave every point within 21 um of one. There is no two-input
# multiplexer in the kit, so AO22 stands in for it.
set spare_columns 3
set spare_rows 2
set spare_mix {
  inv1 INVx1_ASAP7_75t_R 2
  inv4 INVx4_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 2
  buf4 BUFx4_ASAP7_75t_R 2
  nand2 NAND2xp5_ASAP7_75t_R 3
  nor2 NOR2xp33_ASAP7_75t_R 3
  and2 AND2x2_ASAP7_75t_R 2
  or2 OR2x2_ASAP7_75t_R 2
  aoi21 AOI21xp5_ASAP7_75t_R 2
  oai21 OAI21xp5_ASAP7_75t_R 2
  xor2 XOR2xp5_ASAP7_75t_R 1
  xnor2 XNOR2xp5_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 2
  flop SDFHx1_ASAP7_75t_R 5
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 16
set spare_row_width 5.0

# CLOCK TREE
# Repair sees the slow and the fast corner together. Hold keeps a margin over
# sign-off because flat timing at the top reads it 4 to 6 ps worse.
set repair_corners {SS FF}
set cts_buffers {BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 20
# Leaves whose clocks arrive within this window of the latest one left are taken in order of distance.
set stitch_arrival_window 5
# Launching flops of direct links short of the hold margin become this twin where setup allows.
set hold_twin SDFHx2_ASAP7_75t_R
set hold_twin_setup_reserve 20    ;# slow-corner setup slack over the margin that the twin may take
set setup_margin 10
set hold_margin 12

# ROUTE
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# FINAL
set final_corners {SS TT FF}
set physical_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAP*_ASAP7_75t_*}

set design_name finkel_top
set build_dir $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set_thread_count 4

# MACROS
set tile_lef $::env(TOP_TILE_LEF)
set tile_lib $::env(TOP_TILE_LIB)   ;# slow view, once it exists
set tile_lib_fast $::env(TOP_TILE_LIB_FAST)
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
set sram_channel 7.0              ;# rows above and below the SRAMs for wires along the spine
set spine_utilization 0.55
set cell_growth 1.25              ;# scan flops, taps and repair buffers over the synthesized area
set tap_distance 25

# SCAN
# The reset synchronizers, the clk_axi_en register and the phase counter stay plain flops.
set plain_flop_patterns {*reset_sync* *clk_axi_en* u_scan_phase*}
set scan_flops {DFFHQN SDFHx1_ASAP7_75t_R DFFLQN SDFLx1_ASAP7_75t_R}

# SPARE CELLS
# Clusters run along the middle of the spine at most 31 um apart. One that falls on an SRAM pair moves to
# the rows below it, outside the halo. There is no two-input multiplexer in the kit, so AO22 stands in for it.
set spare_pitch 31.0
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
  flop SDFHx1_ASAP7_75t_R 4
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 16
set spare_row_width 5.0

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

# CORNERS
# The fast corner takes the FF files of the same cell groups as the slow one. The SRAM has one view,
# which the SDC derates.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# PLACEMENT
set place_density 0.60
# The placer's own repairs run while the cells are still spread out, and most of the buffers that they add
# stay, though the nets meet timing without them once the cells are placed. The placer keeps none.
set place_repair_overflow 0
set scan_enable_leaf_loads 48
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_branch_loads 16
set scan_enable_branch_buffer BUFx6f_ASAP7_75t_R

# ROUTING
# Clock nets keep to M4 and above, where the wires are wider apart.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Each threshold voltage has its own implant, so every flavour's fillers are offered. Decap takes every
# gap of four sites or more.
set decap_cells [concat {*}[lmap drive {10 6 4 2 1} {lmap vt {R L SL} {string cat DECAPx$drive _ASAP7_75t_$vt}}]]
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# CLOCK TREE
# The tree is built of LVT buffers, as the synthesized flops are mostly LVT.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
# The core clock's own tree reaches only the clock muxes of the tiles and of the top, spread along the
# whole spine. Its wires drive little pin capacitance and couple mostly to the signal wires that cross
# them, and a far end is held only through the wire's resistance, so a wire of that tree longer than
# this (um) gets a repeater.
set core_clock_wire_limit 60
set core_clock_repeater BUFx12f_ASAP7_75t_L

set sram_clock_buffer BUFx6f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 8

# SCAN CHAINS AFTER THE TREE
# Leaves whose clocks arrive within this window of the latest one left are taken in order of distance.
set stitch_arrival_window 5
# Launching flops of direct links short of the hold margin become this twin where setup allows.
set hold_twin SDFHx2_ASAP7_75t_R
set hold_twin_setup_reserve 20    ;# slow-corner setup slack over the margin that the twin may take

# REPAIR
# Hold is repaired twice. Under the coupling model, which already hastens the early edges, the aim is the
# windows' own bar of 0, because a margin kept for crosstalk would be paid again on top of the model. The
# margin there stands just under 0, because at 0 or more the pass also pads every endpoint that meets hold
# only narrowly: at 3 ps the route stage gave 277 buffers at depth 8 to endpoints that all met hold, and the
# tops ended at 2,233 and 1,629 buffers against 1,540 and 1,216 at -0.1 ps. With the model off, the aim is
# the sign-off bar of 10 ps with the tile's guard of 2 ps. The pass under the model goes first, so that its
# setup check keeps the setup slack that the model's paths need, and the nominal pass keeps the setup margin,
# because it cannot see the late push of the model. With none kept, its buffers on the stream ports' paths
# left func setup with timing windows at -8.6 ps (base) and -10.9 ps.
set setup_margin 20
set hold_margin 12
set window_hold_margin -0.1
# A twin costs no cell, so scan links take it up to the margin that release 1.3 gave them. Held to the hold
# margin, 166 links took the twin in place of 3,612, and their hold repairs took setup slack that the
# model's port paths lack, so most were taken back.
set link_hold_margin 20
# The hold passes may use the kit's hold buffers, which give two to two and a half times the delay of a
# BUFx2 for the same area, so that a path that needs several buffers takes fewer cells. Setup and design
# repair would take them for weak buffers, so they are offered to the hold passes alone.
set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The top's repairs may size its scan flops. Held at x1, a flop that repair wanted faster got a buffer
# behind it instead, some 1,200 in all.
set repair_flops {SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_L}

# Stages read the previous database with the views of the cells, the SRAM and the tile, at the slow corner
# up to placement and at both corners from the clock tree on.
proc open_top_stage {db_file {corners slow}} {
  global tech_lef cell_lefs slow_libs fast_libs tile_lef tile_lib tile_lib_fast sram_lef sram_lib sdc_file \
    repair_dont_use repair_flops
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $tile_lef
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? [list {*}$slow_libs $sram_lib $tile_lib] \
      : [list {*}$fast_libs $sram_lib $tile_lib_fast]}]
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $db_file
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_platform_rc
  set_dont_use $repair_dont_use
  unset_dont_use $repair_flops

  # The platform gives M8 and M9 no resistance, which stops any analysis of the grid.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Slack and limits at each corner, into the stage's folder
proc report_top_timing {out} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -digits 1 > $out/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
  report_clock_latency -digits 1 > $out/latency.rpt
  report_clock_skew -digits 1 > $out/skew.rpt
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Insertion delay of a block's clock pin from its Liberty view, at the first table entry, in ps
proc max_clock_tree_path {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0} {
    error "$lib_file has no max_clock_tree_path"
  }
  regexp -start $start {values\s*\(\s*"\s*([-0-9.eE]+)} $text -> value
  regexp {time_unit\s*:\s*"?1(ps|ns)} $text -> unit
  return [expr {$unit eq "ns" ? $value * 1000.0 : double($value)}]
}

# Case analysis on the clock muxes' select pins picks the functional clock or the scan phases. It is
# kept off the scan_mode port, because a constant on the AXI clock gate's test enable stops the timer
# from passing rising edges through the gate.
proc select_clocks {which} {
  set muxes [get_cells -hierarchical *clock_mux*.u_mux]
  set func_pins [get_pins -of_objects $muxes -filter "name == A2"]
  set test_pins [get_pins -of_objects $muxes -filter "name == B2"]
  unset_case_analysis $func_pins
  unset_case_analysis $test_pins
  switch $which {
    functional {
      set_case_analysis 1 $func_pins
      set_case_analysis 0 $test_pins
    }
    test {
      set_case_analysis 0 $func_pins
      set_case_analysis 1 $test_pins
    }
  }
}

# PORT CREDIT
# An input port's delays count from a reference register's clock pin, and the timer gives no credit for the
# part of that clock path which the capture register shares. Under the coupling model that part reads late
# on one side and early on the other, and the windows' sessions add the credit back, so the hold pass under
# the model gets it too, on its hold checks and on the setup checks that it must keep. Each input port's
# delays in each mode are moved by the smallest credit over its paths, and put back before the nominal pass.
# Each mode gives a port one clock, so a delay of one side replaces that side's alone.
# The credit is taken at the last buffer that both clock paths share below the top's clock mux, late less
# early arrival, at whichever of the mode's corners gives less. Paths into the tiles, whose clocks leave
# the tree above that mux, get none.

# Driver pins of the clock path from a register's clock pin up to the top's clock mux, the nearest first
proc clock_ancestors {pin_name} {
  global clock_ancestor_cache
  if {![info exists clock_ancestor_cache($pin_name)]} {
    set ancestors {}
    set pin [get_pins $pin_name]
    while 1 {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set name [get_full_name $driver]
      lappend ancestors $name
      if {$name eq "u_top_clock_mux.u_mux/Y"} {
        break
      }
      set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $pin] != 1} {
        set ancestors {}
        break
      }
    }
    if {[lindex $ancestors end] ne "u_top_clock_mux.u_mux/Y"} {
      set ancestors {}
    }
    set clock_ancestor_cache($pin_name) $ancestors
  }
  return $clock_ancestor_cache($pin_name)
}

# Late less early clock arrival at a pin in a scene
proc clock_spread {pin_name scene} {
  global clock_spread_cache
  if {![info exists clock_spread_cache($scene,$pin_name)]} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
    set spread ""
    foreach {match early late} [regexp -all -inline {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text] {
      set spread [expr {$spread eq "" ? $late - $early : min($spread, $late - $early)}]
    }
    if {$spread eq ""} {
      error "port credit: no clock arrival at $pin_name in $scene"
    }
    set clock_spread_cache($scene,$pin_name) $spread
  }
  return $clock_spread_cache($scene,$pin_name)
}

# Clock, reference register's clock pin and external delay of a path from an input port, or nothing where the
# port has no reference register
proc port_reference {path_end} {
  with_output_to_variable text [list sta::report_path_end $path_end]
  set reference ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $line -> external]} {
      if {$reference eq ""} {
        return {}
      }
      return [list [get_name [get_property $path_end startpoint_clock]] $reference $external]
    }
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+/\S+)\s+\(} $line -> pin]} {
      set reference $pin
    }
  }
  return {}
}

# Moves the early (min) or late (max) delays and returns what puts them back
proc credit_ports {side} {
  set restore {}
  set credits {}
  # A path end is reported in the format of the last report_checks.
  with_output_to_variable ignored [list report_checks -path_delay $side -format full_clock_expanded -group_path_count 1]
  foreach mode [session_modes] {
    if {$mode ne ""} {
      set_mode $mode
    }
    set scenes [expr {$mode eq [lindex [session_modes] 0] ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
    foreach port [all_inputs -no_clocks] {
      set path_ends [find_timing_paths -path_delay $side -from $port -scenes $scenes -group_path_count 100000 \
        -endpoint_path_count 1]
      if {![llength $path_ends] || [lindex $path_ends 0] eq "NULL"} {
        continue
      }
      set found [port_reference [lindex $path_ends 0]]
      if {![llength $found]} {
        continue
      }
      lassign $found clock reference external
      set shared [clock_ancestors $reference]
      set credit ""
      foreach path_end $path_ends {
        set clock_pin [get_property $path_end endpoint_clock_pin]
        set common ""
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
          foreach pin [clock_ancestors [get_full_name $clock_pin]] {
            if {$pin in $shared} {
              set common $pin
              break
            }
          }
        }
        set value 0.0
        if {$common ne ""} {
          set value [tcl::mathfunc::min {*}[lmap scene $scenes {clock_spread $common $scene}]]
        }
        set credit [expr {$credit eq "" ? $value : min($credit, $value)}]
        if {$credit <= 0} {
          break
        }
      }
      if {$credit <= 0} {
        continue
      }
      set name [get_full_name $port]
      set moved [expr {$side eq "min" ? $external + $credit : $external - $credit}]
      set_input_delay -clock $clock -reference_pin [get_pins $reference] -$side $moved [get_ports $name]
      lappend restore [list $mode $side $clock $reference $external $name]
      lappend credits $credit
    }
  }
  if {[lindex [session_modes] 0] ne ""} {
    set_mode [lindex [session_modes] 0]
  }
  if {[llength $credits]} {
    puts [format "port credit, %s: %d delays moved by %.1f to %.1f ps" $side [llength $credits] \
      [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
  } else {
    puts "port credit, $side: no delay moved"
  }
  return $restore
}

proc restore_ports {restore} {
  foreach entry $restore {
    lassign $entry mode side clock reference external name
    if {$mode ne ""} {
      set_mode $mode
    }
    set_input_delay -clock $clock -reference_pin [get_pins $reference] -$side $external [get_ports $name]
  }
  if {[lindex [session_modes] 0] ne ""} {
    set_mode [lindex [session_modes] 0]
  }
}

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_top_stage $build_dir/pdn/$design_name.odb
set_routing_layers -signal $signal_layers
set out $build_dir/place
file mkdir $out

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_repair_overflow

# SCAN CHAINS
# The top's scan flops are cut into four bands by height. Chain 16 runs west through the highest band and
# back east through the next, chain 17 likewise through the two lowest, so both start and end at the
# east end where their ports are.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil([llength $flops] / 4.0))}]
set chains [open $out/scan_chains.txt w]
foreach chain {16 17} upper {3 1} {
  set westward [lsort -integer -decreasing -index 1 \
    [lrange $flops [expr {$upper * $band_size}] [expr {($upper + 1) * $band_size - 1}]]]
  set eastward [lsort -integer -index 1 \
    [lrange $flops [expr {($upper - 1) * $band_size}] [expr {$upper * $band_size - 1}]]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  puts $chains "chain $chain"
  foreach entry [concat $westward $eastward] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$length"]
      $output connect $previous
    }
    puts $chains "  [$flop getName]"
    incr length
  }

  # The RTL ties the chain's output low. The buffer and tie cell behind the port go once nothing else
  # reads them.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set unread [$port getNet]
  $port disconnect
  $port connect $previous
  while {$unread ne "NULL"} {
    set driver NULL
    set loads [llength [$unread getBTerms]]
    foreach term [$unread getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set upstream NULL
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set upstream [$term getNet]
        }
      }
      puts "removed [[$cell getMaster] getName] [$cell getName] behind scan_out\[$chain\]"
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $unread
    set unread $upstream
  }
  puts $chains "length $length, [expr {$length % 2 ? "inverting" : "not inverting"}]"
  puts "scan chain $chain: $length flops"
}
close $chains

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density \
  -keep_resize_below_overflow $place_repair_overflow

# SPARE CELLS
# The spine lies between the two rows of tiles.
source [file dirname [info script]]/../common/spares.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "finkel_tile"} {
    if {[$box yMax] < $die_centre} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  } elseif {[$master getName] eq $sram_master} {
    lappend srams $box
  }
}
set halo_x [expr {round([lindex $sram_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $sram_halo 1] * $dbu)}]
set cluster_count [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set x [expr {[$core xMin] + ($cluster + 0.5) * [$core dx] / $cluster_count}]
  set y [expr {($spine_bottom + $spine_top) / 2.0}]
  foreach box $srams {
    if {$x > [$box xMin] - $halo_x - 3 * $dbu && $x < [$box xMax] + $halo_x + 3 * $dbu} {
      set y [expr {min($y, ($spine_bottom + [$box yMin] - $halo_y) / 2.0)}]
    }
  }
  add_spare_cluster $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $spare_mix
}

# RESET GATES OF THE STREAM HANDSHAKES
# m_axis_tvalid and s_axis_tready are gated by the synchronized core reset beside their ports at both ends
# of the die. Left on the reset net, these gates end up at the leaves of the tree that repair builds for
# several thousand reset loads and miss the output budget. Their reset pins are taken back to the
# reset's inverter, and each end gets its own buffer beside it, so that repair can only add repeaters
# along the two branches. Synthesis may instead map a gate as a NOR of the inverted operands, whose reset
# pin then hangs on a second inverter. Such a pin takes the synchronizer's QN through a buffer of its
# own at that end.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc behind_buffers {net} {
  while {[string match BUF* [[[net_driver $net] getMaster] getName]]} {
    set net [[[net_driver $net] findITerm A] getNet]
  }
  return $net
}

# The register whose D pin the net reaches through buffers and inverters, which must be the only load
proc register_behind {net} {
  while 1 {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      error "[$net getName] has [llength $loads] loads where the reset synchronizer should be"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
      error "[$inst getName] lies between the core reset and its synchronizer"
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The core reset's two synchronizer stages, found from the port
set reset_stage [register_behind [[$block findBTerm rst_core_n] getNet]]
set reset_flop [register_behind [[$reset_stage findITerm QN] getNet]]
puts "core reset synchronizer: [$reset_stage getName], [$reset_flop getName]"
set reset_source [[$reset_flop findITerm QN] getNet]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set gate_pins {west {} east {}}
set high_pins {west {} east {}}
set reset_root ""
foreach port [$block getBTerms] {
  if {![string match {m_axis_tvalid*} [$port getName]] && ![string match {s_axis_tready*} [$port getName]]} {
    continue
  }
  set gate [net_driver [behind_buffers [$port getNet]]]
  set found 0
  foreach term [$gate getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set root [behind_buffers [$term getNet]]
    set root_driver [net_driver $root]
    if {![string match INV* [[$root_driver getMaster] getName]]} {
      continue
    }
    if {[[$root_driver findITerm A] getNet] ne $reset_source} {
      set inverted [behind_buffers [[$root_driver findITerm A] getNet]]
      set inverted_driver [net_driver $inverted]
      if {![string match INV* [[$inverted_driver getMaster] getName]]
          || [[$inverted_driver findITerm A] getNet] ne $reset_source} {
        continue
      }
      lassign [$gate getLocation] x y
      dict lappend high_pins [expr {$x < $die_middle ? "west" : "east"}] $term
      incr found
      continue
    }
    if {$reset_root ne "" && $root ne $reset_root} {
      error "reset gates of the stream ports lie behind more than one inverter"
    }
    set reset_root $root
    lassign [$gate getLocation] x y
    dict lappend gate_pins [expr {$x < $die_middle ? "west" : "east"}] $term
    incr found
  }
  if {$found != 1} {
    error "[$port getName] has no gate on the core reset"
  }
}

set dbu [$block getDbUnitsPerMicron]
lassign [[net_driver $reset_root] getLocation] driver_x driver_y
foreach side {west east} {
  set names {}
  foreach term [dict get $gate_pins $side] {
    set unread [$term getNet]
    $term disconnect
    $term connect $reset_root
    lappend names [$term getName]

    # Buffers that fed only the gates go.
    while {$unread ne $reset_root && [llength [$unread getITerms]] == 1 && [llength [$unread getBTerms]] == 0} {
      set buffer [net_driver $unread]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $unread
      set unread $upstream
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $names] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name stream_reset_$side -net_name stream_reset_$side
  puts "stream reset $side: [llength $names] gates behind [[[net_driver $reset_root] getMaster] getName]"
}

lassign [[net_driver $reset_source] getLocation] driver_x driver_y
foreach side {west east} {
  set names {}
  foreach term [dict get $high_pins $side] {
    set unread [$term getNet]
    $term disconnect
    $term connect $reset_source
    lappend names [$term getName]

    # Inverters that fed only the gate go.
    while {$unread ne $reset_source && [llength [$unread getITerms]] == 1 && [llength [$unread getBTerms]] == 0} {
      set inverter [net_driver $unread]
      set upstream [[$inverter findITerm A] getNet]
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $unread
      set unread $upstream
    }
  }
  if {$names eq ""} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $names] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name stream_reset_high_$side -net_name stream_reset_high_$side
  puts "stream reset $side: [llength $names] NOR gates behind the synchronizer's QN"
}

# SCAN ENABLE TREE
# Left to the repairs, scan_en and its 5,414 loads along the spine became a chain of buffers 27 deep. It
# gets a tree by place instead: the loads are halved across the longer side of their box until no part
# holds more than the limit, each part gets a buffer at its centre, and the buffers are grouped the same
# way up to the port. scan_en is static, so the tree is built for slew alone.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $across $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set limit $scan_enable_leaf_loads
set cell $scan_enable_leaf_buffer
while 1 {
  set loads {}
  foreach term [$scan_enable getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list [$term getName] $x $y]
    }
  }
  if {[llength $loads] <= $limit} {
    break
  }
  set parts [split_loads $loads $limit]
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / double([llength $part]) / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $part {lindex $load 0}]] \
      -location [list $x $y] -buffer_name scan_enable_tree -net_name scan_enable_tree
  }
  puts "scan_en: [llength $loads] loads under [llength $parts] buffers"
  set limit $scan_enable_branch_loads
  set cell $scan_enable_branch_buffer
}

# PORT BUFFERS
# Each input gets a buffer beside its pin, so that no port meets logic directly. Most outputs already end
# in a buffer or a flop's inverter, and an output that a gate drives gets a buffer beside its pin.
buffer_ports -inputs
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[[$term getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV)} $driver]} {
    continue
  }
  set pin_box [$port getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]] \
    -buffer_name output_buffer -net_name output_buffer
  puts "output buffer on [$port getName] behind $driver"
}

estimate_parasitics -placement
repair_design

# The timing repair behind the clock tree put some 450 buffers on the finished scan_en tree, though the
# constraints time no path through it, so the tree and its nets are left untouched from here on.
proc tree_buffers {net} {
  set buffers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
foreach inst [tree_buffers $scan_enable] {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# Setup is repaired on the placed cells, so that the clock tree is built on the repaired netlist.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
fix_spares
global_connect

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_worst_slack -max
report_tns

# The core spans the tiles, so the spine's utilization is counted over its rows alone.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "spine cells %.1f um2 over %.1f um2 of rows, utilization %.1f %%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

write_stage $out $design_name

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_top_stage $build_dir/place/$design_name.odb {slow fast}
set_routing_layers -signal $signal_layers
set out $build_dir/tree
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops
# around them. Their clock pins are taken off here and hung on the nearest leaf of the register tree
# once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# CORE CLOCK REPEATERS
# The register trees behind the clock muxes are left as built, because each level added there lengthens
# the clock paths that part between launch and capture. Only the nets from the core clock's root buffer
# down to the muxes are split. A repeater goes halfway to the farthest load and takes every load that is
# nearer to it than to the driver, and both parts are examined again.
proc pin_xy {term} {
  return [lrange [$term getAvgXY] 1 2]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc core_clock_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[core_clock_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc split_core_clock {limit cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set work {}
  foreach net [core_clock_nets [[$block findBTerm clk_core] getNet]] {
    if {[llength [$net getBTerms]] == 0} {
      lappend work $net
    }
  }
  set count 0
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    set origin [pin_xy $driver]
    set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads {list [distance $origin [pin_xy $load]] $load}]] 0]
    if {[lindex $far 0] <= $limit * $micron} {
      continue
    }
    set end [pin_xy [lindex $far 1]]
    set middle [list [expr {([lindex $origin 0] + [lindex $end 0]) / 2.0}] [expr {([lindex $origin 1] + [lindex $end 1]) / 2.0}]]
    set taken {}
    foreach load $loads {
      set point [pin_xy $load]
      if {[distance $middle $point] < [distance $origin $point]} {
        lappend taken $load
      }
    }
    set location [list [expr {[lindex $middle 0] / $micron}] [expr {[lindex $middle 1] / $micron}]]
    set rule [$net getNonDefaultRule]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $taken {$load getName}]] -location $location \
      -buffer_name clkbuf_core_repeater -net_name clknet_core_repeater
    set split [[lindex $taken 0] getNet]
    $split setSigType CLOCK
    if {$rule ne "NULL"} {
      $split setNonDefaultRule $rule
    }
    incr count
    lappend work $net $split
  }
  puts "core clock: $count repeaters on wires over $limit um"
}

split_core_clock $core_clock_wire_limit $core_clock_repeater

# SRAMS ON THE REGISTER TREE
proc leaf_nets {net} {
  set leaves {}
  set below {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend leaves $net
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$master getType] eq "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  set leaves [lsort -unique $leaves]
  foreach next $below {
    lappend leaves {*}[leaf_nets $next]
  }
  return $leaves
}

foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e12
  foreach leaf [leaf_nets $root] {
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $pin connect $best
  puts [format "%s clock on %s, driver %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]

  # The SRAM's clock pin is 25 fF. Hung straight on a leaf, it took that leaf's flops to 81 ps of clock
  # slew at TT, so each SRAM gets a buffer of its own on the leaf.
  regexp {u_ctx_sram_([0-9]+)} [$inst getName] -> bank
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -buffer_name clkbuf_sram_$bank -net_name clknet_sram_$bank
}

# TILE BRANCHES
# The tree builder sees a tile as one clock pin behind its mux. Delay buffers go ahead of each tile pin
# until the tile's own registers, reached through the insertion delay that its view gives, line up
# with the mean of the top's registers. This is done at the slow corner without derates, once for the
# functional clock and once for each shift phase, where the buffers go on the mux's test input.
estimate_parasitics -placement
unset_timing_derate
set tile_insertion [max_clock_tree_path $tile_lib]
puts [format "tile insertion delay %.1f ps" $tile_insertion]
if {$tile_insertion <= 0} {
  error "$tile_lib gives no clock insertion delay: the top must be built on the routed tile's views"
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc top_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match u_tile_* [get_full_name $pin]] || [string match u_ctx_sram_* [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Adds buffers ahead of the pin while the sink arrives more than the tolerance before the target.
proc delay_pin {pin sink offset target} {
  global delay_buffer balance_tolerance
  set added 0
  while {[arrival $sink] + $offset < $target - $balance_tolerance && $added < 40} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] -buffer_name balance
    estimate_parasitics -placement
    incr added
  }
  puts [format "%-26s %2d buffers, %7.1f ps against %7.1f ps" $pin $added \
    [expr {[arrival $sink] + $offset}] $target]
}

select_clocks functional
set target [top_register_mean clk_core]
for {set tile 0} {$tile < 8} {incr tile} {
  delay_pin u_tile_$tile/clk u_tile_$tile/clk $tile_insertion $target
}
select_clocks both

# Each phase n drives the tiles t with t % 4 == n, and phase 0 the top's registers too. The phase's
# registers are brought to the latest of its sinks, relative to the phase's own edge.
select_clocks test
for {set phase 0} {$phase < 4} {incr phase} {
  set sinks {}
  foreach tile [list $phase [expr {$phase + 4}]] {
    lappend sinks [list u_tile_clock_mux_$tile.u_mux/B1 u_tile_$tile/clk $tile_insertion]
  }
  if {$phase == 0} {
    set mean [top_register_mean scan_ph0]
    set reference [arrival u_top_clock_mux.u_mux/Y]
    lappend sinks [list u_top_clock_mux.u_mux/B1 u_top_clock_mux.u_mux/Y [expr {$mean - $reference}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {expr {[arrival [lindex $sink 1]] + [lindex $sink 2]}}]]
  foreach sink $sinks {
    delay_pin {*}$sink $latest
  }
}
select_clocks both
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt

write_stage $out $design_name

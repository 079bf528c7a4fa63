# SCAN CHAINS AFTER THE CLOCK TREE
# Each chain keeps its flops and ports and is stitched again in an order taken from the tree. A link
# whose two flops hang on one leaf sees almost no skew, so the flops of one leaf are walked together.
# Leaves follow each other from the latest clock arrival to the earliest, so that a link between two
# leaves runs from a later clock to an earlier one and its skew helps hold. Among the leaves that
# arrive within the window of the latest one left, the nearest that arrives no later than the leaf just
# left goes next, to keep the links short.

proc stitch_net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc stitch_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc stitch_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The scan flop whose SI the net reaches, directly or through buffers and inverters. Repair at placement
# can hang an SI on a pair of inverters.
proc stitch_next_flop {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [stitch_net_loads $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [stitch_output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches the SI pins of [llength $found] flops"
  }
  return [lindex $found 0]
}

# The pin or port that leads to the chain's scan_out port alone, found back from the port through buffers
# and inverters that drive nothing else. A repair buffer on the last flop's output may also drive logic,
# and must stay where it is. Returns the pin and the number of inverters between it and the port.
proc stitch_port_load {port} {
  set load $port
  set net [$port getNet]
  set inverters 0
  while 1 {
    set driver [stitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]
        || [llength [stitch_net_loads $net]] + [llength [$net getBTerms]] != 1} {
      return [list $load $inverters]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inverters
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

# Inverters between the port and the net, through the buffers and inverters that drive it
proc stitch_input_inverters {net} {
  set inverters 0
  while 1 {
    set driver [stitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $inverters
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Buffers and inverters that fed only the old links go, back to the first cell with another load.
proc stitch_remove_dead {net} {
  set removed 0
  while {$net ne "NULL" && [llength [stitch_net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [stitch_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

proc stitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc stitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of the chain in their new order, starting next to the point given
proc stitch_order {flops start window} {
  set leaves [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set pins [get_pins [$inst getName]/CLK]
    if {[llength $pins] != 1} {
      error "no single clock pin for [$inst getName]"
    }
    dict lappend leaves [$clock_net getName] [list $inst [stitch_centre $inst] [get_property $pins arrival_max_rise]]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 2]}]
    }
    lappend groups [list $leaf [expr {$sum / [llength $members]}] $members]
  }
  set groups [lsort -real -decreasing -index 1 $groups]

  set ordered {}
  set here $start
  set here_arrival [lindex $groups 0 1]
  while {[llength $groups]} {
    set latest [lindex $groups 0 1]
    set best -1
    set best_key {}
    set index 0
    foreach group $groups {
      set arrival [lindex $group 1]
      if {$arrival < $latest - $window} {
        break
      }
      # The nearest leaf that arrives no later than the one just left, else the nearest of all.
      set uphill [expr {$arrival > $here_arrival}]
      foreach member [lindex $group 2] {
        set key [list $uphill [stitch_distance $here [lindex $member 1]]]
        if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $index
          set best_key $key
        }
      }
      incr index
    }
    set members [lindex $groups $best 2]
    set here_arrival [lindex $groups $best 1]
    set groups [lreplace $groups $best $best]

    # Nearest neighbour through the leaf
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $members {
        set distance [stitch_distance $here [lindex $member 1]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered [lindex $member 0]
      set here [lindex $member 1]
    }
  }
  return $ordered
}

# Total length of the links, in microns, scan_in and scan_out wires left out
proc stitch_length {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr length [stitch_distance [stitch_centre [lindex $flops $index-1]] [stitch_centre [lindex $flops $index]]]
  }
  expr {double($length) / $dbu}
}

# Stitches each chain again and writes its flops in order to the record file.
proc restitch_chains {chains record_file window} {
  set block [ord::get_db_block]
  set record [open $record_file w]
  foreach chain $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # Chain as it stands
    set flops {}
    set inst [stitch_next_flop [$input getNet]]
    while {$inst ne ""} {
      lappend flops $inst
      set inst [stitch_next_flop [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] == 0} {
      error "chain $chain holds no flop"
    }
    set in_net [[[lindex $flops 0] findITerm SI] getNet]
    lassign [stitch_port_load $output] out_load out_inverters
    set net [$out_load getNet]
    set driver [stitch_driver $net]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set driver [stitch_driver $net]
    }
    if {$driver ne [lindex $flops end]} {
      error "chain $chain: scan_out\[$chain\] is not reached from the last flop"
    }
    set inverters [expr {[stitch_input_inverters $in_net] + $out_inverters}]

    # The chain starts next to the cell or port that feeds it.
    set feed [$in_net getBTerms]
    if {[llength $feed]} {
      set box [[lindex $feed 0] getBBox]
      set start [list [$box xCenter] [$box yCenter]]
    } else {
      foreach term [$in_net getITerms] {
        if {[$term isOutputSignal]} {
          set start [stitch_centre [$term getInst]]
        }
      }
    }
    set ordered [stitch_order $flops $start $window]
    if {[llength $ordered] != [llength $flops]} {
      error "chain $chain: [llength $ordered] flops ordered out of [llength $flops]"
    }

    # New links
    set before [stitch_length $flops]
    set old_nets {}
    foreach inst $flops {
      lappend old_nets [[[$inst findITerm SI] getNet] getName]
      [$inst findITerm SI] disconnect
    }
    set previous $in_net
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    lappend old_nets [[$out_load getNet] getName]
    $out_load disconnect
    $out_load connect $previous
    set removed 0
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [stitch_remove_dead $net]
      }
    }

    puts $record "chain $chain"
    foreach inst $ordered {
      puts $record "  [$inst getName]"
    }
    set length [llength $ordered]
    puts $record "length $length, [expr {($length + $inverters) % 2 ? "inverting" : "not inverting"}]"
    puts [format "scan chain %d: %d flops, links %.0f um before and %.0f um after, %d cells of old links removed" \
      $chain $length $before [stitch_length $ordered] $removed]
  }
  close $record
}

# DIRECT LINKS SHORT OF THE HOLD MARGIN
# A link from a flop's QN straight to the next flop's SI or D has no logic to spend. Between two flops of
# one leaf there is no skew either, and at the fast corner the x1 scan flop's clock-to-QN less the SI
# hold time and the uncertainty comes out a little under the top's hold margin. The launching flop of
# such a link becomes its x2 twin, whose clock-to-QN is about 5 ps longer at the fast corner than the
# x1's or the x4's, where its setup slack at the slow corner can take the 10 to 17 ps that the x2 adds
# there. The twin is kept from later resizing, which would undo it, and buffers repair only what is
# left. This runs after setup repair, which may size flops, and the session must hold both corners.
proc size_short_links {hold_margin setup_floor twin} {
  set block [ord::get_db_block]
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {SI D} {
      set source [stitch_driver [[$inst findITerm $pin] getNet]]
      if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]
          || [[$source getMaster] getName] eq $twin} {
        continue
      }
      lappend links [list [$inst getName]/$pin $source]
    }
  }

  # Worst hold at each link and worst setup at its launching flop, over every mode of the session. Shift
  # times the SI pins and the functional modes the D pins, so one mode alone would miss half the links.
  set hold [dict create]
  set setup [dict create]
  foreach mode [session_modes] {
    if {$mode ne ""} {
      set_mode $mode
    }
    foreach link $links {
      lassign $link pin source
      keep_worst hold $pin [get_property [get_pins $pin] slack_min]
      set output [$source getName]/QN
      keep_worst setup $output [get_property [get_pins $output] slack_max]
    }
  }
  if {[lindex [session_modes] 0] ne ""} {
    set_mode [lindex [session_modes] 0]
  }

  set swapped {}
  set kept 0
  foreach link $links {
    lassign $link pin source
    if {$source in $swapped || ![dict exists $hold $pin] || [dict get $hold $pin] >= $hold_margin} {
      continue
    }
    set output [$source getName]/QN
    if {[dict exists $setup $output] && [dict get $setup $output] < $setup_floor} {
      incr kept
      continue
    }
    replace_cell [get_cells [$source getName]] $twin
    set_dont_touch [get_cells [$source getName]]
    lappend swapped $source
  }
  puts "direct links short of $hold_margin ps: [llength $swapped] launching flops made $twin,\
    $kept kept for their setup slack"
}

# The smaller of a stored slack and a new one, where the new one is a number (an untimed pin has none)
proc keep_worst {table_name key slack} {
  upvar $table_name table
  if {![string is double -strict $slack]} {
    return
  }
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

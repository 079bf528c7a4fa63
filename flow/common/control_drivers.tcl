# CONTROL NET DRIVERS
# A buffer or inverter that drives a reset, scan_en or scan_mode net must hold it against the coupling of
# its neighbours, and the x2 to x4 cells that synthesis and repair leave there let a glitch past the
# receivers' noise margin on the longer runs. Each is sized to the x8 cell of its own function and threshold
# voltage, and kept from later resizing. Flops, clock gates, macros and ports keep their drivers. The
# repairs after the first sizing add buffers of their own to these nets (setup rebuffering, slew repair and
# hold chains), so the top's route stage sizes them again behind its last repair.
set control_driver_drive 8

proc control_net_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach term [[lindex $tree $index] getITerms] {
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && $next ni $tree} {
          lappend tree $next
        }
      }
    }
  }
  return $tree
}

proc size_control_drivers {start_nets} {
  global control_driver_drive
  set block [ord::get_db_block]
  set sized 0
  set kept 0
  set nets {}
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "control drivers: no net $name"
    }
    lappend nets {*}[control_net_tree $net]
  }
  foreach net [lsort -unique $nets] {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fast vt]
          || $drive >= $control_driver_drive} {
        incr kept
        continue
      }
      set target ${function}x${control_driver_drive}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $target] eq "NULL"} {
        set target ${function}x${control_driver_drive}f_ASAP7_75t_$vt
      }
      # The scan_en tree is kept from the repairs, so its hold is lifted for the swap alone.
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] $target
      set_dont_touch [get_cells [$inst getName]]
      incr sized
    }
  }
  puts "control drivers: [llength [lsort -unique $nets]] nets, $sized drivers sized to x$control_driver_drive, $kept kept"
}

# LONG CONTROL NETS
# Where a control net's wire carries most of its capacitance, the coupled share of that capacitance sets
# the glitch, and an x8 driver cannot hold it down. Such a net (few loads, far from its driver) is split
# by an x8 repeater, which takes the loads beyond half the distance to the farthest one. The far side is
# examined again, so a very long run gets a repeater every half span until none is longer than the limit.
set control_split_length 35       ;# um from the driver's pin to the farthest load pin
set control_split_loads 8         ;# more loads carry enough pin capacitance of their own
# A repeater costs some 30 ps on the reset paths behind it, which are timed data. Loads with less setup
# slack than this keep the unsplit net, since a repeater there left a reset path to a stream output port
# short after the last repair.
set control_split_slack 60        ;# ps

proc pin_distance {first second} {
  lassign [lrange [$first getAvgXY] 1 2] x1 y1
  lassign [lrange [$second getAvgXY] 1 2] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The first point along the line from (x1, y1) to (x2, y2), from its middle outwards, that no macro covers
proc repeater_location {macros x1 y1 x2 y2} {
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
    set x [expr {round($x1 + $share * ($x2 - $x1))}]
    set y [expr {round($y1 + $share * ($y2 - $y1))}]
    set free 1
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y]
    }
  }
  return [list [expr {round(($x1 + $x2) / 2.0)}] [expr {round(($y1 + $y2) / 2.0)}]]
}

proc split_control_nets {start_nets} {
  global control_driver_drive control_split_length control_split_loads control_split_slack
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$control_split_length * $micron}]
  set work {}
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "control nets: no net $name"
    }
    lappend work {*}[control_net_tree $net]
  }
  set work [lsort -unique $work]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set count 0
  set short 0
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
    if {$driver eq "" || [llength [$net getBTerms]] || ![llength $loads] || [llength $loads] > $control_split_loads} {
      continue
    }
    set span [tcl::mathfunc::max {*}[lmap load $loads {pin_distance $driver $load}]]
    if {$span <= $limit} {
      continue
    }
    set slack 1e30
    foreach load $loads {
      set value [get_property [get_pins [$load getName]] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    if {$slack < $control_split_slack} {
      incr short
      continue
    }

    # Loads beyond half the span go to the repeater, placed halfway to their centre
    set far {}
    foreach load $loads {
      if {[pin_distance $driver $load] > $span / 2.0} {
        lappend far $load
      }
    }
    set x 0.0
    set y 0.0
    foreach load $far {
      lassign [lrange [$load getAvgXY] 1 2] load_x load_y
      set x [expr {$x + $load_x / double([llength $far])}]
      set y [expr {$y + $load_y / double([llength $far])}]
    }
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    lassign [repeater_location $macros $driver_x $driver_y $x $y] x y

    set vt R
    regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> vt
    set cell BUFx${control_driver_drive}_ASAP7_75t_$vt
    if {[$db findMaster $cell] eq "NULL"} {
      set cell BUFx${control_driver_drive}f_ASAP7_75t_$vt
    }

    # A net or load kept from the repairs refuses the buffer, so each hold is lifted and put back.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set held {}
    foreach load $far {
      lappend held [$load getInst] [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
    }
    set names [lmap load $far {$load getName}]
    set pins [get_pins $names]
    if {[llength $pins] != [llength $far]} {
      error "control nets: [llength $pins] of the pins $names found"
    }
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name control_repeater \
      -net_name control_repeater
    foreach {inst state} $held {
      $inst setDoNotTouch $state
    }
    set split [[lindex $far 0] getNet]
    foreach term [$split getITerms] {
      if {[$term isOutputSignal]} {
        set_dont_touch [get_cells [[$term getInst] getName]]
      }
    }
    $net setDoNotTouch $kept
    $split setDoNotTouch $kept
    incr count
    lappend work $split
  }
  puts "control nets: $count repeaters on nets over $control_split_length um, $short nets left unsplit for setup slack"
}

# Nets where the top's reset, scan_en and scan_mode trees start
proc top_control_starts {} {
  return [list rst_core_n rst_axil_n scan_en scan_mode {*}[register_output_nets u_core_reset_sync.*] \
    {*}[register_output_nets u_axi_reset_sync.*]]
}

proc register_output_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [[$term getNet] getName]
      }
    }
  }
  if {![llength $nets]} {
    error "control drivers: no register matches $pattern"
  }
  return $nets
}

set script_dir [file dirname [info script]]

# FLAT SESSION
# The flat timing session is run as it stands, so that the count sees its libraries and constraints. Its own
# failure on negative slack is printed and the count goes on, and any other error stops the run.
if {[catch {source [file join $script_dir flat_timing.tcl]} message]} {
  if {![string match "*: negative slack, paths in *" $message]} {
    error $message
  }
  puts "flat timing: $message"
}

# NEAREST CLOCK GATE
# Walks the timing graph back from a clock pin through buffers, muxes and the scan phase flops. The graph
# keeps the arcs that case analysis disables, so the gate is found whether or not a clock passes it.
proc clock_gate {pin} {
  global gate_of
  if {[info exists gate_of($pin)]} {
    return $gate_of($pin)
  }
  set gate_of($pin) ""
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell ne "NULL" && [string match ICG* [$cell name]] && [sta::pin_direction $pin] eq "output"} {
    set gate_of($pin) [get_full_name [$pin instance]]
    return $gate_of($pin)
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set gate [clock_gate [[$edges next] from_pin]]
      if {$gate ne ""} {
        set gate_of($pin) $gate
        break
      }
    }
    $edges finish
  }
  return $gate_of($pin)
}

# CLOCKS AT THE ACTIVE EDGE
# A clock gate held open by case analysis can pass only the falling edge, which get_property clocks still
# reports. A register counts as clocked by a clock only where that clock arrives at the edge of its
# clock-to-output arc.
proc active_clocks {pin} {
  set vertex [lindex [$pin vertices] 0]
  set transitions {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {{Reg Clk to Q} {Latch En to Q}}} {
      foreach arc [$edge timing_arcs] {
        lappend transitions [$arc from_edge_name]
      }
    }
  }
  $edges finish
  if {![llength $transitions]} {
    error "[get_full_name $pin] has no clock-to-output arc"
  }
  set clocks {}
  foreach transition [lsort -unique $transitions] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [[$paths next] tag] -> clock]} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $clocks]
}

# COUNT
# Each register clock pin is counted once for every clock that reaches it, and once in its level's total.
# Gate names are folded over tiles and array indices. Spare flops have their clock tied low and form a group
# of their own, which no clock may reach.
sta::worst_slack -max
set registers [all_registers -clock_pins]
if {![llength $registers]} {
  error "no register clock pin in the design"
}
set counts {}
set clocked_spares {}
foreach pin $registers {
  set name [get_full_name $pin]
  set level [expr {[string match u_tile_* $name] ? "tile" : "top"}]
  set spare [regexp {^spare_c[0-9]+_flop_[0-9]+$} [regsub {^u_tile_[0-9]+/} [get_full_name [$pin instance]] {}]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set group macro
  } elseif {$spare} {
    set group spare
  } else {
    set group [regsub -all {\[[0-9]+\]} [regsub {^u_tile_[0-9]+/} [clock_gate $pin] {}] {[*]}]
    if {$group eq ""} {
      set group ungated
    }
  }
  set clocks [active_clocks $pin]
  if {$spare && [llength $clocks]} {
    lappend clocked_spares "$name ([join $clocks {, }])"
  }
  dict incr counts [list $level all pins]
  dict incr counts [list $level $group pins]
  if {[llength $clocks]} {
    dict incr counts [list $level all clocked]
    dict incr counts [list $level $group clocked]
  }
  foreach clock [expr {[llength $clocks] ? $clocks : {none}}] {
    dict incr counts [list $level $group $clock]
  }
}
foreach key [lsort [dict keys $counts]] {
  lassign $key level group clock
  puts [format "REGISTERS %-8s %-5s %-4s %-45s %-8s %6d" $mode $corner $level $group $clock [dict get $counts $key]]
}
if {[llength $clocked_spares]} {
  error "[llength $clocked_spares] spare flops are clocked: [join [lrange $clocked_spares 0 4] {; }]"
}

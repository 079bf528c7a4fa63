# PROBES OF LAYPNR'S COUPLING MODEL
# Run by make crosstalk-windows-probes on the tile in func at SS, in two steps.
#   quiet:   lists the nets held constant in the mode (the scan_en port's buffer tree, constant by case
#            analysis), and the nets that are timed, with their driver and its arrival window, for the choice
#            of victims.
#   measure: the SDF of set_signoff_aim -coupling 1 and 2 (neutral factors of coupling_windows.tcl) in three
#            states. Silenced: each victim's aggressors without a timing window (their drivers held by case
#            analysis), ports and clock nets left as they are. Switching: case analysis off scan_en
#            and an input delay on it that spans the cycle. Swept: scan_en's input delay a single point, moved
#            over the cycle, with the windows of the scan_en tree and of the victims at each point.
#            scripts/crosstalk_windows.py reads what the model adds to each victim's driver and wire from these
#            and from the level session's own pair.
foreach name {XTALK_PROBE_STEP XTALK_PROBE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set step $::env(XTALK_PROBE_STEP)
set probe_dir $::env(XTALK_PROBE_DIR)
file mkdir $probe_dir
set ::env(XTALK_WINDOW_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] coupling_windows.tcl]
if {$level ne "tile" || $mode ne "func"} {
  error "coupling probes: the probes run on the tile in func"
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return $port
  }
  return ""
}

proc arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc pin_named {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc net_named {name} {
  set net [get_nets -quiet $name]
  if {$net in {"" NULL}} {
    error "coupling probes: no net $name in the design"
  }
  return $net
}

proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [lindex $tree $index] -filter "direction == input"] {
      set cell [get_lib_cells -quiet -of_objects [$pin instance]]
      if {$cell in {"" NULL} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $output] {
          if {$next ni $tree} {
            lappend tree $next
          }
        }
      }
    }
  }
  return $tree
}

switch $step {
  quiet {
    # scan_en is 0 by case analysis in func, so its tree has no timing window.
    set quiet {}
    foreach net [buffer_tree [get_nets scan_en]] {
      set driver [driver_of $net]
      if {$driver ne "" && [arrival $driver max] ne ""} {
        error "coupling probes: [get_full_name $net] of the scan_en tree is timed in func"
      }
      lappend quiet [get_full_name $net]
    }
    set handle [open $probe_dir/quiet_nets.txt w]
    puts $handle [join $quiet "\n"]
    close $handle
    set timed 0
    set handle [open $probe_dir/timed_nets.txt w]
    foreach net [get_nets *] {
      set driver [driver_of $net]
      if {$driver eq "" || ([catch {sta::is_clock $driver} clock] == 0 && $clock)} {
        continue
      }
      set late [arrival $driver max]
      if {$late ne ""} {
        puts $handle "[get_full_name $net] [get_full_name $driver] [arrival $driver min] $late"
        incr timed
      }
    }
    close $handle
    puts "probes: [llength $quiet] quiet nets in the scan_en tree, $timed timed nets"
  }
  measure {
    set handle [open $probe_dir/victims.txt]
    set victims {}
    foreach line [split [read $handle] "\n"] {
      if {$line ne "" && ![string match #* $line]} {
        lappend victims $line
      }
    }
    close $handle
    if {![llength $victims]} {
      error "coupling probes: victims.txt lists no victim"
    }
    set aggressors [dict create]
    set handle [open $probe_dir/aggressors.txt]
    foreach line [split [read $handle] "\n"] {
      if {$line ne ""} {
        dict set aggressors [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
    set handle [open $probe_dir/quiet_nets.txt]
    set tree [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
    align_virtual_clocks -stop

    # SILENCED
    # Each victim's aggressors are held at 0 by case analysis on their drivers, as the SDC holds scan_en, so that
    # they have no window. The victim's own driver, ports and clock nets are left alone and counted, and the
    # scan_en tree is quiet already.
    set handle [open $probe_dir/silenced.txt w]
    puts $handle "# index victim held kept_clock kept_port aggressors_with_a_window victim_late_arrival_ps"
    set index 0
    foreach fields $victims {
      lassign $fields kind victim
      if {$kind ni {switching window}} {
        continue
      }
      set own_driver [pin_named [lindex $fields 7]]
      set own [expr {[string first / [lindex $fields 7]] < 0 ? "" : [$own_driver instance]}]
      set held {}
      set clocks 0
      set ports 0
      foreach aggressor [dict get $aggressors $victim] {
        set driver [driver_of [net_named $aggressor]]
        if {$driver eq ""} {
          continue
        }
        if {$aggressor in $tree} {
          continue
        } elseif {[string first / [get_full_name $driver]] < 0} {
          incr ports
        } elseif {[catch {sta::is_clock $driver} clock] == 0 && $clock} {
          incr clocks
        } elseif {[$driver instance] ne $own && $driver ni $held} {
          lappend held $driver
        }
      }
      if {[llength $held]} {
        set_case_analysis 0 $held
      }
      foreach {aim name} [list 1 neutral $coupling windows] {
        set_signoff_aim -coupling $aim {*}$neutral
        write_sdf -gzip -digits 4 -include_arcs_from_outputs $probe_dir/tile.func.slow.$name.silenced_$index.sdf.gz
      }
      set windowed [llength [lmap driver $held {expr {[arrival $driver max] eq "" ? [continue] : 1}}]]
      set late [arrival $own_driver max]
      puts $handle "$index $victim [llength $held] $clocks $ports $windowed [expr {$late eq {} ? {untimed} : $late}]"
      set_signoff_aim -off
      if {[llength $held]} {
        unset_case_analysis $held
      }
      incr index
    }
    close $handle

    # SWITCHING
    # The quiet aggressor made to switch: scan_en free with a window over the whole cycle.
    set period [get_property [get_clocks clk_core] period]
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk_core -max [expr {0.9 * $period}] [get_ports scan_en]
    set_input_delay -clock clk_core -min 0 -add_delay [get_ports scan_en]
    foreach {aim name} [list 1 neutral $coupling windows] {
      set_signoff_aim -coupling $aim {*}$neutral
      write_sdf -gzip -digits 4 -include_arcs_from_outputs $probe_dir/tile.func.slow.$name.scan_en_switching.sdf.gz
    }
    set_signoff_aim -off

    # SWEPT
    # scan_en switches at one point of the cycle, moved in tenths of the period. The neutral aim does not read
    # windows, so its file of the last point must equal that of the switching state.
    # Every aggressor of the swept victims is watched too, for those whose windows move with scan_en's.
    set watched [concat $tree [lmap fields $victims {lindex $fields 1}]]
    foreach fields $victims {
      if {[lindex $fields 0] in {quiet window}} {
        foreach aggressor [dict get $aggressors [lindex $fields 1]] {
          if {$aggressor ni $watched} {
            lappend watched $aggressor
          }
        }
      }
    }
    set handle [open $probe_dir/sweep.txt w]
    puts $handle "# period $period\n# point delay_ps net min_arrival_ps max_arrival_ps"
    set points 10
    for {set point 0} {$point < $points} {incr point} {
      set delay [expr {$point * $period / $points}]
      set_input_delay -clock clk_core -max $delay [get_ports scan_en]
      set_input_delay -clock clk_core -min $delay [get_ports scan_en]
      set_signoff_aim -coupling $coupling {*}$neutral
      write_sdf -gzip -digits 4 -include_arcs_from_outputs $probe_dir/tile.func.slow.windows.sweep_$point.sdf.gz
      foreach name $watched {
        set driver [driver_of [net_named $name]]
        if {$driver ne ""} {
          puts $handle "$point $delay $name [arrival $driver min] [arrival $driver max]"
        }
      }
      if {$point == $points - 1} {
        set_signoff_aim -coupling 1 {*}$neutral
        write_sdf -gzip -digits 4 -include_arcs_from_outputs $probe_dir/tile.func.slow.neutral.sweep_$point.sdf.gz
      }
      set_signoff_aim -off
    }
    close $handle
    puts "probes: SDF of both aims silenced for $index victims, with scan_en switching, and at $points points of\
      scan_en's window, for [llength $victims] victims"
  }
  default {
    error "XTALK_PROBE_STEP must be quiet or measure, not $step"
  }
}

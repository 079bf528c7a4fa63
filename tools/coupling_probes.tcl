# PROBES OF LAYPNR'S COUPLING MODEL
# Run by make crosstalk-windows-probes on the tile in func at SS, in two steps.
#   quiet:   lists the nets held constant in the mode (the scan_en port's buffer tree, constant by case
#            analysis), and the nets that are timed, with their driver, for the choice of victims.
#   measure: for each victim of victims.txt, the delay that the coupling model adds to its stage (the latest
#            arrival at its loads less the latest at its driver's inputs, under set_signoff_aim -coupling 2
#            against -coupling 1, with the neutral factors of coupling_windows.tcl). Victims of a quiet
#            aggressor are measured again once that aggressor switches: case analysis off scan_en and an input
#            delay on it that spans the cycle.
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

# A victim's arrivals: the latest (or earliest) at its loads, and at each input of its driver
proc arrivals {net side} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set value [arrival $pin $side]
    if {$value ne ""} {
      lappend loads $value
    }
  }
  if {![llength $loads]} {
    return ""
  }
  set load [expr {$side eq "max" ? [tcl::mathfunc::max {*}$loads] : [tcl::mathfunc::min {*}$loads]}]
  set inputs {}
  if {[catch {$driver instance} instance]} {
    set instance NULL
  }
  if {$instance ne "NULL"} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      set value [arrival $pin $side]
      if {$value ne ""} {
        dict set inputs [get_full_name $pin] $value
      }
    }
  } else {
    set value [arrival $driver $side]
    if {$value ne ""} {
      dict set inputs [get_full_name $driver] $value
    }
  }
  if {![dict size $inputs]} {
    return ""
  }
  return [list $load $inputs]
}

# What the aim adds to the victim's stage (its driver and its wire): the change of the arrival at its loads less
# that at the driver's input which sets them under the aim (the latest input for late, the earliest for early).
# Positive is a later late edge or an earlier early one.
proc push {before after side} {
  lassign $before load1 inputs1
  lassign $after load2 inputs2
  set pick ""
  dict for {pin value} $inputs2 {
    if {$pick eq "" || ($side eq "max" ? $value > $best : $value < $best)} {
      set pick $pin
      set best $value
    }
  }
  set change [expr {($load2 - $load1) - ([dict get $inputs2 $pick] - [dict get $inputs1 $pick])}]
  return [format %.3f [expr {$side eq "max" ? $change : -$change}]]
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
      if {[arrival $driver max] ne ""} {
        puts $handle [get_full_name $net]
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
    proc measure_all {state} {
      global victims neutral coupling
      set rows {}
      foreach aim [list 1 $coupling] {
        set_signoff_aim -coupling $aim {*}$neutral
        foreach victim $victims {
          set net [get_nets [lindex $victim 1]]
          dict set found [lindex $victim 1] $aim [list [arrivals $net max] [arrivals $net min]]
        }
      }
      foreach victim $victims {
        lassign $victim kind name aggressor
        lassign [dict get $found $name 1] late early
        lassign [dict get $found $name $coupling] late2 early2
        if {$late eq "" || $late2 eq "" || $early eq "" || $early2 eq ""} {
          lappend rows [list $kind $name $aggressor $state untimed untimed]
        } else {
          lappend rows [list $kind $name $aggressor $state [push $late $late2 max] [push $early $early2 min]]
        }
      }
      return $rows
    }
    align_virtual_clocks -stop
    set rows [measure_all as_sdc]
    # The quiet aggressor made to switch: scan_en free, with a window over the whole cycle
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk_core -max [expr {0.9 * 1017}] [get_ports scan_en]
    set_input_delay -clock clk_core -min 0 -add_delay [get_ports scan_en]
    foreach row [measure_all scan_en_switching] {
      if {[lindex $row 0] eq "quiet"} {
        lappend rows $row
      }
    }
    set_signoff_aim -off
    set handle [open $probe_dir/measured.txt w]
    puts $handle "# kind victim aggressor state late_push_ps early_push_ps"
    foreach row $rows {
      puts $handle [join $row " "]
    }
    close $handle
    puts "probes: [llength $rows] measurements"
  }
  default {
    error "XTALK_PROBE_STEP must be quiet or measure, not $step"
  }
}

# PROBES OF LAYPNR'S COUPLING MODEL
# Run by make crosstalk-windows-probes on the tile in func at SS, in two steps.
#   quiet:   lists the nets held constant in the mode (the scan_en port's buffer tree, constant by case
#            analysis), and the nets that are timed, with their driver, for the choice of victims.
#   measure: the SDF of set_signoff_aim -coupling 1 and 2 (neutral factors of coupling_windows.tcl) once the
#            quiet aggressor switches: case analysis off scan_en and an input delay on it that spans the cycle.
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
        puts $handle "[get_full_name $net] [get_full_name $driver]"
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
    # What the model adds to each arc is read from SDF (windows less neutral): the level's own session wrote the
    # pair of the SDC's case; here the pair with the quiet aggressor made to switch, scan_en free with a window
    # over the whole cycle.
    align_virtual_clocks -stop
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk_core -max [expr {0.9 * 1017}] [get_ports scan_en]
    set_input_delay -clock clk_core -min 0 -add_delay [get_ports scan_en]
    foreach {aim name} [list 1 neutral $coupling windows] {
      set_signoff_aim -coupling $aim {*}$neutral
      write_sdf -gzip -digits 4 -include_arcs_from_outputs $probe_dir/tile.func.slow.$name.scan_en_switching.sdf.gz
    }
    set_signoff_aim -off
    puts "probes: SDF of both aims with scan_en switching, for [llength $victims] victims"
  }
  default {
    error "XTALK_PROBE_STEP must be quiet or measure, not $step"
  }
}

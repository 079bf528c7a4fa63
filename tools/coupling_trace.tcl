# PATH TRACE UNDER TIMING WINDOWS
# A laypnr session of make crosstalk-trace. The level is read as the timing-window session reads it, and the
# worst endpoints of the check under the windows are traced stage by stage, under the windows and nominally
# along the same pins. With XTALK_TRACE_NETS it also gives the arrival window of each listed net's driver.
foreach name {XTALK_TRACE_COUNT XTALK_TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set ::env(XTALK_WINDOW_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] coupling_windows.tcl]
set trace_count $::env(XTALK_TRACE_COUNT)
set trace_from [expr {[info exists ::env(XTALK_TRACE_FROM)] ? $::env(XTALK_TRACE_FROM) : ""}]
set trace [open $::env(XTALK_TRACE_OUT) w]

# The data path's points from the startpoint on, without the launching clock's network
proc path_points {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set points {}
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL"} {
      error "trace: a path point without a pin"
    }
    if {!$started && [get_full_name $pin] ne $start} {
      continue
    }
    set started 1
    set cell [get_cells -quiet -of_objects $pin]
    set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
    set nets [get_nets -quiet -of_objects $pin]
    set net [expr {$nets eq "" ? [get_full_name $pin] : [get_full_name [lindex $nets 0]]}]
    lappend points [list [get_full_name $pin] $master $net [get_property $point arrival]]
  }
  return $points
}

proc path_arrival {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return none
}

proc through_list {points} {
  set through {}
  foreach point [lrange $points 1 end-1] {
    lappend through -through [get_pins [lindex $point 0]]
  }
  return $through
}

# WORST PATHS UNDER THE WINDOWS
align_virtual_clocks -stop
set_signoff_aim -coupling $coupling {*}$neutral
set from [expr {$trace_from eq "" ? {} : [list -from [get_pins $trace_from]]}]
set worst [find_timing_paths -path_delay $side {*}$from -group_path_count $trace_count -endpoint_path_count 1]
set traced {}
foreach path_end $worst {
  lappend traced [list [get_property $path_end slack] [path_points $path_end]]
}

# WINDOWS OF THE LISTED NETS
# Late and early arrival at each net's driver pin under the windows, over both edges
set windows {}
if {[info exists ::env(XTALK_TRACE_NETS)] && $::env(XTALK_TRACE_NETS) ne ""} {
  set handle [open $::env(XTALK_TRACE_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend windows [list $name none]
      continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend windows [list $name none]
      continue
    }
    set late [find_timing_paths -path_delay max -through $driver -group_path_count 1]
    set early [find_timing_paths -path_delay min -through $driver -group_path_count 1]
    set late_arrival [expr {$late eq "" ? "none" : [path_arrival $late [get_full_name $driver]]}]
    set early_arrival [expr {$early eq "" ? "none" : [path_arrival $early [get_full_name $driver]]}]
    lappend windows [list $name [get_full_name $driver] $early_arrival $late_arrival]
  }
  close $handle
}

# SAME PINS, NOMINAL
set_signoff_aim -off
align_virtual_clocks -stop
set index 0
foreach item $traced {
  lassign $item slack points
  set start [get_pins -quiet [lindex $points 0 0]]
  if {$start eq ""} {
    set start [get_ports [lindex $points 0 0]]
  }
  set end [get_pins -quiet [lindex $points end 0]]
  if {$end eq ""} {
    set end [get_ports [lindex $points end 0]]
  }
  set nominal [find_timing_paths -path_delay $side -from $start {*}[through_list $points] -to $end \
    -group_path_count 1]
  if {$nominal eq ""} {
    error "trace: no nominal path along the pins of [lindex $points end 0]"
  }
  set nominal_points [path_points $nominal]
  if {[llength $nominal_points] != [llength $points]} {
    error "trace: the nominal path to [lindex $points end 0] has [llength $nominal_points] points, not [llength $points]"
  }
  puts $trace [format "PATH %d %s %s windows %.2f nominal %.2f" $index [lindex $points end 0] [lindex $points 0 0] \
    $slack [get_property $nominal slack]]
  foreach point $points nominal_point $nominal_points {
    lassign $point pin master net arrival
    puts $trace [format "STAGE %d %s %s %s windows %.2f nominal %.2f" $index $pin $master $net $arrival \
      [lindex $nominal_point 3]]
  }
  incr index
}
foreach window $windows {
  puts $trace "WINDOW [join $window { }]"
}
close $trace
puts "trace: $index paths of $run under the windows at $coupling, [llength $windows] net windows, in $::env(XTALK_TRACE_OUT)"

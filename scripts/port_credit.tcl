# PORT PATH CREDIT AND ENDPOINT SLACKS
# Procedures of the crosstalk sessions, sourced by the bound's session and by the timing-window sessions. They
# read the globals run (the session's name), report_dir and launch_pins, and count empty_points.

# PORT PATH CREDIT
# A port's budget counts from a reference register's clock pin, and the timer gives no reconvergence credit
# between that clock path and the other register's. The credit that a path between the two registers would
# get, late minus early arrival at the last pin that both clock paths share, is read from the path's own
# report and added to its slack. Register paths keep the timer's own credit.
proc clock_points {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  sta::set_report_path_format full_clock_expanded
  with_output_to_variable text [list sta::report_path_end $path_end]
  set points {launch {} capture {}}
  set edges {}
  set crpr 0.0
  set section launch
  set in_clock 0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
      set in_clock 1
    } elseif {[string match "*data arrival time*" $line]} {
      set section capture
      set in_clock 0
    } elseif {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr]} {
    } elseif {[string match "*external delay*" $line]} {
      set in_clock 0
    } elseif {$in_clock && [regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
      dict lappend points $section [list $pin $time]
      if {$section eq "launch" && $pin eq $start} {
        set in_clock 0
      }
    }
  }
  # A path under set_max_delay or set_min_delay has no clock path on either side.
  if {![llength $edges] && [regexp {\m(max|min)_delay\M} $text]} {
    return [list launch {} capture {} edges {0 0} crpr 0.0]
  }
  # A port on a clock without a reference pin has no clock path to expand on its side, and no common part.
  if {[llength $edges] == 2 && ![llength [dict get $points capture]] && [string match "*clock network delay*" $text]} {
    return [list {*}$points edges $edges crpr $crpr]
  }
  if {[llength $edges] != 2 || ![llength [dict get $points capture]]} {
    set handle [open $::report_dir/${::run}_unparsed.rpt w]
    puts $handle $text
    close $handle
    error "$::run: unparsed report of the path from $start, in ${::run}_unparsed.rpt"
  }
  return [list {*}$points edges $edges crpr $crpr]
}

# The credit depends on the two clock paths alone, so it is kept by the port's clock (or the launching
# register) and by the capture clock pin (or the output's clock).
proc port_credit {path_end side} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string first / $start] >= 0 && [string first / $end] >= 0} {
    return {0.0 {} 0.0 0.0}
  }
  set key {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    lappend key [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
  }
  set clock_pin [get_property $path_end endpoint_clock_pin]
  lappend key $side [expr {[string first / $start] >= 0 ? $start : ""}] \
    [expr {$clock_pin eq "NULL" ? "" : [get_full_name $clock_pin]}]
  if {![info exists ::credits($key)]} {
    set ::credits($key) [clock_credit $path_end $side]
  }
  return $::credits($key)
}

proc clock_credit {path_end side} {
  set points [clock_points $path_end]
  set launch [dict get $points launch]
  set capture [dict get $points capture]
  set common -1
  for {set index 0} {$index < min([llength $launch], [llength $capture])} {incr index} {
    if {[lindex $launch $index 0] ne [lindex $capture $index 0]} {
      break
    }
    set common $index
  }
  if {$common < 0} {
    return {0.0 {} 0.0 0.0}
  }
  lassign [dict get $points edges] launch_edge capture_edge
  set launch_arrival [expr {[lindex $launch $common 1] - $launch_edge}]
  set capture_arrival [expr {[lindex $capture $common 1] - $capture_edge}]
  lassign [expr {$side eq "max" ? [list $launch_arrival $capture_arrival] : [list $capture_arrival $launch_arrival]}] \
    late early
  set credit [expr {max(0.0, $late - $early - abs([dict get $points crpr]))}]
  return [list $credit [lindex $launch $common 0] $late $early]
}

# A path end lives only until the timer's next path search, so each endpoint keeps the nets of its worst
# path as soon as it is found. The timer can hand back a point without a pin, which is counted.
proc path_net_names {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [expr {$point eq "NULL" ? "NULL" : [get_property $point pin]}]
    if {$pin eq "NULL"} {
      incr ::empty_points
      continue
    }
    if {[get_property $pin direction] ni {output input}} {
      continue
    }
    # A port's pin gives no net, so its net is found by the port's name.
    set nets [get_nets -quiet -of_objects $pin]
    if {$nets in {"" NULL}} {
      set nets [get_nets -quiet [get_full_name $pin]]
    }
    # Flat, the timer names a tile's port net by its module (finkel_top/finkel_tile/east_out[29]), and the
    # first tile's module carries no instance name. Such a net is named by the pin's instance path instead.
    set parent [file dirname [file dirname [get_full_name $pin]]]
    foreach net $nets {
      set name [get_full_name $net]
      if {$parent ne "." && [string first $parent/ $name] != 0} {
        set name $parent/[lindex [split $name /] end]
      }
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc add_path {worst_name rows_name path_end side with_nets} {
  upvar $worst_name worst $rows_name rows
  set slack [get_property $path_end slack]
  lassign [port_credit $path_end $side] credit pin late early
  set credited [expr {$slack + $credit}]
  set pin_object [get_property $path_end endpoint]
  set end [get_full_name $pin_object]
  if {[dict exists $worst $end]} {
    lassign [dict get $worst $end] best count last nets
  } else {
    lassign [list 1e30 0 $slack {}] best count last nets
  }
  if {$credited < $best} {
    set best $credited
    set nets [expr {$with_nets ? [path_net_names $path_end] : {}}]
  }
  dict set worst $end [list $best [incr count] $slack $nets $pin_object]
  if {$credit > 0} {
    lappend rows [list $credited $slack $credit $late $early $pin [get_full_name [get_property $path_end startpoint]] $end]
  }
  return [list $slack $credit]
}

# Clock pins of registers and macros, where paths start that are no port paths
proc launch_pins {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# The register paths and the port paths to the given endpoints, each group down to its tenth path at an
# endpoint. Beyond that, a group's paths at an endpoint are taken with the smallest credit seen in it,
# because a port's credit depends on its clock's reference register alone and a register path's on the
# register. Returns the worst paths by endpoint and the bound on the paths not taken.
proc endpoint_paths {pin_objects slack_max side with_nets rows_name} {
  upvar $rows_name rows
  set more {}
  set limits {}
  foreach from [list $::launch_pins [all_inputs]] {
    set groups {}
    foreach path_end [find_timing_paths -path_delay $side -to $pin_objects -from $from -group_path_count 1000000 \
                        -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $slack_max] {
      if {$path_end eq "NULL"} {
        continue
      }
      set end [get_full_name [get_property $path_end endpoint]]
      lassign [add_path more rows $path_end $side $with_nets] last credit
      lassign [expr {[dict exists $groups $end] ? [dict get $groups $end] : {0 1e30}}] count smallest
      dict set groups $end [list [incr count] [expr {min($smallest, $credit)}] $last]
    }
    dict for {end group} $groups {
      lassign $group count smallest last
      if {$count == 10} {
        set limit [expr {$last + $smallest}]
        dict set limits $end [expr {[dict exists $limits $end] ? min([dict get $limits $end], $limit) : $limit}]
      }
    }
  }
  return [list $more $limits]
}

# Worst slack, TNS and failing endpoints with the credit. Each endpoint takes its three worst paths. Where
# all three are port paths whose credit lifts them above the third one's own slack, a path that gets less
# credit could be worse, so that endpoint's register and port paths are taken again, each group on its
# own. The paths down to a slack limit are taken, and the limit is raised until the credited worst slack
# lies below it.
proc credited_figures {side file_name with_nets} {
  array unset ::credits
  set limit [expr {[sta::worst_slack -$side] > 0 ? [sta::worst_slack -$side] + 1.0 : 0.0}]
  for {set round 0} {$round < 5} {incr round} {
    set worst {}
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 3 \
                        -unique_paths_to_endpoint -slack_max $limit] {
      if {$path_end ne "NULL"} {
        add_path worst rows $path_end $side $with_nets
      }
    }
    set kept 0
    set unresolved {}
    set slack_max -1e30
    dict for {end entry} $worst {
      lassign $entry best count last nets pin_object
      if {$count == 3 && $best > $last} {
        lappend unresolved $pin_object
        set slack_max [expr {max($slack_max, $best)}]
      }
    }
    set refined [llength $unresolved]
    if {$refined} {
      lassign [endpoint_paths $unresolved $slack_max $side $with_nets rows] more limits
      foreach pin_object $unresolved {
        set end [get_full_name $pin_object]
        if {![dict exists $more $end]} {
          continue
        }
        lassign [dict get $more $end] best count last nets
        lassign [dict get $worst $end] old_best old_count old_last old_nets
        if {$old_best <= $best} {
          set best $old_best
          set nets $old_nets
        }
        if {[dict exists $limits $end] && $best > [dict get $limits $end]} {
          set best [dict get $limits $end]
          incr kept
        }
        dict set worst $end [list $best $count $last $nets $pin_object]
      }
    }
    set wns 1e30
    set tns 0.0
    set failing {}
    dict for {end entry} $worst {
      lassign $entry best count last nets
      set wns [expr {min($wns, $best)}]
      if {$best < 0} {
        set tns [expr {$tns + $best}]
        lappend failing [list $best $end $nets]
      }
    }
    if {$wns <= $limit} {
      break
    }
    set limit [expr {$wns + 1.0}]
  }
  if {$wns > $limit} {
    error "$::run: the credited worst slack did not settle below the path limit"
  }

  set handle [open $file_name w]
  puts $handle [format "# %s: credited wns %.1f tns %.1f, %d failing endpoints, %d endpoints taken again, %d bounded beyond their tenth path" \
    $::run $wns $tns [llength $failing] $refined $kept]
  puts $handle "# credited  slack  credit    late   early  last common pin / startpoint -> endpoint"
  foreach row [lrange [lsort -real -index 0 [lsort -unique $rows]] 0 29] {
    lassign $row credited slack credit late early pin start end
    puts $handle [format "%8.1f %7.1f %6.1f %7.1f %7.1f  %s / %s -> %s" $credited $slack $credit $late $early $pin \
      $start $end]
  }
  close $handle
  return [list $wns $tns [lsort -real -index 0 $failing] $worst]
}

# The worst slack of every endpoint down to a limit, one line each (slack, endpoint, startpoint), for the
# comparison of two sessions endpoint by endpoint. An endpoint missing from the file has at least the limit.
proc write_endpoint_slacks {side file_name limit} {
  set handle [open $file_name w]
  puts $handle [format "# %s: %s slack of every endpoint under %.1f ps" $::run $side $limit]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
    if {$path_end ne "NULL"} {
      puts $handle [format "%.3f %s %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]]]
    }
  }
  close $handle
}

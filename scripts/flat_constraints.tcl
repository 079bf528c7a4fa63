# PORT REFERENCE
# The top's own sign-off reads each tile as a macro, so its port delays count from the mean clock arrival at
# the top's own registers. Read flat, the SDC's at_mean_arrival would take the tiles' registers into that mean
# too and move every port budget of the top, so here it is replaced by the top register nearest the mean of
# the top's registers alone. Both means are printed. Clock arrivals do not depend on port delays, so each
# clock's reference is found once.
proc top_mean_arrival {clock} {
  global top_reference
  if {[info exists top_reference($clock)]} {
    return $top_reference($clock)
  }
  set_propagated_clock [all_clocks]
  set top {}
  set all {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      continue
    }
    # A register behind a generated clock, such as the AXI4-Lite slave's behind its clock gate, has none of
    # the master clock's arrival to take a port delay from.
    if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    lappend all $arrival
    set instance [$pin instance]
    if {[string match u_tile_* [get_full_name $instance]] || [get_property $instance is_macro]} {
      continue
    }
    dict set top $pin $arrival
  }
  if {![llength $all]} {
    error "top_mean_arrival: no register is clocked by $clock"
  }

  # A shift phase that clocks tiles alone has no register in the top's own view, where the delays
  # then count from the clock's edge at its source.
  if {![dict size $top]} {
    puts [format "PORT REFERENCE %-8s top registers     0, all registers %5d, the clock's source edge" \
      $clock [llength $all]]
    set top_reference($clock) [list -clock $clock]
    return $top_reference($clock)
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set nearest ""
  dict for {pin arrival} $top {
    set gap [expr {abs($arrival - $mean)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $pin
      set nearest_gap $gap
    }
  }
  puts [format "PORT REFERENCE %-8s top registers %5d mean %7.1f ps, all registers %5d mean %7.1f ps, pin %s" \
    $clock [dict size $top] $mean [llength $all] $mean_all [get_full_name $nearest]]
  set top_reference($clock) [list -clock $clock -reference_pin $nearest]
  return $top_reference($clock)
}

# MODE CONSTRAINTS
# Every mode's SDC sets the mode and sources the top's SDC, which is read here with that one change. A mode
# file of any other form stops the check.
set mode $::env(MODE)
set sdc $::env(SDC)
if {![file readable $sdc]} {
  error "SDC: cannot read $sdc"
}
set sdc_dir [file dirname $sdc]
set file [open $sdc]
set mode_lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#.*)?$}]
close $file
set expected [list "set sdc_mode $mode" {source [file join [file dirname [info script]] finkel_top.sdc]}]
if {$mode_lines ne $expected} {
  error "SDC: $sdc is not of the form 'set sdc_mode $mode' and 'source ... finkel_top.sdc'"
}
set main_sdc [file join $sdc_dir finkel_top.sdc]
set file [open $main_sdc]
set sdc_text [read $file]
close $file
set references [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$references == 0} {
  error "SDC: $main_sdc has no at_mean_arrival to replace"
}
puts "SDC: $main_sdc in mode $mode, $references port references taken from the top's registers"
set clock_tree_built 1
set sdc_mode $mode
uplevel #0 $sdc_text
set_propagated_clock [all_clocks]

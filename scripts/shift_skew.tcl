source [file join [file dirname [info script]] flat_design.tcl]

set sdc $::env(SDC)
if {![file readable $sdc]} {
  error "SDC: cannot read $sdc"
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set limit $::env(SKEW_LIMIT_PS)

# ARRIVAL PER PHASE
# Late rising arrival at each flop's clock pin. The SRAMs are left out, because they neither shift nor
# capture in test modes.
set failed 0
foreach phase {0 1 2 3} {
  set arrivals {}
  foreach pin [all_registers -rise_clock scan_ph$phase -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      error "scan_ph$phase: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "scan_ph$phase reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "RESULT scan_ph%d %6d flops  skew %7.1f ps  min %8.1f ps (%s)  max %8.1f ps (%s)" \
    $phase [llength $arrivals] $skew $early $early_pin $late $late_pin]
  if {$skew > $limit} {
    set failed 1
  }
}
if {$failed} {
  error "the skew of a shift phase exceeds $limit ps"
}

source [file join [file dirname [info script]] flat_design.tcl]

# SCAN_EN NETWORK
# No timing mode times scan_en, so it is timed here on its own from a virtual clock, with the port
# driver and the late derates of the sign-off constraints.
set settle_ns $::env(SETTLE_NS)
set settle [expr {$settle_ns * 1000.0}]
create_clock -name scan_en_settle -period $settle
set_input_delay 0 -clock scan_en_settle [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ARRIVAL AT EVERY SE PIN
# Scan flops and clock gates alike. A pin that scan_en never reaches is a broken network and fails.
set worst 0.0
set worst_pin ""
set count 0
set unreached {}
foreach pin [get_pins -hierarchical */SE] {
  incr count
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    lappend unreached [get_full_name $pin]
    continue
  }
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  error "no SE pin in the design"
}
foreach name [lrange $unreached 0 19] {
  puts "unreached: $name"
}
if {[llength $unreached]} {
  error "[llength $unreached] of $count SE pins are not reached from scan_en"
}

puts [format "RESULT scan_en  %d SE pins  worst arrival %.3f ns at %s  settle %.3f ns  margin %.3f ns" \
  $count [expr {$worst / 1000.0}] $worst_pin $settle_ns [expr {($settle - $worst) / 1000.0}]]
report_checks -from [get_ports scan_en] -to [get_pins $worst_pin] -unconstrained -format full -digits 1
if {$worst > $settle} {
  error "scan_en settles after [format %.3f [expr {$worst / 1000.0}]] ns, later than $settle_ns ns"
}

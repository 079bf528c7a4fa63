source [file join [file dirname [info script]] flat_design.tcl]

# STATIC TEST PINS
# No timing mode times scan_en or scan_mode, so each is timed here on its own from a virtual clock, with
# the port driver and the late derates of the sign-off constraints.
set settle_ns $::env(SETTLE_NS)
set settle [expr {$settle_ns * 1000.0}]
create_clock -name settle -period $settle
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_mode}]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Prints the worst arrival from the port at the pins, and returns a note if it comes after the settle
# time. A pin that the port never reaches is a broken network and fails.
proc settling {port pins kind} {
  global settle settle_ns
  set_input_delay 0 -clock settle [get_ports $port]
  set worst 0.0
  set worst_pin ""
  set unreached {}
  foreach pin $pins {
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
  if {[llength $pins] == 0} {
    error "no $kind for $port in the design"
  }
  foreach name [lrange $unreached 0 19] {
    puts "unreached: $name"
  }
  if {[llength $unreached]} {
    error "[llength $unreached] of [llength $pins] $kind are not reached from $port"
  }

  puts [format "RESULT %s  %d %s  worst arrival %.3f ns at %s  settle %.3f ns  margin %.3f ns" \
    $port [llength $pins] $kind [expr {$worst / 1000.0}] $worst_pin $settle_ns [expr {($settle - $worst) / 1000.0}]]
  # The timer has no path that ends at a clock pin to print.
  if {![get_property [get_pins $worst_pin] is_register_clock]} {
    report_checks -from [get_ports $port] -to [get_pins $worst_pin] -unconstrained -format full -digits 1
  }
  unset_input_delay -clock settle [get_ports $port]
  if {$worst > $settle} {
    return [format "%s settles after %.3f ns" $port [expr {$worst / 1000.0}]]
  }
  return ""
}

# SCAN_EN AT EVERY SE PIN
# Scan flops and clock gates alike. Spare flops have SE tied low and stay off the network, so they are
# counted apart.
set enable_pins {}
set spare_pins 0
foreach pin [get_pins -hierarchical */SE] {
  if {[string match spare_* [get_name [get_property $pin instance]]]} {
    incr spare_pins
  } else {
    lappend enable_pins $pin
  }
}
puts "spare flops with SE tied: $spare_pins"
set late {}
lappend late [settling scan_en $enable_pins "SE pins"]

# SCAN_MODE AT EVERY PIN IT REACHES
# The clock muxes, the AXI clock gate and the phase counter's resets, and on through the clock muxes to
# every register clock pin behind them, because a register sees the new clock only once that has settled.
lappend late [settling scan_mode [get_fanout -from [get_ports scan_mode] -endpoints_only -flat] "endpoints"]

set late [lsearch -all -inline -not -exact $late ""]
if {[llength $late]} {
  error "[join $late { and }], later than $settle_ns ns"
}

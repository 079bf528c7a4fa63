source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/ports.tcl

set corner $::env(HANDOFF_CORNER)
read_top_views $corner
read_sdc $::env(HANDOFF_SDC)
read_top_parasitics

# MEAN CLOCK ARRIVALS
# Read with a mode's own SDC, for each clock: the mean arrival at the top's registers, from the sign-off
# command's procedure, and the register that the port budgets refer to, or "none" where the clock reaches
# no register of the top and its budgets count from the clock's own edge
proc reference_pins {} {
  set file_name [file join [file dirname $::env(HANDOFF_ARRIVALS)] written_[pid].sdc]
  write_sdc -no_timestamp $file_name
  set handle [open $file_name]
  set pins [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks (\{[^\}]+\}|\S+)\] .*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} \
          $line -> direction clock pin]} {
      dict set pins [lindex $clock 0] [lindex $pin 0] 1
    }
  }
  close $handle
  file delete $file_name
  return $pins
}

if {[info exists ::env(HANDOFF_ARRIVALS)]} {
  set references [reference_pins]
  set out [open $::env(HANDOFF_ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [list $name [format %.1f [mean_clock_arrival $name]]]
    if {![dict exists $references $name]} {
      lappend line none
    } elseif {[dict size [dict get $references $name]] != 1} {
      error "$name: the port budgets refer to [dict size [dict get $references $name]] registers"
    } else {
      lappend line [lindex [dict keys [dict get $references $name]] 0]
    }
    puts $out $line
    puts "ARRIVAL $line"
  }
  close $out
}

# PORT SLACK
# The test modes add the scan ports, which func leaves without a setup check.
if {[info exists ::env(HANDOFF_SLACKS)]} {
  set groups $port_groups
  if {[get_clocks -quiet scan_ph0] ne "" && [get_clocks -quiet clk_core] eq ""} {
    lappend groups {*}$scan_port_groups
  }
  write_port_slacks $::env(HANDOFF_SLACKS) $groups
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

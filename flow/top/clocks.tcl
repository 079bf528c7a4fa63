source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

# One corner a session, so that arrivals are that corner's alone
set stage $::env(TOP_CLOCK_STAGE)
set corner $::env(TOP_CLOCK_CORNER)
set ::clock_tree_built 1
open_top_stage $build_dir/$stage/$design_name.odb $corner
if {[file exists $build_dir/$stage/$design_name.spef]} {
  read_spef $build_dir/$stage/$design_name.spef
} else {
  estimate_parasitics -placement
}

# ARRIVALS AT THE REGISTERS
# Derates are taken off, so that the spread is the tree's own. A tile's registers count as its clock pin
# plus the insertion delay that its view gives. The SRAMs are left out, and so are the registers behind
# the AXI clock gate in the shift phases, whose rising edge the timer loses once the gate's test enable
# is held; in the functional mode they are the clk_axi line.
unset_timing_derate
set tile_insertion [max_clock_tree_path [expr {$corner eq "slow" ? $tile_lib : $tile_lib_fast}]]

proc sink_arrivals {clock tiles} {
  global tile_insertion
  set arrivals {}
  set registers [expr {$clock eq "" ? {} : [all_registers -clock $clock -edge_triggered]}]
  set gated [get_pins -of_objects [all_registers -clock clk_axi -edge_triggered] -filter "is_clock"]
  foreach pin [get_pins -of_objects $registers -filter "is_clock"] {
    if {$clock ne "clk_axi" && $pin in $gated} {
      continue
    }
    if {![string match u_tile_* [get_full_name $pin]] && ![string match u_ctx_sram_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach tile $tiles {
    lappend arrivals [expr {[get_property [get_pins u_tile_$tile/clk] arrival_max_rise] + $tile_insertion}]
  }
  return $arrivals
}

set report [open $build_dir/$stage/clock_skew_$corner.rpt w]
puts $report [format "%-9s %-6s %6s %9s %9s %9s" clock corner sinks first_ps last_ps skew_ps]
proc report_spread {clock arrivals offset} {
  global report corner
  set first [expr {[tcl::mathfunc::min {*}$arrivals] - $offset}]
  set last [expr {[tcl::mathfunc::max {*}$arrivals] - $offset}]
  puts $report [format "%-9s %-6s %6d %9.1f %9.1f %9.1f" $clock $corner [llength $arrivals] $first $last \
    [expr {$last - $first}]]
}

select_clocks functional
report_spread clk_core [sink_arrivals clk_core {0 1 2 3 4 5 6 7}] 0
report_spread clk_axi [sink_arrivals clk_axi {}] 0
select_clocks both

# A phase's arrivals are taken from its own rising edge.
select_clocks test
for {set phase 0} {$phase < 4} {incr phase} {
  set clock scan_ph$phase
  set tiles [list $phase [expr {$phase + 4}]]
  set arrivals [sink_arrivals [expr {$phase ? "" : $clock}] $tiles]
  report_spread $clock $arrivals [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
}
close $report
puts [exec cat $build_dir/$stage/clock_skew_$corner.rpt]

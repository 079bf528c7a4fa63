# Hold of every direct scan link (a flop's QN straight into the next flop's SI) on a clock-tree database
# at the fast corner, split into clock skew, clock-to-QN, wire, library hold time and uncertainty.
# SCAN_LINK_LEVEL is tile or top, SCAN_LINK_STAGE the stage folder whose database is read.
set level $::env(SCAN_LINK_LEVEL)
source [file dirname [info script]]/../flow/common/platform.tcl
source [file dirname [info script]]/../flow/$level/settings.tcl
set stage $::env(SCAN_LINK_STAGE)
set out $::env(SCAN_LINK_OUT)

set ::clock_tree_built 1
if {$level eq "top"} {
  open_top_stage $build_dir/$stage/$design_name.odb {fast}
} else {
  open_stage $build_dir/$stage/$design_name.odb $sdc_file {FF}
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# LINKS
# The leaf of a flop is the cell that drives its clock pin.
set links {}
set other_sources 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [driver_of [[$inst findITerm SI] getNet]]
  if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} {
    incr other_sources
    continue
  }
  lappend links [list $source $inst]
}
if {[llength $links] == 0} {
  error "no direct scan links found"
}

# TIMING
# Slack = clock-to-QN + wire - hold time - uncertainty - skew, where the skew is the capture clock's
# arrival less the launch clock's, after the reconvergence credit.
file mkdir [file dirname $out]
set table [open $out.tsv w]
puts $table [join {launch capture clock launch_leaf capture_leaf crossing skew clock_to_qn wire hold uncertainty intrinsic slack} "\t"]
set unread 0
foreach link $links {
  lassign $link source inst
  set paths [find_timing_paths -path_delay min -from [get_pins [$source getName]/CLK] \
    -to [get_pins [$inst getName]/SI] -group_path_count 1]
  if {[llength $paths] == 0} {
    incr unread
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set qn_arrival [get_property [lindex $points 0] arrival]
  set si_arrival [get_property [lindex $points end] arrival]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set crpr [expr {[$path check_crpr] * 1e12}]
  set hold [expr {[$path margin] * 1e12}]
  set required [get_property [lindex $points end] required]
  set uncertainty [expr {$required - $capture - $crpr - $hold}]
  set slack [get_property $path slack]
  set wire [expr {$si_arrival - $qn_arrival}]
  set launch [expr {$capture + $crpr + $uncertainty + [$path clk_skew] * 1e12}]
  set skew [expr {$capture + $crpr - $launch}]
  set clock_to_qn [expr {$qn_arrival - $launch}]
  set intrinsic [expr {$clock_to_qn + $wire - $hold - $uncertainty}]
  # The launch arrival comes from the path's skew, so it is held against the clock pin's own arrival
  # wherever the pin's earliest clock is a master clock. A generated clock counts from its own source.
  set clock [$path startpoint_clock]
  set pin_arrival [get_property [get_pins [$source getName]/CLK] arrival_min_rise]
  if {![get_property $clock is_generated] && abs($launch - $pin_arrival) > 0.05} {
    error [format "%s: launch clock at %.2f ps from the path, %.2f ps at the pin" [$source getName] $launch $pin_arrival]
  }
  set launch_leaf [[driver_of [[$source findITerm CLK] getNet]] getName]
  set capture_leaf [[driver_of [[$inst findITerm CLK] getNet]] getName]
  set crossing [expr {$launch_leaf ne $capture_leaf}]
  puts $table [join [list [$source getName] [$inst getName] [get_name $clock] $launch_leaf $capture_leaf \
    $crossing {*}[lmap value [list $skew $clock_to_qn $wire $hold $uncertainty $intrinsic $slack] {format %.2f $value}]] "\t"]

  # A link is short of the margin mainly through skew when it would meet the margin at no skew.
  incr count(links)
  incr count(crossing) $crossing
  if {$slack < $hold_margin} {
    incr count(short)
    incr count(short_crossing) $crossing
    if {$intrinsic >= $hold_margin} {
      incr count(short_skew)
    } else {
      incr count(short_intrinsic)
    }
  }
  lappend intrinsics $intrinsic
}
close $table

# SUMMARY
set intrinsics [lsort -real $intrinsics]
set summary [open $out.txt w]
foreach key {links crossing short short_crossing short_skew short_intrinsic} {
  if {![info exists count($key)]} {
    set count($key) 0
  }
}
puts $summary "$design_name, $stage stage, fast corner, hold margin $hold_margin ps"
puts $summary "direct scan links            $count(links)"
puts $summary "  between leaf groups        $count(crossing)"
puts $summary "SI pins fed otherwise        $other_sources"
puts $summary "links with no timed path     $unread"
puts $summary "short of the margin          $count(short)"
puts $summary "  between leaf groups        $count(short_crossing)"
puts $summary "  mainly through skew        $count(short_skew)"
puts $summary "  through intrinsic margin   $count(short_intrinsic)"
set size [llength $intrinsics]
puts $summary [format "intrinsic margin (ps)        min %.1f  10%% %.1f  median %.1f  90%% %.1f  max %.1f" \
  [lindex $intrinsics 0] [lindex $intrinsics [expr {$size / 10}]] [lindex $intrinsics [expr {$size / 2}]] \
  [lindex $intrinsics [expr {$size * 9 / 10}]] [lindex $intrinsics end]]
close $summary
puts [read [open $out.txt]]
if {$unread > 0} {
  error "$unread scan links have no timed hold path"
}

source [file dirname [info script]]/../flow/common/platform.tcl
source [file dirname [info script]]/../flow/top/settings.tcl

foreach name {HOLD_CHAIN_STAGE HOLD_CHAIN_WIRES HOLD_CHAIN_OUT HOLD_CHAIN_SAMPLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage $::env(HOLD_CHAIN_STAGE)
set wires $::env(HOLD_CHAIN_WIRES)
set sample $::env(HOLD_CHAIN_SAMPLE)
set db_file [expr {[info exists ::env(HOLD_CHAIN_DB)] ? $::env(HOLD_CHAIN_DB) : "$build_dir/$stage/$design_name.odb"}]
if {$stage ni {cts route final}} {
  error "HOLD_CHAIN_STAGE must be cts, route or final, not $stage"
}
if {$wires ni {extracted placement global_route}} {
  error "HOLD_CHAIN_WIRES must be extracted, placement or global_route, not $wires"
}
set spef [file rootname $db_file].spef
if {$wires eq "extracted" && ($stage ne "final" || ![file readable $spef])} {
  error "hold chains: extracted wires are those of the final layout's SPEF, and $spef cannot be read"
}

# SESSION
# The repair stages' scenes, on the final layout's extraction or on estimates from the placement or the
# global routes, as the repairs at the clock tree and at global route see them
set ::clock_tree_built 1
open_top_stage $db_file {slow fast}
add_mode_scenes [mode_sdcs $sdc_file] [dict create slow [list {*}$slow_libs $sram_lib $tile_lib] \
  fast [list {*}$fast_libs $sram_lib $tile_lib_fast]]
if {$wires eq "extracted"} {
  read_spef $spef
} elseif {$wires eq "placement"} {
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

# CHAINS
# A chain runs from the net that a hold buffer was put on, through hold buffers only, to the last hold buffer
# ahead of a load that is no hold buffer (its tail). Buffers are known by the repair's name and source.
proc is_hold {inst} {
  expr {[$inst getSourceType] eq "TIMING" && [string match hold* [$inst getName]]}
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return port:[$port getName]
    }
  }
  return ""
}

# Root driver and number of hold buffers from it down to this one
proc chain_root {inst} {
  global chain_roots
  if {![info exists chain_roots($inst)]} {
    set driver [net_driver [input_net $inst]]
    if {$driver ne "" && ![string match port:* $driver] && [is_hold $driver]} {
      lassign [chain_root $driver] root depth
      set chain_roots($inst) [list $root [expr {$depth + 1}]]
    } else {
      set chain_roots($inst) [list $driver 1]
    }
  }
  return $chain_roots($inst)
}

proc load_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "finkel_tile"} {
    return tile
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isSequential]} {
    return [expr {[[$term getMTerm] getName] eq "SI" ? "scan_link" : "flop"}]
  }
  return logic
}

set hold_count 0
set tails {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  set output [output_term $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set kinds {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal] && ![is_hold [$term getInst]]} {
      lappend kinds [load_kind $term]
    }
  }
  foreach port [[$output getNet] getBTerms] {
    lappend kinds output_port
  }
  if {![llength $kinds]} {
    continue
  }
  lassign [chain_root $inst] root depth
  if {[string match port:* $root]} {
    set class port
  } else {
    foreach class {sram tile flop scan_link output_port logic} {
      if {$class in $kinds} {
        break
      }
    }
  }
  set root_name [expr {[string match port:* $root] || $root eq "" ? $root : [$root getName]}]
  dict lappend tails $class [list [$inst getName] $root_name $depth]
}
if {!$hold_count} {
  error "hold chains: no hold buffers in $db_file"
}
puts "hold buffers: $hold_count, chain tails by class:\
  [join [lmap class [dict keys $tails] {string cat $class " " [llength [dict get $tails $class]]}] {, }]"

# SAMPLE
# Tails are taken at even steps through each class, sorted by name, so that a rerun picks the same ones.
set chosen {}
dict for {class members} $tails {
  set members [lsort -index 0 $members]
  set count [llength $members]
  set take [expr {min($count, $sample)}]
  for {set index 0} {$index < $take} {incr index} {
    lappend chosen [list $class {*}[lindex $members [expr {$index * $count / $take}]]]
  }
}

# PATHS
# The worst hold path through a tail over every scene, then the same path in that scene read out in parts.
proc worst_path {pin} {
  set worst {}
  foreach scene [scene_names] {
    foreach path_end [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1] {
      if {$path_end eq "NULL"} {
        continue
      }
      set slack [get_property $path_end slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $scene [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  return $worst
}

proc pico {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Parts of one path, in ps: launch clock at the startpoint's clock pin (the reference register's for a port),
# capture clock, data delay after the launch clock, the part of it in hold buffers, the requirement over the
# capture clock (uncertainty, hold time and common-path credit), slack, the credit that the common part of a
# port's reference clock path and the capture clock path would give, and the timer's own common-path credit.
# The checks of a JSON report as dicts of their times and of their three paths, each a list of pin and arrival
# pairs. The report holds one key or one point's field on each line.
proc report_checks_parts {text} {
  set checks {}
  set check {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*"type": "} $line]} {
      if {[dict size $check]} {
        lappend checks $check
      }
      set check [dict create source_clock_path {} source_path {} target_clock_path {}]
      set section ""
    } elseif {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
    } elseif {[regexp {^\s*"pin": "([^"]+)"} $line -> pin]} {
    } elseif {$section ne "" && [regexp {^\s*"arrival": (\S+?),?$} $line -> time]} {
      dict lappend check $section [list $pin $time]
    } elseif {[regexp {^  "(data_arrival_time|crpr|required_time|slack)": (\S+?),?$} $line -> key time]} {
      dict set check $key $time
      set section ""
    }
  }
  if {[dict size $check]} {
    lappend checks $check
  }
  foreach check $checks {
    foreach key {data_arrival_time crpr required_time slack} {
      if {![dict exists $check $key] || ![string is double -strict [dict get $check $key]]} {
        error "hold chains: unparsed JSON report, no $key"
      }
    }
  }
  return $checks
}

proc path_parts {start pin end scene} {
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  with_output_to_variable text {
    report_checks -path_delay min -from $from -through $pin -to $to -scenes $scene -format json
  }
  set checks [report_checks_parts $text]
  if {![llength $checks]} {
    error "hold chains: no path from $start through $pin to $end in $scene"
  }
  set check [lindex [lsort -real -index 1 [lmap check $checks {list $check [dict get $check slack]}]] 0 0]
  set launch_path [dict get $check source_clock_path]
  set capture_path [dict get $check target_clock_path]
  # A port on a clock that reaches no top register has no reference register and no clock path of its own,
  # so it launches at the port.
  if {![llength $launch_path] && [string first / $start] < 0} {
    set launch_path [lrange [dict get $check source_path] 0 0]
  }
  # An output port's delay stands for the capture register, whose clock path the report leaves out.
  if {![llength $capture_path] && [string first / $end] < 0} {
    set capture_path [list [list $end [dict get $check required_time]]]
  }
  if {![llength $launch_path] || ![llength $capture_path]} {
    set handle [open $::env(HOLD_CHAIN_OUT).unparsed w]
    puts $handle $text
    close $handle
    error "hold chains: no clock path in the report of $start through $pin, in $::env(HOLD_CHAIN_OUT).unparsed"
  }
  set launch [lindex $launch_path end 1]
  set capture [lindex $capture_path end 1]
  set arrival [dict get $check data_arrival_time]
  set required [dict get $check required_time]

  set buffers 0.0
  set previous ""
  foreach point [dict get $check source_path] {
    if {$previous ne "" && [string match hold*/Y [lindex $point 0]]} {
      set buffers [expr {$buffers + [lindex $point 1] - [lindex $previous 1]}]
    }
    set previous $point
  }

  set credit 0.0
  if {[string first / $start] < 0} {
    set common -1
    for {set index 0} {$index < min([llength $launch_path], [llength $capture_path])} {incr index} {
      if {[lindex $launch_path $index 0] ne [lindex $capture_path $index 0]} {
        break
      }
      set common $index
    }
    if {$common >= 0} {
      set credit [expr {max(0.0, [lindex $capture_path $common 1] - [lindex $launch_path $common 1])}]
    }
  }
  return [lmap value [list $launch $capture [expr {$arrival - $launch}] $buffers [expr {$required - $capture}] \
    [expr {$arrival - $required}] $credit [dict get $check crpr]] {pico $value}]
}

set rows {}
foreach entry $chosen {
  lassign $entry class tail root depth
  set pin [get_pins $tail/Y]
  apply_coupling_model off
  set worst [worst_path $pin]
  if {![llength $worst]} {
    lappend rows [list $class $tail $root $depth untimed]
    continue
  }
  lassign $worst slack scene start end
  if {[catch {path_parts $start $pin $end $scene} nominal]} {
    error "hold chains: path from $start through $tail to $end in $scene: $nominal"
  }
  lappend rows [list $class $tail $root $depth $scene $start $end {*}$nominal]
}

# The same paths under the coupling model, as the repairs see them
apply_coupling_model on
set index 0
foreach row $rows {
  if {[lindex $row 4] ne "untimed"} {
    lassign $row class tail root depth scene start end
    lset rows $index [list {*}$row {*}[path_parts $start [get_pins $tail/Y] $end $scene]]
  }
  incr index
}
apply_coupling_model off

set handle [open $::env(HOLD_CHAIN_OUT) w]
set parts {launch capture data buffers requirement slack credit crpr}
puts $handle [join [list class tail root buffers_in_chain scene startpoint endpoint \
  {*}[lmap part $parts {string cat ${part}_nominal}] {*}[lmap part $parts {string cat ${part}_model}]] "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
puts "hold buffers: $hold_count"
puts "wrote [llength $rows] chains to $::env(HOLD_CHAIN_OUT)"

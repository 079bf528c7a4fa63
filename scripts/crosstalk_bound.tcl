# SETTINGS
foreach name {XTALK_LEVEL XTALK_MODE XTALK_CORNER XTALK_SDC_DIR XTALK_SEQ_LIB_DIR XTALK_REPORT_DIR
              XTALK_LATE_FACTOR XTALK_EARLY_FACTOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(XTALK_LEVEL)
set mode $::env(XTALK_MODE)
set corner $::env(XTALK_CORNER)
if {$level ni {tile top flat}} {
  error "XTALK_LEVEL must be tile, top or flat, not $level"
}
if {$mode ni {func shift capture}} {
  error "XTALK_MODE must be func, shift or capture, not $mode"
}
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  error "XTALK_CORNER must be slow or fast, not $corner"
}
set code [dict get $corner_codes $corner]

# Setup at SS and hold at FF, each in a session of its own corner
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

set spef_prefix [dict get {tile XTALK_TILE_SPEF top XTALK_TOP_SPEF flat XTALK_FLAT_SPEF} $level]
set spefs [list $spef_prefix ${spef_prefix}_LATE ${spef_prefix}_EARLY]
set inputs [dict get [list tile [list XTALK_TILE_NETLIST {*}$spefs] \
                           top [list XTALK_TOP_NETLIST XTALK_TILE_LEF XTALK_TILE_LIB {*}$spefs] \
                           flat [list XTALK_TOP_NETLIST XTALK_TILE_NETLIST {*}$spefs]] $level]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}
# Each flat SPEF comes with the list of nets that prove its annotation.
if {$level eq "flat"} {
  foreach name $spefs {
    set probe [file rootname $::env($name)].probe
    if {![file readable $probe]} {
      error "$name: cannot read $probe"
    }
  }
}
set late_factor $::env(XTALK_LATE_FACTOR)
set early_factor $::env(XTALK_EARLY_FACTOR)
set report_dir $::env(XTALK_REPORT_DIR)
file mkdir $report_dir
set run ${level}_${mode}_$check

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group [list AO_${vt}VT_${code}_nldm_211120 INVBUF_${vt}VT_${code}_nldm_220122 \
                      OA_${vt}VT_${code}_nldm_211120 SIMPLE_${vt}VT_${code}_nldm_211120] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
  set seq_lib $::env(XTALK_SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  if {![file readable $seq_lib]} {
    error "XTALK_SEQ_LIB_DIR: cannot read $seq_lib"
  }
  read_liberty $seq_lib
}
if {$level ne "tile"} {
  # The SRAM has a typical view only, which serves both corners under the SDC's wider derate.
  read_lef $platform_dir/lef/fakeram7_256x34.lef
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib
}
switch $level {
  tile {
    read_verilog $::env(XTALK_TILE_NETLIST)
    link_design finkel_tile
  }
  top {
    read_lef $::env(XTALK_TILE_LEF)
    read_liberty $::env(XTALK_TILE_LIB)
    read_verilog $::env(XTALK_TOP_NETLIST)
    link_design finkel_top
  }
  flat {
    read_verilog $::env(XTALK_TILE_NETLIST)
    read_verilog $::env(XTALK_TOP_NETLIST)
    link_design -hier finkel_top
  }
}
read_spef $::env($spef_prefix)

# ANNOTATION
# Every net of the probe list must carry the wire capacitance that the SPEF gives it, on the side named,
# and the tile's nets are looked for under every tile instance. A tile that a read missed keeps the
# capacitance of the read before it or none, and either stops the session.
proc check_annotation {variable sides} {
  set probe [file rootname $::env($variable)].probe
  set tiles [lsearch -all -inline -regexp [lmap cell [get_cells u_tile_*] {get_full_name $cell}] {^u_tile_\d+$}]
  if {![llength $tiles]} {
    error "annotation: the design has no tile instance"
  }
  set scene [sta::cmd_scene]
  set handle [open $probe]
  set checked 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ni {top tile}} {
      error "annotation: unparsed line in $probe: $line"
    }
    lassign $line kind name expected
    set names [expr {$kind eq "top" ? [list $name] : [lmap tile $tiles {string cat $tile / $name}]}]
    foreach full_name $names {
      set net [get_nets -quiet $full_name]
      if {$net eq ""} {
        error "annotation: no net $full_name in the design"
      }
      foreach side $sides {
        set wire [expr {[$net wire_capacitance $scene $side] * 1e15}]
        if {abs($wire - $expected) > max(0.01, 0.005 * $expected)} {
          error [format "annotation: %s has %.3f fF of wire on the %s side, %s gives %.3f fF: not annotated from it" \
            $full_name $wire $side [file tail $::env($variable)] $expected]
        }
        incr checked
      }
    }
  }
  close $handle
  if {!$checked} {
    error "annotation: $probe lists no net"
  }
  puts "annotation: [file tail $::env($variable)] on the $sides side, $checked nets checked over [llength $tiles] tiles"
}

# The first tile net of the probe list under the first and the last tile, for the record
proc report_tile_nets {label} {
  set handle [open [file rootname $::env(XTALK_FLAT_SPEF)].probe]
  set name [lindex [lsearch -inline -index 0 [split [read $handle] "\n"] tile] 1]
  close $handle
  foreach tile {u_tile_0 u_tile_7} {
    puts "$label:"
    report_net -digits 3 $tile/$name
  }
}

if {$level eq "flat"} {
  check_annotation $spef_prefix {min max}
  report_tile_nets "nominal"
}
puts "design: $level, [llength [get_cells -hierarchical *]] instances, corner $code, mode $mode"

# CONSTRAINTS
# The mode's SDC is read on the nominal parasitics, so that the port reference registers are the ones that
# sign-off picks, and they stay for the bound.
if {$level eq "flat"} {
  set ::env(MODE) $mode
  set ::env(SDC) $::env(XTALK_SDC_DIR)/finkel_top.$mode.sdc
  source [file join [file dirname [info script]] flat_constraints.tcl]
} else {
  set sdc $::env(XTALK_SDC_DIR)/finkel_$level.$mode.sdc
  if {![file readable $sdc]} {
    error "SDC: cannot read $sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
puts "clock reconvergence pessimism removal: [expr {[sta::crpr_enabled] ? {on} : {off}}], [sta::crpr_mode]"

proc slack_figures {side} {
  set wns [sta::worst_slack -$side]
  if {abs($wns) > 1e20} {
    error "$::run: no constrained path"
  }
  return [list $wns [sta::total_negative_slack -$side]]
}

proc report_worst {side file_name} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > $file_name
}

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
    foreach net $nets {
      set name [get_full_name $net]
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

# NOMINAL
# Every coupling counts once, as in the sign-off extraction.
set launch_pins [launch_pins]
lassign [slack_figures $side] nominal_wns nominal_tns
lassign [credited_figures $side $report_dir/${run}_nominal_credit.txt 0] nominal_credited_wns nominal_credited_tns
report_worst $side $report_dir/${run}_nominal.rpt
set worst_nominal [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
set worst_from [get_full_name [get_property $worst_nominal startpoint]]
set worst_to [get_full_name [get_property $worst_nominal endpoint]]

# BOUND
# Late arrivals see every coupling doubled and early arrivals none, on clock and data paths alike. The
# common part of the launch and capture clock paths is credited back by reconvergence pessimism removal on
# register paths and by the port credit on port paths. The factors are in the _LATE and _EARLY copies.
read_spef -max $::env(${spef_prefix}_LATE)
read_spef -min $::env(${spef_prefix}_EARLY)
if {$level eq "flat"} {
  check_annotation ${spef_prefix}_LATE max
  check_annotation ${spef_prefix}_EARLY min
  report_tile_nets "bound"
}
lassign [slack_figures $side] bound_wns bound_tns
set bound_failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
report_worst $side $report_dir/${run}_bound.rpt
set empty_points 0
lassign [credited_figures $side $report_dir/${run}_bound_credit.txt 1] credited_wns credited_tns credited_failing \
  credited_worst

# The nominal worst path again under the bound, to compare net by net
report_checks -path_delay $side -from $worst_from -to $worst_to -format full_clock_expanded -fields {cap slew} \
  -digits 1 > $report_dir/${run}_same_path.rpt

puts [format "RESULT %-4s %-7s %-5s nominal wns %7.1f tns %9.1f credited %7.1f  bound (%g, %g) wns %7.1f tns %9.1f (%d) credited wns %7.1f tns %9.1f (%d)  cost %6.1f ps" \
  $level $mode $check $nominal_wns $nominal_tns $nominal_credited_wns $late_factor $early_factor $bound_wns $bound_tns \
  $bound_failing $credited_wns $credited_tns [llength $credited_failing] [expr {$nominal_wns - $bound_wns}]]

# PATH NETS
# The nets of the worst credited path of every endpoint that fails under the bound with the credit, or of
# the ten worst endpoints if none fails. Clock nets are those of the launch side.
if {[llength $credited_failing]} {
  set paths $credited_failing
} else {
  set paths {}
  dict for {end entry} $credited_worst {
    lappend paths [list [lindex $entry 0] $end [lindex $entry 3]]
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 9]
}
set handle [open $report_dir/${run}_path_nets.txt w]
puts $handle "# $run: [llength $credited_failing] failing endpoints under the bound with the port credit"
foreach path $paths {
  lassign $path slack endpoint nets
  foreach name $nets {
    puts $handle [format "%.1f %s %s" $slack $endpoint $name]
  }
}
close $handle
puts "path nets: [llength $paths] paths, $empty_points points without a pin"

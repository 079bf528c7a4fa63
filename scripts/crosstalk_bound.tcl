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
# between that clock path and the other register's. The procedures that credit it are in port_credit.tcl.
source [file join [file dirname [info script]] port_credit.tcl]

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
# Every endpoint's slack under the bound down to the limit, for the timing windows' comparison by endpoint
set endpoint_limit [expr {[info exists ::env(XTALK_ENDPOINT_LIMIT)] ? $::env(XTALK_ENDPOINT_LIMIT) : 100}]
write_endpoint_slacks $side $report_dir/${run}_bound_endpoints.txt $endpoint_limit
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

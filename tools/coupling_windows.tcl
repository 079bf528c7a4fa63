# CROSSTALK WITH TIMING WINDOWS
# A laypnr session of make crosstalk-windows. The tile and the top are read from their routed databases, which
# laypnr's coupling model needs to find each net's neighbours, with the coupled SPEF of crosstalk-extract. Each
# session times the level three times: nominal, under set_signoff_aim with coupling 1 and every other factor
# neutral (which must give the nominal figures), and under the same aim with coupling at XTALK_WINDOW_COUPLING
# (2, "as sign-off finds it": late edges pushed by the net's share of coupled wire and by the neighbours whose
# timing windows meet them, early edges hastened by that share, the input's slew and the gate). Both aimed
# timings are written as SDF. The flat session has no routed database of the whole, so it adds to its own
# delays what the model changed on each arc in the tile's and the top's session of the same mode and corner
# (windows less neutral, SDF INCREMENT from scripts/flat_sdf.py), the tile's under every tile instance: each
# level's window delays are those of its own layout, its own neighbours and its own constraints' windows. Port paths get the common-clock credit of scripts/port_credit.tcl
# where the timer gives them none.
foreach name {XTALK_LEVEL XTALK_MODE XTALK_CORNER XTALK_SDC_DIR XTALK_SEQ_LIB_DIR XTALK_REPORT_DIR XTALK_SDF_DIR
              XTALK_WINDOW_COUPLING XTALK_ENDPOINT_LIMIT} {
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
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set coupling $::env(XTALK_WINDOW_COUPLING)
set endpoint_limit $::env(XTALK_ENDPOINT_LIMIT)
set report_dir $::env(XTALK_REPORT_DIR)
set sdf_dir $::env(XTALK_SDF_DIR)
file mkdir $report_dir $sdf_dir
set run ${level}_${mode}_$check
set script_dir [file dirname [file normalize [info script]]]
set scripts_dir [file join [file dirname $script_dir] scripts]

# The neutral factors of set_signoff_aim, so that coupling is its only difference from the nominal timing:
#   -share 1   late data as the tables give them (unset it is 1.15 with clock gates, a margin)
#   -early 1   early data as the tables give them
#   -stacks 0  no delay for gates whose other inputs arrive with the edge
#   -ports 0   port delays stay as the SDC gives them, no share of a longer period
#   -pins 0    no resistance inside the cells' pins
#   -cover 1   routed wires keep their load over blocks on the early side
# set_signoff_aim also has virtual clocks follow the clock tree (as align_virtual_clocks -follow
# -late_arrivals -no_port_clock_derates); align_virtual_clocks -stop, given first, keeps them as the SDC says.
set neutral {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

# INPUTS
set inputs [dict get {tile {XTALK_TILE_DB XTALK_TILE_SPEF} \
                      top {XTALK_TOP_DB XTALK_TOP_SPEF XTALK_TILE_LIB} \
                      flat {XTALK_TOP_NETLIST XTALK_TILE_NETLIST XTALK_FLAT_SPEF}} $level]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "coupling windows: $name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}
# Each level's session writes LEVEL.MODE.CORNER.AIM.sdf.gz, and scripts/flat_sdf.py makes the .flat.sdf.gz
# pair of them that the flat session reads, with the wires across the tiles' boundaries joined.
proc sdf_file {level aim {kind ""}} {
  return [file join $::sdf_dir $level.$::mode.$::corner.$aim$kind.sdf.gz]
}
if {$level eq "flat"} {
  foreach part {tile top} {
    foreach aim {neutral windows} {
      if {![file readable [sdf_file $part $aim .flat]]} {
        error "coupling windows: cannot read [sdf_file $part $aim .flat]: the $part session of $mode at $corner must run first"
      }
    }
  }
}

# The coupled SPEF must hold couplings between nets, or it is not the extraction of crosstalk-extract.
proc spef_couplings {path} {
  set handle [open $path]
  set couplings 0
  set in_cap 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*CAP*} $line]} {
      set in_cap 1
    } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
      set in_cap 0
    } elseif {$in_cap && [llength $line] == 4} {
      incr couplings
      if {$couplings >= 100} {
        break
      }
    }
  }
  close $handle
  return $couplings
}
set spef_name [dict get {tile XTALK_TILE_SPEF top XTALK_TOP_SPEF flat XTALK_FLAT_SPEF} $level]
if {[spef_couplings $::env($spef_name)] < 100} {
  error "coupling windows: $::env($spef_name) has no coupling capacitance between nets"
}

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
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib
}
switch $level {
  tile {
    read_db $::env(XTALK_TILE_DB)
  }
  top {
    read_liberty $::env(XTALK_TILE_LIB)
    read_db $::env(XTALK_TOP_DB)
  }
  flat {
    read_lef $platform_dir/lef/fakeram7_256x34.lef
    read_verilog $::env(XTALK_TILE_NETLIST)
    read_verilog $::env(XTALK_TOP_NETLIST)
    link_design -hier finkel_top
  }
}
source $platform_dir/setRC.tcl
read_spef $::env($spef_name)
puts "design: $level, [llength [get_cells -hierarchical *]] instances, corner $code, mode $mode"

# CONSTRAINTS
# Read on the nominal parasitics, as in the bound's sessions, so that the port reference registers are the same.
if {$level eq "flat"} {
  set ::env(MODE) $mode
  set ::env(SDC) $::env(XTALK_SDC_DIR)/finkel_top.$mode.sdc
  source [file join $scripts_dir flat_constraints.tcl]
} else {
  set sdc $::env(XTALK_SDC_DIR)/finkel_$level.$mode.sdc
  if {![file readable $sdc]} {
    error "SDC: cannot read $sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set virtual [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [get_name $clock] : [continue]}}]
puts "clocks: [llength [all_clocks]], virtual: [expr {[llength $virtual] ? $virtual : {none}}]"
puts "clock reconvergence pessimism removal: [expr {$::sta_crpr_enabled ? {on} : {off}}], $::sta_crpr_mode"

source [file join $scripts_dir port_credit.tcl]
# laypnr keeps the report format of the last report_checks and has no command to set it alone.
if {[info commands ::sta::set_report_path_format] eq ""} {
  proc ::sta::set_report_path_format {format} {
    if {![info exists ::report_path_format] || $::report_path_format ne $format} {
      with_output_to_variable ignored [list report_checks -path_delay $::side -format $format -group_path_count 1]
      set ::report_path_format $format
    }
  }
}

proc raw_figures {} {
  set wns [sta::worst_slack -$::side]
  if {abs($wns) > 1e20} {
    error "$::run: no constrained path"
  }
  set failing [llength [find_timing_paths -path_delay $::side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0]]
  return [list $wns [sta::total_negative_slack -$::side] $failing]
}

# The timer's own reconvergence credit on port paths: how many of the worst port paths carry one
proc port_crpr {} {
  set paths 0
  set credited 0
  foreach from_to [list [list -from [all_inputs]] [list -to [all_outputs]]] {
    foreach path_end [find_timing_paths -path_delay $::side {*}$from_to -group_path_count 50 -endpoint_path_count 1] {
      if {$path_end eq "NULL"} {
        continue
      }
      set points [clock_points $path_end]
      if {![llength [dict get $points capture]] || ![llength [dict get $points launch]]} {
        continue
      }
      incr paths
      if {abs([dict get $points crpr]) > 0} {
        incr credited
      }
    }
  }
  return [list $paths $credited]
}

# One timing: raw and credited figures, every endpoint's slack, the worst paths, the timer's port credit
proc timing {label} {
  set ::empty_points 0
  lassign [raw_figures] wns tns failing
  lassign [credited_figures $::side $::report_dir/${::run}_${label}_credit.txt 0] cwns ctns cfailing
  write_endpoint_slacks $::side $::report_dir/${::run}_${label}_endpoints.txt $::endpoint_limit
  report_checks -path_delay $::side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > $::report_dir/${::run}_$label.rpt
  lassign [port_crpr] port_paths port_credited
  puts [format "%s: wns %.1f tns %.1f (%d), credited wns %.1f tns %.1f (%d), port paths with the timer's own credit %d of %d" \
    $label $wns $tns $failing $cwns $ctns [llength $cfailing] $port_credited $port_paths]
  return [list $wns $tns $failing $cwns $ctns [llength $cfailing] $port_credited $port_paths]
}

set launch_pins [launch_pins]
# The probes of make crosstalk-windows-probes read the design and the constraints alone.
if {[info exists ::env(XTALK_WINDOW_LOAD_ONLY)] && $::env(XTALK_WINDOW_LOAD_ONLY)} {
  return
}

# NOMINAL
set nominal [timing nominal]

if {$level ne "flat"} {
  # NEUTRAL AIM: coupling 1 with every other factor neutral
  align_virtual_clocks -stop
  set_signoff_aim -coupling 1 {*}$neutral
  puts "aim: set_signoff_aim -coupling 1 $neutral"
  set neutral_figures [timing neutral]
  write_sdf -gzip -digits 4 -include_arcs_from_outputs [sdf_file $level neutral]

  # TIMING WINDOWS
  set_signoff_aim -coupling $coupling {*}$neutral
  puts "aim: set_signoff_aim -coupling $coupling $neutral"
  set windows [timing windows]
  write_sdf -gzip -digits 4 -include_arcs_from_outputs [sdf_file $level windows]

  set_signoff_aim -off
} else {
  # FLAT: each level's changes under the aim, the tile's under every tile instance. The neutral files add
  # nothing, and must leave the nominal figures.
  set tiles [lsearch -all -inline -regexp [lmap cell [get_cells u_tile_*] {get_full_name $cell}] {^u_tile_\d+$}]
  if {![llength $tiles]} {
    error "coupling windows: the flat design has no tile instance"
  }
  proc read_level_sdfs {aim} {
    foreach tile $::tiles {
      read_sdf -path $tile [sdf_file tile $aim .flat]
    }
    read_sdf [sdf_file top $aim .flat]
    puts "sdf: [file tail [sdf_file tile $aim .flat]] under [llength $::tiles] tiles, [file tail [sdf_file top $aim .flat]]"
    report_annotated_delay
  }
  read_level_sdfs neutral
  set neutral_figures [timing neutral]
  read_level_sdfs windows
  set windows [timing windows]
}

lassign $nominal nwns ntns nfail ncwns nctns ncfail
lassign $neutral_figures uwns utns ufail ucwns uctns ucfail
lassign $windows wwns wtns wfail wcwns wctns wcfail wpc wpp
puts [format "WINDOWS %-4s %-7s %-5s nominal wns %7.1f tns %9.1f (%d) credited %7.1f tns %9.1f (%d)  neutral wns %7.1f tns %9.1f (%d) credited %7.1f tns %9.1f (%d)  windows (%g) wns %7.1f tns %9.1f (%d) credited wns %7.1f tns %9.1f (%d)  port crpr %d/%d  cost %6.1f ps" \
  $level $mode $check $nwns $ntns $nfail $ncwns $nctns $ncfail $uwns $utns $ufail $ucwns $uctns $ucfail $coupling \
  $wwns $wtns $wfail $wcwns $wctns $wcfail $wpc $wpp [expr {$nwns - $wwns}]]

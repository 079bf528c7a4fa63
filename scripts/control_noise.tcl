# SETTINGS
foreach name {XTALK_LEVEL XTALK_CORNER XTALK_SDC_DIR XTALK_SEQ_LIB_DIR XTALK_REPORT_DIR XTALK_PORT_DRIVER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(XTALK_LEVEL)
set corner $::env(XTALK_CORNER)
if {$level ni {tile top}} {
  error "XTALK_LEVEL must be tile or top, not $level"
}
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  error "XTALK_CORNER must be slow or fast, not $corner"
}
set code [dict get $corner_codes $corner]
set inputs [dict get {tile {XTALK_TILE_NETLIST XTALK_TILE_SPEF} \
                      top {XTALK_TOP_NETLIST XTALK_TILE_LEF XTALK_TILE_LIB XTALK_TOP_SPEF}} $level]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}
set sdc $::env(XTALK_SDC_DIR)/finkel_$level.sdc
if {![file readable $sdc]} {
  error "SDC: cannot read $sdc"
}
set report_dir $::env(XTALK_REPORT_DIR)
file mkdir $report_dir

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
if {$level eq "tile"} {
  read_verilog $::env(XTALK_TILE_NETLIST)
  link_design finkel_tile
  read_spef $::env(XTALK_TILE_SPEF)
} else {
  read_lef $platform_dir/lef/fakeram7_256x34.lef
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib
  read_lef $::env(XTALK_TILE_LEF)
  read_liberty $::env(XTALK_TILE_LIB)
  read_verilog $::env(XTALK_TOP_NETLIST)
  link_design finkel_top
  read_spef $::env(XTALK_TOP_SPEF)
}

# CONSTANT NETS
# A session given a sign-off mode lists the nets that the mode's case analysis holds at 0 or 1, and stops.
# A net constant in every mode never switches, so it is no aggressor.
set ::clock_tree_built 1
if {[info exists ::env(XTALK_MODE)] && $::env(XTALK_MODE) ne ""} {
  set mode $::env(XTALK_MODE)
  set mode_sdc $::env(XTALK_SDC_DIR)/finkel_$level.$mode.sdc
  if {![file readable $mode_sdc]} {
    error "SDC: cannot read $mode_sdc"
  }
  read_sdc $mode_sdc
  set handle [open $report_dir/${level}_${mode}_constant.txt w]
  set count 0
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $pins]} {
      set pins [lmap port [get_ports -quiet -of_objects $net -filter "direction == input"] {sta::get_port_pin $port}]
    }
    if {[llength $pins] != 1} {
      continue
    }
    set value [sta::pin_sim_logic_value [lindex $pins 0]]
    if {$value in {0 1}} {
      puts $handle "[get_full_name $net] $value"
      incr count
    }
  }
  close $handle
  puts "constant nets: $count in $mode"
  exit
}

# CONSTRAINTS
# The flow's SDC holds the clocks of every mode and no case analysis, so that every net switches and has
# a slew, scan_en and scan_mode included.
read_sdc $sdc
set_propagated_clock [all_clocks]

# DRIVERS
# Each net with its driver, the driver's cell and Liberty file, and the faster of the two early slews at the
# driver's pin in ps. A net without a driver or a slew gets a dash.
proc cell_of {pin} {
  set instance [$pin instance]
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell in {"" NULL}} {
    error "drivers: [get_full_name $pin] has no library cell"
  }
  return [list [get_property $cell name] [get_property [get_property $cell library] filename]]
}

proc fastest_slew {object} {
  set slews {}
  foreach property {slew_min_rise slew_min_fall} {
    set slew [get_property $object $property]
    if {$slew ne "" && $slew > 0 && $slew < 1e6} {
      lappend slews $slew
    }
  }
  return [expr {[llength $slews] ? [format %.3f [tcl::mathfunc::min {*}$slews]] : "-"}]
}

set handle [open $report_dir/${level}_${corner}_drivers.txt w]
set port_driver [get_lib_cells -quiet */$::env(XTALK_PORT_DRIVER)]
if {[llength $port_driver] != 1} {
  error "drivers: XTALK_PORT_DRIVER names [llength $port_driver] library cells"
}
puts $handle "# port_driver $::env(XTALK_PORT_DRIVER) [get_property [get_property $port_driver library] filename]"
set count 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] + [llength $ports] > 1} {
    error "drivers: net [get_full_name $net] has [expr {[llength $pins] + [llength $ports]}] drivers"
  }
  if {[llength $pins]} {
    set pin [lindex $pins 0]
    puts $handle "[get_full_name $net] [get_full_name $pin] [join [cell_of $pin]] [fastest_slew $pin]"
  } elseif {[llength $ports]} {
    set port [lindex $ports 0]
    puts $handle "[get_full_name $net] [get_full_name $port] port - [fastest_slew $port]"
  } else {
    puts $handle "[get_full_name $net] - - - -"
  }
  incr count
}
close $handle
puts "drivers: $count nets"

# RECEIVERS
# Each control net with its kind and every pin that it drives.
source [file join [file dirname [info script]] control_nets.tcl]
set handle [open $report_dir/${level}_${corner}_control.txt w]
set count 0
foreach {kind name} [control_nets $level] {
  set net [get_nets $name]
  puts $handle "net $kind $name"
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    puts $handle "load [get_full_name $pin] [join [cell_of $pin]]"
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    puts $handle "load [get_full_name $port] port -"
  }
  incr count
}
close $handle
puts "control nets: $count"


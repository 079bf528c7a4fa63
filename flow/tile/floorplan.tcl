source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

read_platform
read_verilog $::env(TILE_NETLIST)
link_design $design_name
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOP MAP
# Returns the scan twin of a plain flop and whether its output must be inverted
# back, since every SDFH has QN only. Any other register is an error here.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    error "no scan twin for register cell $master_name"
  }
  return {}
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# OUTLINE
# Cell area is counted with every register already in its scan form.
set cell_area 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    continue
  }
  lassign $twin twin_name inverted
  set cell_area [expr {$cell_area + [master_area [$db findMaster $twin_name]]}]
  if {$inverted} {
    set cell_area [expr {$cell_area + [master_area [$db findMaster INVx2_ASAP7_75t_R]]}]
  }
  incr register_count
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

if {$die_width eq "" || $die_height eq ""} {
  # Solve (a h - 2 m)(h - 2 m) = core area for the die height h, then round
  # the height and let the width restore the utilization.
  set core_target [expr {$cell_area / $target_utilization}]
  set a $target_aspect
  set m $core_margin
  set h [expr {($m * ($a + 1) + sqrt(($m * ($a + 1)) ** 2 - $a * (4 * $m * $m - $core_target))) / $a}]
  set die_height [expr {max(1, round($h / $height_step)) * $height_step}]
  set w [expr {$core_target / ($die_height - 2 * $m) + 2 * $m}]
  set die_width [expr {round($w / $width_step) * $width_step}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Outline: %.3f x %.3f um die, %.3f x %.3f um core, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "Cells with scan: %.1f um2 (%d registers), utilization %.1f%%" \
  $cell_area $register_count [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $platform_site
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOP SWAP
# The resizer cannot swap masters with a different pin list, so each register
# is rebuilt under its own name and the plain one removed. SE goes to scan_en
# now, SI is stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  lassign $twin twin_name inverted
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach pin {D CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  set output_pin [expr {$inverted ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_qn]
  }
  if {$inverted} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
  } else {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr swapped
}
puts "Scan swap: $swapped registers"

# PINS
# Every signal port sits on the bottom edge in the spine's bit order, spread
# evenly over the core width, alternating between the two vertical layers.
set pin_names {}
set order_handle [open $pin_order_file]
foreach line [split [read $order_handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend pin_names $line
  }
}
close $order_handle

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
if {[lsort $port_names] ne [lsort $pin_names] || [llength $pin_names] != [llength [lsort -unique $pin_names]]} {
  error "pin order file and netlist ports differ"
}

set pin_pitch [expr {$core_width / [llength $pin_names]}]
set index 0
foreach pin $pin_names {
  set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set layer [[$db getTech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set x [expr {round(($core_margin + ($index + 0.5) * $pin_pitch) * $dbu)}]
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($nearest - $x)} {
      set nearest $track
    }
  }
  place_pin -pin_name $pin -layer $layer_name \
    -location [list [expr {double($nearest) / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list [expr {double([$layer getWidth]) / $dbu}] $pin_length]
  incr index
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_stage $build_dir/floorplan $design_name

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage $build_dir/pdn/$design_name.odb $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PE SEEDS
# All pins are on one edge, so the placer has no reason to put the near PEs
# next to the spine and may swap rows. Registers of each PE start at random
# points of their quadrant, and the first placement goes on from there.
# Regions would fence the PEs' unnamed logic out, so none are used.
set core [$block getCoreArea]
set half_width [expr {[$core dx] / 2}]
set half_height [expr {[$core dy] / 2}]
expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
  if {$pe_seeds && [regexp $pe_instance_pattern [$inst getName] -> pe]} {
    set x [expr {[$core xMin] + ($pe % 2 + rand()) * $half_width}]
    set y [expr {[$core yMin] + ($pe / 2 + rand()) * $half_height}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr seeded
  }
}
puts "PE seeds: $seeded registers"

# FIRST PLACEMENT
# Wire length only, to give the registers their neighbourhoods.
global_placement -incremental -density $scan_place_density

# REGISTERS BY LOCATION
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {[llength $registers] == 0} {
  error "no scan registers found"
}

# The west half of the registers goes on chain 0 and the east half on chain 1,
# so that each chain stays on the side of its own ports. Each half is walked in
# bands of rows, starting at the bottom centre and turning at every band.
set by_x [lsort -real -index 1 $registers]
set half [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]
set band_height 2.16

proc band_order {registers band_height outward} {
  set keyed {}
  foreach register $registers {
    lassign $register inst x y
    set band [expr {int($y / $band_height)}]
    # Even bands run away from the centre, odd bands back towards it.
    set key [expr {($band % 2 == 0) == ($outward > 0) ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# STITCHING
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
      }
    }
  }
}

file mkdir $build_dir/scan
set record [open $build_dir/scan/scan_chains.txt w]
puts $record "# chain  scan_in  scan_out  length  inversion"
set order [open $build_dir/scan/scan_order.txt w]
puts $order "# chain  position  register (position 0 is next to scan_in)"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set outward [expr {$chain == 0 ? -1 : 1}]
  set chain_registers [band_order [lindex $halves $chain] $band_height $outward]

  set previous_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  foreach inst $chain_registers {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous_net
    }
    puts $order "$chain $position [$inst getName]"
    incr position
  }

  # The scan output is tied low in the RTL: drop that driver and take the last QN.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied_net [$port getNet]
  $port disconnect
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_dead_driver [$iterm getInst]
    }
  }
  $port connect $previous_net

  set inversion [expr {$position % 2 ? "inverting" : "non-inverting"}]
  puts $record "$chain  scan_in\[$chain\]  scan_out\[$chain\]  $position  $inversion"
  puts "Scan chain $chain: $position registers, $inversion"
}
close $record
close $order

foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

write_stage $build_dir/scan $design_name

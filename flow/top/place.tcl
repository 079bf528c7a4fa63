source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_top_stage $build_dir/pdn/$design_name.odb
set_routing_layers -signal $signal_layers
set out $build_dir/place
file mkdir $out

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The top's scan flops are cut into four bands by height. Chain 16 runs west through the highest band and
# back east through the next, chain 17 likewise through the two lowest, so both start and end at the
# east end where their ports are.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil([llength $flops] / 4.0))}]
set chains [open $out/scan_chains.txt w]
foreach chain {16 17} upper {3 1} {
  set westward [lsort -integer -decreasing -index 1 \
    [lrange $flops [expr {$upper * $band_size}] [expr {($upper + 1) * $band_size - 1}]]]
  set eastward [lsort -integer -index 1 \
    [lrange $flops [expr {($upper - 1) * $band_size}] [expr {$upper * $band_size - 1}]]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  puts $chains "chain $chain"
  foreach entry [concat $westward $eastward] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$length"]
      $output connect $previous
    }
    puts $chains "  [$flop getName]"
    incr length
  }

  # The RTL ties the chain's output low. The buffer and tie cell behind the port go once nothing else
  # reads them.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set unread [$port getNet]
  $port disconnect
  $port connect $previous
  while {$unread ne "NULL"} {
    set driver NULL
    set loads [llength [$unread getBTerms]]
    foreach term [$unread getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set upstream NULL
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set upstream [$term getNet]
        }
      }
      puts "removed [[$cell getMaster] getName] [$cell getName] behind scan_out\[$chain\]"
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $unread
    set unread $upstream
  }
  puts $chains "length $length, [expr {$length % 2 ? "inverting" : "not inverting"}]"
  puts "scan chain $chain: $length flops"
}
close $chains

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_worst_slack -max
report_tns

# The core spans the tiles, so the spine's utilization is counted over its rows alone.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "spine cells %.1f um2 over %.1f um2 of rows, utilization %.1f %%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

write_stage $out $design_name

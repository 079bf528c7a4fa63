source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_top_stage $build_dir/floorplan/$design_name.odb

# SCAN FLOP SWAP
# Each flop is rebuilt under its own name as the scan twin, with SE on scan_en. SI stays open until the
# chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]Q)(N?)x} $master -> kind inverted]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_flop_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }
  if {$inverted ne "N"} {
    error "$name is a $master, whose output has no scan twin"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flops ${kind}N]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation {*}$location
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan flops: $swapped swapped, [llength $kept] kept plain"
foreach name [lsort $kept] {
  puts "  plain $name"
}

write_stage $build_dir/scan $design_name

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $tile_lef
read_db $build_dir/final/$design_name.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The database gives VDD and VSS pins only where the M9 straps end at the die edge. Every M9 strap is
# made a pin of its net, in this session alone, so that the chip's bumps or mesh can land anywhere on it.
set strap_layer M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no supply port $net_name"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    error "$net_name has no strap on $strap_layer"
  }
  puts "$net_name: $count straps on $strap_layer as pins"
}

# Each layer that the top uses, up to M9, is blocked over the whole outline, so the chip crosses the block
# nowhere and meets it at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The routed top with the views of one corner (SS, TT or FF): the cells, the typical SRAM view that the
# SDC derates, and the tile's own view of that corner. With HANDOFF_READ_DIR the top and the tile are read
# from that hand-off folder under their names there, and otherwise from the build.
proc read_top_views {corner} {
  global tech_lef cell_lefs sram_lef tile_lef sram_lib build_dir design_name
  set db $build_dir/final/$design_name.odb
  set block_lef $tile_lef
  set tile_lib $::env(TILE_VIEWS)/finkel_tile_[string tolower $corner].lib
  if {[info exists ::env(HANDOFF_READ_DIR)]} {
    set folder $::env(HANDOFF_READ_DIR)
    set db $folder/$::env(HANDOFF_READ_TOP).odb
    set block_lef $folder/$::env(HANDOFF_READ_TILE).lef
    set tile_lib $folder/$::env(HANDOFF_READ_TILE)_[string tolower $corner].lib
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $block_lef
  foreach lib [list {*}[corner_libs $corner] $sram_lib $tile_lib] {
    if {![file readable $lib]} {
      error "cannot read $lib"
    }
    read_liberty $lib
  }
  read_db $db
  set ::clock_tree_built 1
}

proc read_top_parasitics {} {
  global build_dir design_name
  set spef $build_dir/final/$design_name.spef
  if {[info exists ::env(HANDOFF_READ_DIR)]} {
    set spef $::env(HANDOFF_READ_DIR)/$::env(HANDOFF_READ_TOP).spef
  }
  set_propagated_clock [all_clocks]
  set_platform_rc
  read_spef $spef
}

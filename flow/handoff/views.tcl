# The routed top with the views of one corner (SS, TT or FF): the cells, the typical SRAM view that the
# SDC derates, and the tile's own view of that corner.
proc read_top_views {corner} {
  global tech_lef cell_lefs sram_lef tile_lef sram_lib build_dir design_name
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $tile_lef
  set tile_lib $::env(TILE_VIEWS)/finkel_tile_[string tolower $corner].lib
  foreach lib [list {*}[corner_libs $corner] $sram_lib $tile_lib] {
    if {![file readable $lib]} {
      error "cannot read $lib"
    }
    read_liberty $lib
  }
  read_db $build_dir/final/$design_name.odb
  set ::clock_tree_built 1
}

proc read_top_parasitics {} {
  global build_dir design_name
  set_propagated_clock [all_clocks]
  set_platform_rc
  read_spef $build_dir/final/$design_name.spef
}

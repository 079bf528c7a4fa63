# SPARE CELLS
# A cluster is laid out in short rows around its centre, and the detailed placer then legalizes it with the
# rest. Every input is tied low by the cluster's own tie cells, outputs stay open, and nothing of the cluster
# may be changed by repair. The flop's clock is tied as well, so that it is no sink of the tree. Names start
# with spare_ so that later scripts find them: spare_cCLUSTER_KIND_INDEX, and spare_cCLUSTER_tie_INDEX for
# the tie cells, which drive the nets spare_cCLUSTER_low_INDEX.
proc add_spare_cluster {cluster x y mix} {
  global spare_tie_master spare_inputs_per_tie spare_row_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]

  # CELLS
  set cells {}
  set input_count 0
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell master $master_name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_c${cluster}_${kind}_$index]
      lappend cells $inst
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          incr input_count
        }
      }
    }
  }

  # TIES
  set tie_master [$db findMaster $spare_tie_master]
  set tie_count [expr {int(ceil(double($input_count) / $spare_inputs_per_tie))}]
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_c${cluster}_tie_$index]
    set net [odb::dbNet_create $block spare_c${cluster}_low_$index]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    lappend tie_nets $net
    set cells [linsert $cells [expr {$index * [llength $cells] / $tie_count}] $tie]
  }
  set tied 0
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect [lindex $tie_nets [expr {$tied * $tie_count / $input_count}]]
        incr tied
      }
    }
  }

  # PLACES
  # Rows of at most spare_row_width, centred on the point, snapped to sites and rows.
  set row_limit [expr {round($spare_row_width * $dbu)}]
  set rows {}
  set row {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $row_limit} {
      lappend rows [list $width $row]
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $cell_width
  }
  lappend rows [list $width $row]
  set core [$block getCoreArea]
  set bottom [expr {round($y * $dbu) - [llength $rows] * $row_height / 2}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  foreach entry $rows {
    lassign $entry width row
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    foreach inst $row {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr left [[$inst getMaster] getWidth]
    }
    incr bottom $row_height
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "spare cluster %d at (%.1f, %.1f): %d cells, %d ties" $cluster $x $y \
    [expr {[llength $cells] - $tie_count}] $tie_count]
  return $cells
}

# After legalization the spares stay where they are for good.
proc fix_spares {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "spare cells: %d, %.2f um2" $count $area]
}

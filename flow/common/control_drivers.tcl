# CONTROL NET DRIVERS
# A buffer or inverter that drives a reset, scan_en or scan_mode net must hold it against the coupling of
# its neighbours, and the x2 to x4 cells that synthesis and repair leave there let a glitch past the
# receivers' noise margin on the longer runs. Each is sized to the x8 cell of its own function and threshold
# voltage, and kept from later resizing. Flops, clock gates, macros and ports keep their drivers.
set control_driver_drive 8

proc control_net_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach term [[lindex $tree $index] getITerms] {
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && $next ni $tree} {
          lappend tree $next
        }
      }
    }
  }
  return $tree
}

proc size_control_drivers {start_nets} {
  global control_driver_drive
  set block [ord::get_db_block]
  set sized 0
  set kept 0
  set nets {}
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "control drivers: no net $name"
    }
    lappend nets {*}[control_net_tree $net]
  }
  foreach net [lsort -unique $nets] {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fast vt]
          || $drive >= $control_driver_drive} {
        incr kept
        continue
      }
      set target ${function}x${control_driver_drive}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $target] eq "NULL"} {
        set target ${function}x${control_driver_drive}f_ASAP7_75t_$vt
      }
      # The scan_en tree is kept from the repairs, so its hold is lifted for the swap alone.
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] $target
      set_dont_touch [get_cells [$inst getName]]
      incr sized
    }
  }
  puts "control drivers: [llength [lsort -unique $nets]] nets, $sized drivers sized to x$control_driver_drive, $kept kept"
}

proc register_output_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [[$term getNet] getName]
      }
    }
  }
  if {![llength $nets]} {
    error "control drivers: no register matches $pattern"
  }
  return $nets
}

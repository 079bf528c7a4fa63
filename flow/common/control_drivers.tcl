# CONTROL NETS
# Clock tree nets, and the reset, scan_en and scan_mode nets with the buffers and inverters that they drive.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [lindex $tree $index] -filter "direction == input"] {
      set instance [$pin instance]
      set cell [expr {$instance eq "NULL" ? "" : [get_lib_cells -quiet -of_objects $instance]}]
      if {$cell in {"" NULL} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $output] {
          if {$next ni $tree} {
            lappend tree $next
          }
        }
      }
    }
  }
  return $tree
}

proc register_outputs {pattern} {
  set nets {}
  foreach cell [get_cells -quiet $pattern] {
    lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  if {![llength $nets]} {
    error "control nets: no register matches $pattern"
  }
  return $nets
}

proc port_net {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "control nets: no net $name"
  }
  return $net
}

# Pairs of kind and net name, clocks first
proc control_nets {level} {
  if {$level eq "tile"} {
    set starts [list reset [port_net rst_n] reset [register_outputs {tile_rst_n*}] scan_en [port_net scan_en]]
  } else {
    set starts [list reset [port_net rst_core_n] reset [port_net rst_axil_n] \
      reset [register_outputs {u_core_reset_sync.*}] reset [register_outputs {u_axi_reset_sync.*}] \
      scan_en [port_net scan_en] scan_mode [port_net scan_mode]]
  }
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {$source ne "NULL"} {
        lappend clock_nets {*}[get_nets -quiet [get_full_name $source]]
      }
    }
  }
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend clock_nets {*}[get_nets -quiet -of_objects $pin]
    }
  }
  set pairs {}
  foreach net [lsort -unique [lmap net $clock_nets {get_full_name $net}]] {
    lappend pairs clock $net
  }
  foreach {kind start} $starts {
    foreach net $start {
      foreach member [buffer_tree $net] {
        lappend pairs $kind [get_full_name $member]
      }
    }
  }
  return $pairs
}

# DRIVER SIZING
# Buffers and inverters that drive a reset, scan_en or scan_mode net and are weaker than x8 are replaced by
# the x8 cell of the same function and threshold voltage, so that they hold their net against coupled noise.
# Ports, flops, clock gates, macros and other logic keep their master and are listed as skipped. The clock
# nets keep their drivers, because the tree has been balanced on them and the phase buffers carry the scan
# phase clocks.
set control_driver_floor 8

proc control_driver_target {master} {
  global control_driver_floor
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function strength fast flavour]} {
    return ""
  }
  if {$strength >= $control_driver_floor} {
    return ""
  }
  return ${function}x${control_driver_floor}_$flavour
}

proc size_control_drivers {level {report_file ""}} {
  set block [ord::get_db_block]
  set rows {}
  set sized 0
  set seen {}
  foreach {kind name} [control_nets $level] {
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      lappend rows [list $kind $name port - - skipped]
      continue
    }
    set pin [lindex $drivers 0]
    set instance_name [get_full_name [$pin instance]]
    set instance [$block findInst $instance_name]
    set master [[$instance getMaster] getName]
    set target [control_driver_target $master]
    if {[[$instance getMaster] isBlock]} {
      set action "skipped (macro)"
    } elseif {$kind eq "clock"} {
      set action "skipped (clock tree)"
    } elseif {![regexp {^(BUF|INV)x} $master]} {
      set action "skipped (not a buffer)"
    } elseif {$target eq ""} {
      set action "kept"
    } elseif {[[ord::get_db] findMaster $target] eq "NULL"} {
      error "control drivers: no master $target for $instance_name"
    } else {
      # The scan enable tree is dont-touch against the repairs, and it stays so once sized.
      set locked [$instance isDoNotTouch]
      if {$locked} {
        unset_dont_touch [get_cells $instance_name]
      }
      replace_cell $instance_name $target
      if {$locked} {
        set_dont_touch [get_cells $instance_name]
      }
      set action sized
      incr sized
    }
    lappend rows [list $kind $name $instance_name $master [expr {$action eq "sized" ? $target : "-"}] $action]
  }

  set lines [list [format "%-9s %-44s %-40s %-22s %-22s %s" kind net driver master new action]]
  foreach row $rows {
    lappend lines [format "%-9s %-44s %-40s %-22s %-22s %s" {*}$row]
  }
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  foreach kind {clock reset scan_en scan_mode} {
    set group [lsearch -all -inline -index 0 $rows $kind]
    set count [llength [lsearch -all -index 5 $group sized]]
    puts "control drivers: $kind [llength $group] nets, $count drivers sized"
  }
  puts "control drivers: $sized drivers sized to x$::control_driver_floor"
  return $sized
}

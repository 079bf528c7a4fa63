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


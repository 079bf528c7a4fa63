source [file dirname [info script]]/../flow/common/platform.tcl
source [file dirname [info script]]/../flow/top/settings.tcl

set stage $::env(REPAIR_STAGE)
set strip [expr {[info exists ::env(REPAIR_STRIP)] && $::env(REPAIR_STRIP)}]
set ::clock_tree_built [expr {$stage ne "place"}]
set db_file [expr {[info exists ::env(REPAIR_DB)] ? $::env(REPAIR_DB) : "$build_dir/$stage/$design_name.odb"}]
open_top_stage $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR CELLS
# Kinds by name, as scripts/cell_counts.py counts them
set kinds {setup {^rebuffer} design {^(load_slew|max_length|wire[0-9])} hold {^hold}}

proc repair_kind {inst} {
  global kinds
  if {[$inst getSourceType] ne "TIMING"} {
    return ""
  }
  foreach {kind pattern} $kinds {
    if {[regexp $pattern [$inst getName]]} {
      return $kind
    }
  }
  return ""
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return NULL
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

proc term_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc cell_pin {inst direction} {
  foreach term [$inst getITerms] {
    if {[$term is${direction}Signal]} {
      return $term
    }
  }
}

set added {}
foreach inst [$block getInsts] {
  set kind [repair_kind $inst]
  if {$kind ne ""} {
    dict set added $inst $kind
  }
}

# ROOTS
# Each repair cell is traced up through other repair cells to the driver of the net as it was before repair.
proc root_of {inst} {
  global added roots_seen
  if {![info exists roots_seen($inst)]} {
    set net [[cell_pin $inst Input] getNet]
    set driver [net_driver $net]
    set roots_seen($inst) [list $net 1]
    if {![is_port $driver] && $driver ne "NULL" && [dict exists $added [$driver getInst]]} {
      lassign [root_of [$driver getInst]] root depth
      set roots_seen($inst) [list $root [expr {$depth + 1}]]
    }
  }
  return $roots_seen($inst)
}

set roots {}
dict for {inst kind} $added {
  lassign [root_of $inst] net depth
  dict update roots [term_name [net_driver $net]] entry {
    dict incr entry $kind
    if {![dict exists $entry depth] || [dict get $entry depth] < $depth} {
      dict set entry depth $depth
    }
  }
}
puts "[dict size $added] repair cells on [dict size $roots] nets"

# STRIP
# The loads behind each repair cell go back onto its input net. Clock buffers that the flow marks as
# untouchable hang on some of these nets, so the marks are cleared first, in this session only.
if {$strip} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  dict for {inst kind} $added {
    set input [[cell_pin $inst Input] getNet]
    set output [[cell_pin $inst Output] getNet]
    odb::dbInst_destroy $inst
    if {$output eq "NULL"} {
      continue
    }
    foreach term [$output getITerms] {
      $term disconnect
      $term connect $input
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $input
    }
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPAIR_OUT).limits
}

# LABELS
# A net is labelled by the registers, blocks and ports that its driver is reached from and that its loads
# reach, through logic.
proc instance_label {name} {
  foreach {pattern label} {
    u_spine.g_hop* hop  u_spine.g_lane* lane  u_spine.lane_* lane  u_spine.reg_* axi  u_spine.* region
    gen_bank*.u_load_channel* load  gen_bank*.u_bist* bist  u_core_regs* axi  u_axil_slave* axi
    u_*reset_sync* reset  spare_* spare
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return clock
}

proc pin_label {term} {
  if {[is_port $term]} {
    foreach {pattern label} {
      s_axis* lane_port  m_axis* lane_port  axil_* axi  scan_en scan_enable  scan_mode scan_enable
      scan_* scan  rst_* reset
    } {
      if {[string match $pattern [$term getName]]} {
        return $label
      }
    }
    return clock
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master getName] eq "finkel_tile"} {
    regsub {\[[0-9]+\]$} $pin {} pin
    switch -glob $pin {
      far_out {return tile_far_out}
      *_out {return tile_link_out}
      far_in {return tile_far_in}
      *_in {return tile_link_in}
      load_* {return tile_load}
      cfg_* {return tile_cfg}
      rst_n {return reset}
      scan_en {return scan_enable}
      scan_* {return scan}
      default {return clock}
    }
  }
  if {[$master isBlock]} {
    switch -glob $pin {
      rd_out* {return sram_read}
      clk {return clock}
      default {return sram_in}
    }
  }
  switch $pin {
    SI {return scan_link}
    SE {return scan_enable}
    CLK {return clock}
  }
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  return [instance_label [$inst getName]]
}

proc ends_path {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]}]
}

proc labels_to {net} {
  global to_seen
  if {![info exists to_seen($net)]} {
    set to_seen($net) {}
    set labels {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[ends_path $inst]} {
        lappend labels [pin_label $term]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend labels {*}[labels_to [$output getNet]]
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend labels [pin_label $port]
      }
    }
    set to_seen($net) [lsort -unique $labels]
  }
  return $to_seen($net)
}

proc labels_from {net} {
  global from_seen
  if {![info exists from_seen($net)]} {
    set from_seen($net) {}
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set labels none
    } elseif {[is_port $driver] || [ends_path [$driver getInst]]} {
      set labels [pin_label $driver]
    } else {
      set labels {}
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend labels {*}[labels_from [$term getNet]]
        }
      }
    }
    set from_seen($net) [lsort -unique $labels]
  }
  return $from_seen($net)
}

proc term_xy {term} {
  if {[is_port $term]} {
    set box [$term getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# NETS
set handle [open $::env(REPAIR_OUT) w]
puts $handle [join {root driver fanout scan_links scan_enables hpwl_um reach_um from to setup design hold depth
  slack_ps slew_ps} "\t"]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] in {POWER GROUND} || $driver eq "NULL"} {
    continue
  }
  set sinks {}
  set links 0
  set enables 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
      switch [[$term getMTerm] getName] {
        SI {incr links}
        SE {incr enables}
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend sinks $port
    }
  }
  if {![llength $sinks]} {
    continue
  }

  # Box and farthest load from the driver
  lassign [term_xy $driver] driver_x driver_y
  lassign [list $driver_x $driver_x $driver_y $driver_y 0] x_min x_max y_min y_max reach
  foreach term $sinks {
    lassign [term_xy $term] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }

  set key [term_name $driver]
  set entry [expr {[dict exists $roots $key] ? [dict get $roots $key] : {}}]
  set counts [lmap kind {setup design hold depth} {expr {[dict exists $entry $kind] ? [dict get $entry $kind] : 0}}]

  # Setup slack through the driver and the slowest edge at a load
  set slack ""
  set slew ""
  if {$strip} {
    set slack [get_property [expr {[is_port $driver] ? [get_ports $key] : [get_pins $key]}] slack_max]
    foreach term $sinks {
      if {![is_port $term]} {
        set value [get_property [get_pins [term_name $term]] slew_max]
        if {$value ne "" && ($slew eq "" || $value > $slew)} {
          set slew $value
        }
      }
    }
  }

  set master [expr {[is_port $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
  puts $handle [join [list $key $master [llength $sinks] $links $enables \
    [format %.1f [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]] \
    [format %.1f [expr {double($reach) / $dbu}]] [join [labels_from $net] ,] [join [labels_to $net] ,] \
    {*}$counts $slack $slew] "\t"]
}
close $handle
puts "wrote $::env(REPAIR_OUT)"

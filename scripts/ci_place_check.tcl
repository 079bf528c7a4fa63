set db_file $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set check_endpoints $::env(CHECK_ENDPOINTS)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# VIEWS
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

# CONSTRAINTS
# Warnings are caught from the SDC itself, because the timer only warns on a name that matches nothing.
with_output_to_variable sdc_log {
  read_sdc $sdc_file
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches nothing|does nothing} $line]} {
    fail "constraint: $line"
  }
}

# ENDPOINTS
# The flow SDC leaves the scan enable free with a false path, so its endpoints are only judged per mode.
# A register whose clock pin the mode holds constant by case analysis is stopped, and its data pin is no
# endpoint, so the scan phase counter in func is not counted.
proc setup_pins {option} {
  with_output_to_variable text {
    check_setup -verbose $option
  }
  puts -nonewline $text
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^Warning: There} $line] && $option ni {-no_clock -unconstrained_endpoints}} {
      fail "setup: $line"
    }
  }
  return $pins
}

if {$check_endpoints} {
  set stopped {}
  foreach pin [setup_pins -no_clock] {
    if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} {
      lappend stopped [file dirname $pin]
    } else {
      fail "register clock pin $pin has no clock"
    }
  }
  foreach pin [setup_pins -unconstrained_endpoints] {
    if {[file dirname $pin] ni $stopped} {
      fail "endpoint $pin is unconstrained"
    }
  }
  foreach option {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} {
    setup_pins $option
  }
  puts "stopped registers: [llength $stopped]"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid at ([expr {double([$box xMin]) / $dbu}],\
      [expr {double([$box yMin]) / $dbu}])"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
puts "macros: [llength $macros]"

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no wires"
  }
}
puts "supply pins: $supply_pins"

if {$failures} {
  puts "$failures placement check failures in $db_file with $sdc_file"
  exit 1
}
puts "placement checks passed: $db_file with $sdc_file"

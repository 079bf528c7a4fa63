# Usage: tclsh flatten_sdc.tcl MODE_SDC ARRIVALS CORNER OUT DESIGN REFERENCE
#
# The mode's SDC is evaluated here with each SDC command written out as it is called and object queries
# kept as queries. at_mean_arrival is resolved to a virtual clock whose latency is the measured mean
# (REFERENCE twin), or to the clock and the register that the sign-off SDC refers to (REFERENCE register).
lassign $argv mode_sdc arrivals_file corner out_file design reference
if {$reference ni {twin register}} {
  error "reference '$reference' is neither twin nor register"
}

# MODE FILE
# A mode file sets the mode and sources the top's SDC, and nothing else.
set handle [open $mode_sdc]
set mode_lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#.*)?$}]
close $handle
if {[llength $mode_lines] != 2 || ![regexp {^set sdc_mode (\w+)$} [lindex $mode_lines 0] -> mode]
    || ![string match {source *finkel_top.sdc\]} [lindex $mode_lines 1]]} {
  error "$mode_sdc is not of the form 'set sdc_mode MODE' and 'source ... finkel_top.sdc'"
}
set main_sdc [file join [file dirname $mode_sdc] finkel_top.sdc]

# MEAN ARRIVALS
# One line a clock: its name, its mean arrival, and the pin of its reference register or "none"
set handle [open $arrivals_file]
set arrival [dict create]
set reference_pin [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line clock value pin
  if {[llength $line] != 3 || ![string is double -strict $value]} {
    error "$arrivals_file: cannot read '$line'"
  }
  dict set arrival $clock $value
  if {$pin ne "none"} {
    dict set reference_pin $clock $pin
  }
}
close $handle
if {![dict size $arrival]} {
  error "$arrivals_file holds no clock"
}

# SECTION HEADINGS
# The nearest comment of the source in capitals is copied ahead of the first command below it.
set handle [open $main_sdc]
set source_lines [split [read $handle] "\n"]
close $handle
set headings [dict create]
set line_number 0
foreach line $source_lines {
  incr line_number
  if {[regexp {^\s*# ([A-Z0-9_ ,]+)$} $line -> heading]} {
    dict set headings $line_number $heading
  }
}
set written_line 0

set lines {}
proc emit {text} {
  global lines headings written_line main_sdc
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] eq [file tail $main_sdc]} {
      set at [dict get $frame line]
      set last ""
      dict for {number heading} $headings {
        if {$number > $written_line && $number < $at} {
          set last $heading
        }
      }
      if {$last ne ""} {
        lappend lines "" "# $last"
      }
      set written_line [expr {max($written_line, $at)}]
      if {[lindex [split $text] 0] in $::exceptions} {
        lappend lines {*}[reason $at]
      }
      break
    }
  }
  lappend lines $text
}

# REASONS
# The comment block nearest above an exception, below the section heading, is the exception's written
# reason and is copied ahead of it once.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                set_case_analysis set_disable_timing}
set reasons_written [dict create]

proc reason {at} {
  global source_lines headings reasons_written
  set block {}
  for {set number [expr {$at - 1}]} {$number > 0 && ![dict exists $headings $number]} {incr number -1} {
    set line [string trim [lindex $source_lines $number-1]]
    if {[string match "#*" $line]} {
      set block [linsert $block 0 $line]
    } elseif {[llength $block]} {
      break
    }
  }
  if {![llength $block] || [dict exists $reasons_written $number]} {
    return {}
  }
  dict set reasons_written $number 1
  return $block
}

# OBJECTS
# A query returns words of the form kind:name, which are written back as one query for each kind.
proc query {kind patterns} {
  lmap pattern $patterns {string cat $kind: $pattern}
}
proc get_ports {patterns} { query ports $patterns }
proc get_pins {patterns} { query pins $patterns }
proc get_clocks {patterns} { query clocks $patterns }
proc get_lib_cells {patterns} { query lib_cells $patterns }
proc all_inputs {} { return [list all:inputs] }
proc all_clocks {} { return [list all:clocks] }

proc flatten {value} {
  if {[llength $value] == 1 && [lindex $value 0] eq $value} {
    return [list $value]
  }
  concat {*}[lmap item $value {flatten $item}]
}

proc is_object {value} {
  set words [flatten $value]
  expr {[llength $words] > 0 && [llength [lsearch -all -not -regexp $words {^(ports|pins|clocks|lib_cells|all):}]] == 0}
}

proc object_text {value} {
  set kinds [dict create]
  foreach word [flatten $value] {
    regexp {^([a-z_]+):(.*)$} $word -> kind name
    dict lappend kinds $kind $name
  }
  set parts {}
  dict for {kind names} $kinds {
    if {$kind eq "all"} {
      foreach name $names {
        lappend parts "\[all_$name\]"
      }
    } else {
      set names [lsort -unique $names]
      lappend parts [expr {[llength $names] == 1 && ![string match {*\[*} $names]
        ? "\[get_$kind $names\]" : "\[get_$kind {[join $names]}\]"}]
    }
  }
  return [join $parts " "]
}

proc command_text {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[is_object $argument]} {
      lappend words [object_text $argument]
    } elseif {[llength $argument] > 1} {
      lappend words "{$argument}"
    } else {
      lappend words $argument
    }
  }
  return [join $words " "]
}

# SDC COMMANDS
foreach command {set_clock_groups set_clock_uncertainty set_false_path
                 set_case_analysis set_timing_derate set_driving_cell set_load set_max_delay set_min_delay
                 set_multicycle_path set_clock_latency set_disable_timing} {
  proc $command {args} "emit \[command_text $command \$args\]"
}

# CLOCKS
# With twins, each clock that port delays refer to gets a virtual twin with the same waveform, whose source
# latency is the mean clock arrival at the top's registers. Only a port's own clock is read by its definition.
set clock_waveforms [dict create]
set port_clocks [dict create]
set referenced [dict create]

proc option {arguments name {default ""}} {
  set at [lsearch -exact $arguments $name]
  expr {$at < 0 ? $default : [lindex $arguments $at+1]}
}

proc number {value} {
  regsub {\.0$} [format %.1f $value] ""
}

proc virtual_twin {name period waveform} {
  global referenced arrival
  if {[dict exists $referenced $name]} {
    set edges [join [lmap edge $waveform {number $edge}]]
    emit "create_clock -name ${name}_io -period [number $period] -waveform {$edges}"
    emit "set_clock_latency -source [number [dict get $arrival $name]] \[get_clocks ${name}_io\]"
  }
}

proc create_clock {args} {
  global clock_waveforms port_clocks
  emit [command_text create_clock $args]
  set name [option $args -name]
  set period [option $args -period]
  set waveform [option $args -waveform [list 0 [expr {$period / 2.0}]]]
  dict set clock_waveforms $name [list $period $waveform]
  foreach word [flatten [lindex $args end]] {
    dict set port_clocks $word $name
  }
  virtual_twin $name $period $waveform
}

proc create_generated_clock {args} {
  global clock_waveforms port_clocks
  emit [command_text create_generated_clock $args]
  set name [option $args -name]
  set source [flatten [option $args -source]]
  if {![dict exists $port_clocks $source]} {
    error "create_generated_clock $name: its source $source carries no clock of this file"
  }
  lassign [dict get $clock_waveforms [dict get $port_clocks $source]] master_period master_waveform
  set edges [option $args -edges]
  if {$edges eq "" || $master_waveform != [list 0 [expr {$master_period / 2.0}]]} {
    error "create_generated_clock $name: only -edges on a clock of even duty cycle can be followed"
  }
  set times [lmap edge $edges {expr {($edge - 1) * $master_period / 2.0}}]
  set period [expr {[lindex $times 2] - [lindex $times 0]}]
  dict set clock_waveforms $name [list $period [lrange $times 0 1]]
  virtual_twin $name $period [lrange $times 0 1]
}

# The sign-off command's procedure gives the clock and the register nearest the mean arrival. Here it
# gives the clock's virtual twin, or the clock and that register as the sign-off SDC names them. A clock
# that reaches no register of the top has none, and its budgets then count from the clock's own edge.
proc at_mean_arrival {clock} {
  global arrival reference reference_pin referenced
  if {![dict exists $arrival $clock]} {
    error "no mean arrival measured for $clock"
  }
  if {$reference eq "twin"} {
    dict set referenced $clock 1
    return [list -clock ${clock}_io]
  }
  if {![dict exists $reference_pin $clock]} {
    return [list -clock $clock]
  }
  list -clock $clock -reference_pin [get_pins [list [dict get $reference_pin $clock]]]
}

foreach command {set_input_delay set_output_delay} {
  proc $command {args} "emit \[command_text $command \$args\]"
}

# The sign-off command's SDC procedures are not read: at_mean_arrival is replaced above.
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    uplevel #0 [list tcl_source $path]
  }
}

# EVALUATION
# A first pass finds the clocks that port delays refer to, so that their twins are defined with them.
set sdc_mode $mode
source $main_sdc
set lines {}
set written_line 0
set reasons_written [dict create]
source $main_sdc

set header [list "# Generated by make handoff (flow/handoff/flatten_sdc.tcl) from constraints/finkel_top.$mode.sdc,\
  mode $mode,"]
if {$reference eq "twin"} {
  lappend header \
    "# corner $corner. The sign-off SDC refers port delays to the register nearest the mean clock arrival. Here" \
    "# each such clock has a virtual twin (CLOCK_io) whose source latency is the mean arrival at this corner," \
    "# and the port delays refer to the twin. Times in ps."
} else {
  lappend header \
    "# corner $corner. Port delays refer to the register that the sign-off SDC picks on the final top as nearest" \
    "# the mean clock arrival at this corner. A clock that reaches no register of the top has none, and its" \
    "# ports count from the clock's own edge. Times in ps."
}
lappend header "" "set sdc_version 2.1" "current_design $design"
set handle [open $out_file w]
puts $handle [join [concat $header $lines] "\n"]
close $handle

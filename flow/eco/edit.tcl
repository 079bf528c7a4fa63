set design_name $::env(ECO_DESIGN)
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# SPARE CELLS
# A spare is spare_cCLUSTER_KIND_INDEX and is free while its inputs sit on its cluster's tie nets and its
# output drives nothing. Spares free at the start may be wired by several lines of one list.
proc spare_cluster {inst} {
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    return ""
  }
  return $cluster
}

proc spare_kind {inst} {
  regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  return $kind
}

# A tie net is told by its driver, a tie cell of the same cluster, whatever the net is called.
proc on_tie_net {net cluster} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match spare_c${cluster}_tie_* [[$term getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc tie_net {cluster} {
  global block
  foreach term [[$block findInst spare_c${cluster}_tie_0] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
}

proc spare_free {inst} {
  set cluster [spare_cluster $inst]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && ![on_tie_net $net $cluster]} {
      return 0
    }
    if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# ODB
# Spares and their tie nets carry dont_touch, which refuses any change of connection, so it is lifted
# for the one change and put back.
proc move_term {term net} {
  set inst [$term getInst]
  set old [$term getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
    mark_touched $old
  }
  if {$net ne "NULL"} {
    $term connect $net
    mark_touched $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc mark_touched {net} {
  global touched
  dict set touched [$net getName] 1
}

proc create_edit_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  mark_touched $net
  return $net
}

# LOOKUPS
# Each refuses what the edit may not name, with the line that named it.
proc lookup_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    error "$name is a [string tolower [$net getSigType]] net"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match spare_c*_tie_* [[$term getInst] getName]]} {
      error "$name is a spare tie net"
    }
  }
  return $net
}

proc lookup_spare {name} {
  global block start_free
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[spare_cluster $inst] eq ""} {
    error "$name is not a spare cell"
  }
  if {![dict get $start_free $name]} {
    error "spare $name is in use already"
  }
  return $inst
}

proc lookup_free_spare {name kinds} {
  set inst [lookup_spare $name]
  if {![spare_free $inst]} {
    error "spare $name is in use already"
  }
  set kind [spare_kind $inst]
  set matched 0
  foreach pattern $kinds {
    if {[string match $pattern $kind]} {
      set matched 1
    }
  }
  if {!$matched} {
    error "$name is a $kind, not one of $kinds"
  }
  return $inst
}

proc lookup_term {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $term
}

proc split_pin {text} {
  set slash [string last / $text]
  if {$slash < 0} {
    error "$text is not INSTANCE/PIN"
  }
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc single_terms {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  return [list $input $output]
}

# The loads of a net are every signal input on it. A net that leaves through a port is refused, because
# moving the port would rename the port's net.
proc net_loads {net} {
  if {[llength [$net getBTerms]]} {
    error "[$net getName] reaches a port"
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {![llength $loads]} {
    error "[$net getName] has no loads"
  }
  return $loads
}

# EDITS
# Each spare output gets a net named after its pin, so that the patch reads from the netlist.
proc insert_chain {net spares} {
  set loads [net_loads $net]
  set source $net
  foreach inst $spares {
    lassign [single_terms $inst] input output
    move_term $input $source
    set source [create_edit_net [$inst getName]_[[$output getMTerm] getName]]
    move_term $output $source
  }
  foreach term $loads {
    move_term $term $source
  }
}

proc apply_edit {words} {
  global block
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    insert_pair {
      if {[llength $arguments] != 3} {
        error "insert_pair NET SPARE SPARE"
      }
      lassign $arguments net_name first second
      if {$first eq $second} {
        error "insert_pair names $first twice"
      }
      set net [lookup_net $net_name]
      set first [lookup_free_spare $first {inv* buf*}]
      set second [lookup_free_spare $second {inv* buf*}]
      if {[string range [spare_kind $first] 0 2] ne [string range [spare_kind $second] 0 2]} {
        error "insert_pair needs two inverters or two buffers"
      }
      insert_chain $net [list $first $second]
    }
    insert_buffer {
      if {[llength $arguments] != 2} {
        error "insert_buffer NET SPARE"
      }
      lassign $arguments net_name spare
      insert_chain [lookup_net $net_name] [list [lookup_free_spare $spare {buf*}]]
    }
    new_net {
      if {[llength $arguments] != 1} {
        error "new_net NET"
      }
      create_edit_net [lindex $arguments 0]
    }
    connect {
      if {[llength $arguments] != 2} {
        error "connect SPARE/PIN NET"
      }
      lassign [split_pin [lindex $arguments 0]] inst_name pin
      set inst [lookup_spare $inst_name]
      set term [lookup_term $inst $pin]
      set net [lookup_net [lindex $arguments 1]]
      if {[$term isInputSignal] && ![on_tie_net [$term getNet] [spare_cluster $inst]]} {
        error "[lindex $arguments 0] is connected already"
      }
      if {[$term isOutputSignal]} {
        if {[$term getNet] ne "NULL"} {
          error "[lindex $arguments 0] is connected already"
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            error "[$net getName] has a driver already, [$other getName]"
          }
        }
      }
      move_term $term $net
    }
    disconnect {
      if {[llength $arguments] != 1} {
        error "disconnect SPARE/PIN"
      }
      lassign [split_pin [lindex $arguments 0]] inst_name pin
      set inst [lookup_spare $inst_name]
      set term [lookup_term $inst $pin]
      if {[$term isInputSignal]} {
        move_term $term [tie_net [spare_cluster $inst]]
      } else {
        move_term $term NULL
      }
    }
    move {
      # A load of the design's own logic may only move onto a net that a spare drives.
      if {[llength $arguments] != 2} {
        error "move INSTANCE/PIN NET"
      }
      lassign [split_pin [lindex $arguments 0]] inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      if {[spare_cluster $inst] ne ""} {
        error "$inst_name is a spare, which connect wires"
      }
      set term [lookup_term $inst $pin]
      if {![$term isInputSignal]} {
        error "[lindex $arguments 0] is not an input"
      }
      set net [lookup_net [lindex $arguments 1]]
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [spare_cluster [$other getInst]] ne ""} {
          set driven 1
        }
      }
      if {!$driven} {
        error "[$net getName] is not driven by a spare"
      }
      move_term $term $net
    }
    default {
      error "unknown edit [lindex $words 0]"
    }
  }
}

# STATE AT THE START
set start_free [dict create]
foreach inst [$block getInsts] {
  if {[spare_cluster $inst] ne ""} {
    dict set start_free [$inst getName] [spare_free $inst]
  }
}
puts "spares free at the start: [llength [lsearch -all [dict values $start_free] 1]] of [dict size $start_free]"

# EDIT LIST
# One edit a line, words separated by blanks; # starts a comment.
set touched [dict create]
set edits_file $::env(ECO_EDITS)
set handle [open $edits_file]
set line_number 0
set edit_count 0
while {[gets $handle line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  if {[catch {apply_edit $words} message]} {
    close $handle
    error "$edits_file:$line_number: $message"
  }
  puts "$edits_file:$line_number: [join $words]"
  incr edit_count
}
close $handle
if {!$edit_count} {
  error "$edits_file holds no edit"
}

# RECORD
# The touched nets are what the route step reroutes, with their terms after the edits.
set out $eco_dir/edit
file mkdir $out
set handle [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
set handle [open $out/edits.rpt w]
puts $handle "$edit_count edits from $edits_file, [dict size $touched] nets touched"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  puts $handle "$name: [join [lsort [lmap term [$net getITerms] {$term getName}]]]"
}
close $handle
puts "$edit_count edits, [dict size $touched] nets touched"
write_db $out/$design_name.odb

set design_name $::env(ECO_DESIGN)
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/edit/$design_name.odb
set block [ord::get_db_block]
set out $eco_dir/route
file mkdir $out

# LAYERS
# As in the level's own route stage, since the settings are not kept in the database.
set signal_layers $::env(ECO_SIGNAL_LAYERS)
set clock_layers $::env(ECO_CLOCK_LAYERS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $eco_dir/edit/touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

# Cells stay where they are and fill is not redone, so that only metal changes. The router loads every
# sound wire of the design and may move some of them to make way.
proc reroute {names} {
  global block
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "touched net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc route_detail {} {
  global signal_layers out
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# INCREMENTAL ROUTE
reroute $touched
puts "rerouting [llength $touched] touched nets"

# The router can stop with DRT-1231 on a pin that it finds no way into, on a net that the edits did not
# touch. The wires of the nets that the message names are destroyed too, and the route runs once more.
if {[catch route_detail message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'",:()]+} $message] {
    if {[$block findNet $word] ne "NULL" && [lsearch -exact $blocked $word] < 0} {
      lappend blocked $word
    }
  }
  if {![llength $blocked]} {
    error "no net named in: $message"
  }
  puts "DRT-1231 on [join $blocked], routing those again"
  reroute $blocked
  route_detail
  set handle [open $out/access_nets.txt w]
  puts $handle [join $blocked \n]
  close $handle
}

# CHECKS
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_db $out/$design_name.odb
if {[llength $unrouted]} {
  error "touched nets left without wires: [join $unrouted]"
}
if {[file size $out/drc.rpt]} {
  error "router violations are left, see $out/drc.rpt"
}

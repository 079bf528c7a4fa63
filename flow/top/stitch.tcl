source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch.tcl

# Clock arrivals at the fast corner, where the chains' hold is decided
set ::clock_tree_built 1
open_top_stage $build_dir/tree/$design_name.odb {fast}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# SCAN CHAINS
set out $build_dir/stitch
file mkdir $out
restitch_chains {16 17} $out/scan_chains.txt $stitch_arrival_window

# PORT BUFFERS OF THE CHAINS
# A chain's new last flop also drives its own logic through QN, and the port joins that net. Each such
# port gets a buffer of its own beside its pin again, as placement gave it, so that no port meets logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach chain {16 17} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [stitch_driver [$port getNet]]
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]
      && [llength [stitch_net_loads [$port getNet]]] == 0} {
    continue
  }
  set pin_box [$port getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$port getName]] \
    -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]] \
    -buffer_name output_buffer -net_name output_buffer
  puts "output buffer on [$port getName] after the stitch"
}

write_stage $out $design_name

# Port groups of the readback, and their worst setup and hold slack in the session's design
set port_groups {
  s_axis_in   {from {s_axis_tvalid* s_axis_tdata*}}
  s_axis_out  {to {s_axis_tready*}}
  m_axis_out  {to {m_axis_tvalid* m_axis_tdata*}}
  m_axis_in   {from {m_axis_tready*}}
  axil_in     {from {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid
                     axil_araddr* axil_rready}}
  axil_out    {to {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata*
                   axil_rresp*}}
  clk_axi_en  {from {clk_axi_en}}
}

proc group_slack {direction patterns side} {
  set ends [find_timing_paths -$direction [get_ports $patterns] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line a group: name, setup slack, hold slack in ps, or "none" where no path is constrained
proc write_port_slacks {file_name} {
  global port_groups
  set out [open $file_name w]
  foreach {group selection} $port_groups {
    lassign $selection direction patterns
    set line $group
    foreach side {max min} {
      set slack [group_slack $direction $patterns $side]
      lappend line [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    puts $out $line
    puts "PORTS $line"
  }
  close $out
}

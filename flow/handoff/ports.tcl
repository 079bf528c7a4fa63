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

# Scan ports by the phase that shifts their chain, read in shift and capture only
set scan_port_groups {
  scan_in_ph0   {from {scan_in[0] scan_in[1] scan_in[8] scan_in[9] scan_in[16] scan_in[17]}}
  scan_in_ph1   {from {scan_in[2] scan_in[3] scan_in[10] scan_in[11]}}
  scan_in_ph2   {from {scan_in[4] scan_in[5] scan_in[12] scan_in[13]}}
  scan_in_ph3   {from {scan_in[6] scan_in[7] scan_in[14] scan_in[15]}}
  scan_out_ph0  {to {scan_out[0] scan_out[1] scan_out[8] scan_out[9] scan_out[16] scan_out[17]}}
  scan_out_ph1  {to {scan_out[2] scan_out[3] scan_out[10] scan_out[11]}}
  scan_out_ph2  {to {scan_out[4] scan_out[5] scan_out[12] scan_out[13]}}
  scan_out_ph3  {to {scan_out[6] scan_out[7] scan_out[14] scan_out[15]}}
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
proc write_port_slacks {file_name {groups ""}} {
  global port_groups
  if {$groups eq ""} {
    set groups $port_groups
  }
  set out [open $file_name w]
  foreach {group selection} $groups {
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

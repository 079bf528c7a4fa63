# FLAT DESIGN
# The top's netlist with the tile's netlist linked in, and each level's parasitics. The tile's SPEF is read
# once for every instance.
foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF CHECK_SEQ_LIB_DIR CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}
set corner $::env(CORNER)
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  error "CORNER must be slow or fast, not $corner"
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set code [dict get $corner_codes $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  set lib_dir $platform_dir/lib/NLDM
  foreach group [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                      OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }

  # Sequential cells from the copies whose clock gates pass edges under case analysis
  set seq_lib $::env(CHECK_SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  if {![file readable $seq_lib]} {
    error "CHECK_SEQ_LIB_DIR: cannot read $seq_lib"
  }
  read_liberty $seq_lib
}
# The SRAM has a typical view only, which serves both corners under the SDC's wider derate.
read_lef $platform_dir/lef/fakeram7_256x34.lef
read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib

# NETLISTS AND PARASITICS
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier finkel_top
puts "flat design: [llength [get_cells *]] cells"
read_spef $::env(CHECK_TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
  read_spef -path u_tile_$tile $::env(CHECK_TILE_SPEF)
}

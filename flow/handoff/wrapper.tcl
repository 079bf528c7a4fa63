source [file dirname [info script]]/ports.tcl

# The block as a cell: its Liberty model of one corner, and the cells that the SDC names as drivers
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
foreach file [list $model $::env(HANDOFF_WRAPPER) $::env(HANDOFF_WRAPPER_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_liberty $model
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_verilog $::env(HANDOFF_WRAPPER)
link_design finkel_wrapper
read_sdc $::env(HANDOFF_WRAPPER_SDC)
set_propagated_clock [all_clocks]

write_port_slacks $::env(HANDOFF_SLACKS)
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# PLATFORM
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
foreach library [glob $env(LIB_DIR)/asap7sc7p5t_*_RVT_SS_*.lib $env(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib] {
    read_liberty $library
}
read_liberty $env(LIB_DIR)/fakeram7_256x34.lib

# DESIGN
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $env(TOP)

# Wires are left out, so only cell delays and pin loads count.
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0

read_sdc $env(SDC)

# REPORTS
report_clock_properties
puts "check_setup:"
check_setup -verbose
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

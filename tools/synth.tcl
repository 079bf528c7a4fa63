lassign $argv level out_dir lib_dir context_depth
set top finkel_$level

# LIBRARIES
# Slow corner only. SLVT stays out until a path needs it, because at most 32% of the cells may be SLVT.
foreach vt {RVT LVT} {
    foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                       SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib
    }
}
if {$level eq "top"} {
    read_liberty $lib_dir/fakeram7_256x34.lib
}

# Registers map to DFFHQNx1 and its sizes only, whose scan twin SDFH replaces them after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# DESIGN RULES
set_thread_count 4
set_register_policy keep
set_keep_registers
if {$level eq "top"} {
    # Pins of the tile, which has no timing view yet, are never taken for clocks or resets by their names
    set_design_rules -same_polarity -plain_box_pins
    set_reset_inputs {rst_core_n rst_axil_n}
} else {
    set_design_rules -same_polarity
    set_reset_inputs rst_n
}

# SOURCES
# The context depth is the one parameter that differs between the designs built from these sources.
if {$context_depth ne ""} {
    read_rtl -define FINKEL_CONTEXT_DEPTH=$context_depth
}
if {$level eq "top"} {
    read_rtl -top $top -library_dir rtl -blackbox finkel_tile rtl/finkel_pkg.sv rtl/$top.sv
} else {
    read_rtl -top $top -library_dir rtl rtl/finkel_pkg.sv rtl/$top.sv
}
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# BUILD
synthesize

# REPORTS
file mkdir $out_dir
write_netlist $out_dir/$top.v

# Count, area and threshold-voltage share by cell
array set vt_cells {R 0 L 0 SL 0}
set registers 0
set total_area 0.0
set cells [get_cells *]
foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    dict incr count_by_master $master
    dict set area_by_master $master $area
    set total_area [expr {$total_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr vt_cells($vt)
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr registers
    }
}
set total_cells [llength $cells]

set cell_report [open $out_dir/$top.cells.txt w]
foreach master [lsort [dict keys $count_by_master]] {
    set count [dict get $count_by_master $master]
    puts $cell_report [format "%8d %12.3f  %s" $count [expr {$count * [dict get $area_by_master $master]}] $master]
}
close $cell_report

set area_report [open $out_dir/$top.area.txt w]
puts $area_report [format "%-12s %10d" cells $total_cells]
puts $area_report [format "%-12s %10d" registers $registers]
puts $area_report [format "%-12s %10.2f um2" area $total_area]
foreach vt {R L SL} {
    puts $area_report [format "%-12s %10d %6.1f%%" vt_$vt $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / max(1, $total_cells)}]]
}
close $area_report

report_design_area
report_results

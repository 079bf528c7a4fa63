source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set functional [expr {$sdc_mode in {flow func}}]
set test [expr {$sdc_mode in {flow shift capture}}]

# CLOCKS
set core_period 1017
set scan_period 10000
if {$functional} {
    create_clock -name clk_core -period $core_period [get_ports clk]
}
if {$test} {
    create_clock -name scan_ph -period $scan_period -add [get_ports clk]
}

# The top's clock mux drives clk with exactly one of the two clocks, as scan_mode selects.
if {$functional && $test} {
    set_clock_groups -physically_exclusive -group clk_core -group scan_ph
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# scan_en is static and changes only while the clocks are stopped. The flow leaves it free so that
# both shift and functional paths are repaired, and its settling time is reported by its own script.
switch $sdc_mode {
    flow {
        set_false_path -from [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
    }
    default {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS ON CLK_CORE
set data_inputs [get_ports {rst_n west_in* east_in* near_in* far_in* load_* cfg_*}]
if {$functional} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [list $data_inputs [get_ports scan_in*]]
    set_input_delay {*}$outside -add_delay -min 0 [list $data_inputs [get_ports scan_in*]]
    set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [all_outputs]
    set_output_delay {*}$outside -add_delay -min 0 [all_outputs]
}

# PORTS ON SCAN_PH
if {$test} {
    set outside [at_mean_arrival scan_ph]
    set_input_delay {*}$outside -add_delay -max [expr {0.5 * $scan_period}] $data_inputs
    set_input_delay {*}$outside -add_delay -max 4000 [get_ports scan_in*]
    set_input_delay {*}$outside -add_delay -min 0 [list $data_inputs [get_ports scan_in*]]
    set_output_delay {*}$outside -add_delay -max [expr {0.4 * $scan_period}] [all_outputs]
    set_output_delay {*}$outside -add_delay -min 0 [all_outputs]
}

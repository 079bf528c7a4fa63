source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set functional [expr {$sdc_mode in {flow func}}]
set test [expr {$sdc_mode in {flow shift capture}}]

# CLK_CORE AND CLK_AXI
set core_period 1017
if {$functional} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]

    # The AXI gate is enabled in every second core cycle, so its output is high for the first half of
    # one core cycle in two. Its phase against clk_core is the SoC's choice, and either phase gives
    # crossings exactly one core period.
    create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins u_axi_clock_gate.u_icg/GCLK]
}

# SCAN_CLK AND PHASES
set scan_period 10000
if {$test} {
    create_clock -name scan_clk -period [expr {$scan_period / 4}] [get_ports scan_clk]

    # Phase n is the Johnson counter's output that rises at scan_clk edge n+1 and falls two edges later.
    # Each phase buffer carries one generated clock, so the clock tree never starts at the counter itself.
    foreach phase {0 1 2 3} {
        set rise [expr {2 * $phase + 1}]
        create_generated_clock -name scan_ph$phase -source [get_ports scan_clk] \
            -edges [list $rise [expr {$rise + 4}] [expr {$rise + 8}]] [get_pins u_scan_phase.u_ph$phase/Y]
    }
}

# The clock muxes pass the functional clocks or the scan phases, never both, as scan_mode selects.
if {$functional && $test} {
    set_clock_groups -logically_exclusive -group {clk_core clk_axi} \
        -group {scan_clk scan_ph0 scan_ph1 scan_ph2 scan_ph3}
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE PINS
# scan_mode and scan_en are static and change only while the clocks are stopped. The flow leaves them
# free so that both shift and functional paths are repaired, and their settling time is reported by
# its own script.
switch $sdc_mode {
    flow {
        set_false_path -from [get_ports {scan_mode scan_en}]
    }
    func {
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# The clock that a mode does not use is held low, as the muxes and the cleared phase counter ignore it.
if {!$test} {
    set_case_analysis 0 [get_ports scan_clk]
}
if {!$functional} {
    set_case_analysis 0 [get_ports clk_core]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready* m_axis_tvalid* m_axis_tdata*}]
set_load 10 [get_ports {axil_* scan_out*}]

# STREAMS AND CLOCK ENABLE
set stream_inputs [get_ports {s_axis_tvalid* s_axis_tdata*}]
set stream_outputs [get_ports {m_axis_tvalid* m_axis_tdata*}]
if {$functional} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max 410 $stream_inputs
    set_input_delay {*}$outside -max 510 [get_ports m_axis_tready*]
    set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports clk_axi_en]
    set_input_delay {*}$outside -add_delay -min 0 [list $stream_inputs [get_ports {m_axis_tready* clk_axi_en}]]
    set_output_delay {*}$outside -max 410 [get_ports s_axis_tready*]
    set_output_delay {*}$outside -max 510 $stream_outputs
    set_output_delay {*}$outside -add_delay -min 0 [list $stream_outputs [get_ports s_axis_tready*]]
}

# AXI4-LITE
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
                            axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid
                             axil_rdata* axil_rresp*}]
if {$functional} {
    set outside [at_mean_arrival clk_axi]
    set_input_delay {*}$outside -max 1000 $axil_inputs
    set_input_delay {*}$outside -add_delay -min 0 $axil_inputs
    set_output_delay {*}$outside -max 1000 $axil_outputs
    set_output_delay {*}$outside -add_delay -min 0 $axil_outputs
}

# SCAN CHAINS
# Chain c belongs to tile c/2 and shifts on that tile's phase; chains 16 and 17 hold the top's flops on
# phase 0.
for {set chain 0} {$chain < 18} {incr chain} {
    set scan_in [get_ports "scan_in\[$chain\]"]
    set scan_out [get_ports "scan_out\[$chain\]"]
    if {$functional} {
        set outside [at_mean_arrival clk_core]

        # In func scan_in reaches only scan-data inputs, which scan_en = 0 deselects, so the port is held
        # like a static input and given 10% of the period. The tile views time scan_in against clk_core
        # whatever scan_en is, and the hold buffers that shift needs would not fit in half a period.
        set_input_delay {*}$outside -max [expr {0.1 * $core_period}] $scan_in
        set_input_delay {*}$outside -add_delay -min 0 $scan_in
        set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $scan_out
        set_output_delay {*}$outside -add_delay -min 0 $scan_out
    }
    if {$test} {
        set outside [at_mean_arrival scan_ph[expr {$chain < 16 ? ($chain / 2) % 4 : 0}]]
        set_input_delay {*}$outside -add_delay -max 4000 $scan_in
        set_input_delay {*}$outside -add_delay -min 0 $scan_in
        set_output_delay {*}$outside -add_delay -max 4000 $scan_out
        set_output_delay {*}$outside -add_delay -min 0 $scan_out
    }
}

# In func scan_out carries the last flop of each chain, a functional register, and the SoC must not sample
# it while scan_mode is low, so its setup from the functional clocks is false. The func output delays stay
# so that the ports remain clocked endpoints with a hold check, and their -max binds nothing.
if {$functional} {
    set_false_path -setup -from [get_clocks {clk_core clk_axi}] -to [get_ports scan_out*]
}

# FUNCTIONAL PORTS IN TEST MODES
# In shift and capture every top flop is on phase 0, so the functional ports are timed against it.
if {$test} {
    set outside [at_mean_arrival scan_ph0]
    set functional_inputs [list $stream_inputs $axil_inputs [get_ports {m_axis_tready* clk_axi_en}]]
    set functional_outputs [list $stream_outputs $axil_outputs [get_ports s_axis_tready*]]
    set_input_delay {*}$outside -add_delay -max 4000 $functional_inputs
    set_input_delay {*}$outside -add_delay -min 0 $functional_inputs
    set_output_delay {*}$outside -add_delay -max 4000 $functional_outputs
    set_output_delay {*}$outside -add_delay -min 0 $functional_outputs
}

# RESETS
# Both reset inputs are asynchronous and reach only the first flop of their synchronizers. The bound
# keeps every first stage within one core period of the pin, and hold has no meaning there.
if {$functional} {
    set_input_delay -clock clk_core 0 [get_ports rst_core_n]
    set_input_delay -clock clk_axi 0 [get_ports rst_axil_n]
}
if {$test} {
    set_input_delay -clock scan_ph0 -add_delay 0 [get_ports {rst_core_n rst_axil_n}]
}
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_axil_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n}]

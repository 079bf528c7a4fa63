Finkel-CGRA integration notes
=============================

``finkel_top`` is delivered as a hard block for the modem SoC, one instance
per carrier cluster. It runs from one core clock at 983.04 MHz, takes its
AXI clock phase from a strobe that the SoC's clock generator drives, and has
its own VDD and VSS bumps over the whole outline. Port behavior, registers
and reset effects are defined in the Finkel-CGRA interface specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - timed against
     - external delay
   * - core clock and AXI strobe
     - ``clk_core``, ``clk_axi_en``
     - ``clk_core``
     - 
   * - resets
     - ``rst_core_n``, ``rst_axil_n``
     - asynchronous
     - 
   * - input streams, lanes 0 to 3
     - ``s_axis_tvalid[3:0]``, ``s_axis_tready[3:0]``, ``s_axis_tdata[127:0]``
     - ``clk_core``
     - 410 ps
   * - output streams, lanes 0 to 3
     - ``m_axis_tvalid[3:0]``, ``m_axis_tready[3:0]``, ``m_axis_tdata[127:0]``
     - ``clk_core``
     - 510 ps
   * - control
     - ``axil_*`` (AXI4-Lite slave, 16-bit address, 32-bit data)
     - ``clk_axi``
     - 1,000 ps
   * - test
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[17:0]``,
       ``scan_out[17:0]``
     - phase of each chain
     - 4 ns

External delays apply to inputs and outputs alike, with a minimum of zero.
Inputs are modeled as driven by ``BUFx4_ASAP7_75t_R``. Outputs are loaded
with 5 fF on the stream ports and 10 fF on the AXI4-Lite and scan ports.

Clocks
------

``clk_core`` is 983.04 MHz (1.017 ns). It must run whenever either reset is
asserted, because every register resets synchronously.

The block's AXI clock is made inside it by a clock gate on ``clk_core``, and
``clk_axi_en`` sets its phase. The SoC's clock generator drives the strobe
from the same source as its own 491.52 MHz AXI clock, timed against
``clk_core`` like any other input. The block registers the strobe once, in a
flop with no reset, and that flop enables the gate on the next core edge.
For the block's ``clk_axi`` to rise together with the SoC's AXI clock at a
core edge E, the strobe must be sampled high at edge E-1:

.. list-table::
   :header-rows: 1

   * - core cycle
     - SoC AXI clock
     - ``clk_axi_en``
     - block ``clk_axi``
   * - E-2 to E-1
     - high
     - high
     - high
   * - E-1 to E
     - low
     - low
     - low
   * - E to E+1
     - high
     - high
     - high

The strobe is therefore a retimed copy of the SoC's AXI clock level. It must
keep toggling through both resets, because the AXI slave's reset is
synchronous to ``clk_axi``. The gate is forced open in test modes.

``scan_clk`` is the 400 MHz test clock. It is only used while ``scan_mode``
is high.

Resets
------

Both resets are active low and may be asserted and released at any time, in
any order. Each is synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 16 core cycles (16.3 ns)
   * - ``rst_axil_n``
     - 8 AXI cycles (16.3 ns)

While the core domain is in reset, the streams take and give no words, and the
AXI4-Lite slave accepts only accesses to ``ID`` and ``AXI_STATUS``. An AXI
reset alone leaves the array and its streams running. The context stores and
the SRAMs keep their contents through both resets, but hold unknown data after
power-up, so software must load every tile it uses before its region first
runs.

Test
----

The block has 18 scan chains, stepped by four phases of ``scan_clk``. Each
phase runs at 100 MHz, and phase ``p`` rises on ``scan_clk`` edges
``4n + p + 1`` counted from the last rise of ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - phase
     - chains
     - logic
   * - 0
     - 0, 1, 8, 9, 16, 17
     - tiles 0 and 4, the top
   * - 1
     - 2, 3, 10, 11
     - tiles 1 and 5
   * - 2
     - 4, 5, 12, 13
     - tiles 2 and 6
   * - 3
     - 6, 7, 14, 15
     - tiles 3 and 7

``scan_in[c]`` is sampled and ``scan_out[c]`` changes at the rising edge of
chain ``c``'s phase. The tester drives ``scan_in[c]`` within 4 ns after that
edge and holds it until the phase's next edge, and strobes ``scan_out[c]``
from 6 ns after the edge until the next one. A chain may invert between
``scan_in`` and ``scan_out``, because the kit's scan flop has only an
inverted output. The length and inversion of each chain are delivered with
the netlist.

``scan_mode`` and ``scan_en`` are static. No timing mode covers their
switching, so the tester follows this procedure:

1. Stop ``scan_clk`` low and ``clk_core`` high.
2. Set ``scan_mode`` and ``scan_en`` high, and wait the settle time.
3. Shift with ``scan_clk`` at 400 MHz, for a multiple of four edges.
4. To capture, stop ``scan_clk``, set ``scan_en`` low, wait the settle time,
   and give four ``scan_clk`` edges. The phases capture in order 0 to 3.
5. Stop ``scan_clk``, set ``scan_en`` high, wait the settle time and shift
   again.
6. To leave test, stop ``scan_clk`` and ``clk_core`` low, set both pins low,
   wait the settle time, start ``clk_core`` and apply ``rst_core_n``.

The settle time is 20 ns. A project script reports the worst arrival of the
``scan_en`` network against it, because no timing mode times that net.

The two stop levels matter. While ``scan_mode`` is low the phase counter is
held with phases 2 and 3 high, and each tile's clock mux is a plain gate, so
entering test with ``clk_core`` stopped low would give tiles 2, 3, 6 and 7 a
rising edge. Leaving test, the core reset clears what the switch may have
disturbed. The context stores then hold scan data and must be loaded again.

Power
-----

The static IR limit is 3% per rail at 1.25 times the power of each
workload, measured from the bumps. The block uses all of it, split as the
plan derives:

.. list-table::
   :header-rows: 1

   * - level
     - at 1x power
     - at 1.25x power
   * - tile
     - 0.4%
     - 0.5%
   * - top
     - 2.0%
     - 2.5%

The block's analysis takes an ideal supply at each bump. The SoC must hold
the bump voltage at the corner's supply (0.63 V at SS), so any drop in the
package and board falls in the SoC's own budget. VDD and VSS bumps alternate
at a 50 um pitch over the whole outline, and the block's top metal (M8 and
M9) carries power only.

Power is reported for two workloads. The functional peak has every PE starting
a MAC in every cycle and all four lanes streaming both ways, and the second is
full scan shift with random patterns. The eight SRAMs are taken at 1.5 mW each.
Measured figures are in the README's results table.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the eight tiles and SRAMs merged in
   * - LEF
     - the top's abstract: outline, pins and blockages
   * - Liberty
     - the top's timing model, one file per corner (SS 0.63 V 100 C, FF)
   * - netlist
     - the final netlist with scan, plus the chain lengths and inversions
   * - SPEF
     - parasitics of the top and the tile, one file per corner
   * - SDC
     - one file per mode: ``func``, ``shift``, ``capture``

All views are built by the Makefile from a clean checkout. The SDC files
name the clocks as the block does (``clk_core``, ``clk_axi``, ``scan_clk``,
``scan_ph0`` to ``scan_ph3``), and each holds ``scan_mode`` and ``scan_en``
at its mode's values by case analysis.

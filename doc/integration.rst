Finkel-CGRA integration notes
=============================

``finkel_top`` is delivered to the modem SoC as one hard block, one instance
per carrier cluster. It holds the eight tiles, the eight context SRAMs and
the spine logic. It runs from one core clock at 983.04 MHz (1.017 ns), takes
the phase of its AXI clock from a strobe that the SoC drives, and is fed by
VDD and VSS bumps over its whole outline. Port behavior, registers and reset
effects are defined in the Finkel-CGRA interface specification. These notes
add what the SoC needs to place, time, power and test the block.

A derivative at the planned context depth of 8 is built from the same
sources (``finkel_top_ctx8``). Its ports, pin order, clocks, modes and
budgets are the base's, its die is 361.152 x 178.2 um with 21 bumps, and its
register map differs only in the identification register's depth and in
the fields whose width follows the depth (interface specification). Both
designs are delivered with their own views under their own names, and an
SoC can hold either of them or both (see Hand-off views). The figures in
these notes are the base design's unless a row names the derivative.

Every figure below names the run that made it. ``release_1_2`` is the
``make signoff`` run of release 1.2 from a clean checkout in the table of
runs. Counts marked as taken from its build were read from that run's
layout files.

Outline and pins
----------------

The outline is a rectangle of 402.624 x 178.200 um (71,748 um2) with its
origin at the lower-left corner. Tiles 0 to 3 sit in the north row and
tiles 4 to 7, mirrored, in the south row. The spine runs east to west between
them, from y = 59.94 um to 118.26 um, and every signal pin lies on the west
or east edge inside that band. The north and south edges carry no signal
pin. The pins are on the horizontal layers M4 and M6:

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - M4
     - M6
     - pins
   * - west
     - lanes 0 and 1 (``s_axis_*`` and ``m_axis_*`` bits of lanes 0 and 1),
       ``axil_*``, ``clk_core``, ``clk_axi_en``, ``rst_core_n``,
       ``rst_axil_n``, ``scan_in`` and ``scan_out`` bits 0 to 3 and 8 to 11
     - 159
     - 111
     - 270
   * - east
     - lanes 2 and 3, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
       and ``scan_out`` bits 4 to 7 and 12 to 17
     - 94
     - 65
     - 159

The counts are taken from the top's final DEF of ``release_1_2``, and the
exact positions are in the abstract LEF. The scan ports of each tile column
enter on the side nearer that column.

The block uses every routing layer over its whole outline. The tiles route
signals on M1 to M5 and bring their supply on M6 and M7, the top routes
signals on M2 to M7, and M8 and M9 hold the top's supply mesh from edge to
edge. The SoC must route nothing across the block on M1 to M9. It connects
only to the signal pins above and to the bumps. The DEF also shows VDD and
VSS as pins where the M8 and M9 straps meet the die edge, but the supply is
meant to enter at the bumps.

Bumps
~~~~~

The mesh is built for one bump pattern. Bumps sit at a 50 um pitch in an
array centred on the outline, and VDD and VSS alternate in both directions
like a checkerboard. The M8 and M9 straps (1.6 um wide, a VDD and a VSS
strap every 10 um) are placed from the bump positions, so that each 16 um
pad covers two M9 straps of its own net. The top's IR analysis feeds the grid
at every pad on M9, at the pad's centre line and at both of its edges.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 8 columns by 3 rows, 24 bumps (12 VDD, 12 VSS)
   * - pitch, pad
     - 50 um, 16 um square
   * - bump centres
     - x = 26.312 + 50 i um (i = 0 to 7), y = 39.100 + 50 j um (j = 0 to 2)
   * - net
     - VDD where i + j is even, so the lower-left bump is VDD

The positions follow from the die and the layout's bump settings, and they
give the 72 feed points per net (six per bump) that the top's IR check of
``release_1_2`` read. IR figures hold only for this pattern.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - ``func``
     - ``shift`` and ``capture``
   * - AXI strobe
     - ``clk_axi_en``
     - ``clk_core``, 0 to 508 ps
     - phase 0, 0 to 4 ns
   * - input streams
     - ``s_axis_tvalid[3:0]``, ``s_axis_tdata[127:0]`` in,
       ``s_axis_tready[3:0]`` out
     - ``clk_core``, 0 to 410 ps
     - phase 0, 0 to 4 ns
   * - output streams
     - ``m_axis_tvalid[3:0]``, ``m_axis_tdata[127:0]`` out,
       ``m_axis_tready[3:0]`` in
     - ``clk_core``, 0 to 510 ps
     - phase 0, 0 to 4 ns
   * - control
     - ``axil_*`` (AXI4-Lite slave, 16-bit address, 32-bit data)
     - ``clk_axi``, 0 to 1,000 ps
     - phase 0, 0 to 4 ns
   * - scan data
     - ``scan_in[17:0]`` in, ``scan_out[17:0]`` out
     - ``clk_core``, 0 to 102 ps in, ``scan_out`` not to be sampled
     - the chain's phase, 0 to 4 ns
   * - resets
     - ``rst_core_n``, ``rst_axil_n``
     - asynchronous
     - asynchronous
   * - test control
     - ``scan_mode``, ``scan_en``
     - static
     - static

The delays apply to inputs and outputs alike. They count from the block's
mean clock arrival at its own port registers, which is the insertion delay
given under Clocks, and not from the clock pin. An input with 0 to 410 ps may
change from that arrival until 410 ps after it. An output with 510 ps is
valid at the pin from 510 ps before the next arrival until that arrival. A
phase that clocks no register of the top (phases 1 to 3) has no such
arrival, and its scan ports count from the phase's own edge at the output of
its phase buffer (Hand-off views).

In ``func`` the scan inputs reach only scan-data pins that ``scan_en`` = 0
deselects, so the SoC should hold them static. ``scan_out`` then shows the last
flop of each chain, a functional register, and the SoC must not sample it
while ``scan_mode`` is low (interface specification, Scan chains). The block's
SDC therefore sets a false path for setup from ``clk_core`` and ``clk_axi`` to
``scan_out`` and keeps its hold check. The reset inputs reach only
the first flop of their synchronizers, within one core period of the pin.
Inputs are modeled as driven by ``BUFx4_ASAP7_75t_R``. Outputs are loaded
with 5 fF on the stream ports and 10 fF on the AXI4-Lite and scan ports.

Clocks
------

``clk_core`` is 983.04 MHz (1.017 ns). It must run whenever either reset is
asserted, because every register resets synchronously.

The block makes its own ``clk_axi`` with a clock gate on ``clk_core``, so
that the AXI clock sits on the core tree and is balanced with it. The SoC's
clock generator drives ``clk_axi_en`` from the same source as its own
491.52 MHz AXI clock. The strobe is timed against ``clk_core`` like any other
input, so it may change from 0 to 508 ps (half a period) after the block's
core clock arrival. The block registers it once, in a flop with no reset,
and that flop enables the gate at the next core edge. For the block's
``clk_axi`` to rise together with the SoC's AXI clock at a core edge E, the
strobe must be sampled high at edge E-1:

.. list-table::
   :header-rows: 1

   * - core cycle
     - SoC AXI clock
     - ``clk_axi_en``
     - block ``clk_axi``
   * - E-2 to E-1
     - high
     - high
     - high for the first half
   * - E-1 to E
     - low
     - low
     - low
   * - E to E+1
     - high
     - high
     - high for the first half

The strobe is therefore a retimed copy of the SoC's AXI clock level, high in
every second core cycle. The block's ``clk_axi`` rises with the SoC's AXI
clock and is high for a quarter of its 2.034 ns period. The strobe must keep
toggling through both resets, because the AXI slave's reset is synchronous
to ``clk_axi``. The gate is forced open while ``scan_mode`` is high.

``scan_clk`` is the 400 MHz (2.5 ns) test clock and is used only while
``scan_mode`` is high. A two-flop Johnson counter on it makes the four shift
phases ``scan_ph0`` to ``scan_ph3``, each of 10 ns, 2.5 ns apart. The counter
is held at ``00`` while ``scan_mode`` is low, which holds phases 0 and 1 low
and phases 2 and 3 high. Phase ``p`` rises on the rising ``scan_clk`` edges
``4n + p + 1`` counted from the rise of ``scan_mode``, so phase 0 rises on
the first edge, and each phase stays high for two ``scan_clk`` periods.

Insertion delays
~~~~~~~~~~~~~~~~

The mean clock arrival at the top's port registers, from the edge at the
clock pin, in ps. The SoC times the ports against these arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - registers
     - SS
     - TT
     - FF
     - run
   * - ``clk_core``
     - ``func``
     - port registers on ``clk_core``
     - 432
     - 326
     - 267
     - ``release_1_2``
   * - ``clk_axi``
     - ``func``
     - AXI4-Lite port registers
     - 445
     - 333
     - 270
     - ``release_1_2``
   * - ``scan_clk``
     - ``shift``, ``capture``
     - the phase counter
     - 63
     - 49
     - 40
     - ``release_1_2``
   * - ``scan_ph0``
     - ``shift``, ``capture``
     - port registers on phase 0, from the ``scan_clk`` edge
     - 684
     - 495
     - 390
     - ``release_1_2``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The figures are those of the top's sign-off, which reads each tile as its
Liberty view.

Resets
------

Both resets are active low, may be asserted and released at any time and in
any order, and are each synchronized by two flops in their own domain. What
each one clears and keeps, and how accesses behave across it, is set out in
the Finkel-CGRA interface specification (section Clocks and resets). In
short:

.. list-table::
   :header-rows: 1

   * - reset
     - alone
     - minimum low time
     - first access after it ends
   * - ``rst_core_n``
     - Clears the core domain. The streams take and give no word, an
       accepted core-domain access ends with ``SLVERR``, and the context
       stores, the SRAMs and the AXI domain are kept.
     - 16 core cycles (16.3 ns)
     - Served normally. Meanwhile ``ID`` and ``AXI_STATUS`` are served, and
       core-domain accesses wait while ``AXI_STATUS`` bit 0 reads 1.
   * - ``rst_axil_n``
     - Clears the AXI slave and its side of the crossing. The array, loads
       and BIST keep running.
     - 8 AXI cycles (16.3 ns), with ``clk_axi_en`` toggling
     - Served normally. A core-domain access waits until the core side has
       answered the access that was in flight, whose answer is discarded.

The context stores and the SRAMs keep their contents through both resets but
hold unknown data after power-up, so software must load every tile it uses
before its region first runs.

Test
----

The block has three modes, set by ``scan_mode`` and ``scan_en``: ``func``
(0, 0), ``shift`` (1, 1) and ``capture`` (1, 0). In both test modes tile
``t`` is clocked by phase ``t % 4`` through its clock mux in the spine, and
the top's own flops, the AXI slave included, by phase 0.

Scan chains
~~~~~~~~~~~

There are 18 chains. Tile ``t`` holds chains ``2t`` and ``2t+1``, and chains
16 and 17 hold the top's flops. Every flop is on a chain except the reset
synchronizers, the ``clk_axi_en`` register and the phase counter. ASAP7's
scan flop (SDFH) has only an inverted output, so each flop inverts the data
that it passes on, and a chain inverts from ``scan_in`` to ``scan_out`` when
its length is odd.

.. list-table::
   :header-rows: 1

   * - chains
     - logic
     - phase
     - length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 8, 9
     - tiles 0 and 4
     - 0
     - 1,639 each
     - inverted
   * - 2, 3, 10, 11
     - tiles 1 and 5
     - 1
     - 1,639 each
     - inverted
   * - 4, 5, 12, 13
     - tiles 2 and 6
     - 2
     - 1,639 each
     - inverted
   * - 6, 7, 14, 15
     - tiles 3 and 7
     - 3
     - 1,639 each
     - inverted
   * - 16
     - top
     - 0
     - 2,697
     - inverted
   * - 17
     - top
     - 0
     - 2,700
     - not inverted

The lengths come from the chain files of ``release_1_2``, 31,621 flops in
all. The scan flush simulation of that run shifted a pattern through all 18
chains of the final netlists with no wrong bit. The chains are stitched
again once the clock tree stands, so that most links join two flops of one
clock leaf, and the order is written to ``finkel_tile.scan_chains.txt`` and
``finkel_top.scan_chains.txt`` in the hand-off, from ``scan_in`` to
``scan_out``. The tile's file gives chains 0 and 1, which tile ``t`` holds
as chains ``2t`` and ``2t+1``. Every flop drives the next one's ``SI`` from
its ``QN``, through hold buffers at most, and some are the x2 to x4 sizes of
the scan flop.

``scan_in[c]`` is sampled and ``scan_out[c]`` changes at the rising edge of
chain ``c``'s phase. The tester drives ``scan_in[c]`` within 4 ns after that
edge and holds it until the phase's next edge, and strobes ``scan_out[c]``
from 6 ns after the edge until the next one. For chains on phase 0 the edge
is the phase's arrival at the top's registers (see Insertion delays). Every
chain moves one bit per four ``scan_clk`` cycles, so a full load of the
longest chain (17) takes 10,800 cycles, 27.0 us at 400 MHz, and the shorter
chains' patterns are padded at the front.

Entering and leaving test
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` and ``scan_en`` are static. No timing mode covers their
switching, so they change only while ``scan_clk`` and ``clk_core`` are
stopped, and each change is followed by a settle time of 20 ns before the
next clock edge. The tester follows this sequence:

1. Stop ``scan_clk`` low and ``clk_core`` high.
2. Set ``scan_mode`` and ``scan_en`` high, and wait the settle time.
3. Shift with ``scan_clk`` at up to 400 MHz, for a multiple of four edges,
   so that the counter is back at ``00``.
4. To capture, stop ``scan_clk``, set ``scan_en`` low, wait the settle time,
   and give exactly four ``scan_clk`` edges.
5. Stop ``scan_clk``, set ``scan_en`` high, wait the settle time and shift
   again, which unloads the captured data.
6. To leave test, stop ``scan_clk`` and ``clk_core`` low, set both pins
   low, wait the settle time, start ``clk_core`` with ``clk_axi_en``
   toggling, and apply both resets. After the resets, write every SRAM
   image again over AXI4-Lite, then load every tile.

The project's ``scan_en`` check times that network on its own from the pin,
at SS with the late derates. In ``release_1_2`` it reported a worst
arrival of 2.093 ns over 32,014 ``SE`` pins, against the 20 ns settle time.
At the top ``scan_en`` is a two-level tree of buffers.
The same check times ``scan_mode`` to every pin that it reaches, through the
clock muxes to the register clock pins behind them. On the netlists of
``release_1_2`` its worst arrival is 1.016 ns over 31,637 pins.

The stop levels keep the clock muxes from making rising edges. While
``scan_mode`` is low the phase counter holds phases 2 and 3 high, and each
tile's clock mux is a plain gate. Entering test with ``clk_core`` stopped
low would give tiles 2, 3, 6 and 7 a rising edge, so their first unload
would not hold the functional state. Leaving test, both resets clear what
the switch may have disturbed. Both are needed, because the AXI slave's
flops are on chains 16 and 17 and the core reset keeps the AXI domain. The
context stores then hold scan data. A capture can also have written any SRAM
bank, and such a word may carry correct parity, so a load would pass it
without an error. This is why step 6 writes every image again before the
tiles are loaded.

Capture order
~~~~~~~~~~~~~

The four capture edges fire the phases in order 0 to 3, one ``scan_clk``
edge apart. The pattern generator must model this order:

.. list-table::
   :header-rows: 1

   * - capture edge
     - phase
     - captures
   * - 1
     - 0
     - the top (chains 16 and 17), tiles 0 and 4, from the loaded state
   * - 2
     - 1
     - tiles 1 and 5, from the top's outputs after edge 1
   * - 3
     - 2
     - tiles 2 and 6, likewise
   * - 4
     - 3
     - tiles 3 and 7, likewise

Every link between tiles passes a spine hop register, so a tile on phases 1
to 3 captures from hop, lane and control registers that edge 1 has already
updated, while the top captures those tiles' outputs from the loaded state.
The SRAMs are disabled only while ``scan_en`` is high. In ``capture`` they
run on phase 0 with the address, data and enables that the scanned-in state
gives them, so a capture can write them. The pattern generator must model
the macro or treat its read data as unknown.

Memory BIST
~~~~~~~~~~~

Each bank has a March C- engine over all 256 words and 34 bits. It runs in
``func`` on the core clock and is started and read over AXI4-Lite, with the
registers of the Finkel-CGRA interface specification (section AXI4-Lite
register map):

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use
   * - ``0x0400 + 16 b``
     - ``BIST_CMD[b]``
     - any write with ``wstrb`` = ``4'hF`` starts BIST on bank ``b``
   * - ``0x0404 + 16 b``
     - ``BIST_STATUS[b]``
     - bit 0 busy, bit 1 done, bit 2 fail, bit 3 refused, bits 15:8 first
       failing address

Software writes ``BIST_CMD[b]`` and reads ``BIST_STATUS[b]`` until done is
set. The bank passed if fail is clear, and otherwise bits 15:8 give the first
failing address. A start is refused while the bank's load runs, an AXI
access to the bank is in progress, or its BIST runs, and then only the
refused flag is set, which any read of the status clears. Done and
fail are sticky until the next start that is taken. The eight banks can be
started one after another and run together. While a bank's BIST runs, its
loads are refused and AXI accesses to its SRAM window end with ``SLVERR``.
BIST leaves the bank all zeros, so images must be written again afterward.

Power
-----

Power is reported at TT for two workloads, each with the activity of a
simulation of the final netlist. The functional workload has every PE
starting a MAC in every cycle and all four lanes streaming both ways (the
bench's ``workload`` run), read over its 1,000-cycle steady-state window.
The shift workload is full scan shift with random patterns, read over a
1 us window of shift alone (the bench's ``scan_shift`` run).

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - power (mW)
     - static IR drop
     - run
   * - tile
     - functional
     - 5.920
     - 0.211%
     - ``release_1_2``
   * - tile
     - shift
     - 2.044
     - 0.062%
     - ``release_1_2``
   * - block (top with tiles and SRAMs)
     - functional
     - 95.33
     - 1.603%
     - ``release_1_2``
   * - block (top with tiles and SRAMs)
     - shift
     - 66.20
     - 0.755%
     - ``release_1_2``

The IR drops are static, on the worse rail, as a share of 0.70 V. The limit
is 3% per rail at 1.25 times each workload's power, split as 0.4% for the
tile and 2.0% for the top at 1x, and the two levels' drops add to 1.814%
(functional) and 0.817% (shift) against 2.4%. The top's worst drops sit at
the SRAMs in the spine.

The eight SRAMs account for an estimated 34.2 mW of the functional figure
and 15.2 mW of the shift figure, counted as their Liberty power plus 1.5 mW
each. The block's shift figure counts each tile with its functional peak
(5.920 mW) rather than its shift power (2.044 mW), so it is an upper bound,
by about 31 mW. The plan's power section breaks both workloads down by
group.

The block's analysis takes an ideal supply at each bump, so any drop in the
package and the SoC's own grid lies outside these figures.

Spare cells and decap
---------------------

Both levels carry spare cells for metal-only fixes. Every spare is named
``spare_cN_KIND_M`` (cluster ``N``, kind, index), and its cluster's tie cells
``spare_cN_tie_M`` drive the nets ``spare_cN_low_M``. Every spare input, the
flops' clocks included, is tied low, outputs are left open, and the cells are
fixed in place and marked dont_touch. The spare flops are on no scan chain
and no clock tree. An ECO connects a spare by moving its pins from the tie net
to the nets of the fix and rerouting those nets alone
(``runs/eco_proof.rst``). The kit has no two-input multiplexer, so AO22
stands in for one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - each tile
     - spine
   * - inv1
     - INVx1_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - inv4
     - INVx4_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - buf2
     - BUFx2_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - buf4
     - BUFx4_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - nand2
     - NAND2xp5_ASAP7_75t_R
     - 3
     - 18
     - 39
   * - nor2
     - NOR2xp33_ASAP7_75t_R
     - 3
     - 18
     - 39
   * - and2
     - AND2x2_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - or2
     - OR2x2_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - aoi21
     - AOI21xp5_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - oai21
     - OAI21xp5_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - xor2
     - XOR2xp5_ASAP7_75t_R
     - 1
     - 6
     - 13
   * - xnor2
     - XNOR2xp5_ASAP7_75t_R
     - 1
     - 6
     - 13
   * - ao22
     - AO22x1_ASAP7_75t_R
     - 2
     - 12
     - 26
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 5 (tile), 4 (top)
     - 30
     - 52
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 5
     - 30
     - 65
   * - total
     - 
     - 
     - 216
     - 455

Each tile holds 25.0 um2 of spares (0.9% of its cell area) in six clusters,
and the spine 49.5 um2 (1.1%) in thirteen, so the block holds 2,183 spare
cells in all. The clusters' extents in each level's own coordinates, in um,
are as follows (``release_1_2``, read from its layout files):

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - x
     - y
   * - tile
     - 0
     - 14.0 to 19.8
     - 13.2 to 15.7
   * - tile
     - 1
     - 45.8 to 49.9
     - 13.5 to 15.1
   * - tile
     - 2
     - 76.0 to 80.7
     - 13.5 to 15.4
   * - tile
     - 3
     - 14.4 to 18.7
     - 40.5 to 42.1
   * - tile
     - 4
     - 45.2 to 50.2
     - 40.8 to 42.7
   * - tile
     - 5
     - 75.5 to 81.0
     - 40.2 to 42.1
   * - top
     - 0
     - 16.1 to 20.9
     - 88.6 to 89.6
   * - top
     - 1
     - 47.0 to 51.1
     - 62.6 to 64.0
   * - top
     - 2
     - 77.4 to 81.5
     - 88.0 to 89.6
   * - top
     - 3
     - 107.9 to 111.9
     - 88.0 to 89.6
   * - top
     - 4
     - 138.3 to 142.6
     - 62.6 to 64.0
   * - top
     - 5
     - 168.8 to 173.4
     - 88.0 to 90.5
   * - top
     - 6
     - 199.7 to 203.6
     - 87.8 to 89.6
   * - top
     - 7
     - 229.9 to 233.8
     - 87.8 to 89.6
   * - top
     - 8
     - 260.1 to 264.5
     - 62.6 to 64.0
   * - top
     - 9
     - 290.8 to 294.2
     - 88.0 to 89.9
   * - top
     - 10
     - 321.3 to 325.1
     - 88.0 to 89.6
   * - top
     - 11
     - 351.1 to 355.9
     - 62.6 to 64.3
   * - top
     - 12
     - 381.9 to 385.9
     - 88.0 to 89.6

Every point of the tile's core lies within 18.6 um of a cluster, and
neighbouring clusters in the spine are at most 40.1 um apart, centre to
centre (``make spare-clusters``). The four spine clusters at 47, 138, 260
and 351 um sit in the rows below an SRAM pair, outside its halo. ``doc/images/finkel_tile_spares.png`` and
``doc/images/finkel_top_spares.png`` mark them.

The whitespace of both levels is filled with the kit's decap cells before
detailed routing, and plain fillers close the gaps of under four sites. The
decap cells have no Liberty view and no device model here, so their
capacitance is not known, and no timing, power or IR figure counts it.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - decap area (um2)
     - filler cells
     - filler area (um2)
     - run
   * - tile
     - 10,836
     - 2,188.5
     - 8,005
     - 165.1
     - ``release_1_2``
   * - top (spine)
     - 50,047
     - 13,518.7
     - 15,081
     - 311.7
     - ``release_1_2``

Hand-off views
--------------

Each design's views are written from its final databases into its own
folder, and ``MANIFEST.txt`` there names each file, the step that wrote it
and the commit of the sources. Every name that a view gives to a level
carries the design's own name:

.. list-table::
   :header-rows: 1

   * - design
     - make target
     - folder
     - top
     - tile
     - Liberty libraries
   * - base, context depth 12
     - ``make handoff``
     - ``build/handoff``
     - ``finkel_top``
     - ``finkel_tile``
     - ``finkel_top_ss`` and so on, ``finkel_tile_ss`` and so on
   * - derivative, context depth 8
     - ``make ctx8-handoff``
     - ``build/ctx8/handoff``
     - ``finkel_top_ctx8``
     - ``finkel_tile_ctx8``
     - ``finkel_top_ctx8_ss`` and so on, ``finkel_tile_ctx8_ss`` and so on

Both folders hold the same set of views, named after the design's top and
tile (``finkel_top_ctx8.gds``, ``finkel_top_ctx8.func.ss.sdc`` and so on):

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed top merged with the cells' and the tiles' layouts. The
       SRAM ``fakeram7_256x34`` has no layout in the kit and is an empty
       cell, a black box to be filled with the macro's own layout.
   * - LEF
     - the top's abstract. M1 to M9 are blocked over the whole outline, the
       signal pins are on M4 and M6, and VDD and VSS are pins on every M9
       strap.
   * - Liberty
     - timing models of the top in ``func`` at SS, TT and FF, one corner a
       file
   * - netlists
     - the final netlists of the top and the tile, with scan flops, taps and
       fillers
   * - SPEF
     - parasitics of the top and the tile. ASAP7 has one set of RC rules,
       so one file per level serves every corner.
   * - SDC
     - one file per mode and corner (``func``, ``shift``, ``capture`` at
       SS, TT, FF), self-contained
   * - tile views, databases
     - the tile's LEF, Liberty and GDS, and both levels' final databases
   * - scan chains
     - each level's chains, flop by flop from ``scan_in``, with each
       chain's length and inversion
   * - manifest
     - the list of the delivered files

The derivative's layouts name their levels ``finkel_top`` and
``finkel_tile``, as the RTL does, so its views are renamed as they are
written. The renaming covers the LEF macro, the Liberty library and cell,
the GDS cells, the Verilog module and the masters of the top's eight tile
instances, the DEF and SPEF design and masters, and the SDC's
``current_design``. Instance, port, pin and net names are those of the
base. The vias that the GDS writers made are cells of their own, and they
take their level's name as a prefix (``finkel_top_ctx8_VIA_VIA12``,
``finkel_tile_ctx8_VIA_VIA12``). The kit's cells keep the kit's names and
layouts. The derivative's databases cannot be renamed in place, so they are
read again from its renamed DEF. The top's gave the same port slacks at SS
as the layout's own database.

Holding one or both designs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SoC that holds one design reads that design's folder alone. An SoC that
holds both reads both folders into one library. Apart from the kit's cells
and the SRAM's empty cell ``fakeram7_256x34``, which are equal in both, no
cell, macro, library or module name occurs in both designs, so the two GDS
files stream into one library and the two pairs of netlists into one
netlist without renaming. Each instance of a block is then timed with its
own design's models, or with its own netlist, SPEF and SDC.
``make handoff-merge-check`` reads both folders in this way and fails on a
shared name other than these, on a cell whose definitions differ, on a
module defined twice, and on a master that resolves to nothing.

The base's top GDS holds a second copy of the kit's cells and of the tile's
vias under names that the GDS merge made (``AND2x2_ASAP7_75t_L$1``,
``VIA_VIA12$1``), because the tile's layout brought its own copies. They
are equal to the kit's cells and occur only in the base, so they do not
clash. A tool that knows standard cells by their names sees them as other
cells, however, so an SoC flow that swaps or abstracts standard cells by
name should map them to the kit's names first. The derivative's views hold
no such copies.

The Liberty models represent ``func`` only. Test-mode timing at the SoC
level must use the netlists with the SPEF and the test modes' SDC. Their
setup and hold arcs include the block's derate, while their clock-to-output
arcs are nominal, so the SoC's session must apply the cell derate of 0.95
and 1.05 to the block. ``clk_axi`` is generated inside the block from
``clk_core`` by the clock gate that ``clk_axi_en`` enables, and the models
relate the AXI4-Lite ports to ``clk_core``. In the SoC's SDC, ``clk_axi`` is
defined on the ``clk_core`` port with ``-add``, and paths between the two
clocks at that pin are cut. Paths through the SRAMs inside the models rest
on the macro's typical view.

The port delays in each SDC file are the budgets under Port timing. What they
count from depends on the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - clock, ports
     - reference of the port delays
   * - ``func``
     - ``clk_core``, ``clk_axi``, every budgeted port
     - a virtual twin (``clk_core_io``, ``clk_axi_io``) whose source latency
       is the mean clock arrival at the block's registers at that corner
   * - ``shift``, ``capture``
     - ``scan_ph0``: the functional ports and chains 0, 1, 8, 9, 16 and 17
     - the clock pin of the register that the block's SDC picks as nearest
       the mean phase-0 arrival at the block's registers at that corner
   * - ``shift``, ``capture``
     - ``scan_ph1`` to ``scan_ph3``: chains 2 to 7 and 10 to 15
     - the phase's own edge, where its generated clock is defined
       (``u_scan_phase.u_ph1/Y`` and so on), which includes the ``scan_clk``
       insertion up to that pin

The functional models hide the reference register, so ``func`` keeps the
twins. The block's own sign-off takes the derated arrival of the reference
register instead, so the ``func`` files read inputs up to 31 ps better and
outputs up to 31 ps worse than sign-off at SS. Test-mode timing runs on the
netlist, which holds the register, so the ``shift`` and ``capture`` files name
it and give the block's own timing. The reference registers of phase 0 are
these (release 1.4's run, ``make handoff`` and ``make ctx8-handoff``):

.. list-table::
   :header-rows: 1

   * - design
     - SS
     - TT
     - FF
   * - base
     - ``gen_bank[3].u_bist.fail_addr[0]$_SDFFE_PP0P_/CLK``
     - ``gen_bank[2].u_bist.fail_addr[1]$_SDFFE_PP0P_/CLK``
     - ``gen_bank[2].u_bist.fail_addr[1]$_SDFFE_PP0P_/CLK``
   * - derivative
     - ``u_spine.g_hop[3].hop_near[23]$_SDFFE_PP0P_/CLK``
     - ``gen_bank[0].u_load_channel.cycles[7]$_SDFFE_PP0P_/CLK``
     - ``gen_bank[0].u_load_channel.cycles[7]$_SDFFE_PP0P_/CLK``

The register can change with every layout. Each file names its own, and the
shift and capture files of one corner name the same one. ``make
handoff-check`` reads the ``func`` views back in a second timer and fails if
a port group's slack differs from the block's own timing by more than 10 ps.
It reads the ``shift`` and ``capture`` files on the hand-off database, SPEF
and tile views at SS and FF and holds every port group, the scan ports of
each phase included, to the same 10 ps against the block's timing with its
own SDC (run record Hand-off views read back). The derivative's SDC files
hold its own mean arrivals, which at SS are 410.1 ps for ``clk_core`` and
413.3 ps for ``clk_axi`` in ``func``, against 409.6 ps and 422.8 ps in the
base (release 1.4's run).

Not checked
-----------

- The SRAM has a typical timing view only, with one read time for every
  corner, which the SDC derates by 10% on each side. Paths through it are
  estimates at every corner, and so are its power (Liberty plus 1.5 mW) and
  the IR drops around it.
- The SRAM has no layout in the GDS. The DRC and the connectivity check take
  it as its LEF pins.
- The DRC of each level reads a sample of its windows, 148 of 738 at the top
  and 36 of 60 in the tile. Markers in rules that the kit's stock blocks
  break as well are not judged.
- ASAP7 has no LVS deck and no antenna rules. The metal and vias of the GDS
  were traced to the cells' pins, and no device was extracted.
- Equivalence was checked with ``scan_mode`` and ``scan_en`` at 0, and the
  scan outputs were not compared. The chains are checked by the scan flush
  simulation.
- No test patterns were generated and no fault coverage was measured.
- The merge check compares GDS cells, Verilog modules and masters, LEF
  macros and Liberty libraries and cells. The DEF, SPEF and database
  names of the two designs are renamed alike but not merged.
- The flat timing check runs in OpenROAD and reads copies of the kit's
  sequential libraries whose clock gates pass edges under case analysis.
- Power comes from activity without cell delays, so glitch power is left
  out.
- The top's shift figures count each tile at its functional peak, because
  the sign-off command takes a block's power only from the block's passing
  main run, so they are an upper bound.
- Only static IR drop was analyzed.
- The testbench runs BIST only on good memories. The project's BIST check
  plants a single stuck bit and compares the failing bank and first failing
  address that the block reports, so other fault kinds are not simulated.

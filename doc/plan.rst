Finkel-CGRA plan
================

Finkel-CGRA is the coarse-grained reconfigurable array on the sample path of
the modem SoC, which carries one array per carrier cluster. It is built in
ASAP7 as two levels. The tile ``finkel_tile`` is a hardened partition with a
2x2 group of processing elements (PEs). The top ``finkel_top`` places eight
tiles in two rows of four around a central spine, and the spine holds the
eight context SRAMs and all top logic. The core runs at 983.04 MHz (1.017 ns),
eight times the 122.88 MHz sample rate. Every target is met at SS (0.63 V,
100 C) with 5% OCV, and hold is also met at FF.

What is seen at the ports and registers is defined in the Finkel-CGRA
interface specification. The delivered context depth is ``CONTEXT_DEPTH`` =
12, fixed at the first synthesis.

Design
------

Array and PE
~~~~~~~~~~~~

The 32 PEs form a grid of 4 rows by 8 columns. Tile ``t`` is instance
``u_tile_<t>`` at tile row ``t / 4`` and tile column ``t % 4``, with row 0 on
the north side. Each PE contains:

- a context store of ``CONTEXT_DEPTH`` 32-bit words in flops, with one clock
  gate per word that opens only when the load port writes that word
- a 16-bit ALU, an eight-entry 16-bit register file and four 16-bit input
  registers, one per neighbor link
- a 16x16 signed multiplier with a 40-bit accumulator
- a switchbox that drives each of the four out-links from a six-way mux
  (``alu_q``, ``mac_q`` and the four input registers), followed by an
  isolation gate

The PE pipeline begins with a context fetch into ``instr``, so every mux
select and op code comes from a register. The MAC is split into operand
select, partial products reduced to carry-save form, and the final add with
accumulate. The accumulate loop closes in one cycle, so a MAC can start in
every cycle. ``MADD`` adds an operand to the product instead of the
accumulator, and a systolic filter therefore runs at an initiation interval
(II) of 1 with every PE starting a MAC in every cycle. The MAC result leaves
the PE in Q15 through ``mac_q`` with rounding and saturation.

Tile
~~~~

The four PEs of a tile share one context pointer. Link inputs go straight
into the PE input registers. The load port and the region controls
(``cfg_run``, ``cfg_restart``, ``cfg_ii``, ``cfg_iso``) are registered at the
tile edge. The sides are named in the tile's own frame, with ``near`` facing
the spine. North-row tiles are placed unrotated (R0) and south-row tiles
mirrored about the x axis (MX), so one pin order serves both rows.

A tile that is in no region has every side isolated and its clocks held off.
While ``rst_n`` is low the tile opens all its clock gates, so a stopped tile
is still cleared by a core reset.

Spine
~~~~~

Every link between tiles passes exactly one spine hop register, so a hop
between tiles takes two cycles. The east-west links run along the spine
between neighboring columns, and the north-south links cross it within a
column. Each hop register steps and stalls with the region of the tile it
feeds. The west links of tiles 0 and 4 and the east links of tiles 3 and 7
face the array edge and are tied off.

The region table holds eight rectangles of tiles, each with an origin, a
size, an II and run controls. From it the spine drives the four region
controls of every tile and keeps a copy of each region's context pointer,
which gives the slot used by the stream lanes.

Stream lanes
~~~~~~~~~~~~

Four AXI4-Stream lanes run in each direction, one 32-bit word (16-bit I and
Q) per lane per cycle. Input lane ``k`` feeds the ``far_in`` links of tiles
``k`` and ``k+4``, and output lane ``k`` takes the ``far_out`` of one of
them. Each lane has an 8-word FIFO at each port, which covers the stall round
trip so a region keeps one word per cycle. Pop and push masks of
``CONTEXT_DEPTH`` bits select the slots at which a lane moves a word, and a
drop field sets how many pushes after a restart are discarded while a
kernel's pipeline fills. Lanes 0 and 1 enter at the west end of the spine and
lanes 2 and 3 at the east end.

Load engine
~~~~~~~~~~~

Bank ``b`` is one ``fakeram7_256x34`` behind the wrapper ``finkel_ctx_sram``
and serves tile ``b`` alone. Each bank has one load channel, which reads a
tile image of ``4 x CONTEXT_DEPTH`` words and sends one word per cycle to its
tile. In the cycle in which the SRAM read data arrives, the channel checks
both parity bits and, for an ``LDC`` word, adds twice the region origin to
the routing offsets ``pos_row`` and ``pos_col``. The tiles of a region load in
parallel. The wrapper holds chip enable low while ``scan_en`` is high.

The kit's simulation model of the macro ORs each write into the old word. We
keep our own model with plain writes and the kit's ports and read timing, and
name it as the macro's model for the testbench, sign-off and our netlist
simulations.

Memory BIST
~~~~~~~~~~~

Each bank has a March C- engine over all 256 words and 34 bits, started and
read back over AXI4-Lite. While it runs, loads of the bank are refused and
AXI accesses to the bank's SRAM window end with ``SLVERR``.

AXI4-Lite
~~~~~~~~~

The slave sits in the AXI domain and reaches the region table, the lane
table, the load and BIST controls and the SRAMs across a synchronous 2:1
crossing into the core domain. Only ``ID`` and ``AXI_STATUS`` live in the AXI
domain, so they stay readable during a core reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk_core``
     - port ``clk_core``
     - 1.017 ns
     - ``func``
   * - ``clk_axi``
     - clock gate on the top's clock, enabled by the registered ``clk_axi_en``
     - 2.034 ns
     - ``func``
   * - ``scan_clk``
     - port ``scan_clk`` (test pin)
     - 2.5 ns
     - ``shift``, ``capture``
   * - ``scan_ph0`` to ``scan_ph3``
     - two-flop Johnson counter on ``scan_clk``
     - 10 ns, 2.5 ns apart
     - ``shift``, ``capture``

The modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0), ``shift`` (1, 1) and
``capture`` (1, 0). The flow SDC leaves both pins free, and sign-off sets
them by case analysis. At the tile level the SDC defines ``clk_core`` and
``scan_ph`` on the tile's ``clk`` pin.

Each tile's ``clk`` comes from a clock mux in the spine, next to that tile's
pins, which selects ``clk_core`` or the tile's shift phase by
``scan_mode``. Tile ``t`` shifts on phase ``t % 4``. The two tiles of a
column therefore share a phase, and shift current is spread over four
phases of two tiles each. The top shifts on phase 0 through its own mux,
which sits ahead of the AXI clock gate. Clock gates other than the AXI gate
take ``scan_en`` on their test enable.

At the top, ``clk_core`` itself reaches only these nine muxes, spread along
the spine, so its tree is a few long wires with little pin load, and most
of their capacitance couples to the signal wires that cross them. No wire of
that tree runs more than 60 um between two of its cells, which keeps the
glitch on it under its receivers' noise margin at FF
(``runs/clock_tree_noise.rst``).

AXI clock gate and strobe
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_axi`` is made by a clock gate rather than a divider flop, so it sits on
the core tree and is balanced with it. Its phase must match the SoC's own
491.52 MHz AXI clock, and only the SoC knows that phase. The SoC's clock
generator therefore drives ``clk_axi_en`` as a strobe timed against
``clk_core``. The block registers it once, in a flop with no reset, and the
flop enables the gate. The AXI clock keeps the SoC's phase after any reset
and runs through a core reset. The gate is forced open while ``scan_mode`` is
high. The strobe's exact timing for the SoC is given in the integration
notes.

Scan phases
~~~~~~~~~~~

The four phases come from a two-flop Johnson counter on ``scan_clk``. It is
cleared while ``scan_mode`` is low, so the first ``scan_clk`` edge after
``scan_mode`` rises is a rising edge of phase 0, and phases 1, 2 and 3 follow
on the next three edges. The tester thus knows which phase strobes every
``scan_in`` and ``scan_out`` bit, and the order of the capture edges.
``scan_mode`` and ``scan_en`` are static and change only while the clocks are
stopped. No mode times the ``scan_en`` and ``scan_mode`` nets, so a project
script reports the worst arrival of each against the settle time given in
the integration notes.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are each synchronized by two flops in their
own domain. Every other register resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. The only asynchronous clear is that of the
Johnson counter, which is cleared by ``scan_mode`` low because no
``scan_clk`` edge can be relied on then. The core reset reaches the tiles as
``rst_n``. It clears the PE state and the spine's tables but keeps the
context stores and the SRAM contents. An AXI reset alone leaves the array,
the SRAMs and the region table running.

Scan chains
-----------

Every flop is on a chain except the reset synchronizers, the ``clk_axi_en``
register and the Johnson counter. There are 18 chains. Tile ``t`` holds
chains ``2t`` and ``2t+1``, and chains 16 and 17 hold the top's flops. No
chain leaves its phase, so no chain path runs from an earlier phase into a
later one. The chains are stitched by location after a first global
placement, so that the placement sees them, and stitched again once the
clock tree stands.

The second stitch keeps each chain's flops, ports and length and takes the
order from the tree. The flops of one leaf buffer follow each other, so
that most links see no skew. Leaves follow from the latest clock arrival to
the earliest, and among the leaves within 5 ps of the latest one left, the
nearest one that arrives no later than the leaf just left goes next. A link
between two leaves then runs from a later clock to an earlier one, and its
skew helps hold. A link from a flop's QN straight to the next SI has no
logic, so its hold slack at FF is the flop's clock-to-QN less the SI hold
time, the 10 ps uncertainty and the skew. For the x1 scan flop that is
about 19.5 ps at no skew, under the top's 20 ps hold margin. Between setup
and hold repair, the launching flop of a direct link (to an SI or a D pin)
still short of the margin becomes an SDFHx2, whose clock-to-QN is about
5 ps longer at FF, wherever its setup slack at SS keeps 20 ps over the
setup margin. No later repair may resize it. Hold buffers repair what is
left.

ASAP7's scan flop (SDFH) has only an inverted output, so a chain can invert
between ``scan_in`` and ``scan_out``. Each chain's length and inversion are
written out with its netlist, and the flush simulation allows for both.

In ``capture`` the phases fire in order 0 to 3, so a tile on phase 1 to 3
captures a spine hop register that phase 0 has already updated. The pattern
generator must model this order.

Partitions
----------

The tile ``finkel_tile`` is hardened once and placed eight times
(``u_tile_0`` to ``u_tile_7``). It contains the four PEs, their common
context pointer, the tile-edge registers and two scan chains. The top
``finkel_top`` contains the tiles, the eight SRAMs and the spine logic: hop
registers, region and lane tables, stream FIFOs, load channels, BIST engines,
the AXI4-Lite slave, the clock muxes and AXI clock gate, the reset
synchronizers and the Johnson counter. Both levels are signed off on their
own, and a project script checks timing flat across both.

Floorplan
---------

Tile. The tile is a rectangle of about 1.6:1 at 54% utilization, and both
figures are fixed at RTL freeze. The PE quadrants follow the link
directions, with the near PEs on the spine edge. All signal pins sit on the
long edge that faces the spine, in a bit order that both levels share. The
pins of each side's links are placed in front of the PE that uses them. The
far PEs' links cross the tile, so their out-link muxes are placed at the
PE's spine side. Tile signals route on M1 to M5, and the pins are on M3 and
M5.

Top. The die is a rectangle. Four tiles sit above the spine and four below
it, and the channels between tiles are at most 10 um wide. The SRAMs stand
upright in the spine, two per column (banks ``k`` and ``k+4``), with their
M4 pins toward the load channel of their own tile. Top signals route up to
M7, and M8 and M9 carry power only.

Spare cells. Both levels carry clusters of spare cells, so that a logic bug
found after tapeout can be mended in metal alone. Each cluster holds the
gates that such fixes usually need (inverters and buffers in two drives,
NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, AO22 in place of the
two-input multiplexer that the kit lacks, and four or five scan flops),
with tie cells of its own. The tile has six clusters on a 3 x 2 grid, which
leaves every point of the core within 21 um of one. The top has thirteen
along the middle of the spine, 31 um apart, and the four that fall on an
SRAM pair sit in the rows below it, outside the halo, so that neighbours are
at most 37 um apart. Spares are about 1% of each level's cell area. They are
placed after global placement, legalized with the rest and then fixed, and
their inputs and clocks are tied low, so that they join no scan chain and no
clock tree. The integration notes list them.

Power
-----

======  ======================================================
layer   use
======  ======================================================
M1      standard-cell rails
M2, M5  straps inside the tile
M6, M7  straps over the tile, which are the tile's supply pins
M8, M9  mesh at the top
======  ======================================================

Both levels fill their whitespace with the kit's decap cells before
detailed routing, widest first, and plain fillers close only the gaps of
under four sites where no decap fits. Decap therefore lies beside every clock
buffer, MAC array and SRAM edge that has room next to it. The kit's decap
cells have no Liberty view and no device model here, so their capacitance is
not known and no analysis counts it. They are counted as fill, outside the
utilization.

VDD and VSS bumps alternate at a 50 um pitch over the whole die. The top's IR
analysis feeds the grid at the bumps on M9, and each bump is modeled as its
pad footprint on the M9 straps rather than as a point.

Static IR drop is analyzed for two workloads, each at its own power:

- functional peak, with every tile running a filter kernel that starts a MAC
  in every cycle (the bench's ``workload`` run)
- full scan shift with random patterns through every chain (the bench's
  ``scan_shift`` run)

Each is a variant of the level's sign-off configuration. The functional
workload reads activity over the bench's steady-state window alone, the
1,000 cycles in which it also measures 32 MACs per cycle, because the rest
of the run writes and loads images while the tiles' clocks are gated.

The release run (``runs/release_1_2.rst``) broke the power of both levels
down by group (``make power-breakdown``). All figures are at TT, from
simulated activity on every pin:

==============================  ==========  ==========  ==========  ==========
group                           tile,       tile,       top,        top,
                                workload    shift       workload    shift
==============================  ==========  ==========  ==========  ==========
registers                       2.819       1.036       8.307       1.801
clock network                   1.281       0.317       3.138       0.336
combinational logic             1.520       0.558       1.223       0.820
repair, hold and port buffers   0.300       0.133       1.090       0.701
spare cells and ties            0.000       0.000       0.000       0.000
SRAMs (8, est.)                                         34.212      15.182
tiles (8)                                               47.360      47.360
total, mW                       5.920       2.044       95.33       66.20
==============================  ==========  ==========  ==========  ==========

- Each SRAM counts the kit's Liberty power, which charges a full access on
  every clock edge (2.777 mW at the core clock, 0.398 mW at the shift
  clock), plus the specified 1.5 mW. The SRAM share is an estimate, and a
  pessimistic one.
- The top counts each tile with the power of the tile's passing main run,
  which is the functional peak, in both workloads. The top's shift figures
  are therefore an upper bound. The tile's own shift power is 2.044 mW.
- The spine's 5,402 registers are clocked every cycle and take about
  1.5 uW each at the peak, more than in 1.1 because 60% of them are now
  the x2 to x4 sizes of the scan flop. A tile's 1,742 registers outside the
  context store take about 1.6 uW each, while its 1,536 context words are
  clocked only by a load.

Sizes and margins
-----------------

Figures marked (est.) rest on Liberty tables at light load, on an assumed
mean cell area or wire delay, or on the kit's abstract SRAM model, which has
a single read time for every corner. Measured figures are in the README's
results table.

Tile cells and area
~~~~~~~~~~~~~~~~~~~

A PE holds 256 bits of context store at a depth of 8, plus the instruction,
input, result and register-file registers, the MAC pipeline and the 40-bit
accumulator. Each further context word adds 32 flops and a leg of the read
mux to every PE. We counted the tile at the first synthesis (slow corner,
RVT and LVT, registers kept) at three depths:

=========  ======  =========  ===========
depth      cells   registers  area (um2)
=========  ======  =========  ===========
4          12,897  2,252      1,806
8          13,692  2,765      2,001
12         14,346  3,278      2,177
=========  ======  =========  ===========

Depth 12 comes nearest the estimate of 26,000 placed cells per tile, so
``CONTEXT_DEPTH`` is 12. In release 1.2 the tile reaches 16,174 placed
cells after scan, the clock tree and hold repair, about 38% under the
estimate, and the top 28,850. No logic was added to close the gap. The
whole design holds 8 x 16,174 + 28,850 = 158,242 placed cells against the
estimate of 222,000. Release 1.1 held 174,526. Release 1.2 stitched the
scan chains again after the clock tree and gave the launching flop of a
short direct link a slower twin, which took most hold buffers off the scan
links (``runs/scan_link_hold.rst``), and it moved the top's setup repair
from the spread-out placement to the placed cells, built ``scan_en`` as a
tree and dropped the crosstalk cures at global route
(``runs/top_repair_buffers.rst``). ``runs/cell_growth.rst`` breaks down the
growth of 1.0.

The outline was frozen with the RTL. At an outline derived from the
synthesized area, the routed tile held 2,707 um2 of cells at 61%
utilization, because the clock tree and hold repair add about 12% after
placement (1,191 of the 1,559 hold cells sit on scan paths). The frozen core
is sized for 54% of that routed area, on a height grid of 16 rows (4.32 um)
so that the unrotated and mirrored copies land on the same tracks:

=====================================  ===============================
item                                   figure
=====================================  ===============================
routed cell area (first outline)       2,707 um2
core at 54%                            92.88 um x 54.00 um, 5,016 um2
die                                    95.04 um x 56.16 um, 5,337 um2
aspect                                 1.69:1
=====================================  ===============================

Derivative at context depth 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is the same array at the planned depth of 8. It builds from
the same RTL, constraints, flow scripts and checks, with the depth passed to
the RTL as the define ``FINKEL_CONTEXT_DEPTH``, and ``designs/ctx8.mk``
holds what follows from it: the tile's outline and the build folder. The
top's outline, the spine's length, the spare clusters, the decap and the
bump array are derived from the tile's view by the base's scripts. Its
image load into one tile takes at most 4 x 8 + 8 = 40 cycles. The outlines
were frozen as the base's was (``runs/ctx8_outline.rst``):

=====================================  ===============================
item                                   figure
=====================================  ===============================
routed cell area (first outline)       2,430 um2
tile core at 54%                       82.512 um x 54.00 um, 4,456 um2
tile die                               84.672 um x 56.16 um, 4,755 um2
tile aspect                            1.51:1
top die                                361.152 um x 178.2 um, 64,357 um2
=====================================  ===============================

The height grid of 16 rows allows 1.51:1 or 1.80:1 near the wanted core
area, and we took the nearer one. The spine keeps the base's height, which
the SRAMs set, and shortens with the tiles.

Tile pins
~~~~~~~~~

=====================================================  ====
group                                                  pins
=====================================================  ====
``clk``, ``rst_n``                                     2
link inputs, four sides of 32                          128
link outputs, four sides of 32                         128
``load_valid``, ``load_addr``, ``load_data``           39
``cfg_run``, ``cfg_restart``, ``cfg_ii``, ``cfg_iso``  10
``scan_en``, ``scan_in``, ``scan_out``                 5
total                                                  312
=====================================================  ====

The spine edge is 95 um long. Both pin layers are vertical, with a
36 nm pitch on M3 and 48 nm on M5, which gives about 2,770 and 2,080 tracks
along the edge. With each side's pins in front of its own PEs, each half of
the edge takes about 156 pins, one per 0.32 um (nine M3 tracks). Placed on
every fourth track and alternating between the two layers, a half's pins
span about 15 um of its 50 um, which leaves the router room to reach them.

Link hop
~~~~~~~~

A link hop is output register, six-way mux, isolation gate, up to a tile
width of wire and the neighbor's input register. It must fit in 1.017 ns
less 30 ps setup uncertainty, with the data path derated by 5%.

==========================================  ==========
stage                                       delay (ps)
==========================================  ==========
output register, clock to Q (SDFHx1, est.)  95
six-way mux, two AO222 and an OR2 (est.)    90
isolation gate, AND2 (est.)                 35
wire, 100 um with two buffers (est.)        120
input register setup (est.)                 35
path, with 5% derate                        394
available, 1,017 - 30                       987
==========================================  ==========

The hop inside a tile has close to 600 ps of margin. The tight part is the
tile's port budget, below.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's own SDC holds its link outputs valid at the pin by 60% of the
period (610 ps) and has every input arriving at 50% (508 ps). The spine then
has at least 40% (407 ps) on either side of its hop register, for the wire
along or across the spine.

The worst output is the far PE's out-link, which crosses the tile. From the
tile's clock pin it is an estimated 100 ps of clock insertion, 95 ps clock to
Q, 90 ps of mux, 35 ps of gate, 80 ps for 60 um of wire and 45 ps for the
port buffer. That is 445 ps, or 497 ps with the derate and the uncertainty,
which leaves about 110 ps (est.) against 610 ps. A budget of 45% (458 ps)
would fail in RVT.

On the spine side, a tile output at 610 ps plus up to 110 um of wire (120
ps) and the hop register's setup reaches about 800 ps with the derate and
the uncertainty (est.). From the hop register, clock to Q and the same wire
reach the next tile's pin at about 230 ps, well inside its 508 ps.

Relocation and parity
~~~~~~~~~~~~~~~~~~~~~

The SRAM read data arrives 218 ps after the clock (est., abstract model).
The relocation adds ``origin_row`` to bit 1 of ``pos_row`` and a 2-bit
``origin_col`` to bits 2:1 of ``pos_col``, behind a decode of the op code,
about 170 ps. The longer path is the parity check, a five-level XOR tree over
17 bits (about 275 ps) followed by the stop decision (60 ps) and setup (35
ps). With the derate and the uncertainty that is about 650 ps (est.) from
the clock, against 1,017 ps.

Image load
~~~~~~~~~~

A load passes the command register, the SRAM address register, the SRAM
read with check and relocation, the tile-edge register and the context store
write. The first word is written four cycles after the command is taken,
and the rest follow one per cycle, so a load of one tile takes about
``4 D + 4`` cycles, 52 at D = 12. The specification's limit is ``4 D + 8``,
56 cycles at D = 12. Loads have priority over AXI accesses,
and BIST cannot start during a load, so nothing can stretch it.

Throughput
~~~~~~~~~~

At II = 1 every one of the 32 PEs starts a MAC in every cycle, which gives
32 MACs per cycle (31.5 GMAC/s). Each lane moves one word per cycle in each
direction, so one lane carries eight 122.88 MHz sample streams.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times each workload's power. Static drop
scales with current, so the two levels together may drop 2.4% at the
workload's own power. Their drops add, and the split is:

========  ===========  ==============
level     at 1x power  at 1.25x power
========  ===========  ==============
tile      0.4%         0.5%
top       2.0%         2.5%
together  2.4%         3.0%
========  ===========  ==============

Same-rail bumps are 71 to 100 um apart, so each feeds about 5,000 um2. At an
estimated 0.7 to 1.2 W/mm2 most of the drop is in the M8 and M9 mesh around
each bump, which is why the top takes the larger share. The eight SRAMs are
taken at 1.5 mW each, 12 mW in all.

Cell mix and shift skew
~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of the cells at each level. Synthesis starts from
RVT and uses LVT and SLVT only on paths that need them.

Skew within a shift phase is at most 100 ps, measured flat across both
levels. Phase 0 reaches the top's flops and tiles 0 and 4, so the top's
phase trees are balanced against each tile's own insertion delay behind its
clock mux.

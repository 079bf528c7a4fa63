Release 1.1
===========

Release 1.1 adds spare cells, decap fill and a metal-only ECO stage to both
levels, and changes no RTL function, constraint, outline or target. It is
signed off on one ``make signoff`` from a clean clone of commit
``dc57c8a``, with an empty build folder, on 15 cores. The run
synthesized both levels, took them to GDS with the spares and the decap in,
wrote the tile's views, ran the sign-off command on each level with the
release bars and on each level's shift workload, then the project's own
checks, the IR maps, the power breakdown, the cell counts, the spare
clusters, the layout pictures, the hand-off views with their readback, and
the ECO proof of both levels with its sign-off. It took 6,188 s
(103 minutes) and every step passed:

::

   pass tile
   pass signoff-tile
   pass signoff-tile-shift
   pass top
   pass signoff-top
   pass signoff-top-shift
   pass own-checks
   pass ir-maps
   pass handoff
   pass eco-proof
   pass signoff-tile-eco
   pass signoff-top-eco

Both levels' whole runs took ``--release``, under which nothing may be
open, and the locked outline goals were in:

::

   SIGNOFF PASS finkel_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command of this machine (1.6d) refuses ``--record`` together
with ``--release``, so the record was renewed first in a run of its own
(``make signoff-record``) on a build of ``fab6035``, whose layout inputs are
those of the release commit, and committed as ``dc57c8a``. The release run's
record check then compared every main figure with it and passed (21 items
at the tile and 23 at the top). Every figure of both runs equalled the
record run's, but for the bench's simulation time. The lock check is not
applicable inside a clone with no lock folder beside it. ``signoff lock`` in
the working checkout gave ``LOCK PASS`` on the same limits.

Sign-off figures
----------------

================================ ====================== ======================
figure                           ``finkel_tile``        ``finkel_top``
================================ ====================== ======================
setup, worst (func, SS)          +39.8 ps               +47.1 ps
hold, worst (func, FF)           +10.4 ps               +14.5 ps
power, workload (TT)             5.968 mW               95.56 mW
IR drop, workload                0.193% (limit 0.4%)    1.613% (limit 2.0%)
power, scan shift (TT)           2.082 mW               66.68 mW
IR drop, scan shift              0.064%                 0.762%
outline                          5,337.4 um2 (goal      71,748 um2 (goal
                                 5,337.5)               71,748)
synthesized cells                14,346                 21,451
placed cells                     17,431                 35,078
cell area                        2,738.9 um2            4,717.0 um2
wire length                      85,246 um              288,282 um
DRC, LVS, router                 0, clean, 0            0, clean, 0
coverage, lines and branches     100%, 100%             99.6%, 99.2%
mutants, all and control         100%, 100%             100%, 95%
================================ ====================== ======================

All levels hold 8 x 17,431 + 35,078 = 174,526 placed cells. The power
figures rest on the SRAM's typical-only view and are estimates. The top's
shift figures count each tile at its functional peak of 5.968 mW, because
the sign-off command takes a hardened block's power from the block's
passing main run only, so they are an upper bound.

What moved from 1.0
-------------------

The 1.0 figures are those of ``release_1_0``. Its per-mode slacks were
taken again with ``signoff run --only slack`` on a fresh build of
``9eec2a3``, which gave the recorded worst slacks of 1.0 to the
femtosecond (+50.906 and +10.928 ps at the tile, +33.438 and +16.954 ps at
the top).

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - setup, func (SS)
     - +50.9 ps
     - +39.8 ps
     - +33.4 ps
     - +47.1 ps
   * - hold, func (FF)
     - +10.9 ps
     - +10.4 ps
     - +17.0 ps
     - +14.5 ps
   * - setup, shift and capture (SS)
     - +4,744.4 ps
     - +4,733.5 ps
     - +489.9 ps
     - +546.4 ps
   * - hold, shift and capture (FF)
     - +10.9 ps
     - +10.4 ps
     - +17.0 ps
     - +18.2 ps
   * - placed cells
     - 17,050
     - 17,431
     - 34,779
     - 35,078
   * - cell area, sign-off
     - 2,691.3 um2
     - 2,738.9 um2
     - 4,644.9 um2
     - 4,717.0 um2
   * - tile utilization, project check
     - 54.1%
     - 55.0% (54.5% without spares)
     - 
     - 
   * - power, workload (TT)
     - 5.806 mW
     - 5.968 mW
     - 94.07 mW
     - 95.56 mW
   * - IR drop, workload
     - 0.208%
     - 0.193%
     - 1.610%
     - 1.613%
   * - IR drop, scan shift
     - 0.054%
     - 0.064%
     - 0.759%
     - 0.762%
   * - wire length
     - 83,109 um
     - 85,246 um
     - 288,770 um
     - 288,282 um

Cells by kind, from ``make cell-counts`` on both final layouts:

.. list-table::
   :header-rows: 1

   * - kind
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - synthesized, kept in layout
     - 13,618
     - 13,568
     - 21,295
     - 21,205
   * - clock tree
     - 260
     - 282
     - 394
     - 324
   * - hold buffers
     - 1,550
     - 1,686
     - 3,586
     - 3,546
   * - setup buffers
     - 823
     - 795
     - 7,607
     - 7,426
   * - setup logic rebuilt
     - 489
     - 574
     - 252
     - 453
   * - design repair
     - 0
     - 0
     - 1,453
     - 1,465
   * - port and script buffers
     - 310
     - 310
     - 59
     - 71
   * - tie copies, clock gate copies
     - 0
     - 0
     - 133
     - 133
   * - spare cells
     - 
     - 186
     - 
     - 390
   * - spare ties
     - 
     - 30
     - 
     - 65
   * - placed cells
     - 17,050
     - 17,431
     - 34,779
     - 35,078
   * - decap cells
     - 
     - 10,596
     - 
     - 50,181
   * - filler cells
     - 81,481
     - 8,544
     - 470,589
     - 18,099

The reasons, as far as the reports show them:

- The spares add 216 cells (25.0 um2) to the tile and 455 (49.5 um2) to the
  top. They are created after global placement and fixed, so the
  legalizer moves the cells around each cluster, and the repair that
  follows lands elsewhere. In the tile that gave 136 more hold buffers and
  85 more rebuilt setup cells, and in the top 201 more rebuilt setup cells
  against 181 fewer setup buffers. The rest of the cell area's growth
  (22.5 um2 at the tile, 22.6 um2 at the top) is that repair.
- The tile's worst setup path is still the accumulator add of a PE, now in
  PE 3 (``acc[1]`` to ``acc[39]``, a carry path with no long wire), at
  +39.8 ps against +50.9 ps in PE 0. Its hold is still bound by a
  context-store scan link at FF, as the flow's hold margin leaves it.
- The top's worst setup path in 1.0, ``s_axis_tvalid[2]`` into lane 2's
  input FIFO, no longer binds. The top was rebuilt with buffers on three
  output ports (``m_axis_tvalid[0]``, ``s_axis_tready[0]`` and
  ``s_axis_tready[1]``), and its worst paths are now the
  ``m_axis_tready`` inputs into the output FIFOs at +47.1 ps. Its worst
  hold is a scan input port into tile 0 at FF (+14.5 ps).
- The tile's power rose 2.8%, with 2.6% more wire and the added hold
  buffers. The spares are tied and never switch. The block's power rose by
  eight times that (1.3 mW) and 0.2 mW in the spine.
- The tile's IR drop fell from 0.208% to 0.193%, and its worst point moved
  from a leaf clock buffer at (58.0, 18.1) to a link input register at the
  lower edge (32.0, 1.4). The static analysis counts no decap, so the change
  comes from the moved cells.
- Decap takes the place of most fillers: 10,596 decap cells (2,079.3 um2)
  in the tile and 50,181 (13,119.1 um2) in the spine, with 8,544 and 18,099
  fillers in the gaps under four sites. The kit's plain fillers are one
  site wide or less, hence the large filler counts of 1.0.

Worst figures by class
----------------------

================ ============================================ ============================================
class            ``finkel_tile``                              ``finkel_top``
================ ============================================ ============================================
setup            +39.8 ps at SS, ``acc[1]`` to ``acc[39]``    +47.1 ps at SS, ``m_axis_tready[2]`` into
                 in PE 3                                      lane 2's output FIFO
hold             +10.4 ps at FF, context word 0 to word 8     +14.5 ps at FF, ``scan_in[0]`` into
                 of PE 0 on the scan chain                    ``u_tile_0``
slew             0.195 ns of 0.32 ns at SS, ``_20460_/B1``    0.012 ns of 0.227 ns at SS, an SRAM's
                                                              ``rd_out[1]``
capacitance      6.73 fF of 23.04 fF at FF, ``_16640_/Y``     4.25 fF of 23.04 fF at FF, ``_34999_/Y``
IR, workload     0.193% at a link input register (32.0, 1.4)  1.613% at ``u_ctx_sram_2`` (246.4, 89.2)
IR, shift        0.064% at a clock root buffer (62.8, 23.8)   0.762% at ``u_ctx_sram_2``
DRC              0 markers in 36 of 60 windows                0 markers in 148 of 738 windows
LVS              0 shorts, 0 of 18,429 nets open              0 shorts, 0 of 36,371 nets open
================ ============================================ ============================================

Markers in the rules that the kit's stock blocks break as well are not
judged by the sign-off command (17,861 in 11 rules at the tile, 80,981 in
15 at the top).

Own checks
----------

``make checks`` on the same build:

::

   RESULT func     slow  setup  wns      36.1 ps  tns          0.0 ps
   RESULT func     fast  hold   wns      10.9 ps  tns          0.0 ps
   RESULT shift    slow  setup  wns     549.9 ps  tns          0.0 ps
   RESULT scan_ph0  11966 flops  skew    62.0 ps ...
   RESULT scan_en  32014 SE pins  worst arrival 2.345 ns ... settle 20.000 ns  margin 17.655 ns
   RESULT scan_mode  31637 endpoints  worst arrival 1.111 ns ... settle 20.000 ns  margin 18.889 ns
   RESULT finkel_tile    17215 cells  SLVT      0 (0.0%) ... spares apart 216 (216 RVT) ... limit 32%  ok
   RESULT finkel_top     34623 cells  SLVT      0 (0.0%) ... spares apart 455 (455 RVT) ... limit 32%  ok
   RESULT finkel_tile  18134 cells  cell area 2759.4 um2  core area 5015.5 um2  utilization 55.0% ...  ok
   RESULT workload     tile 0.19%  top 1.61%  sum 1.81%  limit 2.4%  ok
   RESULT scan_shift   tile 0.06%  top 0.76%  sum 0.83%  limit 2.4%  ok
   RESULT scan flush: 18 chains, 31621 bits checked, 0 wrong
   RESULT bist expecting bank 3 to fail at address 181: 0 errors
   RESULT control_x: 0 errors
   all checks passed

The scan flush and the BIST simulation ran on the final netlists of both
levels, and the four-state check on the RTL and the final netlists. Hold in
capture and shift is +10.9 ps at FF, and the shift skews of phases 1 to 3
are 27.3, 20.3 and 21.3 ps. The tile's utilization of 55.0% counts the
spares' 25.0 um2, so it is 54.5% without them. The spares are reported as
their own kind by the scan chain, register, cell count, utilization and
SLVT checks, and none of them is on a chain.

The hand-off readback (``make handoff-check``) found every port group of
the top's timing models within 0.7 ps of the block's own timing at SS and
FF. The IR maps in ``doc/images/ir_*.png`` and the layout pictures were
drawn by this run.

``make checks-bad`` ran afterwards on the same build, and each of its bad
inputs failed for the stated reason, 29 in all. Fourteen of them are new in
this release. Each edits one spare in a copy of a layout or netlist of the
build, or is a small case in ``tests/cases/spares`` (an open or clocked
spare input, a renamed spare, a spare flop on a chain, a spare of the wrong
master), so that every check that counts spares is seen to stop. The BIST check with a stuck bit stops when it expects another
address:

::

   check-bist-fault: fails as it should: bist: bank 3 reports first failing address 181, expected 180

ECO proof
---------

The same run took each level's released layout through the ECO stage with
one edit that keeps the logic, and signed off the unreleased variant with
the logic, timing and decks groups and the routing check, on a
configuration that freezes the base layers (``runs/eco_proof.rst``):

::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   SIGNOFF PARTIAL finkel_tile_eco (not signed off): 17 passed; not run: lock, design, ...
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   SIGNOFF PARTIAL finkel_top_eco (not signed off): 17 passed; not run: lock, design, ...

Every slack figure of both variants equals that of its released level, and
the only nets that differ from the released DEFs are the four that each edit
touched.

Runs on the way
---------------

- The first layouts with spares named each tie net after its tie cell. A
  netlist reader refuses a cell and a net of the same name, so the tie nets
  are now ``spare_cN_low_M`` (``e336c7a``).
- The first ECO proof at the top failed ``port_buffers`` on three output
  ports that the stream handshake gates drove directly, and the released top
  of that time failed it too (``runs/eco_proof.rst``, first top run). The
  top's placement script now buffers every output port whose driver is not
  a buffer or an inverter (``d669453``), and the top was rebuilt.
- The first release run of this session, at ``fab6035``, passed
  ``--record`` with ``--release`` and stopped on both levels' main runs:

  ::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The layout steps, both shift runs, the hand-off, the ECO proof and the
  tile's ECO sign-off passed. The own checks failed on the IR sum alone and
  the IR maps failed, both for want of the main runs, and the top's ECO
  sign-off was stopped unfinished when that clone was removed.
  ``make signoff-record`` now writes the record in runs of their own, and
  the release run that this record describes followed it.

Not run or not judged
---------------------

- The lock check inside the clone (see above).
- The DRC of both levels reads a sample of windows, as the sign-off command
  does.
- Flat timing ran at SS and FF, not at TT.
- The decap cells have no Liberty view and no device model here, so their
  capacitance is in no timing, power or IR figure.
- The ECO variants' sign-off leaves out the function, placement, grid,
  power and project groups, so their ``levels`` check did not run.
- Mutants that survive: at the top, the BIST engine writing in its read
  cycles, which cannot be seen at the ports (verification plan, known
  gaps). The three that survived in the tile's own run in 1.0 are caught.
- CI is not part of this run. It passed on a clean clone of the landing
  commit, as the README says.

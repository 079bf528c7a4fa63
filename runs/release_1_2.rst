Release 1.2
===========

Release 1.2 takes most hold buffers off the scan links at both levels and
most setup and design repair cells out of the top, and changes no RTL
function, constraint, outline, margin or target. It is signed off on one
``make signoff`` from a clean clone of commit ``bbc3544``, with an empty
build folder and the lock files beside the clone, as CI has them, on 15
cores. The run synthesized both levels, took them to GDS, wrote the tile's
views, ran the sign-off command on each level with the release bars and on
each level's shift workload, then the project's own checks, the IR maps, the
power breakdown, the cell counts, the spare clusters, the layout pictures,
the hand-off views with their readback, and the ECO proof of both levels on
the new layouts with its sign-off. It took 5,059 s (84 minutes) and every
step passed:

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
open, and the locked outline goals were in. With the lock beside the clone,
the lock check now ran and passed at both levels (3 of 3 items, the
testbench and model among them):

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record was renewed first in a run of its own (``make signoff-record``)
on a clean clone of ``06ec854``, whose layout inputs are those of the
release commit, and committed as ``bbc3544``. The release run's record
check compared every main figure with it and passed (21 items at the tile
and 23 at the top).

Sign-off figures
----------------

================================ ====================== ======================
figure                           ``finkel_tile``        ``finkel_top``
================================ ====================== ======================
setup, worst (func, SS)          +57.2 ps               +48.6 ps
hold, worst (func, FF)           +11.4 ps               +18.3 ps
power, workload (TT)             5.920 mW               95.33 mW
IR drop, workload                0.211% (limit 0.4%)    1.603% (limit 2.0%)
power, scan shift (TT)           2.044 mW               66.20 mW
IR drop, scan shift              0.062%                 0.755%
outline                          5,337.4 um2 (goal      71,748 um2 (goal
                                 5,337.5)               71,748)
synthesized cells                14,346                 21,451
placed cells                     16,174                 28,850
cell area                        2,641.4 um2            4,378.8 um2
wire length                      85,364 um              290,740 um
DRC, LVS, router                 0, clean, 0            0, clean, 0
coverage, lines and branches     100%, 100%             99.6%, 99.2%
mutants, all and control         100%, 100%             100%, 95%
================================ ====================== ======================

All levels hold 8 x 16,174 + 28,850 = 158,242 placed cells, against
174,526 in 1.1. The power figures rest on the SRAM's typical-only view and
are estimates. The top's shift figures count each tile at its functional
peak, so they are an upper bound.

What moved from 1.1
-------------------

The 1.1 figures are those of ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - setup, func (SS)
     - +39.8 ps
     - +57.2 ps
     - +47.1 ps
     - +48.6 ps
   * - hold, func (FF)
     - +10.4 ps
     - +11.4 ps
     - +14.5 ps
     - +18.3 ps
   * - setup, shift and capture (SS)
     - +4,733.5 ps
     - +4,734.5 ps
     - +546.4 ps
     - +555.2 ps
   * - hold, shift and capture (FF)
     - +10.4 ps
     - +11.4 ps
     - +18.2 ps
     - +18.3 ps
   * - flat timing, func setup (SS) and hold (FF)
     - +36.1 and +10.9 ps (both levels)
     - +41.2 and +11.9 ps (both levels)
     - 
     - 
   * - shift skew, phases 0 to 3 (flat)
     - 62.0, 27.3, 20.3, 21.3 ps
     - 65.3, 20.0, 20.3, 21.8 ps
     - 
     - 
   * - placed cells
     - 17,431
     - 16,174
     - 35,078
     - 28,850
   * - cell area, sign-off
     - 2,738.9 um2
     - 2,641.4 um2
     - 4,717.0 um2
     - 4,378.8 um2
   * - tile utilization, project check
     - 55.0% (54.5% without spares)
     - 53.1% (52.6% without spares)
     - 
     - 
   * - power, workload (TT)
     - 5.968 mW
     - 5.920 mW
     - 95.56 mW
     - 95.33 mW
   * - power, scan shift (TT)
     - 2.082 mW
     - 2.044 mW
     - 66.68 mW
     - 66.20 mW
   * - IR drop, workload
     - 0.193%
     - 0.211%
     - 1.613%
     - 1.603%
   * - IR drop, scan shift
     - 0.064%
     - 0.062%
     - 0.762%
     - 0.755%
   * - wire length
     - 85,246 um
     - 85,364 um
     - 288,282 um
     - 290,740 um

Cells by kind, from ``make cell-counts`` on both final layouts:

.. list-table::
   :header-rows: 1

   * - kind
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - synthesized, kept in layout
     - 13,568
     - 13,564
     - 21,205
     - 21,207
   * - clock tree and clock gate copies
     - 282
     - 282
     - 326
     - 318
   * - hold buffers
     - 1,686
     - 495
     - 3,546
     - 922
   * - of them on scan links
     - 1,277
     - 87
     - 2,745
     - 63
   * - setup buffers
     - 795
     - 785
     - 7,426
     - 2,491
   * - setup logic rebuilt
     - 574
     - 522
     - 453
     - 480
   * - design repair
     - 0
     - 0
     - 1,465
     - 2,456
   * - port and script buffers
     - 310
     - 310
     - 71
     - 390
   * - tie copies
     - 0
     - 0
     - 131
     - 131
   * - spare cells and spare ties
     - 216
     - 216
     - 455
     - 455
   * - placed cells
     - 17,431
     - 16,174
     - 35,078
     - 28,850
   * - decap cells
     - 10,596
     - 10,836
     - 50,181
     - 50,047
   * - filler cells
     - 8,544
     - 8,005
     - 18,099
     - 15,081

The reasons, as far as the reports show them:

- Hold buffers. The chains are stitched again after the clock tree, leaf by
  leaf from late to early arrival, and the launching flop of a direct link
  still short of the hold margin becomes an SDFHx2 where its setup allows
  (``runs/scan_link_hold.rst``). The tile keeps 495 hold buffers and the
  top 922, both under a third of 1.1 (560 and 1,180). 87 and 63 of them are
  on scan links. The rest sit on functional paths, ahead of D pins behind
  logic in the tile and on the stream and AXI inputs, the SRAM inputs and
  the top's links into the tiles' ``scan_in`` at the top. 75 + 11 flops of
  the tile and 630 + 84 of the top took the twin.
- The top's setup and repair cells. The placer keeps none of its own
  repairs, setup is repaired on the placed cells ahead of the clock tree,
  the top's repairs may size scan flops, ``scan_en`` is a two-level tree,
  and design repair at global route runs only on a broken limit
  (``runs/top_repair_buffers.rst``). Setup buffers fell from 7,426 to
  2,491. Design repair rose from 1,465 to 2,456, because its cells now do
  at placement what the placer's buffers did before, and every input now
  has its own port buffer (227 against 67). The top places 6,228 cells
  fewer, 17.8% under 1.1 against the 10% asked.
- In the flow's final reports the tile's worst setup path is now a
  multiplier partial product in PE 2 (``operand_a[12]`` to
  ``product_sum[17]``), and the accumulator paths of 1.1 no longer bind.
  Its worst hold there is a ``far_in`` link input into PE 3 at FF, no
  longer a scan link. At the top the worst setup path there is tile 1's
  ``scan_out`` in ``func``, and the worst hold a stream input into lane 1's
  input FIFO in the test modes.
- Power is almost unchanged (``make power-breakdown``). The tile saves
  0.048 mW, most of it in the repair and hold buffers (0.333 to 0.300 mW),
  so the eight tiles save 0.38 mW. The spine saves 0.83 mW in repair, hold
  and port buffers but spends 0.75 mW more in its registers, and 3,240
  of its 5,449 scan flops are now the larger x2, x3 and x4 scan flops (x2 twins and the
  sizes that setup repair chose), and 0.20 mW more in logic, so it rises by
  0.16 mW. The block saves 0.23 mW.
- The tile's IR drop rose from 0.193% to 0.211%, within its 0.4%. The
  cells moved with the new repair, and decap has no model here.
- The tile's utilization fell from 55.0% to 53.1%, inside the project
  check's band of 49% to 59% at the frozen outline.
- The scan links' wire grew by cell centres from 6,977 to 8,662 um per tile
  and from 14,019 to 16,283 um at the top, while the total wire length of
  each level moved by 0.1% and 0.9%.

Own checks
----------

``make checks`` in the same run:

::

   RESULT func     slow  setup  wns      41.2 ps  tns          0.0 ps
   RESULT func     fast  hold   wns      11.9 ps  tns          0.0 ps
   RESULT shift    slow  setup  wns     559.8 ps  tns          0.0 ps
   RESULT shift    fast  hold   wns      11.9 ps  tns          0.0 ps
   RESULT scan_ph0  11966 flops  skew    65.3 ps ...
   RESULT scan_en  32014 SE pins  worst arrival 2.093 ns ... settle 20.000 ns  margin 17.907 ns
   RESULT scan_mode  31637 endpoints  worst arrival 1.016 ns ... settle 20.000 ns  margin 18.984 ns
   RESULT finkel_tile    15958 cells  SLVT      0 (0.0%) ... spares apart 216 (216 RVT) ... limit 32%  ok
   RESULT finkel_top     28395 cells  SLVT      0 (0.0%) ... spares apart 455 (455 RVT) ... limit 32%  ok
   RESULT finkel_tile  16877 cells  cell area 2661.9 um2  core area 5015.5 um2  utilization 53.1% ...  ok
   RESULT workload     tile 0.21%  top 1.60%  sum 1.81%  limit 2.4%  ok
   RESULT scan_shift   tile 0.06%  top 0.75%  sum 0.82%  limit 2.4%  ok
   RESULT scan flush: 18 chains, 31621 bits checked, 0 wrong
   RESULT bist expecting bank 3 to fail at address 181: 0 errors
   RESULT control_x: 0 errors
   all checks passed

The scan flush read the chain files of the stitch stage, which list the new
order, and shifted through all 18 chains of the final netlists. The worst
hold at sign-off and in the flat check stays above +10 ps in every mode:
+11.4 ps in the tile, +18.3 ps at the top and +11.9 ps flat. The hand-off
readback (``make handoff-check``) found every port group of the top's timing
models within 0.6 ps of the block's own timing at SS and FF, and the
hand-off now carries each level's chain file.

``make checks-bad`` ran afterwards on the same build, and each of its 29
bad inputs failed for its stated reason, among them the scan flush on a
chain file of the wrong length and the floorplan checks on a spare flop put
on a chain.

ECO proof
---------

The ECO stage copied the new final layouts, since their checksums differed
from any earlier copy, and put a spare inverter pair of each level ahead of
one load of a net. The sign-off of the ECO variants (logic, timing, decks
and routing) was PARTIAL with every included check passing, the frozen
check among them (12 of 12 items at each level): ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` were 0 and
``nets_rerouted`` was 4 at each level. The variants' slack is that of the
released levels (+57.2 and +11.4 ps at the tile, +48.6 and +18.3 ps at the
top).

Not run or not met
------------------

- The levels, function and power checks of the ECO variants did not run,
  as in 1.1.
- Crosstalk is analysed nowhere in the flow or sign-off, and the top's
  global route no longer adds the layout tool's cures against it.

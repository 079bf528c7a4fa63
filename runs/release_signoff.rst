make signoff from a clean checkout
==================================

``make signoff SIGNOFF_RECORD_TOP=--record`` ran in a fresh clone of commit
``c54d159`` with an empty build folder, on a machine with 15 cores. It
synthesized both levels, took them to GDS, wrote the tile's views, ran the
sign-off command on each level and on each level's shift workload, then the
project's own checks. The top had no row in ``runs/signoff.csv`` yet, so its
run recorded one. From the first step to the last it took 82 minutes.

::

    pass tile
    pass signoff-tile
    pass signoff-tile-shift
    pass top
    fail signoff-top
    pass signoff-top-shift
    pass own-checks

The tile gave ``SIGNOFF PASS`` with the figures of its recorded row, to the
last digit (setup +50.906 ps, hold +10.928 ps, 1.5849 mW). The top passed
every item of every check. Its ``levels`` and ``record`` checks failed only
on the pending rows ``finkel_top:levels`` and ``finkel_top:record``, under
which nothing failed any more:

::

    levels: finkel_tile  pass  build/signoff/finkel_tile/report.json says PASS
    levels: pending/*    fail  nothing fails under the pending row finkel_top:levels: remove the row
    record: pending/*    fail  nothing fails under the pending row finkel_top:record: remove the row
    SIGNOFF FAIL finkel_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Commit ``fca17a9`` removed both rows and committed the recorded figures.
The top's sign-off was then run again in the same clone, on the same build,
with the step's own command (``signoff run signoff/finkel_top.toml -j 4
--out build/signoff/finkel_top``), and passed in 49 minutes:

::

    PASS  drc          3 of 3 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS finkel_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of the first run (setup +33.438 ps, hold
+16.954 ps, 57.234 mW).

The lock check is not applicable in the clone, which has no lock folder
beside it. ``signoff lock`` passes in the working checkout.

Checks of each level
--------------------

Items passed of each check in the ``make signoff`` run, with its time:

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - design, bench, coverage, mutants
     - 14, 15, 3, 2 (1,026 s for mutants)
     - 14, 16, 3, 2 (2,671 s for mutants)
   * - gatesim, size, equiv, rtl, structure, crossings
     - 24, 2, 5, 5, 6, 4
     - 24, 2, 6, 6, 7, 6
   * - placement, macros, grid, routing
     - 4, n/a, 7, 5
     - 4, 11, 7, 6
   * - power, ir
     - 3, 2
     - 3, 2
   * - drc, lvs
     - 3, 7 (918 s for drc)
     - 3, 7 (2,418 s for drc)
   * - corners, parasitics, slack, clocks, electrical
     - 14, 3, 45, 15, 19
     - 14, 3, 54, 18, 19
   * - sdc, constrained, exceptions
     - 29, 26, 3
     - 30, 26, 3
   * - goals, levels, record
     - n/a, n/a, 19
     - 2, 1 of 2, 0 of 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, every mode, SS
     - +50.9 ps
     - +33.4 ps
   * - hold slack, every mode, SS and FF
     - +10.9 ps
     - +17.0 ps
   * - power, workload (typical)
     - 1.585 mW
     - 57.23 mW
   * - static IR drop, workload
     - 0.142% (limit 0.4%)
     - 1.509% (limit 2.0%)
   * - power, scan shift (typical)
     - 2.065 mW
     - 31.57 mW
   * - static IR drop, scan shift
     - 0.054%
     - 0.680%
   * - cells (synthesized)
     - 14,346
     - 21,451 (136,033 over all levels)
   * - cell area, die area
     - 2,691 um2, 5,337 um2
     - 4,645 um2, 71,748 um2
   * - wire length
     - 83,109 um
     - 288,770 um

The top's figures include the tiles' and the SRAMs' power (1.5 mW each).
The SRAM has a typical timing view only, so paths through it and the
SRAMs' share of power and IR drop are estimates. The top's shift power is
31.57 mW, of which 27.86 mW is in the tiles and SRAMs. The last landing
quoted 18.9 mW and 0.650% for the top's shift run at commit ``36f52c3``;
that run's report is not on this machine and the difference was not traced.
The figure here is the one that ``make signoff`` reproduces.

Own checks
----------

The own-checks step ran the scripts of ``c54d159``. The flat timing and
clock-gate changes of ``1caa500`` came after the clone, so ``make checks``
was run again at ``fca17a9`` in the same clone and build, with the IR sum
reading copies of the four sign-off reports above:

::

    RESULT func     slow  setup  wns      30.6 ps    (every mode and corner listed in flat_timing_reference.rst)
    RESULT scan_ph0  11966 flops  skew    71.0 ps
    RESULT scan_en  32014 SE pins  worst arrival 3.885 ns ... settle 20.000 ns  margin 16.115 ns
    RESULT finkel_tile    17050 cells  SLVT      0 (0.0%)
    RESULT finkel_top     34779 cells  SLVT      0 (0.0%)
    RESULT finkel_tile  17753 cells  cell area 2711.8 um2  core area 5015.5 um2  utilization 54.1%
    RESULT workload     tile 0.14%  top 1.51%  sum 1.65%  limit 2.4%  ok
    RESULT scan_shift   tile 0.05%  top 0.68%  sum 0.73%  limit 2.4%  ok
    RESULT scan flush: 18 chains, 31621 bits checked, 0 wrong
    RESULT bist: 0 errors
    RESULT control_x: 0 errors
    all checks passed

``make checks-bad`` ran at the same commit on the same layouts, and every
check failed on its bad input for the stated reason.

Top built on the placed tile
----------------------------

A first attempt at this run, from commit ``d1a99c0``, built the top on the
views of the placed tile. ``flow/top.mk`` chose the routed tile's views only
if they existed when make read it, and exported the choice, so the sub-make
of the ``top`` step inherited the choice that the first make had made on an
empty build. The top's tree then balanced the tiles against an insertion
delay of 0 ps (``tile insertion delay 0.0 ps`` in the tree log, against
217.4 ps in the routed view), and the tile's GDS was left out of the top's
(154 cell layouts instead of 166). A flat timing run on such a top missed
setup by 62.5 ps on the tiles' scan outputs. The run was stopped during the
top's sign-off. Commit ``6ae2db2`` makes the top always use the routed
tile's views, and the tree stage now stops on a view without insertion
delay.

IR maps
-------

``make ir-maps`` draws both rails of each run from the sign-off command's
voltage files into ``doc/images/ir_*.png``. The worst drops it reads
equal the sign-off figures (tile 0.994 mV, 0.142%; top 10.562 mV, 1.509%).
At the top the tiles are macros whose current enters at their M7 supply
pins, so their areas show only those pins. The top's hot spots sit at the
SRAMs in the spine.

Later commits
-------------

Commit ``ea3b147`` changed how the top's placement finds the core reset
synchronizer (from the ``rst_core_n`` port instead of by name). The top
was rebuilt from placement with it: its DEF, netlist and SPEF are
byte for byte those of this run, and its GDS differs only in time stamps.
The sign-off results above therefore stand for that commit too.

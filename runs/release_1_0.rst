Release 1.0 is signed off on one ``make signoff`` from a clean clone of
commit ``9eec2a3``, with an empty build folder, on 15 cores. The run
synthesized both levels, took them to GDS, wrote the tile's views, ran the
sign-off command on each level with the release bars and on each level's
shift workload, then the project's own checks, the IR maps, the power
breakdown, the cell counts, and the hand-off views with their readback. It
took 4,228 s (70 minutes) and every step passed:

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

An identical run at ``af2d07d`` (4,741 s) had passed every step with the
same figures, except the mutants. ``9eec2a3`` adds two bench checks that
catch two mutants which survived there (top 29 of 30 and 18 of 20 in
control logic). It changes no input of the layouts, and both runs built the
same layouts.

Both levels' whole runs took ``--release``, under which nothing may be
open, and the locked outline goals were in:

::

   SIGNOFF PASS finkel_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (21 and 23 figures), so every main
figure lies within 2% of ``runs/signoff.csv``. The lock check is not
applicable inside a clone with no lock folder beside it. ``signoff lock``
in the working checkout gave ``LOCK PASS`` on the same limits.

Sign-off figures
----------------

================================ ====================== ======================
figure                           ``finkel_tile``        ``finkel_top``
================================ ====================== ======================
setup, worst (func, SS)          +50.9 ps               +33.4 ps
hold, worst (func, FF)           +10.9 ps               +17.0 ps
power, workload (TT)             5.806 mW               94.07 mW
IR drop, workload                0.208% (limit 0.4%)    1.610% (limit 2.0%)
power, scan shift (TT)           2.061 mW               65.34 mW
IR drop, scan shift              0.054%                 0.759%
outline                          5,337.4 um2 (goal      71,748 um2 (goal
                                 5,337.5)               71,748)
synthesized cells                14,346                 21,451
placed cells                     17,050                 34,779
DRC, LVS, router                 0, clean, 0            0, clean, 0
coverage, lines and branches     100%, 100%             99.6%, 99.2%
mutants, all and control         100%, 85%              100%, 95%
================================ ====================== ======================

All levels hold 8 x 17,050 + 34,779 = 171,179 placed cells against the
estimate of 222,000 (``runs/cell_growth.rst``). The power figures rest on
the SRAM's typical-only view and are estimates. The top's shift figures
count each tile at its functional peak of 5.806 mW, because the sign-off
command takes a hardened block's power from the block's passing main run
only (``runs/power_breakdown.rst``), so they are an upper bound.

Worst figures by class
----------------------

================ ============================================ ============================================
class            ``finkel_tile``                              ``finkel_top``
================ ============================================ ============================================
setup            +50.9 ps at SS, MAC product to ``acc[39]``   +33.4 ps at SS, ``s_axis_tvalid[2]`` into
                 in PE 0                                      lane 2's input FIFO
hold             +10.9 ps at FF, context word 8 to word 11    +17.0 ps at FF, spine hop register into the
                 of PE 1 on the scan chain                    AXI slave's ``axil_rdata[21]`` on the chain
slew             0.202 ns of 0.32 ns at SS, ``_17753_/A1``    0.063 ns of 0.273 ns at SS, ``u_tile_6``
                                                              ``scan_en`` pin
capacitance      7.12 fF of 23.04 fF at FF, ``_16640_/Y``     3.98 fF of 23.04 fF at FF, ``_27622_/Y``
IR, workload     0.208% at a leaf clock buffer (58.0, 18.1)   1.610% at ``u_ctx_sram_2`` (246.4, 89.2)
IR, shift        0.054% at a clock root buffer (59.3, 23.2)   0.759% at ``u_ctx_sram_2``
DRC              0 markers in 36 of 60 windows                0 markers in 148 of 738 windows
LVS              0 shorts, 0 of 18,238 nets open              0 shorts, 0 of 36,471 nets open
================ ============================================ ============================================

Markers in the rules that the kit's stock blocks break as well are not
judged by the sign-off command (17,743 in 10 rules at the tile, 80,871 in 15
at the top).

Own checks
----------

``make checks`` on the same build:

::

   RESULT func     slow  setup  wns      30.6 ps  tns          0.0 ps
   RESULT func     fast  hold   wns      11.3 ps  tns          0.0 ps
   RESULT shift    slow  setup  wns     492.7 ps  tns          0.0 ps
   RESULT scan_ph0  11966 flops  skew    71.0 ps
   RESULT scan_en  32014 SE pins  worst arrival 3.885 ns ... settle 20.000 ns  margin 16.115 ns
   RESULT finkel_tile    17050 cells  SLVT      0 (0.0%) ...  limit 32%  ok
   RESULT finkel_top     34779 cells  SLVT      0 (0.0%) ...  limit 32%  ok
   RESULT finkel_tile  17753 cells  cell area 2711.8 um2  core area 5015.5 um2  utilization 54.1%
   RESULT workload     tile 0.21%  top 1.61%  sum 1.82%  limit 2.4%  ok
   RESULT scan_shift   tile 0.05%  top 0.76%  sum 0.81%  limit 2.4%  ok
   RESULT scan flush: 18 chains, 31621 bits checked, 0 wrong
   RESULT bist: 0 errors
   RESULT control_x: 0 errors
   all checks passed

The scan flush and the BIST simulation ran on the final netlists of both
levels, and the four-state check on the RTL and the final netlists. Hold in
capture and shift is +11.3 ps at FF, and the shift skews of phases 1 to 3
are 29.3, 27.3 and 26.9 ps.

The hand-off readback (``make handoff-check``) found every port group of
the top's timing models within 2.4 ps of the block's own timing at SS and
FF (``runs/handoff_readback.rst``). The IR maps in ``doc/images/ir_*.png``
were drawn by this run.

``make checks-bad`` ran afterwards on the same build, and each of its 15
bad inputs failed for the stated reason, the hand-off readback, the power
breakdown, the cell counts and the missing netlist of the four-state check
included.

Not run or not judged
---------------------

- The lock check inside the clone (see above).
- The DRC of both levels reads a sample of windows, as the sign-off command
  does.
- Flat timing ran at SS and FF, not at TT.
- The manifest of the hand-off names the sources as ``9eec2a3`` with
  changes, because the run had redrawn the IR maps in the clone before it.
  No source of the views was changed.
- Mutants that survive: at the top, the BIST engine writing in its read
  cycles, which cannot be seen at the ports (verification plan, known
  gaps). In the tile's own run, the accumulator clear and the register file
  clear at reset, and ``LDC`` in PE 3. They need better tests.
- CI is not part of this run. It passed on a clean clone of the landing
  commit, as the README says.

Release 1.6
===========

Release 1.6 mends five faults at the ports of the top, each with a test that
fails on release 1.5's RTL (``runs/port_faults.rst``), and lays both designs
out again from their sources. The top's placement and stitch stages were
made general on the derivative's new netlist (``f29ed89``, ``66f54bd``).
The tiles' RTL did not change, and their final DEFs equal release 1.5's.

One ``make signoff`` from a clean clone of commit ``b490621``, with an empty
build folder and the lock files beside the clone, ran both designs side by
side on 15 cores. Its tops' final DEFs have the same checksums as those of
the record runs that wrote ``runs/signoff.csv`` at ``66f54bd``. All four
levels gave SIGNOFF PASS under ``--release``, with the lock, record and
outline-goal checks and ``levels`` at both tops:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Steps
-----

Every step that had ended when this record was written passed:

::

   pass base tile                  pass ctx8 tile
   pass base signoff-tile          pass ctx8 signoff-tile
   pass base signoff-tile-shift    pass ctx8 signoff-tile-shift
   pass base top                   pass ctx8 top
   pass base signoff-top           pass ctx8 signoff-top
   pass base signoff-top-shift     pass ctx8 signoff-top-shift
   pass base own-checks            pass ctx8 own-checks
   pass base ir-maps               pass ctx8 ir-maps
   pass base handoff               pass ctx8 handoff
   pass base eco-proof             pass ctx8 eco-proof

The ECO proof's sign-off of each level, the crosstalk step of both designs
and the merge check of the hand-off views were still running. The crosstalk
step had finished its timing-window sessions, whose worst slacks with the
port credit, in ps, were:

::

   base     tile  func  setup +46.4   hold +12.0 (every mode)
   base     top   func  setup +11.5   func hold +5.8   shift and capture hold +5.0
   base     flat  func  setup +11.5   func hold +5.8   shift and capture hold +3.9
   depth 8  tile  func  setup +42.3   hold +11.8 (every mode)
   depth 8  top   func  setup +28.6   hold +9.1 (every mode)
   depth 8  flat  func  setup +23.5   hold +9.1 (every mode)

Shift and capture setup keep more than 900 ps. Without the port credit the
depth-8 top reads -7.4 ps of shift and capture hold (95 endpoints) and
flat -8.9 ps (154), which the verdict does not take as its criterion.
At depth 8 the step then ended with its verdict:

::

   control net noise, nets over their margin: tile 0 of 420, top 0 of 845
   crosstalk verdict: pass, 0 open

In the base the step failed its verdict on one clock net of the top:

::

   top   clock  FF  clknet_2_0__f_clk_core  BUFx12f_ASAP7_75t_L  Cc 15.76 fF  peak 307 mV  margin 305 mV  FAIL
   control net noise, nets over their margin: tile 0 of 533, top 1 of 829
   crosstalk verdict: fail, 1 miss not excused (crosstalk_noise_top), 0 open

The miss is 2 mV on a core clock net whose holding driver is already x12.
It was listed under ``crosstalk_noise_top`` in ``signoff/pending`` after the
run, with no fix tried, and the base is not signed off until a run passes
the step.

Sign-off figures
----------------

From the sign-off command's reports and the project's checks in the same
run. Slack is the worst over the three modes, setup at SS and hold at SS
and FF. Flat timing is ``make check-timing`` over both levels. The IR
check prints two decimals.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.5
     - base, 1.6
     - depth 8, 1.5
     - depth 8, 1.6
   * - tile setup / hold (ps)
     - +67.3 / +13.1
     - +67.3 / +13.1
     - +65.7 / +12.6
     - +65.7 / +12.6
   * - top setup / hold (ps)
     - +49.0 / +12.5
     - +31.4 / +14.0
     - +71.7 / +12.3
     - +67.6 / +14.0
   * - flat setup / hold (ps)
     - +50.1 / +12.7
     - +31.9 / +13.1
     - +60.7 / +12.8
     - +60.7 / +12.8
   * - IR drop, workload, tile + top (%)
     - 0.214 + 1.617 = 1.831
     - 0.21 + 1.60 = 1.82
     - 0.220 + 1.835 = 2.055
     - 0.22 + 1.84 = 2.06
   * - IR drop, scan shift, tile + top (%)
     - 0.063 + 0.760 = 0.823
     - 0.06 + 0.76 = 0.82
     - 0.046 + 0.842 = 0.888
     - 0.05 + 0.84 = 0.89
   * - block power, workload / shift (mW)
     - 95.76 / 66.85
     - 95.80 / 66.82
     - 95.47 / 66.67
     - 95.83 / 66.76
   * - shift skew by phase, flat (ps)
     - 61.4, 20.9, 20.3, 20.0
     - 67.4, 23.2, 22.1, 20.8
     - 66.0, 13.5, 13.9, 14.0
     - 58.3, 12.9, 11.1, 11.6
   * - SLVT, each level
     - 0%
     - 0%
     - 0%
     - 0%
   * - scan flush, all chains (bits)
     - 31,621
     - 31,653
     - 27,461
     - 27,485

The scan flush grew by 32 bits in the base and 24 at depth 8, the spine's
copies of the eight regions' fetch pointers. The hand-off readback found
every gap within 10 ps in both designs and all three modes, and the BIST
simulation, the four-state control check and the ``scan_en`` and
``scan_mode`` settle reports passed.

Cells and hold buffers
----------------------

From ``make cell-counts`` on the record runs' layouts, whose final DEFs
equal this run's:

.. list-table::
   :header-rows: 1

   * - level
     - placed, 1.5
     - placed, 1.6
     - hold buffers, 1.5
     - hold buffers, 1.6
     - target
   * - base top
     - 30,057
     - 29,640
     - 1,540
     - 1,242
     - 31,570 cells, 1,530 hold buffers
   * - depth-8 top
     - 29,297
     - 29,640
     - 1,216
     - 1,207
     - 31,570 cells, 1,530 hold buffers
   * - base, all levels
     - 164,265
     - 163,848
     -
     -
     -
   * - depth 8, all levels
     - 156,913
     - 157,256
     -
     -
     -

Both tops meet the hold-buffer target, so ``top_hold_buffers`` was taken out
of ``signoff/pending`` after the run. No check reads that row.

What was not run or is open
---------------------------

- The base's crosstalk verdict failed on one clock net (above). The base's
  ECO variants' sign-off and the merge check had not ended when this record
  was written. The depth-8 tile's ECO
  variant passed its sign-off.
- The depth-8 top's mutants check passed with two survivors in PE logic
  (``runs/port_faults.rst``), which still need tests.

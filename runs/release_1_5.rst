Release 1.5
===========

Release 1.5 closes the top's reset paths under timing windows and cuts the
tops' hold buffers. The route stage's setup passes under the coupling model
now run with the ports' credit and both hold passes run again behind the
last one (``b9d9eb3``, ``runs/reset_tree_windows.rst``), and the hold repair
under the model aims just under 0 ps, so that it no longer pads endpoints
that meet hold (``e82081b``, ``runs/top_hold_buffers.rst``). ``make
crosstalk`` now fails on its own misses unless ``signoff/pending`` lists
them (``runs/crosstalk_verdict.rst``). The tiles are unchanged: their final
DEFs equal release 1.4's.

One ``make signoff`` from a clean clone of commit ``7022c12``, with an
empty build folder and the lock files beside the clone, ran both designs
side by side on 15 cores. A first start of the same run was cut off after
both designs' tiles and tops had been built, when the shell that ran it
ended. The run below started again from an empty build folder.

All four levels gave SIGNOFF PASS under ``--release``, with the lock check
and the locked outline goals in:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' rows of ``runs/signoff.csv`` were renewed first by ``signoff run
--record`` on layouts built from the same flow, with each tile's own run in
the same build, so that the power rows now count the tiles and belong to
this release (95.76 mW in the base and 95.47 mW at depth 8). The release
run's four final DEFs have the same checksums as those layouts.

Steps
-----

The run took 7,694 s (128 minutes), exited 0 and passed every step:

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
   pass base signoff-tile-eco      pass ctx8 signoff-tile-eco
   pass base signoff-top-eco       pass ctx8 signoff-top-eco
   pass base crosstalk             pass ctx8 crosstalk
   pass handoff-merge-check

The crosstalk step now ends with its verdict, so it would have failed on
any negative slack with timing windows or any control net over its margin
that ``signoff/pending`` did not list. The lock, record and outline-goal
checks passed at all four levels, and ``levels`` at both tops. The layout
pictures and IR maps in ``doc/images`` were written by this run.

Sign-off figures
----------------

From the sign-off command's reports and the project's checks in the same
run. Slack is the worst over the three modes, setup at SS and hold at SS
and FF. Flat timing is ``make check-timing`` over both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.4
     - base, 1.5
     - depth 8, 1.4
     - depth 8, 1.5
   * - tile setup / hold (ps)
     - +67.3 / +13.1
     - +67.3 / +13.1
     - +65.7 / +12.6
     - +65.7 / +12.6
   * - top setup / hold (ps)
     - +34.5 / +12.6
     - +49.0 / +12.5
     - +35.2 / +16.5
     - +71.7 / +12.3
   * - flat setup / hold (ps)
     - +31.4 / +12.6
     - +50.1 / +12.7
     - +34.8 / +12.8
     - +60.7 / +12.8
   * - IR drop, workload, tile + top (%)
     - 0.214 + 1.616 = 1.830
     - 0.214 + 1.617 = 1.831
     - 0.220 + 1.833 = 2.053
     - 0.220 + 1.835 = 2.055
   * - IR drop, scan shift, tile + top (%)
     - 0.063 + 0.759 = 0.822
     - 0.063 + 0.760 = 0.823
     - 0.046 + 0.841 = 0.887
     - 0.046 + 0.842 = 0.888
   * - block power, workload / shift (mW)
     - 95.65 / 66.79
     - 95.76 / 66.85
     - 95.37 / 66.64
     - 95.47 / 66.67
   * - shift skew by phase, flat (ps)
     - 59.3, 21.4, 20.2, 20.5
     - 61.4, 20.9, 20.3, 20.0
     - 64.9, 11.8, 13.7, 14.4
     - 66.0, 13.5, 13.9, 14.0
   * - SLVT, each level
     - 0%
     - 0%
     - 0%
     - 0%
   * - scan flush, all chains (bits)
     - 31,621
     - 31,621
     - 27,461
     - 27,461

Top setup rose by 14.5 ps in the base and 36.5 ps at depth 8, because the
setup passes under the model are now kept. Top hold stays over the 10 ps
bar in every mode at both corners.

Cells and hold buffers
----------------------

From ``make cell-counts`` in the run:

.. list-table::
   :header-rows: 1

   * - level
     - placed, 1.4
     - placed, 1.5
     - hold buffers, 1.4
     - hold buffers, 1.5
     - target
   * - base tile
     - 16,776
     - 16,776
     - 820
     - 820
     - no worse
   * - base top
     - 29,969
     - 30,057
     - 2,035
     - 1,540
     - 31,570 cells, 1,530 hold buffers
   * - depth-8 tile
     - 15,952
     - 15,952
     - 736
     - 736
     - no worse
   * - depth-8 top
     - 29,050
     - 29,297
     - 1,505
     - 1,216
     - 31,570 cells, 1,530 hold buffers
   * - base, all levels
     - 164,177
     - 164,265
     -
     -
     -
   * - depth 8, all levels
     - 156,666
     - 156,913
     -
     -
     -

The base top ends 10 hold buffers over its target (``top_hold_buffers`` in
``signoff/pending``). The derivative meets it with 314 to spare.

Hand-off and ECO
----------------

The hand-off views of both designs were written and read back in all three
modes at SS and FF (``make handoff handoff-check`` and the ``ctx8-``
targets). The largest gap against the block's own timing was 0.7 ps in the
base (``m_axis`` outputs, setup at SS) and 1.3 ps at depth 8 (AXI-Lite
inputs, setup at SS), against the 10 ps allowed. The ECO proof passed at
both levels of both designs, with its three refused edit lists refused,
and its sign-off ran the logic, timing and decks groups and the routing
check with all 17 included checks passed at each of the four levels
(SIGNOFF PARTIAL, since the other groups are left out). The merge check put
both designs' views into one library with no shared name but the kit's
cells and the SRAM.

Crosstalk
---------

The crosstalk step ran beside the later steps once each design's layouts
were final. Worst slack in ps, nominal, with timing windows and the port
credit, and under the x2/x0 bound (a figure only), with the failing
endpoint count where there is one:

::

   base     tile  func     setup  SS   nominal +62.9   windows +46.4   bound +14.4
   base     tile  all      hold   FF   nominal +13.6   windows +12.0   bound -5.2 (4)
   base     top   func     setup  SS   nominal +83.3   windows +28.9   bound +11.7
   base     top   func     hold   FF   nominal +12.7   windows +7.9    bound -15.7 (34)
   base     top   shift    hold   FF   nominal +12.7   windows +7.4    bound -21.0 (244)
   base     flat  func     setup  SS   nominal +62.9   windows +19.7   bound +10.5
   base     flat  func     hold   FF   nominal +12.7   windows +7.9    bound -15.7 (140)
   base     flat  shift    hold   FF   nominal +12.7   windows +4.4    bound -21.1 (283)
   depth 8  tile  func     setup  SS   nominal +60.6   windows +42.3   bound -4.8 (1)
   depth 8  tile  all      hold   FF   nominal +12.8   windows +11.8   bound -4.9 (5)
   depth 8  top   func     setup  SS   nominal +105.3  windows +47.6   bound +26.0
   depth 8  top   func     hold   FF   nominal +16.8   windows +8.6    bound -16.1 (19)
   depth 8  top   shift    hold   FF   nominal +16.8   windows +8.6    bound -16.1 (22)
   depth 8  flat  func     setup  SS   nominal +60.6   windows +44.8   bound -4.8 (8)
   depth 8  flat  func     hold   FF   nominal +12.8   windows +8.6    bound -23.5 (204)
   depth 8  flat  shift    hold   FF   nominal +12.8   windows +8.6    bound -16.1 (62)

Capture hold reads as shift hold at every level. Shift and capture setup
pass at every level with hundreds of ps. Every slack with timing windows
is positive at every level, mode and corner and flat in both designs, where
release 1.4 failed func setup at the top and flat by 36.4 and 47.3 ps. The
worst is flat shift hold in the base at +4.4 ps, on a port path that the
top alone reads at +7.4 ps.

The timing-window sessions also read each mode nominally without the port
credit. There the derivative's shift hold at FF reads +7.7 ps at the top
and +7.4 ps flat, on ``scan_in`` paths into ``u_tile_0``. The sign-off
command and the flat check, which count port budgets from the clock tree,
read +16.4 ps and +12.8 ps there.

The noise screen found no control net over its margin in either design: 0
of 1,407 nets in the base (worst top reset net 158 mV against 245 mV at SS)
and 0 of 1,309 at depth 8 (268 mV against 334 mV at FF). The closest nets
are clock trunks, 239 mV against 291 mV in the base and 269 mV against
291 mV at depth 8.

The probes of the model's own claims (a1, b, d1, d2, d3) passed in both
designs. Probe (c) again found readings worse under the windows than under
the bound: 72,911 hold and 29 setup endpoint readings in the base, and
76,702 and 19 at depth 8, by up to 49.0 ps on a register and 53.3 ps on a
port, so the bound is kept as a figure only (``crosstalk_window_probes``).

The verdict passed in both designs with nothing open:

::

   timing windows, worst slack: tile +12.0 ps, top +7.4 ps, flat +4.4 ps
   control net noise, nets over their margin: tile 0 of 533, top 0 of 874
   note: nothing fails under crosstalk_windows_top in signoff/pending, so the row can go
   note: nothing fails under crosstalk_windows_flat in signoff/pending, so the row can go
   crosstalk verdict: pass, 0 open

and at depth 8 with +11.8, +8.6 and +8.6 ps and 0 of 420 and 0 of 889
nets. The four ``crosstalk_windows`` rows were taken out of
``signoff/pending`` after the run, and ``make crosstalk-verdict`` on the
run's results with the new list passed again with nothing open in both
designs.

Not run or not judged
---------------------

- The crosstalk bound is reported as a figure and judged against nothing.
- The TT hand-off files are written and read for names only.
- The tiles were not changed, so their figures are release 1.4's layouts
  signed off again.
- The base top's hold buffers stay 10 over the target after four attempts.

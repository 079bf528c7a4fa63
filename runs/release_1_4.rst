Release 1.4
===========

Release 1.4 fixes the hand-off's test-mode SDC files, repairs the tops' hold
in two passes that no longer pay for early coupling twice, makes the setup of
``scan_out`` false in ``func``, and splits long control runs at the top
against coupled noise. The tiles are unchanged: their final DEFs equal
release 1.3's. One ``make signoff`` from a clean clone of commit
``2c39b63``, with an empty build folder and the lock files beside the clone,
ran both designs side by side on 15 cores, with CI on a second clone beside
it.

All four levels gave SIGNOFF PASS under ``--release``, with the lock check
and the locked outline goals in:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' rows of ``runs/signoff.csv`` were renewed first on layouts built
from the same flow (``signoff run --record`` at ``57c9eea``), and the four
final DEFs of the release run have the same checksums as those layouts. That
record run had no tile run in its build, so it failed ``levels`` and counted
the tops' power without their tiles (47.7 mW). Its power rows were therefore
left at release 1.3's figures, and the release run's record check passed
against them (95.65 mW against 95.84 mW in the base, 95.37 mW against
95.61 mW at depth 8).

Steps
-----

The run took 7,981 s (133 minutes), exited 0 and passed every step:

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

The crosstalk step passes when every session, probe of the model's claims,
noise screen, coupling-share listing and wire measurement runs and the
noise screen finds no net over its margin. Negative slack with timing
windows does not fail it, so its func setup misses below are judged here
and listed in ``signoff/pending``. The ECO variants' sign-off ran the logic,
timing and decks groups and the routing check, and ended SIGNOFF PARTIAL
with all 17 included checks passed at each of the four levels.

Sign-off figures
----------------

From the sign-off command's reports and the project's checks in the same
run. Slack is the worst over the three modes, setup at SS and hold at SS and
FF.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.3
     - base, 1.4
     - depth 8, 1.3
     - depth 8, 1.4
   * - tile setup / hold (ps)
     - +67.3 / +13.1
     - +67.3 / +13.1
     - +65.7 / +12.6
     - +65.7 / +12.6
   * - top setup / hold (ps)
     - +28.3 / +22.9
     - +34.5 / +12.6
     - +38.2 / +23.2
     - +35.2 / +16.5
   * - flat setup / hold (ps)
     - +27.0 / +13.6
     - +31.4 / +12.6
     - +38.3 / +12.8
     - +34.8 / +12.8
   * - IR drop, workload, tile + top (%)
     - 0.214 + 1.601 = 1.815
     - 0.214 + 1.616 = 1.830
     - 0.220 + 1.836 = 2.056
     - 0.220 + 1.833 = 2.053
   * - IR drop, scan shift, tile + top (%)
     - 0.063 + 0.757 = 0.820
     - 0.063 + 0.759 = 0.822
     - 0.046 + 0.844 = 0.890
     - 0.046 + 0.841 = 0.887
   * - block power, workload / shift (mW)
     - 95.84 / 66.92
     - 95.65 / 66.79
     - 95.61 / 66.79
     - 95.37 / 66.64
   * - shift skew by phase, flat (ps)
     - 69.8, 21.7, 20.8, 22.8
     - 59.3, 21.4, 20.2, 20.5
     - 58.8, 13.5, 11.6, 12.1
     - 64.9, 11.8, 13.7, 14.4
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

The top's hold slack fell by 10.3 ps in the base and 6.7 ps at depth 8,
since its repairs now aim at 12 ps nominally in place of 20 ps under the
coupling model. Both stay over the 10 ps that the repair aims at with its
guard.

Cells and hold buffers
----------------------

From ``make cell-counts`` in the run:

.. list-table::
   :header-rows: 1

   * - level
     - placed, 1.3
     - placed, 1.4
     - hold buffers, 1.3
     - hold buffers, 1.4
     - target
   * - base tile
     - 16,776
     - 16,776
     - 820
     - 820
     - no worse
   * - base top
     - 32,806
     - 29,969
     - 4,699
     - 2,035
     - 31,570 cells, 1,530 hold buffers
   * - depth-8 tile
     - 15,952
     - 15,952
     - 736
     - 736
     - no worse
   * - depth-8 top
     - 30,976
     - 29,050
     - 3,757
     - 1,505
     - 31,570 cells, 1,530 hold buffers
   * - base, all levels
     - 167,014
     - 164,177
     -
     -
     -
   * - depth 8, all levels
     - 158,592
     - 156,666
     -
     -
     -

The base top stays over its hold-buffer target (``top_hold_buffers`` in
``signoff/pending``). Its longer spine costs it early coupling in the pass
under the model, and its port and tile chains are needed nominally (Hold
buffers at the top).

Hand-off and ECO
----------------

The hand-off views of both designs were written and read back within 10 ps
in all three modes at SS and FF (``make handoff handoff-check`` and the
``ctx8-`` targets). The ECO proof and its sign-off passed at both levels of
both designs, and the merge check put both designs' views into one library
with no shared name but the kit's cells and the SRAM.

Crosstalk
---------

The crosstalk step ran beside the later steps once each design's layouts
were final. Worst slack in ps, nominal, with timing windows and the port
credit, and under the x2/x0 bound (a figure only), with the failing
endpoint count where there is one:

::

   base     tile  func  setup  SS   nominal +62.9   windows +46.4        bound +14.4
   base     tile  func  hold   FF   nominal +13.6   windows +12.0        bound -5.2 (4)
   base     top   func  setup  SS   nominal +64.9   windows -36.4 (97)   bound -59.1 (155)
   base     top   all   hold   FF   nominal +12.6   windows +8.3         bound -5.5 (21)
   base     flat  func  setup  SS   nominal +62.9   windows -36.4 (97)   bound -59.1 (161)
   base     flat  func  hold   FF   nominal +12.6   windows +8.3         bound -8.7 (52)
   depth 8  tile  func  setup  SS   nominal +60.6   windows +42.3        bound -4.8 (1)
   depth 8  tile  func  hold   FF   nominal +12.8   windows +11.8        bound -4.9 (5)
   depth 8  top   func  setup  SS   nominal +53.1   windows -47.3 (29)   bound -47.0 (41)
   depth 8  top   all   hold   FF   nominal +16.6   windows +11.8        bound -8.2 (18)
   depth 8  flat  func  setup  SS   nominal +53.7   windows -46.8 (29)   bound -27.7 (47)
   depth 8  flat  func  hold   FF   nominal +12.8   windows +11.2        bound -23.9 (202)

Shift and capture setup pass at every level with hundreds of ps. The flat
``scan_out[4]`` miss of release 1.3 is gone, since the port's func setup is
false. Every hold passes with timing windows, where release 1.3's top had
+13.8 and +18.1 ps, so the split hold repair kept the windows' hold bar.

Func setup with timing windows fails at the top and flat in both designs,
where release 1.3 passed (+7.6 and +1.0 ps). The worst paths start at the
core reset synchronizer's output (``u_core_reset_sync.rst_out_n``) and run
through the reset tree to the FIFO entries of stream lane 3 at the spine's
east end, synchronous resets that are timed as data:

::

   -36.396 u_spine.g_lane[3].u_lane.u_out_fifo.entry[5][25]$_SDFFE_PP0P_/D u_core_reset_sync.rst_out_n$_DFF_P_/QN
   -47.328 u_spine.g_lane[3].u_lane.u_in_fifo.entry[6][21]$_SDFFE_PP0P_/D u_core_reset_sync.rst_out_n$_DFF_P_/QN

The reset tree's long runs now carry x8 repeaters, placed ahead of the
route stage's last setup pass, which runs under the model. On these paths
the windows read about 100 ps below nominal (+64.9 against -36.4 ps in the
base), so the model puts most of its late push on the tree's long wires.
In trial 5 of the hold repair, without the repeaters, the worst paths were
stream-port paths at -2.5 and -11.4 ps (Hold buffers at the top). Why the
last setup pass left these paths was not traced in this release. The miss
is listed as ``crosstalk_windows_top``. The next step is to read those paths
in the route stage under the model, then either a margin there for the
reset tree or the split ahead of the route stage's repairs, judged at
global route with the windows session.

The noise screen found no control net over its margin in either design:
0 of 1,358 nets in the base (worst top reset net 133 mV against 232 mV at
SS) and 0 of 1,261 at depth 8 (244 mV against 305 mV at FF), against 1 and
2 in release 1.3. The closest nets are clock trunks, 253 mV against 305 mV
in the base and 262 mV against 291 mV at depth 8.

The probes of the model's own claims (a1, b, d1, d2, d3) passed in both
designs. Probe (a2) found no victim in the base and at depth 8 read 6.6 ps
of late push from a quiet aggressor's victim, which the model's description
allows. Probe (c) found 80,956 hold and 113 setup endpoint readings in the
base, and 76,386 and 49 at depth 8, worse under the windows than under the
bound (worst register by 43.1 ps in the base and 47.8 ps at depth 8), so the
bound is kept as a figure only. The coupling-share step listed the nets of
the bound's failing paths, flat names included, and the measurement of the
top's wire over the tiles ran in both designs (Crosstalk bound on release
1.2 and the derivative at context depth 8, Release 1.4).



Not run or not judged
---------------------

- The crosstalk bound is reported as a figure and judged against nothing.
- The TT hand-off files are written and read for names only.
- The tiles were not changed, so their figures are release 1.3's layouts
  signed off again.

Release 1.3
===========

Release 1.3 repairs both designs under the layout tool's coupling model with
timing windows, sizes the drivers of the reset, ``scan_en`` and
``scan_mode`` nets, and signs off the derivative at context depth 8 beside
the base, with its own hand-off views and ECO proof. It changes no RTL
function, constraint, outline, margin or target. One ``make signoff`` from a
clean clone of commit ``8c65e82``, with an empty build folder and the lock
files beside the clone, ran both designs side by side on 15 cores. For each
design it synthesized both levels, took them to GDS, ran the sign-off
command on each level with the release bars and on each shift workload, the
crosstalk analysis beside the later steps, the project's own checks, the IR
maps, pictures and counts, the hand-off views with their readback, and the
ECO proof with its sign-off, and then the merge check of both designs'
hand-off views.

All four levels gave SIGNOFF PASS under ``--release``, with the lock check
(3 of 3 items) and the locked outline goals in:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record was renewed first on the same layouts (``make signoff-record``
and ``make ctx8-signoff-record``, all four levels SIGNOFF PASS) and
committed as ``92ddbfd``. The release's layouts are byte for byte those of
that record: the four final DEFs have the same checksums.

Steps
-----

The run took 7,338 s (122 minutes). It exited non-zero on the crosstalk
step of each design and passed every other step:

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
   fail base crosstalk             fail ctx8 crosstalk
   pass handoff-merge-check

The crosstalk step ran beside the later steps once each design's layouts
were final, and failed in both designs on its probes, its noise screen and
its coupling-share step (Crosstalk, below). The ECO variants' sign-off ran
the logic, timing and decks groups and the routing check, and ended SIGNOFF
PARTIAL with all 17 included checks passed at each of the four levels.

Sign-off figures
----------------

From the release run's reports (``build/signoff/NAME/report.json`` and the
project's checks):

.. list-table::
   :header-rows: 1

   * - figure
     - base tile
     - base top
     - depth-8 tile
     - depth-8 top
   * - setup, func (SS)
     - +67.3 ps
     - +28.3 ps
     - +65.7 ps
     - +38.2 ps
   * - hold, every mode (FF)
     - +13.1 ps
     - +22.9 ps
     - +12.6 ps
     - +23.2 ps
   * - setup, shift and capture (SS)
     - +4,701.0 ps
     - +563.2 ps
     - +4,693.3 ps
     - +583.0 ps
   * - flat timing, func setup and every mode's hold
     - +27.0 and +13.6 ps (both levels)
     -
     - +38.3 and +12.8 ps (both levels)
     -
   * - shift skew, phases 0 to 3 (flat)
     - 69.8, 21.7, 20.8, 22.8 ps
     -
     - 58.8, 13.5, 11.6, 12.1 ps
     -
   * - IR drop, workload (limit 0.4% and 2.0%)
     - 0.214%
     - 1.601%
     - 0.220%
     - 1.836%
   * - IR drop, scan shift
     - 0.063%
     - 0.757%
     - 0.046%
     - 0.844%
   * - power, workload (TT)
     - 5.996 mW
     - 95.84 mW
     - 5.993 mW
     - 95.61 mW
   * - power, scan shift (TT)
     - 2.075 mW
     - 66.92 mW
     - 1.836 mW
     - 66.79 mW
   * - placed cells
     - 16,776
     - 32,806
     - 15,952
     - 30,976
   * - hold buffers
     - 820
     - 4,699
     - 736
     - 3,757
   * - cell area
     - 2,710.0 um2
     - 4,729.0 um2
     - 2,467.4 um2
     - 4,527.3 um2
   * - wire length
     - 87,683 um
     - 295,501 um
     - 79,042 um
     - 278,348 um
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%

IR sums: 1.81% (workload) and 0.82% (scan shift) in the base, 2.06% and
0.89% at depth 8, against 2.4%. The scan flush went through all 18 chains
(31,621 bits in the base, 27,461 at depth 8) with none wrong, and the BIST
and four-state checks passed in both designs. All levels hold 8 x 16,776 +
32,806 = 167,014 placed cells in the base and 8 x 15,952 + 30,976 = 158,592
at depth 8. The power figures rest on the SRAM's typical-only view and are
estimates. The top's shift figures count each tile at its functional peak.

Against release 1.2 and the first pass
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - depth 8, first pass
     - depth 8, 1.3
   * - tile setup and hold
     - +57.2, +11.4 ps
     - +67.3, +13.1 ps
     - +46.9, +11.6 ps
     - +65.7, +12.6 ps
   * - top setup and hold
     - +48.6, +18.3 ps
     - +28.3, +22.9 ps
     - +35.6, +15.5 ps
     - +38.2, +23.2 ps
   * - flat setup and hold
     - +41.2, +11.9 ps
     - +27.0, +13.6 ps
     - +32.6, +12.9 ps
     - +38.3, +12.8 ps
   * - placed cells, tile and top
     - 16,174, 28,850
     - 16,776, 32,806
     - 15,449, 27,999
     - 15,952, 30,976
   * - hold buffers, tile and top
     - 495, 922
     - 820, 4,699
     - 
     - 736, 3,757
   * - IR sum, workload
     - 1.814%
     - 1.815%
     - 2.057%
     - 2.056%

The base top's nominal setup fell from +48.6 to +28.3 ps: its repairs now
aim at the timing with windows, whose worst paths are the stream ports, and
the hold buffers that the same model asks for sit on those ports' paths. The
growth in cells and hold buffers, and its causes, are in
``runs/crosstalk_fixes.rst`` (Repairs under the coupling model). The base
top grows past 31,570 placed cells by its hold buffers. By the load that
each chain of hold buffers ends on (a scratch count on the final
databases, not a project script):

.. list-table::
   :header-rows: 1

   * - hold buffers ending on
     - base top
     - depth-8 top
   * - spine logic gates
     - 2,802
     - 1,850
   * - spine logic gates, from a port
     - 332
     - 400
   * - flop D pins
     - 931
     - 756
   * - scan-in pins
     - 363
     - 377
   * - SRAM pins
     - 200
     - 274
   * - tile pins
     - 67
     - 91

The depth-8 top now has 942 hold buffers fewer than the base's, most of
them on the spine's logic. Why the spine's logic needs fewer at depth 8 was
not traced. The 161 more that release 1.2's flow put into the derivative's top were not
traced on those layouts, which this release replaces.

Crosstalk
---------

Crosstalk is analysed by ``make crosstalk`` in each design's run
(``build/crosstalk`` and ``build/ctx8/crosstalk`` of the release clone;
method in ``runs/crosstalk_bound.rst``, Timing windows and Noise on the
control nets). The table gives the worst slack in ps, with TNS and failing
endpoints where it fails: nominal, with the layout tool's timing windows at
factor 2, and under the bound that doubles every coupling on late arrivals
and removes it on early ones. Port paths carry the credit for the common
part of their clock paths wherever the tool gives none.

.. list-table::
   :header-rows: 1

   * - run
     - base: nominal, windows, bound
     - depth 8: nominal, windows, bound
   * - tile func setup (SS)
     - +62.9, +46.4, +14.4
     - +60.6, +42.3, -4.8 (1)
   * - tile hold, every mode (FF)
     - +13.6, +12.0, -5.2 (4)
     - +12.8, +11.8, -4.9 (5)
   * - top func setup (SS)
     - +62.2, +7.6, -6.8 (10)
     - +76.9, +1.0, -20.6 (1)
   * - top func hold (FF)
     - +23.1, +17.5, -7.8 (4)
     - +23.4, +18.1, -10.2 (12)
   * - top shift and capture hold (FF)
     - +23.1, +13.8, -7.8 (4)
     - +23.4, +18.1, -8.9 (82)
   * - flat func setup (SS)
     - +62.0, **-14.9** (1), -9.5 (23)
     - +60.6, +1.0, -20.6 (9)
   * - flat func hold (FF)
     - +13.6, +12.0, -21.2 (264)
     - +12.8, +11.8, -24.1 (408)
   * - flat shift and capture hold (FF)
     - +13.6, +8.0, -9.0 (64)
     - +12.8, +11.8, -9.8 (152)

Shift and capture setup keep over 500 ps at every level in all three
readings. Against release 1.2's layouts (tile -16.0 and -10.4 ps, top -30.3
and -54.7 ps of setup and -16.4 and -20.6 ps of hold with windows), every
level of both designs now passes with timing windows. The one miss is the
base's flat func setup on ``scan_out[4]``: the chain tail of ``u_tile_2``
(``operand_c[12]``) drives both its MAC and the tile's scan output, the
model slows that QN edge, and only the flat composition of the tile's
output path and the top's shows it. It stays in ``signoff/pending``.

The bound's figures fell as well (tile func setup from -60.1 to +14.4 ps in
the base, top func setup from -51.6 to -6.8 ps). The bound is no pass
criterion.

Probes of the coupling model, from ``crosstalk-windows-probes``:

- Base tile: no net has a quiet aggressor that holds half of its coupling,
  so probe (a) found no victim, and the step failed.
- Depth-8 tile: (a1) passes, two victims of a quiet ``scan_en`` net gain
  late push once ``scan_en`` switches (6.6 to 8.9 ps and 5.4 to 6.8 ps).
  (a2) fails, since the same victims still get 6.6 ps late and 25.9 ps early
  from their other aggressors and their own share of coupled wire. (b)
  passes, five victims of switching aggressors gain 12.1 to 15.4 ps. (c)
  fails, 70,106 endpoints over 18 runs read worse with windows than under
  the bound, by up to 56.4 ps (``scan_out[2]`` flat, and the AXI slave's
  ``strobe_ok`` in hold).

Noise on the control nets, by the peak of a lumped RC victim with its
holding driver against its receivers' first-stage margin:

.. list-table::
   :header-rows: 1

   * - level, class
     - base: nets, over, worst
     - depth 8: nets, over, worst
   * - tile clock
     - 332, 0, 76 mV against 259
     - 242, 0, 83 mV against 275
   * - tile reset
     - 22, 0, 209 mV against 270
     - 23, 0, 230 mV against 258
   * - tile ``scan_en``
     - 179, 0, 208 mV against 334
     - 155, 0, 114 mV against 259
   * - top clock
     - 330, 0, 274 mV against 305
     - 336, 0, 264 mV against 291
   * - top reset
     - 241, 1, 293 mV against 247 (``net68177``, BUFx8, SS)
     - 222, 1, 278 mV against 270 (``net65588``, BUFx8, FF)
   * - top ``scan_en``
     - 205, 0, 198 mV against 305
     - 197, 0, 246 mV against 305
   * - top ``scan_mode``
     - 25, 0, 204 mV against 304
     - 23, 1, 387 mV against 334 (``net63628``, BUFx2, FF)

Against release 1.2's layouts (160 and 203 nets over by Devgan's bound, 2
and 3 by the lumped peak), the driver sizing cleared every net that a
driver could. Two reset nets already on BUFx8 stay over, set by their wires,
and one ``scan_mode`` net at depth 8 is driven by a BUFx2 that a repair
after the sizing put there. The coupling-share step (``crosstalk-share``)
stopped on a flat net name that it finds in no SPEF, so the nets of the
bound's failing paths are not listed for this release.

The crosstalk step therefore failed in both designs, on its probes, its
noise screen and its share step. Its misses stand in ``signoff/pending``.

Reset tree under timing windows
===============================

Release 1.4 failed func setup with timing windows at both tops and flat:
-36.4 ps on 97 endpoints in the base and -47.3 ps on 29 at depth 8, against
+64.9 and +53.1 ps nominally. Every failing path starts at
``u_core_reset_sync.rst_out_n`` and ends on a FIFO entry of stream lane 3 at
the spine's east end. We rebuilt both designs from ``302d179`` (the flow of
``2c39b63``), which gave the same figures, and traced them with ``make
crosstalk-trace-top.func.slow XTALK_TRACE_FROM='u_core_reset_sync*/CLK'``.

Trace
-----

The trace lists the 20 worst endpoints under the windows and the same pins
nominally, stage by stage, with the routed length of each net by layer, the
push under the windows and the three largest aggressors with their arrival
windows (``build/crosstalk/windows/trace/top.func.slow.txt``). The windows
read 95.3 to 108.2 ps below nominal in the base and 95.1 to 104.0 ps at
depth 8. The worst base path splits as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - stages
     - nominal delay (ps)
     - push under the windows (ps)
   * - launch clock and clock to output
     - clock tree, ``DFFHQNx2``
     -
     - +20.1
   * - reset tree
     - ``INVx8`` and eleven x8 buffers, runs of 10 to 40 um on M4 and M6
     - 419
     - +38.7
   * - lane 3 write-enable logic
     - NOR2, NAND2, BUFx6f, INVx6, BUFx6f, AND2, BUFx3, AO332
     - 288
     - +24.9
   * - hold buffer at the D pin
     - ``HB4xp67``, 0.7 um of wire
     - 106
     - +24.6

Each x8 stage of the reset tree gains 2 to 8 ps, in proportion to its long
runs, whose coupled share is 67 to 96% of their capacitance. The largest
single push sits on the shortest wire: the weak hold buffer that the hold
repair put in front of the D pin drives 0.6 fF, of which 65% couples to the
neighbouring entries' D nets, and these switch in the same window. Its wire
delay goes from 0.1 to 22.0 ps. At depth 8 the last stage is a ``BUFx2``
from the same repair, with +29.2 ps, and the path also holds an
``HB2xp67`` inside the enable logic (52.3 ps nominal).

The two designs lose about the same under the windows. The derivative fails
by more because its worst reset path has 17 ps less nominal slack (+54.6
against +71.8 ps), which is the delay of the extra hold buffer in its
enable logic.

Why the route stage left them
-----------------------------

Neither setup pass of the route stage took effect. Both run under the coupling
model, and both were taken back whole by the repair itself:

.. code-block:: text

   base, first pass:  [INFO RSZ-9930] The repair is taken back (WNS -114.864, TNS -71462.6, area +2.4%): timed in full, it ended worse than it began.
   base, last pass:   [INFO RSZ-9930] The repair is taken back (WNS -107.269, TNS -81013.0, area +2.5%): it cost hold slack.
   depth 8, last pass: [INFO RSZ-9930] The repair is taken back (WNS -54.729, TNS -42424.9, area +1.8%): timed in full, it ended worse than it began.

The setup pass keeps hold as it goes and repairs it inside its own rows. Under
the model without the port credit, hold at the input ports and tile pins reads
25 to 41 ps worse than the timing-window sessions read it (``u_tile_5/scan_in[1]``
at -43.6 ps at depth 8), so the pass put hundreds of hold buffers on port paths
(844 in the base's last pass), lost setup slack with them and threw the whole
repair away. The route stage therefore ended at -128.4 ps (base) and -98.3 ps
(depth 8) under the model, and only the nominal passes and the final
nominal figures (+31.3 and +31.5 ps) looked closed. The reset tree itself
was not held from the pass: the x8 drivers keep their size, but the logic
behind them and the hold buffers at the D pins were free to change.

Fix
---

Both setup passes under the model now run with the ports' credit of the hold
pass (``credit_ports min`` and ``max``), and the two hold passes run again
after the last setup pass, since that pass may spend hold slack that the
earlier ones left (``flow/top/route.tcl``, ``b9d9eb3``). The passes are kept
whole in both designs.

Candidates judged at global route (the route stage up to the repaired global
routes, the model's figures and the reset paths' endpoints there):

.. list-table::
   :header-rows: 1

   * - design, candidate
     - setup under the model (ps)
     - reset endpoints failing under the model
     - nominal hold (ps)
     - hold buffers
   * - base, release 1.4 flow
     - -128.4
     - 283
     - +12.6
     - 2,043
   * - base, credit on the setup passes
     - -41.7
     - 9
     - +4.4
     - 2,041
   * - base, double spacing on the 232 reset-tree nets
     - -97.7
     - 202
     - +12.5
     - 2,000
   * - base, credit and hold again after the last pass (adopted)
     - -47.6
     - 86
     - +14.0
     - 2,247
   * - base, the same with double spacing
     - -49.2
     - 132
     - +16.0
     - 2,216
   * - depth 8, release 1.4 flow
     - -98.3
     - 319
     - +16.2
     - 1,510
   * - depth 8, credit on the setup passes
     - +1.2
     - 0
     - -3.8
     - 1,537
   * - depth 8, credit and hold again after the last pass (adopted)
     - -5.1
     - 0
     - +16.2
     - 1,636
   * - depth 8, the same with double spacing
     - -16.2
     - 0
     - +16.3
     - 1,586

Double spacing on the reset tree (a non-default rule of twice the spacing on
every layer, given before global routing and again to the repeaters' nets)
did not help once the passes were kept, so it is not in the flow. The credit
alone broke nominal hold, which the repeated hold passes restore. The other
candidates (an own timed reset tree, the synchronizer's output stage
duplicated per lane in RTL, a setup margin for the reset tree) were not
tried.

Result
------

Both tops were routed to the end with ``b9d9eb3`` on release 1.4's tiles and
timed in the timing-window session of func setup (``make
crosstalk-extract-top crosstalk-windows-top.func.slow`` and the ``ctx8-``
twin):

.. list-table::
   :header-rows: 1

   * - top
     - windows func setup, release 1.4 (ps)
     - windows func setup, ``b9d9eb3`` (ps)
     - nominal setup / hold, final stage (ps)
     - placed cells
     - hold buffers
   * - base
     - -36.4 (97)
     - +19.6 (0)
     - +28.3 / +14.4
     - 30,755
     - 2,233
   * - depth 8
     - -47.3 (29)
     - +60.6 (0)
     - +61.8 / +7.6
     - 29,915
     - 1,629

The windows figures carry the port credit, as the crosstalk step judges
them. Without it the base's port paths read -11.4 ps (29 endpoints) and the
derivative's +27.1 ps.

Top hold with the windows at FF (``make crosstalk-windows-top.func.fast``
and ``top.shift.fast``) reads +9.6 ps in both modes in the base and +12.1 ps
in both at depth 8, with the port credit. The same sessions read nominal
hold at +14.4 ps in the base and +14.4 (func) and +9.7 ps (shift) at depth 8.

Release
-------

The release flow adds one change behind this fix: the hold pass under the
model aims at -0.1 ps, so that it no longer pads endpoints that meet hold
(``e82081b``, Hold buffers at the top, Fourth attempt). Release 1.5's run
read every level, mode and corner and flat with the windows on those
layouts (``runs/release_1_5.rst``):

.. list-table::
   :header-rows: 1

   * - design
     - top func setup, windows (ps)
     - flat func setup, windows (ps)
     - worst hold, windows (ps)
     - top setup / hold, sign-off (ps)
   * - base, release 1.4
     - -36.4 (97)
     - -36.4 (97)
     - +8.3
     - +34.5 / +12.6
   * - base, release 1.5
     - +28.9
     - +19.7
     - +4.4 (flat shift)
     - +49.0 / +12.5
   * - depth 8, release 1.4
     - -47.3 (29)
     - -46.8 (29)
     - +11.2
     - +35.2 / +16.5
   * - depth 8, release 1.5
     - +47.6
     - +44.8
     - +8.6
     - +71.7 / +12.3

No control net is over its noise margin in either design, SLVT stays at 0%,
and the tops hold 30,057 and 29,297 placed cells. The crosstalk verdict
passed with nothing open, and the ``crosstalk_windows`` rows were taken out
of ``signoff/pending``.

What is left
------------

- The worst hold with the windows is +4.4 ps, flat in shift and capture in
  the base, on a port path that the top alone reads at +7.4 ps.
- The session's own nominal reading without the port credit puts the
  derivative's shift hold at +7.7 ps (top) and +7.4 ps (flat) on
  ``scan_in`` paths into ``u_tile_0``. Sign-off and the flat check, which
  count port budgets from the clock tree, read +16.4 and +12.8 ps there.
- The other candidates (an own timed reset tree, the synchronizer's output
  stage duplicated per lane in RTL, a setup margin for the reset tree) were
  not tried, since the fix at the cause closed the miss.

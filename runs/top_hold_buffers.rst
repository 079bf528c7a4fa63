Hold buffers at the top
=======================

Release 1.3 repairs both levels under the layout tool's coupling model from
the clock tree on (Crosstalk fixes, Repairs under the coupling model). At the
top it kept the hold margin of 20 ps that the flow had used without the
model, and the base top went from 922 to 4,699 hold buffers and from 28,850
to 32,806 placed cells; the depth-8 top took 3,757 and 30,976. The targets
are at most 1,530 hold buffers and 31,570 placed cells at each top.

Trace of the chains
-------------------

``make hold-chains`` (``scripts/hold_chains.tcl`` and ``.py``) takes up to
30 hold-buffer chains of each class from the top's final layout, where a
chain is a run of hold buffers from the net that repair put them on to the
last one ahead of another load. The class is the kind of load that the chain
ends on (spine logic, flop D pin, scan link, SRAM pin, tile pin, output
port), or ``port`` where the chain starts at an input port. Each chain is
read on its worst hold path over the six scenes (three modes at SS and FF),
nominally and under the model, with the extracted SPEF. The table gives
medians. Slack without the chain takes the hold buffers' own delay off the
path. The sign-off need is what the path needs to reach +10 ps nominally,
the windows need what it needs to reach 0 under the model with the port
credit of the timing-window sessions, and the flow need what it needs to
reach the repair's margin under the model without that credit.

Release 1.3 base top (``73dbc7e``'s layout, run with the script of
``be0cdd3``, ``HOLD_CHAIN_MARGIN=20``), 4,699 hold buffers in 1,578 logic,
775 flop, 49 SRAM, 9 tile and 59 port chain tails:

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - start at a port
     - buffer delay (ps)
     - slack w/o chain, nominal / model (ps)
     - data change under the model (ps)
     - port credit (ps)
     - need: flow / sign-off / windows (ps)
     - needed by neither bar
   * - spine logic
     - 30
     - 9
     - 24.1
     - +36.8 / +24.6
     - -10.6
     - 0
     - 0 / 0 / 0
     - 26
   * - flop D pin
     - 30
     - 14
     - 31.4
     - +31.4 / +15.5
     - -11.6
     - 0
     - 4.5 / 0 / 0
     - 24
   * - scan link
     - 30
     - 0
     - 14.4
     - +20.6 / +16.2
     - -3.7
     - 0
     - 3.8 / 0 / 0
     - 30
   * - SRAM pin
     - 30
     - 0
     - 60.0
     - +45.4 / -2.3
     - -45.9
     - 0
     - 22.3 / 0 / 2.3
     - 14
   * - tile pin
     - 9
     - 9
     - 99.0
     - -47.0 / -72.0
     - -25.0
     - 0
     - 92 / 57 / 72
     - 0
   * - input port
     - 30
     - 30
     - 79.8
     - -36.0 / -46.3
     - -11.5
     - 45.1
     - 66.3 / 46.0 / 1.8
     - 4

The model leaves every clock arrival as it is on the routed top (the clock
change is 0 on every sampled path), so clock-path coupling and skew are not
the cause. What it changes is the early data edge: spine logic and flops
lose 10 to 12 ps, SRAM inputs 46 ps. A 20 ps margin on top of that asks each
path for 30 ps or more over the nominal bar, and on the port paths the
missing credit of about 45 ps comes on top again. Of the sampled logic,
flop and scan-link chains, 80 of 90 are needed by neither sign-off bar on
the final layout, and most would not be needed at the 20 ps margin either:
these paths read better on the final layout than when the buffers went in,
and no later step takes a hold buffer out. The tile and port
chains are needed nominally (the scan inputs into the tiles by 57 ps, the
stream inputs by 46 ps), so neither the margin nor the credit would remove
them. The same trace with placement estimates in place of the extraction
gives medians within 1 ps for spine logic and up to 14 ps better for flops
and tile pins, so the placement estimates of the clock-tree stage are not
more pessimistic than the extraction.

The same trace on trial 3's base top (``2dcc6ba``, 2,608 hold buffers in
1,330 logic, 477 flop, 27 scan-link, 20 SRAM, 11 tile and 56 port chain
tails) still finds 19 of 30 logic and 25 of 30 flop chains needed by
neither bar, their medians at +33.7 ps nominal and +10.6 ps under the model
without the chain, with the data edge hastened by 17.5 ps. The port and tile
chains stay needed nominally (46 and 52 ps).

Depth 8 against the base
------------------------

The base top needs 942 hold buffers more than the depth-8 top, and 908 of
them come from the clock-tree stage (3,584 against 2,676; route adds 1,607
against 1,526). The two tops have the same spine logic, but the base's
tiles are 10.4 um wider, so its spine is 41.5 um longer (402.6 against
361.2 um die). Its hold repair at the clock tree starts from -51.6 ns of
hold TNS under the model against -44.9 ns, and 515 more of its chains end on
spine logic, most of them on the output FIFOs' entries. With the repair split
into a nominal and a model pass (trial 2 below), the nominal pass takes the
same number of buffers in both designs (873 and 865), and the difference
moves into the passes under the model (1,251 against 1,145 at the clock
tree, 1,009 against 631 at global route). The extra buffers of the base are
therefore paid for the early coupling on its longer spine wires, not for
skew: the longest clock latency at the clock tree is 533 ps against 495 ps,
but the net skew of the sampled register paths, common path taken off, is a
few ps in both. The same length gives the base 488 more design-repair
buffers (2,716 against 2,228).

Trials
------

All trials restart the top at the clock tree from release 1.3's stitched
database (``make -o build/top/stitch/finkel_top.odb top-final`` and the same
for ``DESIGN=ctx8``); the tile is unchanged.

1. Split margin (working tree after ``b368b5d``): hold repaired under the
   model to 3 ps, then nominally to 12 ps, with the scan-link twins held to
   the 12 ps margin as well. Only 166 launching flops took the twin (3,612
   in release 1.3), and the pass under the model had 2,010 of its repairs
   taken back because they took setup slack that the model's port paths do
   not have. The clock-tree stage ended at -22.1 ps of hold under the model
   with 1,776 hold buffers in the base; the run was stopped there.
2. Split margin, nominal pass first, twins at 20 ps (``9d39fcd``).
3. As 2 with the pass under the model first, and the kit's hold buffers
   (HB2xp67 to HB4xp67, RVT) offered to the hold passes (``2dcc6ba``).
4. As 3 with the port credit in the pass under the model (``f0798e6``).
5. As 4 with the nominal pass keeping the 20 ps setup margin (``24205d3``).

Placed cells and hold buffers come from ``scripts/cell_counts.py`` on each
final layout. Slack is as the flow reports it: the final stage's nominal
reports (flow SDC, all modes together, setup at SS and hold at FF), and the
global-route stage's reports under the model without the port credit, by
mode (setup at SS, hold at FF). The tile is not changed by any trial.

.. list-table::
   :header-rows: 1

   * - level, run
     - placed cells
     - hold buffers
     - final setup / hold (ps)
     - route under the model: func setup / func, shift, capture hold (ps)
   * - base tile, release 1.3
     - 16,776
     - 820
     - +67.3 / +13.1 (sign-off)
     -
   * - depth-8 tile, release 1.3
     - 15,952
     - 736
     - +65.7 / +12.6 (sign-off)
     -
   * - base top, release 1.3
     - 32,806
     - 4,699
     - +24.2 / +23.1
     - -47.5 / +20.0, +1.2, +1.2
   * - base top, trial 1 (stopped)
     -
     - 1,776 at the clock tree
     -
     - clock tree: hold -22.1
   * - base top, trial 2
     - 31,611
     - 3,504
     - +8.9 / +15.3
     - -74.0 / +10.6, +1.4, +1.4
   * - base top, trial 3
     - 30,715
     - 2,608
     - +1.9 / +14.8
     - -84.5 / +10.9, +1.9, +1.9
   * - base top, trial 4
     - 29,827
     - 1,720
     - +8.1 / +14.7
     - -77.4 / +6.2, -17.3, -17.3
   * - base top, trial 5
     - 29,876
     - 1,769
     - +28.8 / +14.7
     - -77.0 / +10.5, -12.3, -12.3
   * - depth-8 top, release 1.3
     - 30,976
     - 3,757
     - +35.7 / +20.1
     - -50.9 / +17.8, +0.8, +0.8
   * - depth-8 top, trial 1 (stopped)
     -
     - 1,461 at the clock tree
     -
     - clock tree: hold -22.3
   * - depth-8 top, trial 2
     - 30,444
     - 2,776
     - +49.0 / +11.6
     - -33.4 / +7.4, +3.0, +3.0
   * - depth-8 top, trial 3
     - 29,780
     - 2,561
     - +45.1 / +15.0
     - -48.8 / +9.3, +0.9, +0.9
   * - depth-8 top, trial 4
     - 28,687
     - 1,468
     - +21.4 / +14.7
     - -70.6 / +7.6, -11.3, -11.3
   * - depth-8 top, trial 5
     - 28,732
     - 1,513
     - +36.4 / +14.7
     - -61.3 / +4.8, -10.9, -10.9

Trial 2 cut the hold buffers by a quarter, but its nominal pass, which went
first, took setup slack that the model's port paths do not have (the setup
under the model fell from -47.5 to -74.0 ps in the base). Trial 3 put the
pass under the model first. In the base that pass then had 1,869 of its
repairs taken back at the clock tree, because the port paths' setup under
the model was already negative, and the nominal pass and route took them
over. The hold buffers (859 in the base's final layout, 861 at depth 8) cut
the chains of several buffers on the SRAM, tile and port paths. Trial 4
gave the pass under the model the credit of the timing-window sessions on
both its hold checks and the setup checks that it keeps (417 delays in the
three modes moved by 24 to 56 ps), and cut the hold buffers by another
third. Its route reports, which are read without the credit, show the
shift and capture port paths at -17.3 ps: these are the paths that the
credit covers, and the windows' figures below are read with it.

The timing-window sessions of trial 4 (``make crosstalk-windows-top.MODE.CORNER``
after ``crosstalk-inputs`` and ``crosstalk-extract``, port credit added)
found two faults. Func setup at the top fell to -8.6 ps in the base (3
endpoints) and -10.9 ps at depth 8 (5 endpoints), against +7.6 and +1.0 ps
in release 1.3. The failing paths run from ``m_axis_tready`` and
``s_axis_tvalid`` into the stream FIFOs, and carry 100 to 130 ps of hold
buffers at SS, which the nominal pass put in with no setup margin kept: the
nominal pass cannot see the model's late push of about 55 ps on these paths.
Trial 5 keeps the setup margin in the nominal pass. Shift and capture hold
at the base top read -3.0 ps on one endpoint, ``u_tile_1/scan_in[1]`` from
``scan_in[3]``, a port whose phase clocks no top register and so has no
reference register and no credit, where the extraction reads 6 ps more
early push than the global-route estimate of the repair.

Timing windows of trial 5, from the same sessions with ``crosstalk-scale``
and ``crosstalk-merge`` for the flat runs (worst slack in ps with the port
credit, failing endpoints in brackets; release 1.3 beside it). The tile is
unchanged and keeps +46.4 / +12.0 (base) and +42.3 / +11.8 (depth 8).

.. list-table::
   :header-rows: 1

   * - check
     - base, trial 5
     - base, release 1.3
     - depth 8, trial 5
     - depth 8, release 1.3
   * - top func setup (SS)
     - -2.5 (2)
     - +7.6
     - -11.4 (6)
     - +1.0
   * - top func hold (FF)
     - +10.2
     - +17.5
     - +9.8
     - +18.1
   * - top shift and capture hold (FF)
     - -3.1 (1)
     - +13.8
     - +9.8
     - +18.1
   * - flat func setup (SS)
     - -3.0 (3)
     - -14.9 (1)
     - -11.4 (6)
     - +1.0
   * - flat func hold (FF)
     - +10.2
     - +12.0
     - +9.8
     - +11.8
   * - flat shift and capture hold (FF)
     - -4.3 (1)
     - +8.0
     - +9.8
     - +11.8

Shift and capture setup keep over 900 ps at every level. The nominal
figures of the same sessions are +32.1 ps func setup and +14.7 ps hold at
the base top, +38.6 and +14.7 ps at depth 8, +13.6 and +12.8 ps of flat hold.
The base's func setup misses are the ``m_axis_tready`` and ``s_axis_tvalid``
paths of trial 4, now 2 ps short. The depth-8 misses are register paths
from ``u_spine.lane_owner[2][0]`` into the lanes' ``in_credit`` flops
(-11.4 ps) and the lane-0 stream ports: that flop is a scan-link twin
(SDFHx2) with a fanout of 15 whose QN edge takes 182 ps under the model, and
the path carries no hold buffer. The shift and capture hold miss is the
``scan_in[3]`` link into ``u_tile_1`` of trial 4.

Fix
---

The top's repair stages (``flow/top/cts.tcl``, ``flow/top/route.tcl``,
settings in ``flow/top/settings.tcl``) now repair hold in two passes, with
the kit's hold buffers HB2xp67 to HB4xp67 (RVT) offered to both:

- Under the coupling model, to 3 ps, with every input port's delays moved
  by the credit of the clock path that its reference register shares with
  its capture registers. The credit is read at the last shared buffer below
  the top's clock mux, late less early arrival, and the smallest over the
  port's paths and the mode's two corners is taken. The setup checks that
  this pass keeps carry the same credit.
- Nominally, to 12 ps (the sign-off bar of 10 ps and the tile's guard of
  2 ps), keeping the 20 ps setup margin.

The scan-link twins keep the 20 ps margin of release 1.3, since a twin
costs no cell. The credit could not come from the layout tool's own
alignment of virtual clocks: the SDC times every port against a reference
register (``at_mean_arrival``), not against a virtual clock, so the
``align_virtual_clocks -stop`` of the coupling model's script changes
nothing at the top, and ``tools/coupling_aim.tcl`` is unchanged.

A tighter spine tree was not tried. Between registers it would gain little,
since the net skew of the sampled register paths is a few ps and the model
moves no clock arrival. On the port and tile chains it is the remaining
cause: a stream input's early delay is 0 against the mean register arrival,
and its capture registers sit 46 to 57 ps later than the mean, which the
nominal pass has to buffer (the top's tree spans 252 to 515 ps of latency
at the tree stage). Cloned or relocated launch flops were not tried, since
no chain class hangs on one launching register.

Flat timing of trial 5's layouts (``make check-timing`` and
``make ctx8-check-timing``, run one mode and corner at a time with one
thread each): func setup at SS +31.5 ps (base) and +38.1 ps (depth 8), func
hold in every mode at FF +13.6 and +12.8 ps, shift and capture setup +567.1 and +588.7 ps,
no TNS. The final stage's own reports give +28.8 and +36.4 ps of setup and
+14.7 ps of hold at both tops. SLVT stays at 0% (``make check-slvt``) and
the routes have no DRC or antenna fault.

Integrated flow
---------------

The release flow carries trial 5 together with two changes that reach the
top's route stage: the ``func`` setup of ``scan_out`` is false (run record
``scan_out`` in func), and the long control runs get x8 repeaters with
their drivers sized to x8 (Crosstalk fixes, Control-net noise after the
repairs). With the repeaters behind the last setup pass, as first written,
three of them sat on a reset path to ``m_axis_tvalid[3]`` and left the
base's final setup at -1.3 ps. Holding the control nets from that pass left
it at -1.6 ps. The flow now splits only where the nominal setup slack behind
the net is at least 60 ps, ahead of the last setup pass (``57c9eea``), and
three base nets stay unsplit.

.. list-table::
   :header-rows: 1

   * - top, run
     - placed cells
     - hold buffers
     - final setup / hold (ps)
   * - base, repeaters behind the last repair
     -
     -
     - -1.3 / +12.6
   * - base, control nets held in the last setup pass
     -
     -
     - -1.6 / +12.6
   * - base, ``57c9eea``
     - 29,969
     - 2,035
     - +31.3 / +12.6
   * - depth 8, repeaters behind the last repair
     -
     -
     - +30.9 / +10.0
   * - depth 8, control nets held in the last setup pass
     -
     -
     - +1.0 / +10.5
   * - depth 8, ``57c9eea``
     - 29,050
     - 1,505
     - +31.5 / +10.5

Counts come from ``scripts/cell_counts.py`` on the final DEFs and slack from
the final stage's nominal reports. The base's hold buffers rose from 1,769
in trial 5 to 2,035, and the derivative's fell from 1,513 to 1,505: the
repairs after the SDC change took another course in the base, and the
release run gives the sign-off figures of these layouts (Release 1.4).

What is open
------------

- The base top keeps 2,035 hold buffers in the integrated flow (1,769 in
  trial 5), over the target of 1,530; its placed cells (29,969) meet
  theirs. The depth-8 top meets both (1,505 and 29,050). The best base figure is trial 4's 1,720, which failed the
  windows by more. The remaining buffers are the port and tile chains,
  which the nominal bar needs (capture registers later than the mean
  arrival that the port budgets count from), and single buffers on spine
  logic and flops whose early edge the model hastens by 10 to 15 ps. A
  tighter spine tree is the next step for the first, and was not tried.
- Timing windows fail at both tops after trial 5: func setup at -2.5 ps
  (base) and -11.4 ps (depth 8), and one shift and capture hold endpoint at
  the base (-3.1 ps at the top, -4.3 ps flat). These are listed in
  ``signoff/pending``. Release 1.3 passed them at the top.
- The sign-off command's timing run was not made on the new layouts. The
  flow's final reports and ``make check-timing`` stand in for it (below).
- The tile still repairs hold under the model with its 12 ps margin, which
  is paid twice in the same way. The tile flow was left as it is.
- The hold-chain trace was run on release 1.3's layouts and on trial 3's
  base top, not on trial 5's.

Third attempt: a skewed spine tree
----------------------------------

Release 1.4's layouts were rebuilt from ``302d179`` (build of that commit,
copied whole), and trial 5's flow (the ``flow/top`` files and SDC of
``24205d3``) was run again on the same stitched top. The counts come from
``scripts/cell_counts.py`` on each stage's DEF, and the passes from the
``Inserted N hold buffers`` lines of the stage logs.

.. list-table::
   :header-rows: 1

   * - flow
     - clock tree: setup pass / model pass / nominal pass
     - after the clock tree
     - route: model pass / nominal pass
     - after route, final
   * - trial 5 (``24205d3``)
     - 333 / 792 / 141
     - 1,266
     - 300 / 206
     - 1,772
   * - release (``302d179``)
     - 436 / 307 / 574
     - 1,317
     - 543 / 175
     - 2,035

The route stage added 212 of the 263 extra buffers, and the clock tree
stage 51. The control-net split adds none. The setup pass behind it is
taken back whole, because it cost hold slack, together with the 908 hold
buffers that it had put in, so the route DEF holds exactly the two hold
passes. The cause is the ``scan_out`` exception. In trial 5's SDC the worst
setup path of the clock-tree stage was ``scan_out[17]`` at -613 ps, which no
hold buffer could make worse. Without it the worst setup path under the
model is a real one (-74.9 ps). The release's pass under the model moved
cells to make room for its buffers, which took that path to -77.2 ps, and
the repair took back the buffers of the 677 endpoints whose setup slack it
could not win back.

The nominal pass then took 574 buffers at its 12 ps margin, and the route
stage's pass under the model made up the rest (543 against 300).

Where the buffers sit
~~~~~~~~~~~~~~~~~~~~~

We timed the worst hold path through each hold buffer of the release's
clock-tree stage over the fast scenes of the three modes. 879 of the 1,317
buffers are on paths from input ports into top registers, and 850 of these
are worst in shift. The rest go into the SRAMs (251), between registers
(156) and into the tiles (31). The port paths end on the input FIFOs'
entries (460 buffers), the output FIFOs' entries behind ``m_axis_tready``
(403) and the AXI-Lite request registers. Before any repair the stitched top
has no register-to-register path under the 15 ps bar at FF in func; its
misses are 545 port and 45 SRAM endpoints, and 660 port endpoints in shift
(median -32.5 ps).

On such a path the reference register and the capture register sit within
a few ps of each other on the tree, and the need comes from the derates,
which the timer applies over the whole clock path of a port path because it
gives ports no common-path credit. At FF that is about 31 ps in func (latency
about 310 ps) and 45 ps in shift, where phase 0 reaches the top's registers
at about 450 ps. Part of that shift latency is the phase counter's source
path: placement repair left a BUFx2 and two BUFx3 on the counter outputs,
and the tree builder moves the phase cells to their sinks at the west end,
so the run from the counter (x = 296 um) to phase 0's cell took 135 ps at FF.

Tree
~~~~

The tree stage was changed in three places (``e35fc03``):

- The capture registers of ``s_axis_tdata``, ``m_axis_tready`` and the
  AXI-Lite address, data and strobe inputs (2,148 registers, found with
  a fanout query from the ports) get a clock latency of -25 ps ahead of the
  tree, which the tree builder builds as skew and then removes.
- Each SRAM's clock buffer is fed from the net above its leaf, so that the
  SRAM is clocked with its neighbours rather than one buffer after them.
- The placement repair buffers on the phase counter's outputs are removed
  ahead of the tree, which then drives that run with its own cells. Phase 0's
  target fell from 768 to 700 ps at SS.

A first try of hand-made leaf buffers on the net two levels above each leaf
(run 1 below) hung taps on the AXI clock gate's output and slowed its x1
gate by 55 ps, and loaded the upper nets so that the other registers spread
to 40 ps at FF, so the tree builder's own skew was used instead. Run 2 had
the ports without ``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - top, run
     - placed cells
     - hold buffers, clock tree / final
     - clock tree under the model: setup / hold WNS (TNS) (ps)
     - final setup / hold (ps)
   * - base, release flow
     - 29,969
     - 1,317 / 2,035
     - -110.2 (-19,636) / -23.4 (-3,854)
     - +31.3 / +12.6
   * - base, trial 5 flow
     - 29,640
     - 1,266 / 1,772
     - -62.0 (-27,712) / -19.8 (-1,648)
     - +34.3 / +12.6
   * - base, run 1, hand-made taps
     -
     - 1,397 / not run
     - -63.2 (-10,919) / -26.8 (-1,125)
     -
   * - base, run 2
     - 30,054
     - 1,107 / 2,020
     - -61.3 (-12,630) / -19.0 (-654)
     - +33.5 / +16.1
   * - base, run 3 (``e35fc03``)
     - 30,232
     - 1,063 / 2,042
     - -57.4 (-7,348) / -14.3 (-490)
     - +18.9 / +13.8
   * - depth 8, release flow
     - 29,050
     - 1,132 / 1,505
     - -40.5 (-4,211) / -16.5 (-3,251)
     - +31.5 / +10.5
   * - depth 8, run 3 (``e35fc03``)
     - 29,574
     - 741 / 1,875
     - -48.2 (-2,926) / -9.8 (-412)
     - +37.7 / +17.7

At the clock tree the skewed tree worked as intended. The base's hold TNS
under the model at the start of the pass under the model fell from -14.3 ns
to -3.8 ns (run 2), the input FIFOs' buffers from 460 to 181, and the stage
ended 254 buffers under the release's. The route stage gave all of it back.
Once the tree carries skew on purpose, the layout tool repairs hold again
inside each setup pass, and a hold pass that finds no miss pads the
endpoints that meet its margin narrowly, for up to 3% of the area against
0.6% without skew. Its log names a hold margin just under 0 as the way to
leave the padding out.

In run 3 the route stage's pass under the model found no violation and put
in 720 buffers of padding, and the repeat inside the first setup pass 161
more. Trial 5's flow pads too (305 endpoints, 300 buffers at route), within
the 0.6% that applies without skew. The release's route pass found real
misses and padded nothing. The derivative, whose release tree met its target
by 25, ended 345 over it. The change was therefore taken out again
(``f07a16f``), and the flow is release 1.4's.

The changed layouts are kept in ``/var/cache/hold-build/v3/top`` (base,
run 3), ``/var/cache/hold-build/v2/top`` (run 2) and
``/var/cache/hold-build/ctx8/top`` (depth 8, run 3), and trial 5's flow in
``/var/cache/hold-build/t5/top``. These are build folders outside the
repository and will not last.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both designs end over the target with the skewed tree (2,042 and 1,875
  hold buffers), and the base's final setup fell to +18.9 ps. The base stays
  at 2,035 with release 1.4's flow.
- The padding of the pass under the model is the next cause to remove. A
  hold margin just under 0 in that pass turns it off, at the cost of the
  3 ps guard that the pass keeps for the windows. With the skew the padding
  budget is five times larger, so the skew only pays with the padding off.
  Neither run was made.
- The sign-off hold at FF, the shift skew within the phase, SLVT share
  (none in either final DEF) and the timing windows were not run on the new
  layouts through the sign-off command. The flow's final reports stand in
  for the sign-off figures in the table.
- The classification of buffers by their worst path was made on the clock
  tree stage's placement estimates only.

Fourth attempt: no padding under the model
------------------------------------------

The third attempt named the padding of the pass under the model as the next
cause. The route stage of ``b9d9eb3`` (the ports' credit on its setup passes,
both hold passes repeated after the last one) showed it plainly: at depth 8
its first pass under the model found no hold miss at all and still put in
277 buffers on 529 endpoints that met hold narrowly, and the repeat after the
last setup pass 37 more. The layout tool pads those endpoints at any margin
of 0 or more, and leaves them alone just under 0. The nominal pass behind it
keeps its 12 ps margin, so the padding bought nothing that the sign-off bar
needs.

The flow of ``e82081b`` sets the margin of both passes under the model to
-0.1 ps, at the clock tree and at route. Both tops were rebuilt from their
stitched databases on release 1.4's tiles. The counts come from
``scripts/cell_counts.py`` on each stage's DEF, and the passes from the
stage logs (inserted buffers, in the order of the stage script).

.. list-table::
   :header-rows: 1

   * - top, flow
     - clock tree: setup / model / nominal
     - after the clock tree
     - route: setup 1 / model / nominal / setup 2 / model / nominal
     - final
   * - base, ``b9d9eb3``
     - 436 / 307 / 574
     - 1,317
     - 68 / 800 / 129 / 34 / 163 / 40
     - 2,233
   * - base, ``e82081b``
     - 436 / 795 / 178
     - 1,409
     - 81 / 0 / 237 / 17 / 0 / 83
     - 1,540
   * - depth 8, ``b9d9eb3``
     - 102 / 781 / 249
     - 1,132
     - 13 / 277 / 225 / 7 / 37 / 60
     - 1,629
   * - depth 8, ``e82081b``
     - 102 / 739 / 180
     - 1,021
     - 9 / 0 / 236 / 1 / 0 / 66
     - 1,216

In the base the clock-tree stage now keeps its pass under the model (795
buffers), where at 3 ps the repair had taken back part of it for the setup
it cost; the nominal pass behind it then needs 178 in place of 574. At route
neither pass under the model finds a miss, so the stage adds 418 buffers in
place of 1,234.

Timing on the final layouts, from the record runs of the sign-off command
(``signoff run ... --record`` on each top, with the tile's run in the same
build) and from the timing-window sessions (``make crosstalk-extract-top
crosstalk-windows-top.func.slow crosstalk-windows-top.func.fast
crosstalk-windows-top.shift.fast`` and the ``ctx8-`` twin), with the ports'
credit as the crosstalk step judges them:

.. list-table::
   :header-rows: 1

   * - top, flow
     - sign-off setup / hold (ps)
     - windows func setup (ps)
     - windows func / shift hold at FF (ps)
     - placed cells
     - hold buffers
   * - base, ``b9d9eb3``
     - +30.2 / +14.3
     - +19.6
     - +9.6 / +9.6
     - 30,755
     - 2,233
   * - base, ``e82081b``
     - +49.0 / +12.5
     - +28.9
     - +7.9 / +7.4
     - 30,057
     - 1,540
   * - depth 8, ``b9d9eb3``
     - +66.2 / +13.6
     - +60.6
     - +12.1 / +12.1
     - 29,915
     - 1,629
   * - depth 8, ``e82081b``
     - +71.7 / +12.3
     - +47.6
     - +8.6 / +8.6
     - 29,297
     - 1,216

Fewer buffers left more setup slack in the base, and hold with the windows
keeps 7 ps or more, without the 3 ps guard. Both record runs gave SIGNOFF
PASS. The derivative meets the target with 314 buffers to spare. The base
ends 10 buffers over it.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The base top ends at 1,540 hold buffers against 1,530. The remaining
  buffers sit on the port and tile chains that the nominal 12 ps margin
  needs; the count by load was not repeated on these layouts.
- The windows sessions above cover func setup at SS and func and shift hold
  at FF at the top. Flat timing, capture and the noise screen on these
  layouts come from the release run (``runs/release_1_5.rst``).

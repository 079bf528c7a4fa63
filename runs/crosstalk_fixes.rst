Trials of fixes against the crosstalk bound
===========================================

The crosstalk bound (``make crosstalk``, ``runs/crosstalk_bound.rst``)
doubles every coupling on late arrivals and removes it on early ones. We
tried four fixes at the causes that it showed, on the derivative's layouts
first, because its flow runs in minutes, and judged each on the bound's own
sessions (the tile's and the top's func sessions at SS and FF) and on
sign-off. None of them is in the flow now. The trials ran on commit
``983e044`` with the settings named below, in a scratch build.

Double spacing on the critical nets
-----------------------------------

Cause: the tile's failing setup paths run through the PEs' adders and
multiplexers on nets whose capacitance is 80% coupling. Trial: after a first
global route, every net whose driver had less than 100 ps of setup slack got
a non-default rule of twice the layer's spacing (3,215 of 16,148 nets), then
the tile was routed as usual. It routed clean, but the bound hardly moved:

=====================  ==========  ===============
tile, derivative       spacing     no spacing
=====================  ==========  ===============
setup, nominal         +44.8 ps    +38.4 ps
setup, bound           -62.8 ps    -64.3 ps
hold, bound            -16.2 ps    -14.4 ps
=====================  ==========  ===============

Most of the coupling is to crossing wires on the layers above and below,
which spacing on the same layer does not reduce. The flow's own extraction,
which keeps only couplings to wires on the same layer, listed 2,670 of the
tile's 11,542 fF. We dropped the rule.

Tile setup margin 60 ps
-----------------------

Cause: the bound's cost on a path falls with the drive strength of its cells,
and the tile's repair stopped at 10 ps of margin. Trial: a margin of 60 ps.
Repair met it by swapping cells to LVT (3,983 LVT cells against 2,114) at the
same cell area, and the cost fell from 103 to 62 ps in the derivative and to
74 ps in the base:

=====================  ===============  ==============  ==============
tile, func             derivative, 10   derivative, 60  base, 60
=====================  ===============  ==============  ==============
setup, nominal         +38.4 ps         +79.0 ps        +88.0 ps
setup, bound           -64.3 ps         +17.0 ps        +14.3 ps
hold, bound            -14.4 ps         -17.3 ps        -21.5 ps
=====================  ===============  ==============  ==============

The derivative was then signed off whole at this margin (``make
ctx8-signoff-record`` on commit ``955337c``): SIGNOFF PASS at both levels,
tile +85.0 ps setup and +11.1 ps hold, top +37.1 ps and +10.4 ps, tile power
5.939 mW against 5.919. Every own check passed, but flat timing read +8.6 ps
of hold in func from ``scan_in[1]`` into the first scan flop of ``u_tile_0``,
under the +10 ps that every mode keeps. The tiles' chain heads had moved with
the repair, and the top's final report showed the path at +6.5 ps, after
its last hold repair had run on estimated wires. We reverted the margin (commit ``52f926f``), so the
derivative stays at its first pass. The margin can return once the top's
scan inputs into the tiles carry a delay of their own. The bound's hold
misses in the tile are all port paths without common-clock credit, which the
bound now credits.

Top setup and hold margins
--------------------------

Cause: the top's failing register paths are long spine wires, and its
failing hold paths end at the SRAMs' inputs. Trials on the derivative's top,
each with the tile at 60 ps:

===================================  ============  ============  ============
top, func                            20 and 20     80 and 50     80 and 20
===================================  ============  ============  ============
setup, nominal (bound's session)     +35.8 ps      +12.2 ps      +72.3 ps
setup, bound, register to register   -32.7 ps      -55.6 ps      -19.7 ps
hold, bound, register to register    -30.9 ps      -12.9 ps      -30.9 ps
hold buffers                         1,016         11,549        1,226
placed cells                         28,133        39,113        28,693
===================================  ============  ============  ============

A hold margin of 50 ps took eleven times the hold buffers and cost setup.
A setup margin of 80 ps bought 13 ps under the bound at 694 more cells,
because on long wires a stronger driver saves less. Neither closes the
bound, and neither is in the flow.

What this leaves
----------------

The top's bound needs a fix that these margins cannot give: a timing-window
analysis to take the impossible alignments out of the bound, or repeaters and
layer assignment on the spine's long nets and a delay on the SRAM inputs. The
tile's bound closes at a 60 ps margin once the scan inputs into the tiles are
mended. The register-to-register figures above come from an extra report in
the bound's top sessions, which the project's script does not write.

Repairs under the coupling model (release 1.3)
----------------------------------------------

Cause: the flow repaired timing with every coupling grounded, while the
layout tool has a coupling model with timing windows (``tools/README.rst``)
that the project had used nowhere. On release 1.2's layouts that model reads
the tile's func setup at -16.0 ps and hold at -5.3 ps, and the top's at
-30.3 and -16.4 ps. Fix: from the clock tree on, every repair stage of both
levels runs under the model, at the factor that the tool names for sign-off
(2), with every other factor neutral (``COUPLING_MODEL``). The stages turn it
off again before they write their database, so the final reports, views and
hand-off stay nominal. No hold margin was added for crosstalk: the flow's
margins (tile 10 ps setup and 12 ps hold, top 20 and 20) are unchanged.

Three faults turned up on the way, each found on the base tile, whose flow
runs in under two minutes, in a scratch build folder:

- Under the flow SDC, which leaves ``scan_en`` and ``scan_mode`` free, a
  register carries the functional and the shift clock at once. The model then
  read a tile multiplier path 43 ps faster than the functional mode does
  (+28.1 against -15.1 ps on the same routed tile), and at the top it read
  360 ps lost on spine paths through the clock muxes that no mode has, which
  took the top to 5,531 hold buffers and -105 ps. The repair stages now time
  the three sign-off modes at both corners, each as a scene of its own, in
  place of the flow SDC.
- A mode's SDC read ahead of its scenes measured its port budgets from an
  arbitrary register, and every tile input took about ten hold buffers
  (1,828 in the tile). The scenes now stand before the SDC is read.
- The scan-link twin read slack in one mode only. It now takes the worst of
  every mode.

The noise screen then found weak drivers on the reset, ``scan_en`` and
``scan_mode`` nets, so every buffer and inverter there is sized to x8 after
the tree's first repair (``flow/common/control_drivers.tcl``): 180 in the
tile, 402 at the top of the base and 378 at the derivative's.

The figures below come from a scratch timing session of each final layout,
nominal and then under the model with the neutral factors, with no port
credit. That session is not part of the project. The release's figures come
from ``make crosstalk`` (``runs/release_1_3.rst``).

========================================  ==========  ==========  ==========  ==========
func, worst slack (ps)                    tile 1.2    tile 1.3    top 1.2     top 1.3
========================================  ==========  ==========  ==========  ==========
base, setup, nominal                      +42.1       +62.9       +37.8       +24.6
base, setup, with windows                 -16.0       +46.4       -30.3       -15.1
base, hold, nominal                       +11.2       +13.6       +18.6       +23.1
base, hold, with windows                  -5.3        +12.0       -16.4       +17.5
depth 8, setup, nominal                   +46.9       +60.6                   +36.2
depth 8, setup, with windows                          +42.3                   -10.3
depth 8, hold, with windows                           +11.8                   +18.1
========================================  ==========  ==========  ==========  ==========

Shift and capture hold under the model at the top: +6.3 ps (base) and
+4.4 ps (depth 8), against -16.4 ps in release 1.2. The top's remaining
setup misses under the model are all port paths from ``m_axis_tready`` and
``s_axis_tvalid``, which the timer gives no credit for the common part of
their clock paths (about 40 ps on the worst, whose reference register and
capture register share the tree down to ``clkbuf_3_0_0__06700_``).

Cost
~~~~

Placed cells and hold buffers by level, from ``make cell-counts`` and
``make ctx8-cell-counts`` on the final layouts:

================  ==============  =============  ==============  =============
level             placed, 1.2     placed, 1.3    hold, 1.2       hold, 1.3
================  ==============  =============  ==============  =============
base tile         16,174          16,776         495             820
base top          28,850          32,806         922             4,699
depth-8 tile      15,449          15,952                         736
depth-8 top       27,999          30,976                         3,757
================  ==============  =============  ==============  =============

The tile grows by 602 cells: 325 hold buffers, which hold under the model
with the early edges hastened, and the rest in setup repair. The base top
grows past 31,570 cells. Its growth is 3,777 hold buffers. They sit on the
spine's functional logic (spine multiplexers and FIFO entries, about 3,300
buffers in chains that end at gate inputs), on the D pins of spine flops
(730) and on the stream inputs, whose hold in every mode is timed from a
reference register with no credit for the shared clock trunk. Under the
model the trunk's coupling counts on both the reference and the capture
side, so those hold paths read some 40 ps worse than they are, and their
buffers cost the same ports' func setup. The scan links took 351 buffers,
against 63 in release 1.2, beside 3,502 launching flops made x2. We keep
the growth, because it holds hold under the model in every mode, and we list
the missing port credit in the repairs as the cause of most of it.

Control-net noise after the repairs
-----------------------------------

Release 1.3's noise screen (``make crosstalk-noise``, method in Crosstalk
bound on release 1.2 and the derivative at context depth 8, Noise on the
control nets) left three top control nets over their margin. We screened the final layouts of commit ``73dbc7e``
again with ``make crosstalk-noise`` and ``make ctx8-crosstalk-noise`` and
found the same nets with the same figures:

=========  ==========  ==============  ====================  ======  =====  ======
design     net         class           driver                corner  peak   margin
=========  ==========  ==============  ====================  ======  =====  ======
base       net68177    reset           BUFx8_ASAP7_75t_R     SS      293    247
depth 8    net65588    reset           BUFx8_ASAP7_75t_R     FF      278    270
depth 8    net63628    ``scan_mode``   BUFx2_ASAP7_75t_R     FF      387    334
=========  ==========  ==============  ====================  ======  =====  ======

Peaks and margins are in mV. The misses have two causes.

Weak drivers from the later repairs. The clock tree stage sizes the trees'
buffers and inverters to x8 after its first design repair. The repairs
behind it add cells of their own: setup rebuffering (``rebuffer*``, BUFx2 to
BUFx6f) at the clock tree and route stages, slew repair at the route stage
(``load_slew*``) and, in the tile, a chain of hold buffers on the reset
input. The screen's driver column listed 47 control nets of the base top and
52 of the derivative's top behind a buffer or inverter under x8, and 15 and
18 in the tiles. A buffer that was x8 already at the sizing was left as it
was and not held, so setup repair could size it down. ``net63628`` is driven
by ``load_slew63627``, which placement's design repair made a BUFx8 and the
clock tree stage's setup repair a BUFx2.

Long wires. The two reset nets are on BUFx8 and their wires set the peak.
From the final DEFs:

- ``net68177`` runs 52.6 um from ``rebuffer68176`` beside its first load to
  an AO32 50 um along the spine, 49.2 um of it on M4. On the next M4 track
  (48 nm) it has ``_05541_`` for 21 um, which alone gives 142 of its 293 mV.
  Its coupling is 6.84 fF of 8.67 fF.
- ``net65588`` runs 47.0 um, 34.9 um of it on M4. Its coupling is spread over
  many neighbours, none of them along more than 6.2 um.

We compared the three fixes on the screen's own terms, in a scratch
calculation on the released SPEFs. The repeater splits the RC tree at the
node that gives the lowest worse half, and each half is held by a BUFx8. A
higher layer is taken as half the wire resistance (M4 to M6). Double spacing
is taken as half the coupling to the largest aggressor:

==================  ======  ====  ==============  ===============  ==================
net, corner         margin  now   repeater        wire R halved    largest Cc halved
==================  ======  ====  ==============  ===============  ==================
net68177, SS        247     293   170 and 167     270              223
net68177, FF        298     310   146 and 135     257              213
net65588, FF        270     278   135 and 144     234              219
==================  ======  ====  ==============  ===============  ==================

These victims sit near the charge-sharing limit (``Cc / C_v`` of 0.8), so a
lower wire resistance hardly moves the peak, and spacing takes off one
neighbour of many. The repeater halves both the capacitance and the
resistance that each driver holds and clears the nets by the widest margin,
at one cell per net and no routing tracks. We took the repeater.

The fix
~~~~~~~

Both steps run in the top's route stage, behind its last setup repair and
before the incremental global route ends (``flow/common/control_drivers.tcl``,
two calls in ``flow/top/route.tcl``):

- ``split_control_nets`` finds every net of the reset, ``scan_en`` and
  ``scan_mode`` trees with at most 8 loads whose farthest load pin lies more
  than 35 um (Manhattan) from its driver's pin. Each gets a BUFx8 of the
  driver's threshold voltage, placed off the macros halfway to the centre of
  the loads that lie beyond half that distance, and those loads move to it.
  The far side is examined again. On the base's release 1.3 layouts every
  top control net that reached 0.75 of its margin spans more than 35 um,
  and the worst net with more than 8 loads stays at 0.75. Repeaters carry dont_touch, and
  a net under dont_touch (the ``scan_en`` tree) keeps it on both halves.
- ``size_control_drivers`` runs again after the split, so every buffer or
  inverter that a repair put on these nets, or sized down, becomes x8.

We sized after the last repair and did not keep the nets out of the repairs
with dont_touch. The reset trees carry timed paths (the synchronous resets
of the spine, and the tiles' reset inputs), and setup repair rebuffered them
in release 1.3. With the nets under dont_touch that repair could not run,
and the tile's hold repair could not buffer its reset input either. Sizing
afterwards keeps what the repairs built and only strengthens its cells. The
split comes after the repairs too, so that they run on the released netlist:
the hold buffers and the final repair of the top are the same as in release
1.3, and only the control nets and their neighbours' placement change.

Results
~~~~~~~

From ``make top-final``, ``make ctx8-top-final``, ``make crosstalk-noise`` and
``make ctx8-crosstalk-noise`` at commit ``958da15``. The tiles came out bit
for bit as in release 1.3 (DEFs and netlists), so only the tops changed.
Both designs rebuilt whole from commit ``5ab3048``, which only renames the
procedure that lists the trees' start nets, gave the same final DEFs and
netlists. The
route stage added 53 repeaters and sized 47 drivers at the base top, and 33
and 52 at the derivative's. Worst peak against margin in mV, by the top's
classes:

.. list-table::
   :header-rows: 1

   * - design, class
     - before: over, worst
     - after: over, worst
   * - base, reset
     - 1, 293 against 247 (``net68177``, SS)
     - 0, 207 against 275 (``net65532``, SS)
   * - base, ``scan_en``
     - 0, 198 against 305
     - 0, 213 against 305
   * - base, ``scan_mode``
     - 0, 204 against 304
     - 0, 204 against 304
   * - base, clock
     - 0, 274 against 305
     - 0, 264 against 305
   * - depth 8, reset
     - 1, 278 against 270 (``net65588``, FF)
     - 0, 179 against 268 (``net69257``, FF)
   * - depth 8, ``scan_en``
     - 0, 246 against 305
     - 0, 181 against 259
   * - depth 8, ``scan_mode``
     - 1, 387 against 334 (``net63628``, FF)
     - 0, 135 against 275 (``control_repeater77692``, SS)
   * - depth 8, clock
     - 0, 264 against 291
     - 0, 287 against 305
   * - all control nets, both levels
     - 1 of 1,334 and 2 of 1,198
     - 0 of 1,387 and 0 of 1,231
   * - top control nets behind a driver under x8
     - 47 and 52
     - 0 and 0

The three nets of release 1.3 now keep their driver's half of the run:
``net68177`` 154 mV against 275 mV at SS, ``net65588`` 107 mV against 334 mV
at FF, and ``net63628``, on a BUFx8 again, 156 mV against 334 mV at FF. The
far halves are repeater nets, the worst of them at 199 mV against 334 mV.
The tiles pass as before (worst reset 209 mV against 270 mV in the base and
230 mV against 258 mV at depth 8). The closest net is now a clock trunk of
the derivative, ``clknet_2_0__f_clk_core`` at 287 mV against 305 mV, which
the change does not touch but whose neighbours moved.

Timing from the flow's final reports (nominal, both corners, worst of the
sign-off modes) and cells from ``make cell-counts`` and ``make
ctx8-cell-counts``:

==========================  ==============  ==============  ==============  ==============
top                         base, before    base, after     depth 8, before depth 8, after
==========================  ==============  ==============  ==============  ==============
setup WNS (ps)              +24.2           +25.2           +35.7           +33.4
hold WNS (ps)               +23.1           +23.1           +20.1           +20.8
TNS, limit violations       0, 0            0, 0            0, 0            0, 0
design area (um2)           50,518          50,530          45,650          45,660
placed cells                32,806          32,859          30,976          31,009
hold buffers                4,699           4,699           3,757           3,757
==========================  ==============  ==============  ==============  ==============

The hold buffers are unchanged, because the repairs ran on the same netlist
as in release 1.3. The derivative's setup lost 2.3 ps on the
``m_axis_tready[0]`` port path, which no control net touches: the repeaters
moved their neighbours at legalization, and the routes with them. The base
hold moved by 0.02 ps. The router left no DRC or antenna violation at either
top.

In the release flow
~~~~~~~~~~~~~~~~~~~

With the top's split hold repair (run record Hold buffers at the top), the
repeaters behind the last repair put three BUFx8 on a reset path from the
core reset synchronizer to ``m_axis_tvalid[3]``, about 30 ps each, and the
base's final setup fell to -1.3 ps. Holding the control nets from a last
setup pass behind them did not mend it (-1.6 ps). The release flow
(``57c9eea``) therefore splits a control net only where the nominal setup
slack at its loads is at least 60 ps, does so ahead of the last setup pass
so that the pass sees the repeaters, and sizes the drivers to x8 before and
after that pass. Three base nets stay unsplit for their slack. The screen
on the layouts of ``57c9eea`` (``make crosstalk-extract crosstalk-noise``
and the ``ctx8-`` targets):

.. list-table::
   :header-rows: 1

   * - design
     - control nets over their margin
     - worst top reset (mV, peak against margin)
     - worst top ``scan_en`` and ``scan_mode``
     - final setup / hold (ps)
   * - base
     - 0 of 1,358
     - 133 against 232 (SS)
     - 143 against 259, 102 against 255
     - +31.3 / +12.6
   * - depth 8
     - 0 of 1,261
     - 244 against 305 (FF)
     - 151 against 259, 114 against 255
     - +31.5 / +10.5

The closest nets are the clock trunks (253 mV against 305 mV in the base
and 262 against 291 at depth 8), which these steps do not touch.

What was tried and is not in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The same two calls in the tile's route stage, with the drivers that are
  x8 already held at the clock tree stage (commit ``b5e9f6c``). The base
  tile took 1 repeater and 15 sized drivers, and its final setup fell from
  +62.9 to +58.0 ps. Its new views sent the whole base top down another
  path: 1,700 setup endpoints under the coupling model at the clock tree
  stage against 888, and a final setup of -87.7 ps on the ``m_axis_tready``
  port paths. The tiles' control nets pass with room (worst 209 mV against
  270 mV in the base, 230 mV against 258 mV at depth 8), so the tile keeps
  its released flow and its weak drivers for now. The derivative built the
  same way ended at +6.5 ps of setup against +35.7 ps.
- The split ahead of the route stage's repairs (commit ``1c586fb``). The base
  top ended at +25.4 ps of setup, but the derivative's repairs went another
  way and its setup fell from +35.7 to +19.2 ps on the same port paths.

Not checked
~~~~~~~~~~~

- Sign-off, the crosstalk bound, the timing windows and the hand-off were
  not run on these layouts.
- The screen's lumped model keeps the limits that its own record lists
  (What was not analysed).
- The tiles' control nets keep the weak drivers that their repairs add (15
  in the base tile and 17 in the derivative's).
- The scratch calculation that chose the repeater is not part of the
  project. It used the screen's own model, so the screen's results above are
  the check of the choice.

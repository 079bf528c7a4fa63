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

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

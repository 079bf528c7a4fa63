Outlines of the derivative at context depth 8
=============================================

The derivative is the base array with four context words fewer in each PE.
It builds from the same sources with ``make DESIGN=ctx8`` (``make
ctx8-TARGET``), which sets ``CONTEXT_DEPTH`` to 8 and gives the derivative its
own tile outline and build folder (``build/ctx8``). Everything else in the
outline follows from the tile's size by the base's rules. This record
freezes both outlines. The figures come from ``make ctx8-synth-tile
ctx8-synth-top``, ``make ctx8-tile-final ctx8-top-final`` and ``make
ctx8-cell-counts`` on commit ``e80fd0e``.

Cell counts
-----------

The derivative drops 512 context flops and a leg of each context read mux
from every tile. Nothing else changes, so its size is what the function
needs. The specification's estimate is stated at this depth.

=====================  ========  ===========  ===========
figure                 base      derivative   estimate
=====================  ========  ===========  ===========
tile, synthesized      14,346    13,692
tile registers         3,278     2,765
tile area (um2)        2,177     2,001
tile, placed           16,174    15,449       26,000
top, synthesized       21,467    21,256
top, placed            28,850    27,999       14,000
placed in all          158,242   151,591      222,000
=====================  ========  ===========  ===========

The base column is release 1.2. The tile falls 41% short of the estimate
and the top is twice its estimate, because the spine's lane tables, FIFOs,
load channels and BIST engines are larger than the estimate allowed and a
PE is smaller. In all the derivative is 32% under the estimate. No logic is
added to reach it.

Tile
----

We froze the outline as the base's was. At an outline derived from the
synthesized area with every register in its scan form (2,202.6 um2 at 54%,
84.672 x 51.84 um), the routed tile held 2,430.3 um2 of cells at 59.3%
utilization. The frozen core is sized for 54% of that routed area on the
same grids as the base: a width step of 1.728 um (whole sites and M3, M5
and M7 tracks) and a height step of 16 rows (4.32 um), so that the
unrotated and mirrored copies land on the same tracks.

=====================================  ==================================
item                                   figure
=====================================  ==================================
routed cell area (first outline)       2,430.3 um2
core at 54%                            82.512 x 54.00 um, 4,455.6 um2
die                                    84.672 x 56.16 um, 4,755.2 um2
aspect                                 1.51:1
routed utilization at the frozen core  54.5%, 53.9% without the spares
=====================================  ==================================

The height grid sets the aspect. A core of 4,500 um2 at 1.6:1 would be
53 um high, between the grid's 49.68 and 54.00 um. The lower height gives
1.80:1 and the upper 1.51:1, so we took the upper one, which the floorplan's
own solver also picks. The base is 1.69:1 for the same reason.

Pins. The 312 signal pins and the spine's bit order are the base's. They
sit on the 84.672 um long edge that faces the spine, spread over the
82.512 um core width, one every 0.264 um, alternating between M3 (36 nm
pitch) and M5 (48 nm pitch). The shorter edge would also hold them: its
54.0 um core height has 1,500 M3 and 1,125 M5 tracks, 2,625 in all, so the
pins would take 12% of the tracks at the kit's pitch, or one pin every
0.173 um, and leave 88% free. On the long edge they take 8% of the 4,011
tracks.

Top
---

The top is drawn by the base's script from the tile's view. Two rows of
four derivative tiles face the central spine, with 5.184 um channels
between columns (at most 10 um), and the spine is as wide as the tile row.

=====================================  ==================================
item                                   figure
=====================================  ==================================
tile pitch along the spine             84.672 + 5.184 = 89.856 um
spine                                  354.240 x 58.320 um
die                                    361.152 x 178.200 um, 64,357 um2
bumps, 50 um pitch over the die        7 x 3 = 21, VDD and VSS alternating
power layers                           M8 and M9 mesh, signals up to M7
=====================================  ==================================

The SRAMs set the spine's height. An SRAM stands 42.0 um high, and with a
halo of 1.08 um and a routing channel of 7.0 um above and below it needs
58.16 um, which the two-row grid (0.54 um) rounds up to 58.32 um. The spine
logic needs less: 1.25 times its synthesized area of 3,089.7 um2 at 55%
utilization, beside the four SRAM pairs, which take 4 x (2 x 8.93 + 2 x
2.16) = 88.72 um of the spine's width, is 7,022 um2 over 265.52 um, or
26.4 um of height. So the spine is as high as the base's, and only its
length shrinks, by 41.5 um, with the tiles.

Both fit. The SRAM columns take 88.72 of the 354.24 um, and the
synthesized spine logic fills 19.3% of the 15,978 um2 of rows beside them
(the base 17.0% of 18,397 um2). The routed top places 27,999 cells there.

Frozen values
-------------

``designs/ctx8.mk`` holds the tile's die of 84.672 x 56.16 um. The top's die
of 361.152 x 178.2 um follows from it. A goal on ``die_area_um2`` at these
sizes (tile 4,755.2 um2, top 64,357 um2) can now join each level's limits.

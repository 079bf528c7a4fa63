Tile utilization after routing
==============================

The tile's floorplan aims at 54% utilization, and the final layout must stay
within 5 points of it. We ran ``make check-utilization`` on the routed tile
(``build/tile/final/finkel_tile.def``). It counts cells and taps, leaves fill
and decap cells out, and takes the rows as the core.

.. code-block:: text

   RESULT finkel_tile  17874 cells  cell area 2727.7 um2  core area 4455.6 um2  utilization 61.2%  allowed 49% to 59%  FAIL

The router's own summary agrees (``Design area 2728 um^2 61% utilization``).

.. list-table::
   :header-rows: 1

   * - layout
     - cells and taps
     - cell area (um2)
     - utilization
   * - placed
     - 15,830
     - 2,514.2
     - 56.4%
   * - routed
     - 17,874
     - 2,727.7
     - 61.2%

Cause
-----

The clock tree and the timing repairs after placement added about 2,000
cells and 214 um2 on an outline that is fixed at 84.672 x 56.160 um. The
floorplan's 54% is taken after the scan swap, before this growth.

Fix
---

Not made here, since the outline belongs to the layout flow. Either the tile
grows (one height step of 4.32 um adds 16 rows to the 200, which gives
61.2% x 200 / 216 = 56.7%), or the repairs must add fewer cells. The check was not
rerun after a fix.

The final netlist holds no SLVT cell (0 of 17,171), and both of its chains
shift correctly in simulation (3,278 bits, none wrong).

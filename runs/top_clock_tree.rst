Top clock trees and repair after the tree
=========================================

The top's trees are built in two stages. ``tree`` takes the SRAM clock pins off, builds the trees from
``clk_core`` and ``scan_clk``, hangs each SRAM on the nearest leaf of the register tree and then evens
out the tile branches. ``cts`` opens that database in a fresh session with ``::clock_tree_built`` set,
so that the SDC's port delays count from the mean register arrival, and repairs setup and hold with
the slow and fast views loaded together.

Stale port delays
-----------------

The first run read the SDC again in the same session as the tree. The ``-min`` input delays of
``clk_core`` kept no reference pin, so every stream input was timed for hold from the ideal edge:

.. code-block:: text

   Startpoint: s_axis_tdata[12] (input port clocked by clk_core)
      0.0    0.0   clock network delay (propagated)
      0.0    0.0 v input external delay
   ...
   -216.1   slack (VIOLATED)

Hold repair then added 5,873 buffers and still ended at -340.8 ps. Read in a fresh session the same
path starts at the reference register (197.8 ps at FF), and the stage was split in two.

Tile branches and shift phases
------------------------------

The tree builder sees each tile as one clock pin behind its mux, and in one of three runs on the same
placement it left the tile pins 130 ps early against the flops. The ``tree`` stage now checks every
tile pin plus the insertion delay of the tile's view (221.4 ps at SS, 119.0 ps at FF) against the mean
of the top's registers, and adds BUFx2 ahead of the pin while it is more than 8 ps early. For each
shift phase the same is done on the mux's test input, so the phase buffers do not touch the functional
branch. The tree and these buffers are marked dont_touch before repair, because repair had resized the
buffer in front of ``u_tile_7/clk`` and moved that tile 57 ps.

Spread of register arrivals on the final database (``make build/top/final/clock_skew.rpt``, extracted
wires, no derates, tiles counted with their insertion delay, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - first (ps)
     - last (ps)
     - skew (ps)
   * - clk_core
     - slow
     - 5315
     - 405.2
     - 449.9
     - 44.7
   * - clk_axi
     - slow
     - 95
     - 418.7
     - 422.2
     - 3.5
   * - scan_ph0
     - slow
     - 5309
     - 858.3
     - 903.0
     - 44.7
   * - scan_ph1
     - slow
     - 2
     - 761.2
     - 763.2
     - 2.0
   * - scan_ph2
     - slow
     - 2
     - 808.1
     - 812.1
     - 4.0
   * - scan_ph3
     - slow
     - 2
     - 810.8
     - 818.1
     - 7.3
   * - clk_core
     - fast
     - 5315
     - 242.3
     - 264.8
     - 22.5
   * - clk_axi
     - fast
     - 95
     - 246.4
     - 249.5
     - 3.1
   * - scan_ph0
     - fast
     - 5309
     - 457.3
     - 479.8
     - 22.5
   * - scan_ph1
     - fast
     - 2
     - 394.9
     - 397.1
     - 2.2
   * - scan_ph2
     - fast
     - 2
     - 425.8
     - 428.9
     - 3.1
   * - scan_ph3
     - fast
     - 2
     - 429.5
     - 433.7
     - 4.2

Scan inputs of the tiles
------------------------

Twelve hold paths cannot be closed by the layout: ``scan_in`` of the chains shifted on phases 1 to 3
(tiles 1, 2, 3, 5, 6 and 7). Their phases have no top register, so the port delay counts from the
phase's source and the capture side carries the mux, the tile branch and the tile's own hold arc
(85 ps at FF). In the functional mode the same ports keep a 508.5 ps input delay against ``clk_core``
and the tile's view keeps its unconditioned ``scan_in`` setup arc, so the hold buffers that shift needs
break setup:

.. code-block:: text

   scan_in[15] -> u_tile_7/scan_in[1]   FF hold  -51.0 ps after 7 hold buffers (cts)
   scan_in[15] -> u_tile_7/scan_in[1]   SS setup +16.6 ps with the same buffers (cts)

The repair gave up on them (``RSZ-9487``). They need a change in the constraints (a functional budget
for chains 0 to 15 that matches scan_en = 0) or in the tile's view, which are not part of the layout.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - same session, first tree
     - -15.6
     - -340.8
     - 5,873
   * - fresh session, placed tile views
     - +4.4
     - +13.0
     - 4,754
   * - fresh session, routed tile views, spine channels
     - +0.9
     - -43.1 (12 scan inputs)
     - 2,890

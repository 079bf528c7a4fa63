Top closure after the first route
=================================

The first route of the top ended at -26.5 ps of setup, -19.3 ps of hold and 32 router markers. We
took it again from the floorplan to GDS with ``make top-final`` after the three fixes below. The tile
outline had meanwhile been frozen at 95.04 x 56.16 um, so the top was rebuilt on the routed tile's new
views and the die grew from 361.152 x 178.200 um to 402.624 x 178.200 um. The netlist was synthesized
again from the current RTL. No RTL was changed for timing.

Scan inputs in the functional mode
----------------------------------

In func the SDC gave every ``scan_in`` port half the period of input delay against ``clk_core``. The
tile views time ``scan_in`` against the tile clock whatever ``scan_en`` is, so the hold buffers that
shift needs on the chains of phases 1 to 3 pushed these paths over:

.. code-block:: text

   scan_in[15] -> u_tile_7/scan_in[1]   FF hold  -51.0 ps after 7 hold buffers (cts)
   scan_in[15] -> u_tile_7/scan_in[1]   SS setup +16.6 ps with the same buffers (cts)

In func ``scan_en`` is 0, and ``scan_in`` reaches only scan-data inputs that then ignore it. The port
is now held like a static input with 10% of the period (101.7 ps) in func. Shift and capture keep
their 4 ns budgets, and the ports stay timed in every mode. The flow SDC carries both clocks, so the
repair pads the shift hold and keeps the func setup at the same time. On the final layout
``u_tile_7/scan_in[0]`` has +234.7 ps of setup, and the closest hold of a scan input is +7.6 ps
(``u_tile_0/scan_in[0]``, FF).

The configuration's func entry for ``scan_in*`` still asks for 50%, so the ``sdc`` check will fail on
these ports until that entry reads ``input_pct = [0, 10]``.

Reset gating of the stream handshakes
-------------------------------------

``m_axis_tvalid`` and ``s_axis_tready`` are ANDed with the synchronized core reset beside their ports.
The reset net has about 5,400 loads, and the port gates sat at the leaves of its buffer tree, seven
buffers from the synchronizer in the middle of the die:

.. code-block:: text

   u_core_reset_sync.rst_out_n$_DFF_P_/QN   516.8
   _22981_/Y (INVx3)                        538.4
   rebuffer10398 ... rebuffer6842 (7 cells) 838.7
   _22983_/Y (AND2x2)                       876.7
   m_axis_tvalid[0] (out)                   925.3   slack -17.8

``place`` now takes the eight reset pins of these gates back to the reset inverter and gives each end
of the die its own buffer beside that inverter (``stream_reset_west``, ``stream_reset_east``), before
``repair_design``. Repair can then only add repeaters along two branches of four loads each. Buffers
that fed only these gates are removed. A first attempt put the buffers on the reset net as the
netlist had it, but by then the first placement had split the gates over several nets, and the step
stopped with an error.

.. code-block:: text

   u_core_reset_sync.rst_out_n$_DFF_P_/QN   506.9
   _22890_/Y (INVx5)                        527.8
   stream_reset_west10922/Y (BUFx6f)        555.4
   4 repeaters                              680.7
   _22892_/Y (AND2x2)                       707.3
   m_axis_tvalid[0] (out)                   744.5   slack +126.4

The worst of the eight is ``m_axis_tvalid[3]`` at +102.7 ps. The RTL keeps its combinational gating,
so the ports are low from the first cycle of a core reset as the specification requires.

M7 straps at the tiles
----------------------

The router's 32 markers were all M7 spacing between the spine's VSS straps and tiles 4 to 7, whose
abstract blocks all of M7. pdngen ends those straps at y = 60.000 um, 0.060 um above the tile edge,
where wide M7 wires need 0.072 um. ``pdn`` now pulls back every M7 strap end that lies closer than the
layer's spacing for its width to a tile. On the new outline this cut back 35 straps to 60.012 um.
The nearest cut is the V7 array under the M8 strap at y = 60.8 um, which starts at 60.043 um. Detailed routing then ended with no violation.

``scripts/check_floorplan_top.py`` (``make top-check``) now also checks that every M7 supply strap keeps
the spacing from the tiles. It passed 33,428 items on the placed DEF, and failed 35 on a copy of it
with the strap ends put back at 60.000 um.

Bumps and picture
-----------------

``make top-power-sources`` placed 24 bumps on the larger die (72 VDD and 72 VSS feed points), which
were copied to the sign-off power file. The routed picture is now drawn 640 pixels wide, and is
156 KB.

Results
-------

Setup is at SS and hold at FF, extracted at ``final``. Cell counts include taps and leave out fillers.

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
   * - place (ideal clocks)
     - first route
     - 32,507
     - +40.9
     - 0
     -
     -
     -
   * - place (ideal clocks)
     - this run
     - 32,877
     - -104.2
     - -151.7
     -
     -
     -
   * - cts
     - first route
     - 35,084
     - +0.9
     - 0
     - -43.1
     -
     -
   * - cts
     - this run
     - 35,776
     - +1.7
     - 0
     - +20.0
     -
     -
   * - route (global routes, repaired)
     - first route
     - 37,106
     - -68.7
     - -898.7
     - -18.4
     - 0
     - 32
   * - route (global routes, repaired)
     - this run
     - 37,598
     - +29.8
     - 0
     - +20.0
     - 4 gcells
     - 0
   * - final (extracted)
     - first route
     - 37,106
     - -26.5
     - -156.9
     - -19.3
     - 0
     - 32
   * - final (extracted)
     - this run
     - 37,598
     - +46.0
     - 0
     - +5.6
     - 4 gcells
     - 0

The placed WNS of this run is the reset branches before any timing repair: repair at placement only
mends slew and length, and sized the new buffers down to BUFx2. The tree stage repairs them. The
incremental global route after the repair left an overflow of 64 before its reroute passes, and the
final congestion report lists four gcells one track over, along the spine's lower channel. Detailed
routing resolved them. Design area at ``final`` is 50,429 um2 (74% of the core, tiles included).

Open
----

- The func ``scan_in*`` entry of the sign-off configuration must become ``input_pct = [0, 10]``.
- Hold into the tiles' ``scan_in`` is thin at FF (+5.6 ps in the flow). Flat timing at sign-off is
  expected to read hold inside a block 4 to 6 ps worse.

The first whole sign-off of this layout found two more faults of the layout (unbuffered inputs and the
SRAM clock pins on the register tree's leaves). The record of the top's sign-off gives them and the
figures of the layout rebuilt with their fixes.

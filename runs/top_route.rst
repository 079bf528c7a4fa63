Top from the clock tree to GDS
==============================

``make top-final`` routes the top on M2 to M7 (clock nets on M4 to M7), repairs on the global routes,
routes in detail, fills every row with the fillers of all three threshold voltages, extracts and writes
the DEF, the netlists and the SPEF. ``flow/top/gds.py`` then merges the DEF with the kit's cell layouts
and the tile's GDS in KLayout, with the platform's layer map. The SRAM has no layout and stays an empty
cell. Pin shapes are copied from datatype 251 to the metal datatype, which the DRC deck reads.

Congestion beside the SRAMs
---------------------------

The first global route stopped with overflow along both edges of the spine:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 169% near (126.5, 100.3) um.
   [ERROR GRT-0116] Global routing finished with congestion.
   M6   439959   132124   30.03%   2 / 0 / 2690

Each SRAM pair fills the spine's height (42.0 of 44.28 um) and blocks M2 to M4, so the wires along the
spine could pass a tile column only on M6. The spine now keeps a 7 um routing channel above and below
the SRAMs (``sram_channel``). The die grows from 361.152 x 164.160 to 361.152 x 178.200 um, and the
global route then closed without overflow.

SRAM pins off the tracks
------------------------

The detailed router then found no access to any SRAM pin (``DRT-0073``, 632 pins). The pins are M4 bars
whose centres lie on the M4 grid only when the macro's origin is a whole number of M4 pitches (48 nm)
from the die's. The SRAM row was snapped relative to the spine's bottom (59.94 um) instead. It is now
snapped in die coordinates.

Result
------

Detailed routing leaves 32 markers, all of one kind: the top's M7 VSS straps end on the edge of the
tiles below the spine (u_tile_4 to u_tile_7), whose LEF obstructs all of M7.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS inst:u_tile_4
     bbox = (10.5840, 59.9400) - (11.1280, 60.0000) on Layer M7

The straps must stop a spacing short of those tiles. This is still open, as is the functional setup of
the twelve tile scan inputs (see the record of the clock trees), which fails by up to 26.5 ps once the
hold buffers are in, and one reset path to ``m_axis_tvalid[0]`` (-17.8 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - cells (no fill)
     - SS setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
   * - place (ideal clocks)
     - 32,507
     - +40.9
     - 0
     -
     -
     -
   * - cts
     - 35,084
     - +0.9
     - 0
     - -43.1
     -
     -
   * - route (global routes)
     - 37,106
     - -68.7
     - -898.7
     - -18.4
     - 0
     - 32
   * - final (extracted)
     - 37,106
     - -26.5
     - -156.9
     - -19.3
     - 0
     - 32

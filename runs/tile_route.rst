Tile from placement to GDS
==========================

``make tile-final`` takes ``finkel_tile`` from the placed database through the
clock tree, global and detailed routing, fill, the final DEF and netlist, the
extracted parasitics and the GDS. ``make tile-views`` then writes the views
for the top. The whole chain from the synthesized netlist runs in under two
minutes on four threads, most of it in repair and extraction.

Flow
----

- The tree is built with BUFx12f (RVT) under a 20 ps skew limit, with clock
  wires estimated on M5. After the tree the SDC is read again with
  ``::clock_tree_built`` set, so the port delays follow the mean register
  arrival (see the record of the stale port delays).
- Setup is repaired with a 10 ps margin at SS, hold with a 12 ps margin with
  the SS and FF views loaded together, once after the tree and once on the
  global routes.
- Signal routing runs from M2 to M5. M1 carries almost nothing but cell pins
  (8,016 global-route tracks against 140,000 on M2), and the detailed router
  still reaches the pins below M2.
- Fill uses the FILLER and FILLERxp5 cells of every threshold voltage. The
  first route stopped at ``[ERROR DPL-0050] No fillers found for LVTN`` with
  RVT fillers only, because LVT cells sit in their own implant.
- The GDS is streamed from the final DEF with KLayout and the platform's layer
  map, with the kit's cells kept as instances. The DEF's pin shapes land on
  datatype 251, which the DRC deck does not read, so they are drawn on the
  metal datatype as well (360 shapes).

Figures
-------

Slacks in ps, from each stage's own reports (placement parasitics up to the
tree, global routes at route, extracted wires at final).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - SS setup WNS
     - FF hold WNS
     - SS hold WNS
     - overflow
     - router DRC
   * - place (ideal clocks)
     - 15,127
     - 56.0%
     - +29.0
     - +7.2 (SS)
     -
     - 34 tracks (estimate)
     -
   * - clock tree
     - 17,025
     - 61%
     - +50.2
     - +10.7
     - +29.0
     -
     -
   * - global route
     - 17,025
     - 61%
     - +53.2
     - +8.8
     - +29.5
     - 0 (19 tracks on first routes)
     -
   * - global route, repaired
     - 17,171
     - 61%
     - +22.4
     - +12.0
     - +38.2
     - 0
     -
   * - final (extracted)
     - 17,171
     - 61%
     - +36.9
     - +11.5
     - +38.5
     - 0
     - 0

TNS is 0 at every stage and corner. At TT the final tile has +291.1 ps of
setup and +21.8 ps of hold slack. The detailed router needed six iterations
(1,320, 323, 106, 14, 7, 0 violations), and ``check_antennas`` found nothing,
as ASAP7 has no antenna rules. Cell area went from 2,494 um2 at placement to
2,728 um2 (+9%), mostly hold buffers on the scan chains.

Views
-----

Each Liberty view is written in its own session with one corner loaded, from
the flow SDC without its ``set_driving_cell`` lines and with the extracted
SPEF. Clock to ``west_out[0]`` at the smallest load is 403 ps in the SS view
and 212 ps in the FF view. ASAP7 has one set of extraction rules, so a single
SPEF stands for every corner.

Unchecked
---------

The views have not been compared with flat timing at the top.

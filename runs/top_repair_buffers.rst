Repair cells at the top
=======================

Release 1.1 of ``finkel_top`` places 35,078 cells, of which 21,205 come from
synthesis. The 7,426 setup buffers (``rebuffer``) and 1,465 design repair
cells (``load_slew``, ``max_length``) are the largest part of the growth,
ahead of the 3,546 hold buffers. We traced each of these cells to the net
that it serves, found four causes in the flow, and changed them. The top of
commit ``ae316bd`` places 30,678 cells, 4,400 fewer, with setup and hold met
at both corners.

All runs below start from the synthesized top and the routed tile of
``9bb737b``. A rebuild of ``9bb737b`` gave the released counts exactly
(35,078 placed cells in ``make cell-counts``), and we call it the 1.1 run.

Method
------

``make repair-buffers`` runs ``scripts/repair_buffers.tcl`` on two layouts of
the top and groups the result with ``scripts/repair_buffers.py``. The Tcl
script traces every repair cell up through other repair cells to the driver
of the net as synthesis or the flow's scripts made it, and counts the cells
of each kind and the longest chain below that driver. It then takes the
repair cells out, puts their loads back on the original nets, and reports
each net's half-perimeter, the distance from the driver to the farthest
load, the setup slack through the driver and the slowest edge at a load,
with wires estimated from the placement. Run on the placed layout, this
gives each net as it was before repair. Run on the final layout, it gives
the cells that survive.

A net is put into a group by the registers, blocks and ports that its
driver is reached from and that its loads reach through logic. The groups
and their order are in the script. Slack before repair is at SS with ideal
clocks. On the nets of the reset and of the hop enables it is dominated by
slews of several nanoseconds, since these nets have no buffers at all
before repair.

Where the cells were in 1.1
---------------------------

Counts are those of the final layout of the 1.1 run. Lengths and slack are
those of the same nets on its placed layout with the repair cells taken
out. Half-perimeters and slacks are medians, with the quartiles for the
half-perimeter. The last column counts nets whose slowest edge broke the
320 ps limit before repair.

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - setup
     - design
     - hold
     - half-perimeter (um)
     - slack before repair (ps)
     - over slew limit
     - deepest chain
   * - stream lanes
     - 1,633
     - 2,346
     - 342
     - 509
     - 24 (12 to 53)
     - +378
     - 152
     - 8
   * - SRAM inputs
     - 368
     - 892
     - 79
     - 124
     - 29 (8 to 57)
     - +267
     - 77
     - 10
   * - SRAM read data
     - 429
     - 654
     - 330
     - 0
     - 78 (8 to 150)
     - +245
     - 1
     - 7
   * - AXI slave and registers
     - 425
     - 782
     - 274
     - 52
     - 33 (11 to 87)
     - +571
     - 68
     - 10
   * - region table and tile controls
     - 715
     - 827
     - 96
     - 177
     - 12 (7 to 24)
     - +364
     - 41
     - 7
   * - ``scan_en`` and ``scan_mode``
     - 2
     - 659
     - 31
     - 0
     - 434 (412 to 456)
     - not timed
     - 2
     - 27
   * - tile-to-tile hops
     - 529
     - 440
     - 169
     - 56
     - 45 (28 to 55)
     - +536
     - 0
     - 10
   * - load channels
     - 381
     - 469
     - 94
     - 63
     - 14 (7 to 40)
     - +538
     - 16
     - 7
   * - core reset fan-out
     - 7
     - 152
     - 22
     - 0
     - 193 (20 to 416)
     - -6,488 to +1,114
     - 4
     - 12
   * - hop enables
     - 31
     - 135
     - 10
     - 1
     - 104 (24 to 117)
     - -5,761
     - 17
     - 7
   * - scan links, BIST, other
     - 44
     - 70
     - 18
     - 5
     - 
     - 
     - 1
     - 5
   * - total
     - 4,564
     - 7,426
     - 1,465
     - 987
     - 
     - 
     - 
     - 

All 8,166 repair cells of the placed 1.1 layout come from the placer's own
repairs. Its log shows the first of them, at an overflow of 0.33, while the
cells are still spread out:

::

   80 |   0.3324 |  2.253314e+05 |   -0.79% |  4.63e-02 |
   [INFO GPL-0107] Timing-driven: repair_design delta area: 629.200 um^2 (+17.89%)

Findings
--------

Repairs on a spread-out placement. 4,577 of the 8,891 setup and design
cells of 1.1 sit on 3,111 nets that met setup by more than 200 ps and broke
no slew limit once the cells were placed. The later repairs add cells but
take few out, so these stay. With the placer keeping none of its repairs
(``-keep_resize_below_overflow 0``), setup is repaired on the placed cells
instead, ahead of the clock tree.

Scan flops held at x1. 2,509 of the cells sit directly behind a scan flop,
1,622 of them on nets with more than 200 ps of slack. The repairs may not
size ``SDFH`` cells, so a flop that repair wants faster gets a buffer, which
then drives the flop's few loads a micron away. A typical case is
``u_spine.g_lane[1].u_lane.capture[3]``, whose net spans 4.7 um with +681 ps
before repair and carries one BUFx2. The top's repairs may now size the scan
flops in RVT and LVT. The final layout of ``ae316bd`` holds 1,332 SDFHx2,
646 SDFHx3 and 650 SDFHx4 among its 5,397 chain flops. The 52 spare flops
are fixed and keep their x1 size.

``scan_en`` as a chain. The 5,414 loads of ``scan_en`` span the spine, and
the placer's repair built the net as a chain of buffers 36 deep at
placement (27 deep at the end), 673 cells in all. ``scan_en`` is false-path
in the flow constraints and needs only slew. The placement script now
halves its loads by place into 128 parts of at most 48 and groups the 128
buffers into 8, so the tree is two levels deep. The repair behind the
clock tree then added some 450 buffers to the finished tree, so the tree is
kept untouched after the placement's slew repair. The tree takes 136
buffers and 66 repair cells. The project's ``scan_en`` check gives a worst
arrival of 1.950 ns against 2.345 ns in 1.1.

Crosstalk cures at global route. ``repair_design`` at global route added
1,518 buffers and 1,064 resizes in 1.1, all for its own crosstalk rule, as
its log says:

::

   [INFO RSZ-9972] Found 1637 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 1064 instances.
   [INFO RSZ-0038] Inserted 1518 buffers in 1462 nets.

It now runs only where the global routes break a slew, capacitance or
fanout limit, which none did in ``ae316bd``:

::

   limit violations on the global routes: 0

Run with the cures on, the flow of ``ae316bd`` without its second setup
repair placed 1,565 more design repair cells and ended 3.9 ps lower in setup
slack than without them (rows under Routed runs), so the cures bought no
timing here.

Wires that need their repeaters
-------------------------------

Some groups keep most of their cells, because the wire itself needs them at
983 MHz. ASAP7's signal estimate is 32 ohm and 0.17 fF per micron, so a wire
of length L has an Elmore delay of about 2.8 L^2 fs.

- SRAM inputs. The AXI write data and address go from ``u_core_regs`` to
  the input muxes of all eight banks, nine loads over 290 to 345 um, and get
  10 to 12 cells each. A 340 um wire alone has about 320 ps of delay and an
  edge well over the SRAM's 227 ps input slew limit, so it must be cut at
  least three times before it branches. The group keeps 665 cells in
  ``ae316bd``.
- SRAM read data. Each ``rd_out`` pin feeds its load channel and BIST beside
  the bank and the AXI read mux in ``u_core_regs``, 78 um away at the median
  and 150 um at the upper quartile. The group keeps 725 cells. The read
  pins lie in the lowest 17.5 um of each upright SRAM, so the data of a
  north bank climbs about 40 um to its tile's load pins. Turning the north
  banks over would face them to their tiles but break the upright rule, so
  we left the orientation as it is.
- Core reset and hop enables. The reset reaches about 5,200 synchronous
  resets across 400 um in one cycle, and each hop enable reaches the 64 to
  96 hop registers of its tile. Unbuffered they have edges of several
  nanoseconds, and they keep 193 and 110 cells.
- Stream lanes. Lanes 1 and 2 enter at the die ends about 150 um from their
  tiles, so either the port-to-FIFO nets (120 um) or the FIFO-to-tile nets
  (82 um) are long. Each ``m_axis_tready`` pop reaches the 256 entries of its
  output FIFO within the 507 ps that its input delay leaves. The group
  keeps 1,519 cells.

The tile-to-tile hops keep 398 cells on 372 nets of about 49 um, with +524 ps
before repair. The hop registers are placed beside the tile that they
feed, so the crossing hangs on the tile's output pin, whose view falls at
131 ps into 11.5 fF and 258 ps into 23 fF. Placing each hop register at the
pins of the tile that it captures from would leave the crossing to a flop
that repair may size. We did not try it.

Changes
-------

Each step was run from the floorplan to the clock tree stage. Cell counts
are from ``scripts/cell_counts.py`` on the stage's DEF, and slacks from the
stage's own reports, after hold repair.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - placed cells
     - setup buffers
     - design repair
     - hold buffers
     - setup SS (ps)
     - hold FF (ps)
   * - ``9bb737b``
     - 1.1
     - 33,240
     - 7,552
     - 56
     - 2,982
     - +3.5
     - +20.0
   * - ``220b61b``
     - the placer keeps none of its repairs
     - 32,578
     - 4,177
     - 2,705
     - 2,914
     - +3.8
     - +19.9
   * - ``5ea74da``
     - ``scan_en`` tree
     - 32,043
     - 3,838
     - 2,400
     - 2,852
     - +0.3
     - +20.0
   * - ``21d6fdf``
     - scan flops may be sized
     - 30,970
     - 2,608
     - 2,473
     - 2,986
     - +3.5
     - +20.0
   * - ``a4d2860``
     - setup repaired on the placed cells
     - 30,007
     - 1,991
     - 2,522
     - 2,514
     - +4.2
     - +20.0

``ae316bd`` changes only the global route stage, which makes it the final
run.

Routed runs
-----------

We routed three attempts. The first, the flow of ``21d6fdf`` with the
global route change but without the second setup repair, placed 31,654
cells but ended at +3.3 ps of setup at SS. Its worst paths ran from
``m_axis_tready[0]`` into lane 0's output FIFO through four hold buffers,
three from hold repair behind the clock tree and one from hold repair at
global route, which may spend setup slack down to 0. Repairing setup once
more behind hold repair brought it to +28.1 ps with 31,842 cells. The third attempt adds the setup repair on the placed cells,
and is ``ae316bd``.

The other rows are variants of a stage's flow run from a copy of the flow
folder, to see which change moved the slack.

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - setup buffers
     - design repair
     - hold buffers
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - 1.1 (``9bb737b``)
     - 35,078
     - 7,426
     - 1,465
     - 3,546
     - +45.0 / +244.7
     - +39.2 / +13.9
   * - ``21d6fdf`` with the global route change, first attempt
     - 31,654
     - 2,729
     - 2,459
     - 3,559
     - +3.3 / +235.2
     - +46.4 / +14.0
   * - the same, setup repaired behind hold, second attempt
     - 31,842
     - 2,718
     - 2,457
     - 3,564
     - +28.1 / +248.2
     - +47.5 / +15.2
   * - ``ae316bd``, third attempt
     - 30,678
     - 2,242
     - 2,500
     - 2,955
     - +38.2 / +247.8
     - +44.8 / +14.2
   * - ``ae316bd`` without the second setup repair
     - 30,445
     - 1,991
     - 2,522
     - 2,952
     - +35.8 / +241.2
     - +41.0 / +13.6
   * - ``ae316bd`` with the cures at global route
     - 32,149
     - 1,988
     - 4,087
     - 3,082
     - +31.9 / +236.6
     - +33.5 / +13.5
   * - ``5ea74da`` with the global route change
     - 32,917
     - 4,107
     - 2,394
     - 3,435
     - +30.7 / +238.0
     - +48.4 / +13.0
   * - tree and flop sizing with the placer's repairs kept, global route
       change
     - 32,701
     - 6,661
     - 120
     - 3,225
     - +38.4 / +236.3
     - +36.3 / +14.3

Slacks are from each run's own final reports on extracted wires. No run
had negative setup or hold slack, a router violation after the last
iteration, an antenna violation or a slew, capacitance or fanout violator.
The global route runs without ``-allow_congestion``, so it stops on an
overflow. Only the run of ``5ea74da`` wrote a congestion report, for two
gcell edges one track over the adjusted capacity with free tracks left,
and ``ae316bd`` wrote none.

Final layout of ``ae316bd``
---------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - 1.1, clock tree stage
     - 1.1, final
     - ``ae316bd``, clock tree stage
     - ``ae316bd``, final
   * - synthesized, kept
     - 21,211
     - 21,205
     - 21,165
     - 21,161
   * - clock tree and gate copies
     - 326
     - 326
     - 366
     - 366
   * - hold buffers
     - 2,982
     - 3,546
     - 2,514
     - 2,955
   * - setup buffers
     - 7,552
     - 7,426
     - 1,991
     - 2,242
   * - setup logic rebuilt
     - 456
     - 453
     - 473
     - 478
   * - design repair
     - 56
     - 1,465
     - 2,522
     - 2,500
   * - port buffers
     - 67
     - 67
     - 227
     - 227
   * - script buffers
     - 4
     - 4
     - 163
     - 163
   * - tie copies, spares, spare ties
     - 586
     - 586
     - 586
     - 586
   * - placed cells
     - 33,240
     - 35,078
     - 30,007
     - 30,678

Without the placer's repairs every input port gets its own buffer from
``buffer_ports`` (227 against 67), and the placement script puts a buffer
beside 26 outputs that a gate, a tile or a flop drives (3 in 1.1). The
placer's buffers had stood in for them before.

The worst setup path of ``ae316bd`` is now the carry of a region's step
counter, with the lane credit and ``m_axis_tready`` paths next:

::

   Startpoint: u_spine.region_steps[4][2]$_SDFFE_PP0P_
   Endpoint: u_spine.region_steps[4][31]$_SDFFE_PP0P_
                                 38.2   slack (MET)

By the groups of the first table, the final layout keeps 999 setup buffers
and 520 design repair cells on the stream lanes, 283 and 442 on SRAM read
data, 171 and 494 on SRAM inputs, 134 and 347 in the AXI slave, 270 and 128
on the hops, 177 and 138 on the region table, and 66 on ``scan_en`` beside
its tree.

The standard-cell area without taps and fill falls from 4,717.0 to
4,533.7 um2.

With the hold buffers at the 1,100 that the rework of the scan chains aims
for, the top would place 30,678 - 2,955 + 1,100 = 28,823 cells, against the
31,570 that is 10% under 1.1.

The whole top flow of ``ae316bd`` ran in 1 minute 59 seconds from synthesis
to GDS on four threads, against 2 minutes 44 seconds for the 1.1 rebuild
with the tile. Each step to the clock tree stage took 43 to 58 seconds, and
each route and final stage 47 to 66 seconds.

What limits further cuts
------------------------

- The stream lanes, the SRAM inputs and read data and the reset are wires
  that need their repeaters (section above), about 3,000 cells in all.
- The hop registers' placement beside the tile that they feed leaves about
  400 cells on the tiles' output pins.
- Setup at SS is now +38.2 ps at the flow's final report against +45.0 ps in
  1.1. The binding paths are logic (the step counter's carry) and the
  ``m_axis_tready`` pops, which carry two to five hold buffers each. Fewer
  buffers on those paths would need hold repair to place them elsewhere.

Not checked
-----------

- The sign-off command was not run. Its setup figure for 1.1 was 2.1 ps
  above the flow's own (+47.1 against +45.0 ps).
- Nothing in the flow or the sign-off measures crosstalk, so the nets that
  lost their cures were not analyzed for it. The tools note, section
  Crosstalk repair, still describes the cures as kept.
- Of the project's checks, only the placement checks, the floorplan check,
  the ``scan_en`` arrival, the shift skew (68.0 ps at phase 0), the SLVT
  share (0%) and the top's scan flush (18 chains, 31,621 bits, 0 wrong) ran
  on ``ae316bd``. Flat timing, IR, power and equivalence were not run.
- The tile was not changed or rerun, and no other placement seed was tried.

Cell counts from synthesis to placement
=======================================

Finkel-CGRA has two hardened levels: ``finkel_tile``, placed eight times,
and ``finkel_top``, whose spine holds the SRAMs, the stream lanes, the hop
registers, the load engine and the AXI4-Lite slave. We counted the cells of
each level in the release build of commit ``c54d159``, from the synthesized
netlists and from the DEF of every layout stage, with
``scripts/cell_counts.py`` (``make cell-counts``). The script sorts every
instance into a kind by its source and its name and stops on an instance of
no known kind, so that a new kind gets its own row on purpose rather than
vanishing into an "other" count. ``make cell-counts-bad`` shows it stopping
on such an instance.

Placed cells are the standard cells other than taps, edge cells and
fillers. Taps and edge cells are fixed, fillers come after routing, and the
tiles and SRAMs are blocks. Counted this way, the final DEFs give exactly
the sign-off figure ``placed_cells`` of both levels.

Counts per level
----------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - synthesized
     - synthesized, buffers and ties aside
     - placed
   * - ``finkel_tile``
     - 8
     - 14,346
     - 14,325
     - 17,050
   * - ``finkel_top``
     - 1
     - 21,451
     - 21,433
     - 34,779
   * - all levels
     -
     - 136,219
     - 136,033
     - 171,179

The sign-off figure ``all_levels_cells`` (136,033) is the sum of the
synthesized counts with buffers and ties aside (8 x 14,325 + 21,433). It is
not a placed count. Over all levels 171,179 cells are placed.

Against the specification's estimate of 222,000 placed cells at
``CONTEXT_DEPTH`` 12:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - placed
     - share of the estimate
   * - tile
     - 26,000
     - 17,050
     - 66%
   * - top
     - 14,000
     - 34,779
     - 248%
   * - all levels
     - 222,000
     - 171,179
     - 77%

Growth by kind
--------------

Each kind is read from the instance names and sources in the DEF of each
stage. "Removed" are synthesized cells that the repairs took out or rebuilt.
No scan-output inverter is added at either level. The scan flops (SDFH) have
QN only, and the chains are stitched from each QN straight to the next SI,
so a chain inverts where its length is odd. The chain scripts add no cell,
and the top's removes the buffer and tie behind each tied ``scan_out`` port
(4 cells).

Tile, cumulative at the end of each stage:

.. list-table::
   :header-rows: 1

   * - kind
     - place
     - clock tree and repair
     - route
   * - synthesized
     - 14,346
     - 14,346
     - 14,346
   * - removed
     - -406
     - -728
     - -728
   * - clock tree buffers
     - 0
     - 260
     - 260
   * - hold buffers
     - 0
     - 1,367
     - 1,550
   * - setup buffers (``rebuffer``)
     - 831
     - 823
     - 823
   * - logic rebuilt by setup repair (``remap``)
     - 0
     - 489
     - 489
   * - port buffers (``input``, ``output``)
     - 310
     - 310
     - 310
   * - design repair (slew, length)
     - 0
     - 0
     - 0
   * - placed cells
     - 15,081
     - 16,867
     - 17,050
   * - taps, edge cells (not placed cells)
     - 303, 400
     - 303, 400
     - 303, 400

Top, cumulative at the end of each stage:

.. list-table::
   :header-rows: 1

   * - kind
     - place
     - tree
     - repair after the tree
     - route
   * - synthesized
     - 21,451
     - 21,451
     - 21,451
     - 21,451
   * - removed
     - -14
     - -14
     - -140
     - -156
   * - clock tree buffers (``clkbuf``, ``balance``)
     - 0
     - 394
     - 394
     - 394
   * - gate copies in the clock network (``clone``)
     - 0
     - 2
     - 2
     - 2
   * - hold buffers
     - 0
     - 0
     - 3,022
     - 3,586
   * - setup buffers (``rebuffer``)
     - 8,216
     - 8,216
     - 7,698
     - 7,607
   * - logic rebuilt by setup repair (``remap``)
     - 0
     - 0
     - 241
     - 252
   * - design repair (``load_slew``, ``max_length``)
     - 37
     - 37
     - 52
     - 1,453 (1,228 and 225)
   * - input buffers
     - 58
     - 58
     - 58
     - 58
   * - stream reset buffer
     - 2
     - 2
     - 1
     - 1
   * - tie copies
     - 131
     - 131
     - 131
     - 131
   * - placed cells
     - 29,881
     - 30,277
     - 32,910
     - 34,779
   * - taps, edge cells (not placed cells)
     - 1,262, 1,776
     - 1,262, 1,776
     - 1,262, 1,776
     - 1,262, 1,776

The tile grows by 19% and the top by 62%. At the top, setup buffers are
56% of the 13,484 added cells, hold buffers 27% and design repair 11%.

Setup buffers at the top
------------------------

All 8,216 setup buffers of the top appear in the placement stage, in the
repairs of timing-driven global placement, which run at ideal clocks while
the cells are still spreading. The tile gets 831 there. We sorted the
buffers by the net that they were put on, traced back to its driver:

.. list-table::
   :header-rows: 1

   * - net
     - nets
     - buffers
   * - driven by a scan flop, span under 100 um, fanout 16 or less
     - 1,540
     - 1,792
   * - span over 100 um (hop and lane wires along the spine)
     - 464
     - 1,771
   * - other nets under 100 um, fanout 16 or less
     - 1,270
     - 1,699
   * - tile or SRAM outputs
     - 616
     - 1,054
   * - fanout over 16
     - 372
     - 771
   * - ``scan_en``
     - 1
     - 739
   * - other input ports (``s_axis_tdata`` 223, ``axil_wdata`` 71)
     - 147
     - 344
   * - core reset synchronizer output
     - 2
     - 46

Before any repair, on a placement by wire length alone, the top misses
setup by 2.34 ns at 5,272 endpoints. Of these, 5,219 are reached from the
core reset synchronizer, which feeds about 5,200 synchronous resets across
the spine. With those paths untimed, 2,125 endpoints still miss, most of
them within the spine and behind ``m_axis_tready`` and ``s_axis_tvalid``.
``repair_design`` alone inserts 3,552 buffers in 1,095 nets on that
placement, and ``repair_timing -setup`` 3,501 more. We tested four causes at
the stage that each one changes, each from the release's own databases, and
compared them after the repair behind the tree:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup buffers
     - design repair
     - hold buffers
     - placed cells
     - SS setup WNS (ps)
   * - release
     -
     - 7,698
     - 52
     - 3,022
     - 32,910
     - +1.3
   * - rough first placement
     - first global placement by wire length only
     - 7,665
     - 30
     - 2,687
     - 32,614
     - +5.4
   * - repairs at ideal clocks
     - placer's repairs off, setup left to the repair behind the tree
     - 4,144
     - 2,824
     - 2,835
     - 32,043
     - +2.5
   * - weak scan flops
     - repairs may size the SDFHx1 up
     - 7,945
     - 54
     - 2,866
     - 32,994
     - +9.6
   * - reset fanout (diagnosis only)
     - paths from the reset synchronizer untimed
     - 3,864 inserted, against 3,501
     - 3,544 inserted, against 3,552
     -
     -
     -

None of these moved the total by more than 3%. With the placer's repairs
off, the same need shows up later as slew and length repair. The setup
buffers are therefore the real cost of the top's structure at 1.017 ns: a
spine of 396 um with hop and lane wires between tile columns, block outputs
that reach across it, and wide fanouts such as ``scan_en`` (5,398 loads) and
the lane controls, most of them driven by x1 flops and inverters. We found
no setting that takes them away without a cost in timing, and we changed
nothing for them.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - tile
     - top
   * - SI of the next flop in a chain
     - 1,209
     - 2,650
   * - D of a flop
     - 327
     - 174
   * - logic ahead of flops
     -
     - 534
   * - SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     -
     - 150
   * - tile ``scan_in`` pins
     -
     - 71
   * - other
     - 14
     - 7

Three quarters of the hold buffers at both levels sit on the direct links
of the scan chains. Such a link has no logic, so its delay is the flop's
clock-to-QN, while hold asks for the library hold time, the 10 ps hold
uncertainty and the flow's 20 ps hold margin. A link from the tree stage at
FF, where the capturing flop is clocked 66 ps after the launching one:

::

   37.1  439.1 v u_spine.region_steps[5][29]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    0.0  439.1 v u_spine.region_steps[6][29]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
  ...
   10.0  478.1   clock uncertainty
  -44.7  433.4   clock reconvergence pessimism
    7.9  441.3   library hold time
         -2.1   slack (VIOLATED)

Even at no skew this link has 37.1 - 7.9 - 10.0 = 19.2 ps, under the 20 ps
margin, so every link whose capturing flop is clocked no earlier than the
launching one gets a buffer. That is about half of the 5,397 links at the
top. It is not an imbalance between the top's tree and the tiles: the tree
stage lines the tiles' registers up within -8 and +31 ps of the mean of the
top's registers, and only 71 hold buffers serve tile pins. A skew limit of
20 ps on the top's tree took the hold buffers after the tree only from
3,022 to 2,936. Chains ordered by clock arrival after the tree could remove
most of the scan hold buffers without touching the margin, but that was not
tried.

Crosstalk cures at global route
-------------------------------

The 1,495 buffers (1,401 of them left at the end) and 1,067 resizes that
``repair_design`` adds at global route are the layout tool's cures against crosstalk on nets into and over the tiles
and SRAMs. With the cures off, ``repair_design`` at global route found no
slew, capacitance or length violation and inserted nothing. No limit of the
project and no sign-off check asks for these cures. The proposed change
turns them off in the layout tool's own settings (tools note, section
Crosstalk repair), and the top was run again from the route stage:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - cures off
   * - stage reached
     - final
     - final
   * - setup WNS SS / FF, extracted (ps)
     - +29.5 / +246.3
     - +24.6 / +236.9
   * - hold WNS SS / FF, extracted (ps)
     - +44.5 / +15.4
     - +51.8 / +15.9
   * - setup and hold TNS
     - 0, 0
     - 0, 0
   * - sign-off setup, func SS / TT / FF (ps)
     - +33.4 / +172.8 / +244.7
     - +23.3 / +160.6 / +234.2
   * - sign-off hold, func SS / TT / FF (ps)
     - +53.4 / +31.0 / +17.0
     - +50.5 / +29.9 / +15.9
   * - global route overflow
     - 0
     - 0
   * - router DRC, first and last iteration
     - 2,146, 0
     - 2,115, 0
   * - antenna violations
     - 0
     - 0
   * - design repair cells
     - 1,453
     - 52
   * - hold buffers
     - 3,586
     - 3,502
   * - placed cells
     - 34,779
     - 33,264
   * - design area, blocks included (um2)
     - 50,434
     - 50,315

The cures were worth 10 ps of sign-off setup slack at SS, because their
resizes and buffers sharpened edges on paths that limit setup. The slack
check and the electrical check of the sign-off command pass on the changed
layout, but the recorded setup slack would move by 30%. We did not adopt
the change. It gives away 10 ps of the top's worst setup margin, and it
would leave crosstalk on those nets to nothing, since no check of the flow
or of sign-off measures it. The cures stay, and the release keeps 34,779
placed cells at the top. With the change, all levels would hold
8 x 17,050 + 33,264 = 169,664 placed cells, 76% of the estimate.

Not checked
-----------

- The changed top was run through the sign-off command's slack and
  electrical checks only. Equivalence, DRC, LVS, power, IR and the flat
  timing check were not run on it.
- The crosstalk on the nets that lost their cures was not analyzed, because
  nothing in the flow or the sign-off measures it.
- The tile was not changed or rerun.
- Chains ordered by clock arrival, the remaining cause-level idea for the
  hold buffers, were not tried.
- A rerun of the unchanged top flow gave a final DEF identical to the
  release's, so the comparisons above differ by their change alone. Other
  placement seeds were not tried.

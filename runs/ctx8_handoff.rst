Derivative hand-off views and ECO proof
=======================================

The derivative at context depth 8 now has hand-off views of its own and a
proven ECO stage at both levels. Its layouts name their levels
``finkel_top`` and ``finkel_tile``, as the RTL and the base's layouts do, so
its views could not share a library with the base's. We give every name
that a view holds for a level the design's suffix (``LEVEL_SUFFIX``, set to
``_ctx8`` in the derivative's design file), and a new check merges both
designs' views and fails on any clash. The views, readback and merge check
below come from a clean tree at ``569e2d0`` (``make handoff handoff-check
handoff-merge-check``, ``make ctx8-handoff ctx8-handoff-check`` and
``make handoff-merge-check-bad``, each folder removed first). The ECO proof
and its sign-off ran at ``ff6b567`` on the same derivative layouts, which
no later commit changes.

Views and names
---------------

``make ctx8-handoff`` writes the same 29 files as the base's into
``build/ctx8/handoff``, named after ``finkel_top_ctx8`` and
``finkel_tile_ctx8``. The top's timing models and SDC take the name where
they are written (``write_timing_model -cell_name``, and the design name
given to the SDC writer). Views that come from the layout flow would
rebuild the layouts if their writers changed, so they are copied and then
renamed by ``flow/handoff/rename.py``:

.. list-table::
   :header-rows: 1

   * - view
     - renamed
     - how
   * - LEF, Liberty, Verilog, DEF, SPEF
     - ``MACRO``, ``FOREIGN``, ``END``; library and cell; module and the
       top's tile masters; ``DESIGN`` and component masters; ``*DESIGN`` and
       ``*D``
     - whole identifiers only, each renaming counted, and a view without
       the expected name fails
   * - GDS
     - both levels, 10 tile vias and 18 top vias with their level as a
       prefix, and 140 kit copies named ``CELL$1`` folded into the kit's
       own cells
     - in KLayout. A kit copy must equal the kit's cell, and no cell may be
       left under a name that is not the kit's or the levels'.
   * - databases
     - block and masters
     - read again from the renamed DEF, since a database cannot rename its
       block

A copy of the top's GDS renamed the same way was compared cell by cell
with the original under the name map, and all 359 cells matched in shapes
and placements. The block read back from the re-read database gave the same
port slacks and worst slacks (+63.2 and +50.3 ps at SS) as the final layout's
own database. The renamed GDS is 6.5 MB larger, because every reference
to a via carries its longer name.

The base's views are written by the same rules with an empty suffix and are
copied as before. Their checksums before the change (at ``4a8ec3d``) and
after a rebuild from an empty folder at ``569e2d0`` are equal for all 29
views. Only ``MANIFEST.txt`` differs, in its commit line.

Readback
--------

``make ctx8-handoff-check`` reads the views as the base's are read, against
the same tolerance of 10 ps. The block's own timing now reads the top from
the hand-off folder (database, SPEF, tile LEF and Liberty), so that the
SDC's ``current_design finkel_top_ctx8`` matches it. The base's readback
reads its hand-off folder too, whose files are copies of the build's, and
stayed within 0.6 ps. Every gap of the derivative is within 0.6 ps:

======  ==========  =====  ================  ================  ========
Corner  Port group  Check  Model slack (ps)  Block slack (ps)  Gap (ps)
======  ==========  =====  ================  ================  ========
SS      s_axis_in   setup  80.3              80.3              +0.0
SS      s_axis_in   hold   113.9             113.7             +0.2
SS      s_axis_out  setup  118.8             119.0             -0.2
SS      s_axis_out  hold   246.4             246.4             +0.0
SS      m_axis_out  setup  67.9              68.5              -0.6
SS      m_axis_out  hold   59.2              59.1              +0.1
SS      m_axis_in   setup  63.2              63.2              +0.0
SS      m_axis_in   hold   125.8             125.9             -0.1
SS      axil_in     setup  493.6             493.2             +0.4
SS      axil_in     hold   102.1             102.5             -0.4
SS      axil_out    setup  719.1             719.6             -0.5
SS      axil_out    hold   76.7              76.9              -0.2
SS      clk_axi_en  setup  184.5             184.4             +0.1
SS      clk_axi_en  hold   161.9             162.1             -0.2
FF      s_axis_in   setup  326.9             326.9             +0.0
FF      s_axis_in   hold   56.1              56.2              -0.1
FF      s_axis_out  setup  335.0             335.2             -0.2
FF      s_axis_out  hold   119.3             119.7             -0.4
FF      m_axis_out  setup  266.2             266.6             -0.4
FF      m_axis_out  hold   26.3              26.2              +0.1
FF      m_axis_in   setup  259.4             259.4             +0.0
FF      m_axis_in   hold   60.3              60.1              +0.2
FF      axil_in     setup  740.5             740.3             +0.2
FF      axil_in     hold   41.3              41.3              +0.0
FF      axil_out    setup  871.3             871.4             -0.1
FF      axil_out    hold   30.7              30.8              -0.1
FF      clk_axi_en  setup  339.7             339.7             +0.0
FF      clk_axi_en  hold   68.2              68.3              -0.1
======  ==========  =====  ================  ================  ========

All nine SDC files (three modes at SS, TT and FF) were read on the renamed
top with no unmatched name. The mean arrivals written into them, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 407.3
     - 303.3
     - 244.9
   * - ``clk_axi``
     - 422.8
     - 311.2
     - 248.5
   * - ``scan_ph0``
     - 660.4
     - 478.9
     - 376.3

Two bad inputs fail it. With the FF model read at SS, 13 of the 14 port
checks fail (``s_axis_tready`` setup by +372.5 ps). With the base's SS
model in the derivative's session, the wrapper's master
``finkel_top_ctx8`` is not found and the check stops on unmatched names.
The renaming step failed on a tile GDS with one box added to a kit cell
(``XOR2xp5_ASAP7_75t_R differs from the kit's``) and on a LEF without the
name to rename. During development, a GDS rename that lost 33,369 of the
tile's instances inside the top was stopped by the GDS check, which
compares the tile in the top with the tile's own GDS.

Merge check
-----------

``make handoff-merge-check`` reads both designs' GDS, netlists, abstracts
and models. It fails on a GDS cell that both designs define unless it is a
kit cell or ``fakeram7_256x34``, on any cell whose definitions differ in
content (the kit's own layouts included), on a module defined twice, on a
master that is no module, kit cell or SRAM, and on a LEF macro, Liberty
cell or library named by both. It then writes the merged library and
netlist to ``build/handoff-merge``:

::

    20 LEF macro and Liberty names
    build/handoff-merge/merged.v: 4 modules (finkel_tile, finkel_tile_ctx8, finkel_top, finkel_top_ctx8), 200 masters resolved
    build/handoff-merge/merged.gds: 399 cells from 4 files, top cells finkel_top, finkel_top_ctx8
    merge: no clash between base, ctx8

Content is compared through the hierarchy, so a copy of a cell under
another name compares equal. The base's tile inside its top GDS places
generated copies (``AND2x2_ASAP7_75t_L$1`` and so on), and it compared
equal to the base's own tile GDS only on those terms. Those 141 copies
equal the kit's cells. They are the base's own names and clash with
nothing, and the base's views were left as they are.

``make handoff-merge-check-bad`` writes the derivative's GDS and netlists
with an empty suffix into ``build/ctx8/handoff-plain`` and expects the merge
to fail. It fails with 161 clashes: both modules, both levels' GDS cells,
14 vias, and 143 generated ``$1`` copies that the two top GDS files share.

::

    CLASH Verilog module finkel_tile is defined 2 times (build/handoff/finkel_tile.v, build/ctx8/handoff-plain/finkel_tile.v)
    CLASH Verilog module finkel_top is defined 2 times (build/handoff/finkel_top.v, build/ctx8/handoff-plain/finkel_top.v)
    CLASH GDS cell VIA_VIA12 is defined by base and ctx8-plain (build/handoff/finkel_top.gds, ...
    CLASH GDS cell finkel_top is defined by base and ctx8-plain (build/handoff/finkel_top.gds, ...
    handoff-merge-check: fails as it should, 161 clashes

Both designs' hand-off steps run the merge check. It builds neither
design's views, so it fails while one of the folders is missing
(``FAIL missing or empty``).

ECO proof
---------

The base's edit lists name nets of the base's netlists, so the derivative
has its own in ``eco/ctx8`` (``ECO_LISTS`` in its design file), and its
ECO outputs go to ``build/ctx8/eco``. We chose the nets as for the base:
one to three loads, driver and loads within 6 um (tile) or 8 um (top) of
the cluster's first inverter in x and y, no scan, clock, macro or spare
pin, and at least 300 ps of setup and 30 ps of hold slack in ``func``. The
slacks are the worse of SS and FF in the flow's timer on the final SPEF.
Among those we took a net with ample slack on both sides.

.. list-table::
   :header-rows: 1

   * - level
     - edit
     - net
     - path through the net
   * - tile
     - ``insert_pair _11786_ spare_c2_inv1_0 spare_c2_inv1_1``
     - ``_23190_/Y`` to ``_23191_/B``, about 5 um from the inverters
     - ``g_pe[1].u_pe.u_mac.operand_c[0]`` to ``product_sum[15]``
   * - top
     - ``insert_pair _15500_ spare_c4_inv1_0 spare_c4_inv1_1``
     - ``_31515_/Y`` to ``_31516_/B``, about 6 um from the inverters
     - ``u_ctx_sram_4.u_ram`` to
       ``gen_bank[4].u_load_channel.load_data[22]``

``make ctx8-eco-tile-proof ctx8-eco-top-proof ctx8-eco-refusals`` took 29 s
with the refusals. Each edit touched four nets, and a compare of each start
DEF with its ECO DEF found the components, pins and special nets equal and
only those nets changed (``_11786_``, ``spare_c2_inv1_0_Y``,
``spare_c2_inv1_1_Y`` and ``spare_c2_low_0`` at the tile, the same of
cluster 4 with ``_15500_`` at the top). The router left no violation. The
three refusal lists, in derivative versions where they name cells, each
stopped with their message:

::

    eco/ctx8/refused/not_spare.edits:2: _23191_ is not a spare cell
    eco/ctx8/refused/in_use.edits:2: spare spare_c2_inv1_0 is in use already
    eco/ctx8/refused/no_net.edits:2: no net no_such_net

The sign-off configurations ``signoff/finkel_tile_ctx8_eco.toml`` and
``signoff/finkel_top_ctx8_eco.toml`` take the derivative's limits, modes,
macros and synthesized netlists, and the base's ``[frozen]`` keep list and
held layers. Both ran with ``--only logic,timing,decks,routing -j 4``, one
at a time, into ``build/signoff/finkel_tile_ctx8_eco`` and
``build/signoff/finkel_top_ctx8_eco``, whose last checks ended after 444 s
and 1389 s. Both passed every included check:

::

    PASS  frozen       12 of 12 items passed, 38 s
    PASS  drc          3 of 3 items passed, 444 s
    figures: synth_cells=13692 wire_length_um=78708 period_ns=1.017 setup_slack_ns=0.046889 hold_slack_ns=0.011582 ...
    SIGNOFF PARTIAL finkel_tile_ctx8_eco (not signed off): 17 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels,
      goals, faults, record

    PASS  frozen       12 of 12 items passed, 81 s
    PASS  drc          3 of 3 items passed, 1389 s
    figures: synth_cells=21240 wire_length_um=2.7571e+05 period_ns=1.017 setup_slack_ns=0.035613 hold_slack_ns=0.015473 ...
    SIGNOFF PARTIAL finkel_top_ctx8_eco (not signed off): 17 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels,
      goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile, released
     - tile, ECO
     - top, released
     - top, ECO
   * - worst setup slack
     - +46.9 ps
     - +46.9 ps
     - +35.6 ps
     - +35.6 ps
   * - worst hold slack
     - +11.6 ps
     - +11.6 ps
     - +15.5 ps
     - +15.5 ps
   * - setup slack through the edited net, SS
     - +401.7 ps
     - +362.4 ps
     - +343.7 ps
     - +288.0 ps
   * - hold slack through the edited net, worse of SS and FF
     - +91.4 ps
     - +105.1 ps
     - +294.2 ps
     - +314.7 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 4
     -
     - 4
   * - router violations, DRC violations
     -
     - 0, 0
     -
     - 0, 0
   * - LVS opens, shorts
     -
     - 0 of 16,447, 0
     -
     - 0 of 29,345, 0

The released figures are those of the derivative's first pass. The slacks
through the edited nets come from the flow's timer on each layout's final
SPEF in ``func``.

Not run or unchecked
--------------------

- The derivative's whole release run (``make ctx8-signoff``) was not run.
  Its hand-off, ECO proof and ECO sign-off steps were run one by one as
  above.
- The ECO variants' function, placement, macros, grid, antenna, power, IR
  and ``levels`` checks did not run, as for the base. The DRC read a sample
  of windows (36 of 54 at the tile, 134 of 666 at the top).
- The nets for the edits were chosen on ``func`` slacks alone, and the
  slacks through them were not read in ``shift`` or ``capture``. The
  sign-off's timing covers every mode.
- The merge check does not compare DEF, SPEF or database names, which are
  renamed alike.
- The shift and capture SDC files of both designs are read for names only.
  On the block they show negative hold at every corner (-316.6 ps in the
  base and -328.3 ps in the derivative at SS), on ``scan_in`` paths into
  the tiles on phases 1 to 3. Those phases clock no register of the top,
  so their virtual twins carry no latency. This was not examined further,
  and the test-mode timing of the hand-off SDC is unchecked in both
  designs.

Metal-only ECO proof
====================

The ECO stage (``flow/eco``, ``make eco-tile`` and ``make eco-top``) was
proved on each level, first on development builds at ``62f0985`` and at
``7441953``, and then in the release runs of release 1.1 (commit
``dc57c8a``, ``runs/release_1_1.rst``) and release 1.2, whose
``make signoff`` runs the proof and its sign-off as its last steps. Each proof starts from the
level's final layout with the spare clusters, puts a pair of spare inverters
into one net, routes the touched nets again and writes a variant that is not
released. The released layouts stay the ones without the edit. The figures
below are those of the release 1.1 run, on its released layouts, unless a
section says otherwise.

Release 1.2
-----------

The release run of release 1.2 (commit ``bbc3544``,
``runs/release_1_2.rst``) took the proof again with the same two edit
lists on the new layouts. The start copy follows checksums of the released
database and DEF, so the run copied both levels afresh:

::

   build/tile/final/finkel_tile: new base layout
   build/top/final/finkel_top: new base layout

Both variants' sign-off passed every included check, the frozen, drc and
lvs checks among them, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0, ``nets_rerouted`` at 4, no
router or DRC violation, and the released levels' worst slacks (+57.2 and
+11.4 ps at the tile, +48.6 and +18.3 ps at the top). The refusals of the
three bad edit lists passed as before. The slacks through the edited nets
were not measured again.

Before release 1.2 the start copy was made once and never refreshed, so a
proof after a rebuild of the level could start from a stale layout. A copy
of the tile's final layout with one line added to its DEF was taken afresh,
and a second run with no change copied nothing.

Release 1.8
-----------

Release 1.8's run (``runs/release_1_8.rst``) failed the base top's
variant on one slack item:

::

   fail setup/func/SS: -0.014599 ns (at least 0), u_core_reset_sync.rst_out_n$_DFF_P_/QN
   to gen_bank[4].u_load_channel.load_data[6]$_SDFFE_PP0P_/D; 1 of 12524 endpoints miss

The edit lists name nets by the numbers that synthesis gives, and the
top's RTL changed in release 1.6, so ``_15801_`` had become another net:
``_32244_/Y`` to ``gen_bank[4].u_load_channel.load_data[6]``, 87 um from
cluster 4's first inverter, with +236.9 ps of setup before the edit. The
x1 spare inverters drove that wire with 0.20 and 0.22 ns of slew. At depth
8, ``_15500_`` had become a net with five loads 43 um away, which passed
with +451.8 ps before the edit. The tiles' lists still name the nets that
their comments describe.

We chose both tops' nets again on the release's final layouts, by the
rules below (Edits), at ``15fc2fc``:

.. list-table::
   :header-rows: 1

   * - design
     - edit
     - net
     - path through the net
     - setup SS, hold FF, before the edit
   * - base
     - ``insert_pair _21553_ spare_c4_inv1_0 spare_c4_inv1_1``
     - ``_37972_/Y`` to ``_37973_/B``, about 6 um from the inverters
     - ``u_spine.g_lane[0].u_lane.in_credit[2]`` to itself
     - +730.8 ps, +56.1 ps
   * - depth 8
     - ``insert_pair _15495_ spare_c4_inv1_0 spare_c4_inv1_1``
     - ``_31799_/Y`` to ``_31800_/B1``, about 4 um from the inverters
     - ``gen_bank[5].u_load_channel.read_pe[1]`` to ``load_addr[5]``
     - +779.4 ps, +39.1 ps

Both variants were then built (``make eco-top-proof`` and ``make
ctx8-eco-top-proof``) on release 1.8's build folder and signed off with
the same ``--only logic,timing,decks,routing -j 4``, each with an ``--out``
folder of its own, side by side. Both passed every included check, with
the released tops' worst slacks:

::

   figures: ... setup_slack_ns=0.031118 hold_slack_ns=0.013492 ...
   SIGNOFF PARTIAL finkel_top_eco (not signed off): 17 passed; not run: lock, design, bench, ...
   figures: ... setup_slack_ns=0.009555 hold_slack_ns=0.014937 ...
   SIGNOFF PARTIAL finkel_top_ctx8_eco (not signed off): 17 passed; not run: lock, design, bench, ...

Each variant had ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0, ``nets_rerouted`` at 4 and no router or DRC
violation. The slacks through the edited nets after the edit were not
measured. These runs are not a release run, so the next ``make signoff``
signs off both new variants.

Edits
-----

We chose each net for its distance from the critical paths and from the
nearest spare cluster. The candidates were the nets with one to three loads
whose driver and loads lie within 6 um (tile) or 8 um (top), in x and in y,
of the cluster's first inverter, with no scan or clock pin among them, and
with at least 300 ps of setup and 30 ps of hold slack at both corners in the
flow's timer. Of those, the nets below have the most setup slack together
with ample hold slack, in every mode.

.. list-table::
   :header-rows: 1

   * - level
     - edit list
     - edit
     - net
     - path through the net
   * - tile
     - ``eco/proof_tile.edits``
     - ``insert_pair _12727_ spare_c2_inv1_0 spare_c2_inv1_1``
     - ``_24181_/Y`` to ``_24182_/C``, about 2 um from the inverters
     - ``g_pe[1].u_pe.u_mac.operand_a[15]`` to ``product_sum[28]`` in PE 1's
       multiplier
   * - top
     - ``eco/proof_top.edits``
     - ``insert_pair _15801_ spare_c4_inv1_0 spare_c4_inv1_1``
     - ``_31950_/Y`` to ``_31951_/B``, about 6 um from the inverters
     - ``u_ctx_sram_4.u_ram/rd_out[28]`` to
       ``gen_bank[4].u_load_channel.load_data[24]``

Each edit touched four nets: the original net, which now ends at the first
inverter, the two new nets ``spare_cN_inv1_0_Y`` and ``spare_cN_inv1_1_Y``,
and the cluster's first tie net, which lost two loads.

Sign-off runs
-------------

Both levels were run with ``--only logic,timing,decks,routing -j 4`` on
their own configurations (``signoff/finkel_tile_eco.toml``,
``signoff/finkel_top_eco.toml``). These take the modes, ports, macros and
settings of the level's configuration, the same synthesized netlist, and a
``[frozen]`` section whose start is a copy of the released final DEF in
``build/eco/LEVEL/start``. Both runs passed every included check:

::

    PASS  frozen       12 of 12 items passed, 40 s
    PASS  drc          3 of 3 items passed, 461 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
    SIGNOFF PARTIAL finkel_tile_eco (not signed off): 17 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels,
      goals, faults, record

    PASS  frozen       12 of 12 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 334 s
    PASS  drc          3 of 3 items passed, 1451 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
    SIGNOFF PARTIAL finkel_top_eco (not signed off): 17 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels,
      goals, faults, record

The included checks were size, structure, frozen, equiv, rtl, crossings,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
routing, drc and lvs. The outputs are in ``build/signoff/finkel_tile_eco``
and ``build/signoff/finkel_top_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, released
     - tile, ECO
     - top, released
     - top, ECO
   * - setup slack, func SS
     - +39.8 ps
     - +39.8 ps
     - +47.1 ps
     - +47.1 ps
   * - hold slack, func FF
     - +10.4 ps
     - +10.4 ps
     - +14.5 ps
     - +14.5 ps
   * - setup slack through the edited net, SS
     - +436.7 ps
     - +406.0 ps
     - +364.4 ps
     - +321.9 ps
   * - hold slack through the edited net, FF
     - +111.1 ps
     - +122.5 ps
     - +288.4 ps
     - +305.3 ps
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
     - 0 of 18,431, 0
     - 
     - 0 of 36,373, 0

The worst slacks of the released layouts are those of the release run's
main sign-off of each level, and every slack figure of the ECO runs equals
them. The slacks through the edited nets come from the flow's timer on each
layout's final SPEF, in the development proofs, whose released layouts gave
the same sign-off figures as the release run's. The frozen check found no
change to logic, ports, clock tree, placement, base layers, pins, pin order
or outline, and none on the supply layers held (V5 to M7 at the tile, V7 to
M9 at the top). A compare of each start DEF with its ECO DEF found the
components and the special nets equal, and only the four touched nets
changed (``_12727_``, ``spare_c2_inv1_0_Y``, ``spare_c2_inv1_1_Y`` and
``spare_c2_low_0`` at the tile, and their counterparts of cluster 4 with
``_15801_`` at the top).

The edit, route and final steps took 3 s at the tile and 22 s at the top,
most of it in the GDS. The sign-off runs took 7 min 41 s (tile) and
24 min 11 s (top) on four threads, beside no other run.

First top run
-------------

The first proof on the top started from its layout before ``d669453``
(outputs kept in ``build/eco/top_first`` and
``build/eco/signoff/finkel_top_eco_first``) and failed one item:

::

    FAIL  electrical   18 of 19 items passed, 342 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: m_axis_tvalid[0],
            s_axis_tready[0], s_axis_tready[1]
    SIGNOFF FAIL finkel_top_eco (not signed off): 16 passed; failed: electrical; not run: ...

The released top of that time failed the same item on the same three ports
(``build/eco/signoff/finkel_top_base_first``), where the stream handshake
gates ``_22892_``, ``_22901_`` and ``_22904_`` drove the ports directly. The
fault was the base layout's and was mended in the top's own flow. All other
checks passed, and its worst setup path (``m_axis_tready[3]`` into lane 3's
output FIFO) lost 0.3 ps against that base (+40.9 to +40.5 ps). That path
passes none of the touched nets, and no other net's wires changed, so
coupling to the new wires is the likely cause.

Refusals
--------

``make eco-refusals`` runs the edit step on three bad lists and passes only
if each stops with its message:

::

    eco/refused/not_spare.edits: refused, ... eco/refused/not_spare.edits:2: _24182_ is not a spare cell
    eco/refused/in_use.edits: refused, ... eco/refused/in_use.edits:2: spare spare_c2_inv1_0 is in use already
    eco/refused/no_net.edits: refused, ... eco/refused/no_net.edits:2: no net no_such_net

Not checked
-----------

- The ``levels`` check of the top is in the project group, which
  ``--only`` left out. It asks for a passing whole run of the tile on the
  GDS of the tile's views. The release run's tile sign-off
  (``build/signoff/finkel_tile``, same GDS) passed with the renewed record,
  but the check itself did not run on the ECO variant.
- Function (bench, gatesim), placement, macros, grid, power and ir were not
  run. The edit neither adds nor moves a cell, so these rest on the released
  layouts' own runs and on the frozen figures.
- The router stopped with no DRT-1231, so the retry in
  ``flow/eco/route.tcl`` that reroutes the nets the message names has not
  run.
- The edit list has no edit for a net that reaches a port: ``insert_pair``
  and ``insert_buffer`` refuse such nets, so a port buffer such as those of
  ``d669453`` cannot yet be added as an ECO.

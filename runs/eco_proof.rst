Metal-only ECO proof
====================

The ECO stage (``flow/eco``, ``make eco-tile`` and ``make eco-top``) was
proved once on each level at commit ``62f0985``. Each proof starts from the
level's final layout as rebuilt with the spare clusters and the tie nets of
``e336c7a``, puts a pair of spare inverters into one net, routes the touched
nets again and writes a variant that is not released. The released layouts
stay the ones without the edit.

Edits
-----

We chose each net for its distance from the critical paths and from the
nearest spare cluster. The candidates were the nets with one to three loads
whose driver and loads lie within 6 um (tile) or 8 um (top) in x and y of the cluster's
first inverter, no scan or clock pin among them, and at least 300 ps of setup
and 30 ps of hold slack at both corners in the flow's timer. Of those, the
nets below have the largest setup slack with ample hold slack in every mode.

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
``build/eco/LEVEL/start``.

::

    PASS  frozen       12 of 12 items passed, 42 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
    SIGNOFF PARTIAL finkel_tile_eco (not signed off): 17 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels,
      goals, faults, record

    PASS  frozen       12 of 12 items passed, 66 s
    FAIL  electrical   18 of 19 items passed, 342 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: m_axis_tvalid[0],
            s_axis_tready[0], s_axis_tready[1]
    SIGNOFF FAIL finkel_top_eco (not signed off): 16 passed; failed: electrical; not run: lock,
      design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir,
      rebuilt, levels, goals, faults, record

The tile's verdict is the expected SIGNOFF PARTIAL, with every included check
passed. The top's only failure is not the edit's. The released top fails
``port_buffers`` on the same three ports, as a run of
``signoff/finkel_top.toml --only slack,electrical`` on it shows
(``build/eco/signoff/finkel_top_base``). In both layouts the stream
handshake gates ``_22892_``, ``_22901_`` and ``_22904_`` (AND2x2) drive the
ports directly. The last whole run of the top before the spare clusters
(``build/signoff/finkel_top``) passed this item, so the port buffers were
lost when the top was rebuilt with them. Every other
included check of the top passed: size, structure, frozen, equiv, rtl,
crossings, corners, parasitics, slack, clocks, sdc, constrained, exceptions,
routing, drc and lvs.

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
     - +40.9 ps
     - +40.5 ps
   * - hold slack, func FF
     - +10.4 ps
     - +10.4 ps
     - +18.1 ps
     - +18.1 ps
   * - setup slack through the edited net, SS
     - +436.7 ps
     - +406.0 ps
     - +352.4 ps
     - +306.2 ps
   * - hold slack through the edited net, FF
     - +111.1 ps
     - +122.5 ps
     - +293.2 ps
     - +311.6 ps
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
     - 0 of 36,461, 0

The worst slacks of the released layouts come from the ``slack`` check
(``build/eco/signoff/finkel_tile_base``, ``finkel_top_base``), and the
slacks through the edited nets from the flow's timer on the final SPEF of
each layout. The top's worst setup path (``m_axis_tready[3]`` into lane 3's
output FIFO) lost 0.3 ps. It passes none of the touched nets, and a compare
of the two DEFs shows no other net's wires changed, so coupling to the new
wires is the likely cause. The frozen
check found no change to logic, ports, clock tree, placement, base layers,
pins, pin order or outline, and none on the supply layers held
(V5 to M7 at the tile, V7 to M9 at the top).

The edit, route and final steps took 3 s at the tile and 24 s at the top,
most of it in the GDS. The sign-off runs took 8 min 15 s (tile) and
23 min 29 s (top) on four threads.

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
  ``--only`` left out, so the top's run did not ask for a passing tile run.
  The top's ECO uses the released tile's views, so the tile's own run
  (``build/signoff/finkel_tile``) is the one it would need.
- Function (bench, gatesim), placement, macros, grid, power and ir were not
  run. The edit adds two inverters on a net, so the placement and grid
  checks of the released layout carry over, but that rests on the frozen
  check's figures alone.
- The router stopped with no DRT-1231, so the retry in
  ``flow/eco/route.tcl`` that reroutes the nets the message names has not
  run.
- The edit list has no edit for a net that reaches a port: ``insert_pair``
  and ``insert_buffer`` refuse such nets. The three unbuffered ports of the
  top would need one.

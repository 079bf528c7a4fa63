Tile equivalence against the RTL
================================

We prove the placed and the final tile netlists
(``build/tile/place/finkel_tile.v``, ``build/tile/final/finkel_tile.v``) equal
to the RTL with ``make equiv-tile``, and the top's synthesized netlist with
``make equiv-top``. All four jobs run in about 50 s together.

First attempt
-------------

A single job of the RTL against the placed netlist never finished. The reference
holds x where a context read passes word 11 (``ptr`` can reach 15 when a tile is
given ``cfg_ii`` above 11), so the job needs ``golden_x: dont_care``, which only
goes with free registers. With free registers the checker did not pair the RTL's
registers with the scan flops:

.. list-table::
   :header-rows: 1

   * - mode
     - result
     - time
   * - ``settled``
     - exit 2, no relation between the registers was found
     - 89 s
   * - ``settled``, control rule off
     - exit 2, same
     - 102 s
   * - ``strict``, free registers
     - exit 2, same
     - 90 s
   * - ``reset`` (``rst_n`` low for 2 cycles)
     - exit 2, budget used up
     - 1,173 s

The same ``strict`` job against the synthesized netlist passed in 34 s, so the
difference lies in what placement added (scan muxes on every flop, buffers,
taps), not in synthesis.

Fix
---

The proof is split in jobs that chain:

.. list-table::
   :header-rows: 1

   * - job
     - golden
     - candidate
     - claim
     - time
   * - ``tile_rtl``
     - RTL
     - synthesized netlist
     - equal from the first cycle, free registers, x in the RTL as don't care,
       every input free (scan_en included)
     - 31 s
   * - ``tile_place``
     - synthesized netlist
     - placed netlist
     - equal flop by flop with ``scan_en`` at 0, ``scan_out`` taken off both
     - 2 s
   * - ``tile_final``
     - synthesized netlist
     - final (routed) netlist
     - as ``tile_place``
     - 4 s

The flop-by-flop job first stopped on the control rule::

    control-hazard g_pe[0].u_pe.g_ctx[0].word[0]$_DFF_P_:data may pulse where the golden's cannot

Each SI pin is fed by a flop behind another clock gate, which the rule reads as a
possible pulse. We leave port and control timing to the timer instead of
dropping the rule (``controls: plain``, ``ports: timed``). The tile has one
clock and every port has a delay in each mode's SDC, so sign-off timing covers
what the rule would check.

The top's synthesized netlist passed against its RTL in 11 s, with the eight
tiles and eight SRAMs compared at their pins. It has ``clk_core`` and
``scan_clk``, so that job runs with the control rule off and glitches there
are left to timing.

Bad inputs
----------

One ``AND2x2`` changed to ``OR2x2`` in each netlist:

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - ``tile_rtl`` on the changed synthesized netlist
     - exit 1, not equivalent, 8 s
   * - ``tile_place`` on the changed placed netlist
     - exit 1, not equivalent, 2 s

Open
----

- The final netlist is proved as it stands in the build. CI builds it with the
  tile's views, which the top's sign-off configuration names.
- Scan shifting itself (``scan_en`` at 1) is not proved here. The flush
  simulation of every chain covers it.

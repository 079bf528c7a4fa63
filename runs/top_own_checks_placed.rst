Own sign-off checks on the placed layouts
=========================================

We ran the project's own checks (``make checks-placed``) on the placed tile
and top, before the final views exist. The netlists come from the placed
databases, and the parasitics are estimated from the placement by
``scripts/placed_views.tcl``. Chain files are those of the scan stage
(``build/tile/scan/scan_chains.txt``, ``build/top/place/scan_chains.txt``).
Every check was also seen to fail once on a bad input (``make checks-bad``).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure on the placed layouts
     - verdict
   * - flat timing, func slow
     - setup WNS -24,291 ps, hold WNS -23,785 ps
     - fail
   * - flat timing, func fast
     - hold WNS -15,583 ps
     - fail
   * - flat timing, shift slow and fast
     - setup WNS -18,721 ps, hold WNS -18,397 ps (slow), -12,291 ps (fast)
     - fail
   * - flat timing, capture slow and fast
     - setup WNS -18,725 ps, hold WNS -18,397 ps (slow), -12,291 ps (fast)
     - fail
   * - shift skew
     - scan_ph0 19,095 ps, scan_ph1 to scan_ph3 7,839 to 8,038 ps
     - fail
   * - scan_en arrival
     - 2.308 ns at 32,014 SE pins, against 20 ns
     - pass
   * - SLVT share
     - tile 0.0% of 15,127 cells, top 0.0% of 23,713 cells
     - pass
   * - tile utilization
     - 56.4% (2,514.2 over 4,455.6 um2)
     - pass
   * - IR sum
     - no sign-off report yet
     - fail
   * - scan flush
     - tile 3,278 bits, top 18 chains 31,621 bits, none wrong
     - pass
   * - BIST, top netlist
     - all eight banks done and passed
     - pass
   * - control outputs after reset
     - RTL and netlist, 600 cycles, none unknown
     - pass

Timing and skew
---------------

Both fail because the placed layouts have no clock tree. The checks take the
clocks as propagated, so each clock mux drives thousands of sinks through one
unbuffered net:

.. code-block:: text

   5435.3 7496.5 ^ u_top_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   2470.0 9966.4 ^ u_axi_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         -8897.5   slack (VIOLATED)

These figures say nothing about the final layout. They only show that the
checks read both levels flat (152,665 cells), link the tiles' SPEF under
``u_tile_<t>`` and time every mode.

What is not covered yet
-----------------------

- The IR sum fails until the sign-off runs of both levels report
  ``ir_drop_pct`` for the workload and scan shift.
- The SRAM has a typical Liberty view only, which both corners use.
- The netlist simulations run with zero delays. A built clock tree can make a
  zero-delay simulation race at a shift edge. If the final netlists show
  such wrong bits, the runs need delays from an SDF file.

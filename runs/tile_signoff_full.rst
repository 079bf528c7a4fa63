Tile sign-off, first full run
=============================

The first whole sign-off of the routed ``finkel_tile`` ran with::

   flock /var/lock/finkel-signoff.lock signoff run signoff/finkel_tile.toml -j 4 --out build/tile/signoff_full

It ended ``SIGNOFF FAIL`` after about 29 minutes. Every check of the layout,
timing and decks passed. What failed is the bench, the checks that run it, the
port budgets of the configuration and the missing table row.

Layout and timing
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +50.1 / +316.6 / +374.5
   * - hold slack, func, SS / TT / FF (ps)
     - +38.0 / +21.1 / +11.4
   * - TNS
     - 0
   * - clock latency at SS, skew (ps)
     - 221.3, 11.9
   * - port skew, worst corner (ps)
     - 4.2 (limit 50.9)
   * - clock-pin slew at TT (ps)
     - 24.7 (limit 60)
   * - router violations, DRC markers beyond stock
     - 0, 0 (17,667 stock markers in 10 rules)
   * - die, utilization
     - 84.672 x 56.160 um, 61.2%
   * - placed cells, cell area
     - 17,171, 2,707.2 um2
   * - wire length
     - 81,679 um, M2 to M5 only

The flow's own final report (extracted, SS and FF in separate scenes) read
+36.9 ps of setup and +11.5 ps of FF hold. Sign-off reads setup 13 ps better
and hold the same. The FF hold margin leaves room for the 4 to 6 ps that flat
timing at the top is expected to lose. Equivalence of the routed netlist with
the RTL passed with ``scan_en`` held at 0.

Failures
--------

``sdc`` failed 12 items, one per mode for each of input delay, output delay,
driver and load::

   fail input_delay/func: cfg_ii[0], cfg_ii[1], cfg_ii[2] and 177 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5085] ns against the mean clock arrival at SS)
   fail driver/func: cfg_ii[0], cfg_ii[1], cfg_ii[2] and 178 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The configuration had no ``[[timing.port]]`` entry then. Port budgets have
since been added to it, and a rerun of ``sdc`` on the same layout passed all
29 items (see below).

The bench fails on the RTL in eleven of its twelve tests (only ``axil``
passes), for example::

   run/test=workload: BENCH FAIL, after: ERROR 31899860 ns cycle 31398: workload: lane 0 sent 0 of 3000, received 0 of 2997

``coverage``, ``mutants``, ``power`` and ``ir`` stop at the same workload
failure. ``gatesim`` fails on the synthesized netlist and on the routed one
alike, at an assertion in the lane stream of the spine::

   final/test=workload: fails from seed1, seed2, seed3, ones: %Error: finkel_lane_stream.sv:162: Assertion failed in finkel_top_tb.dut.u_spine.g_lane[0].u_lane

Since the synthesized netlist fails the same way, the layout is not the cause.
``record`` fails because ``runs/signoff.csv`` has no row for the tile yet.

Rerun
-----

The DEF and the synthesized netlist were rebuilt afterwards from the same
inputs and came out byte for byte the same. The GDS differed only in its
timestamps, which the stream script no longer writes. The groups that had
failed, and the decks on the new GDS, were run again with ``--only
sdc,gatesim,bench,drc,lvs``:

.. list-table::
   :header-rows: 1

   * - check
     - full run
     - rerun
   * - sdc
     - FAIL, 17 of 29
     - PASS, 29 of 29
   * - lvs
     - PASS
     - PASS
   * - drc
     - PASS
     - PASS (0 beyond 17,667 stock markers)
   * - bench, gatesim
     - FAIL (workload, lane assertion)
     - ERROR, the bench does not build

The bench error is ``tb/finkel_top_tb.sv:79:5: Reference to 'finkel_bench'
before declaration``, from a bench that was being edited during the run.

Unchecked
---------

Power and drop were not measured, since both need a passing workload. The DRC
deck ran on 36 of the die's 54 windows.

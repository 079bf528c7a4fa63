Early constraint checks of both levels on the placed layouts
============================================================

We ran the sign-off early check (``signoff run CONFIG --early DEF``) on the
placed tile and top. It reads each mode's SDC on the placed DEF with ideal
clocks and judges the constraints against the limits. Every finding was in the
sign-off configurations, none in the SDC.

Findings
--------

Tile, 4 of 5 checks passed, ``sdc`` 17 of 29::

    fail input_delay/func: cfg_ii[0], cfg_ii[1], cfg_ii[2] and 177 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5085] ns as written at SS)
    fail output_delay/func: east_out[0], east_out[10], east_out[11] and 127 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4068] ns as written at SS)
    fail driver/func: cfg_ii[0], cfg_ii[1], cfg_ii[2] and 178 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The same four items failed in shift and capture. The tile's configuration has
no ``[[timing.port]]`` entry, so none of its port budgets (inputs at 50% and
outputs at 40% of the period) can be judged.

Top, on the placed DEF: the export stopped on the tile instances::

    [ERROR ORD-2013] instance u_tile_0 LEF master finkel_tile not found.

The top's configuration has no ``[[macro]]`` for ``finkel_tile``. The same error
came on the synthesized netlist. With a trial configuration that adds the
tile's abstract and timing views, 4 of 5 checks passed and ``sdc`` failed 15 of
30 items. The locked limits give budgets only for the streams and AXI4-Lite in
func and for the scan ports in shift and capture, so these ports had none:

- ``clk_axi_en`` and the scan ports in func
- the streams, AXI4-Lite and ``clk_axi_en`` in shift and capture, which the SDC
  times against ``scan_ph0`` at 4 ns
- the driving cell of the clock and reset inputs in every mode

The tile instances also failed ``derate`` because the trial gave the slow view
as the typical one, so the checker found equal speeds and took the tile for a
macro with a typical view only.

Trial
-----

The entries below were tried in copies of the configurations under
``build/ci/trial``. Budgets are the plan's and the locked limits' values, so
none is looser than the SDC. The tile's entries are now in its configuration.

Top, beside the locked entries and the tile's ``[[macro]]``::

    [[timing.port]]
    name = "clk_axi_en"
    modes = ["func"]
    input_pct = [0, 50]

    [[timing.port]]
    name = "scan_in*"
    modes = ["func"]
    input_pct = [0, 50]

    [[timing.port]]
    name = "scan_out*"
    modes = ["func"]
    output_pct = [0, 40]
    load_ff = 10

    [[timing.port]]
    name = "s_axis_*"
    modes = ["shift", "capture"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    load_ff = 5

    [[timing.port]]
    name = "m_axis_*"
    modes = ["shift", "capture"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    load_ff = 5

    [[timing.port]]
    name = "axil_*"
    modes = ["shift", "capture"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    load_ff = 10

    [[timing.port]]
    name = "clk_axi_en"
    modes = ["shift", "capture"]
    input_ns = [0.0, 4.0]

    [[timing.port]]
    name = "*"
    driver = "BUFx4_ASAP7_75t_R"

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - sdc items
     - verdict
   * - tile
     - first committed
     - 17 of 29
     - FAIL
   * - tile
     - trial, then committed
     - 29 of 29
     - PARTIAL
   * - top
     - first committed
     - not run (no tile view)
     - FAIL
   * - top
     - trial, slow view as typical
     - 27 of 30 (derate of the tiles)
     - FAIL
   * - top
     - committed, routed tile views
     - 18 of 30 (port entries only)
     - FAIL

The checker takes a macro for typical-only where its slow and typical views
give equal speeds, which the trial's stand-in did. The committed
configuration now names the routed tile's own SS, TT and FF views.

Constrained and exceptions passed at both levels in every mode. In func the SDC
holds ``scan_clk`` at 0 by case analysis and ``scan_mode`` clears the scan
phase counter, so the checker counts no unclocked register. Both resets are
bounded by one ``set_max_delay`` of 1017 ps with hold cut, and the checker
notes them as timed by that bound alone.

Open
----

- The top's configuration still lacks the port entries above, so its ``sdc``
  check fails on the ports that the locked limits do not cover.
- Slack, latencies and what port delays count from are judged only in a whole
  run after the clock tree.

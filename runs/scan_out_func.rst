``scan_out`` in func
====================

While ``scan_mode`` is low, each ``scan_out`` bit shows the last flop of its
chain, a functional register. The top's SDC held the port to 40% of the core
period against ``clk_core`` like any other output, and in release 1.3 that
budget was the one miss of the flat timing with timing windows: -14.9 ps on
``scan_out[4]``, from the chain tail of ``u_tile_2``. The SoC has no use for
the port in ``func``, so the interface specification now says that the SoC
must not sample it while ``scan_mode`` is low, and the SDC carries a false
path for setup from ``clk_core`` and ``clk_axi`` to ``scan_out`` in place of
the budget (``ad65857``). Shift and capture keep their 4 ns against the
chain's phase, and the flow SDC, in which ``scan_mode`` is free, keeps them
too.

Form of the exception
---------------------

The sign-off command asks that nothing be unconstrained and that a clocked
port keep its hold check. We therefore keep the ``func`` output delays
(``-max`` 40% and ``-min`` 0), which leave the ports clocked endpoints, and
cut setup alone. Three forms were read on the built base top:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - output delays kept, setup false path (committed)
     - placement check in ``func`` passes on the placed and the final
       database; ``make check-sdc-top`` keeps its two ``func`` findings,
       the phase counter's flops, as before; ``signoff run --only timing``
       passes all eight timing checks
   * - output delays dropped in ``func``
     - placement check fails: ``FAIL endpoint scan_out[0] is unconstrained``
       and so on, 18 endpoints
   * - output delays kept, full false path
     - ``signoff run --only constrained,exceptions`` passes as well
       (``build/signoff-try/full_false``, from a copy of the SDC and of the
       mode list)

The sign-off run of the committed form (``build/signoff-try/setup_false``):

::

    PASS  slack        54 of 54 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  sdc          30 of 30 items passed
    figures: period_ns=1.017 setup_slack_ns=0.028345 hold_slack_ns=0.022899 timed_endpoints=37941 exceptions=11 excepted_endpoints=30

Sign-off accepts both forms that keep the output delays. We keep the
setup-only form, which leaves ``scan_out`` a hold check in ``func`` too, as
the sign-off help asks of a clocked port, and that check passes. Dropping
the output delays fails the placement check, and its sign-off was not run.

The derivative's top gives the same with ``signoff run
signoff/finkel_top_ctx8.toml --only timing``
(``build/signoff-try/ctx8_setup_false``): all eight timing checks pass, with
``setup_slack_ns=0.038181 hold_slack_ns=0.023217 exceptions=11
excepted_endpoints=30``.

In both designs the exception adds one to the count of exceptions (10 to 11)
and 18 to the excepted endpoints (12 to 30) against ``runs/signoff.csv``, so
the record check of the next whole run fails until ``make signoff-record``
and ``make ctx8-signoff-record`` renew the file.

Sign-off picks its own reference registers after its extraction
(``u_spine.g_lane[1].u_lane.u_out_fifo.entry[7][20]$_SDFFE_PP0P_/CLK`` for
``clk_core`` in this run), so its figures can differ by a few ps from the
flow's sessions, which read the SDC before the SPEF.

The tile's SDC keeps its ``scan_out`` budget in ``func``. The tile's timing
views are written from it, its sign-off holds every output to 40% in every
mode, and the tile's chain tail has met it in every release.

Flat timing with timing windows
-------------------------------

``make crosstalk-extract crosstalk-scale crosstalk-merge`` and then
``crosstalk-windows-RUN`` for the tile, the top and the flat design in
``func`` at SS and FF, at ``ad65857`` on the base layouts built before it,
and the same ``ctx8-`` targets on the derivative's. Neither top was built
again, so their repairs still saw the old budget.

::

    WINDOWS flat func    setup ... windows (2) wns   -12.9 tns     -66.4 (24) credited wns     7.6 tns       0.0 (0)  port crpr 91/191
    WINDOWS flat func    hold  ... windows (2) wns    12.0 tns       0.0 (0) credited wns    12.0 tns       0.0 (0)  port crpr 91/191

.. list-table::
   :header-rows: 1

   * - run
     - base, release 1.3: nominal, windows
     - base, now: nominal, windows
     - depth 8, now: nominal, windows
   * - flat func setup (SS), with the port credit
     - +62.0, -14.9 (1)
     - +62.0, +7.6
     - +60.6, +1.0
   * - flat func hold (FF)
     - +13.6, +12.0
     - +13.6, +12.0
     - +12.8, +11.8

The derivative's figures are release 1.3's, whose flat timing already
passed at depth 8. In the base the worst flat setup with windows is now that
of the top alone (+7.6 ps), and no ``scan_out`` endpoint is timed for setup
in ``func``. Without the port credit the worst paths are ``m_axis_tready[3]``
into lane 3's output FIFO (-12.9 ps, 24 endpoints), which the credit of
35.3 ps covers, as in release 1.3.

Not run
-------

- The top flow was not run again with the new SDC, and its repairs read it.
  The figures above are those of the layouts built before the change, in
  both designs.
- The bound's sessions (``crosstalk-timing``) and the windows table were not
  run, so the pending item for the flat miss stays until the release run.

CI from a clean clone
=====================

``.ci/run`` calls ``make ci``, which runs seven steps in order and stops at
the first failure. We timed it in a clone of the repository with its own
empty build folder and an empty ``HOME``, with the files of this change and
the uncommitted bench (``model/``, ``tb/``) copied in.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - runs
     - result
     - time (s)
   * - ``bench``
     - sign-off ``lock``, ``design`` and ``bench`` on the top
     - fail, 11 of 12 tests
     - 105
   * - ``tile``
     - ``synth-tile tile-place place-check-tile``, then ``tile-views``
     - pass (views not timed)
     - 21
   * - ``top``
     - ``synth-top top-views top-place place-check-top``
     - pass
     - 44
   * - ``floorplan``
     - ``tile-check top-check``
     - pass
     - 2
   * - ``equiv``
     - ``equiv-tile equiv-top``
     - pass
     - 41
   * - ``early-tile``
     - sign-off early check of the placed tile
     - fail, ``sdc`` (no port budgets)
     - 204
   * - ``early-top``
     - sign-off early check of the placed top
     - fail, no view of ``finkel_tile``
     - 3

The whole run stopped after ``bench`` (105 s, "0 passed, 1 failed"). The
later steps were then run with ``make ci CI_STEPS=...`` in the same clone to
time them. The top's sign-off configuration names the routed tile's views, so
the ``tile`` step now also builds them (``tile-views``, under 2 minutes by the
tile's routing record), and ``equiv-tile`` proves the final netlist as well.
That step was added after this run and was not timed in the clone, because
the routing stages were not committed yet. With the bench passing, the early
top check takes about 150 s on a quiet machine and 340 s under load, so the
whole CI comes to about 12 to 15 minutes.

Placement checks
----------------

The tile's place stage does not stop on a name that matches nothing (the
timer only warns, ``STA-0366``), and it checks neither endpoints, macros nor
supply pins. ``scripts/ci_place_check.tcl`` reads each placed level with the
flow SDC and each mode's SDC and fails on:

- a warning of the SDC read that names an object not found or an exception
  that does nothing
- any ``check_setup`` finding in a mode, except registers whose clock pin the
  mode holds constant by case analysis (the scan phase counter in func)
- a macro that is not fixed, rotated, off the manufacturing grid, outside the
  core or overlapping another
- a supply pin of any instance that is open or on a net of the wrong type,
  and a supply net without wires

The flow SDC is checked for names only, because it leaves ``scan_en`` free
with a false path and so has 3,327 unconstrained ``SE`` pins at the tile.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - tile, flow SDC judged for endpoints
     - fail, 3,327 unconstrained endpoints, 3,278 pins with two clocks
   * - tile, func SDC plus ``set_false_path -to [get_ports no_such_port]``
     - fail, ``port 'no_such_port' not found``
   * - top, one SRAM moved onto another and left unfixed, one ``VDD`` pin cut
     - fail, 3 findings
   * - top, a tile moved past the core edge, an SRAM rotated R90
     - fail, 6 findings

Found on the way
----------------

- The repository holds ``build`` as a link to ``/var/cache/finkel-build``, so
  a clone writes into the working tree's build folder unless the link is
  replaced first.
- At the committed top flow the floorplan reads the tile's timing view only if
  it already exists, so a clean build placed the top without tile arcs. The
  ``top`` step builds ``top-views`` first.

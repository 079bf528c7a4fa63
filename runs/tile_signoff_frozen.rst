Tile sign-off at the frozen outline
===================================

The tile was rebuilt from the synthesized netlist at the frozen outline
(95.04 x 56.16 um) and signed off whole with
``signoff run signoff/finkel_tile.toml -j 4`` at commit ``4f36913`` (the
outline freeze), with the bench passing all twelve runs.

Every check passed except two:

::

    FAIL  mutants      0 of 2 items passed, 1714 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent)
            fail control: 45 % (at least 70), 9 of 20 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for finkel_tile: run once with --record, and commit it

The layout, timing, deck and function checks all pass: slack (45 of 45
items), clocks, electrical, sdc, constrained, exceptions, routing,
placement, grid, drc (no marker beyond the kit's stock ones), lvs, equiv,
rtl, structure, crossings, bench, gatesim (24 of 24 from random starts and
all ones), coverage, power and ir.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (``tile_signoff_full``)
     - frozen outline
   * - die
     - 84.672 x 56.160 um
     - 95.040 x 56.160 um
   * - utilization
     - 61.2%
     - 54.1%
   * - placed cells
     - 17,171
     - 17,050
   * - cell area
     - 2,707 um2
     - 2,691 um2
   * - setup slack, func SS
     - +50.1 ps
     - +50.9 ps
   * - hold slack, func FF
     - +11.4 ps
     - +10.9 ps
   * - clock latency, SS
     - 
     - 218 ps
   * - clock skew
     - 
     - 21.5 ps
   * - power (workload, TT)
     - not run
     - 1.585 mW
   * - IR drop (workload)
     - not run
     - 0.142% (limit 0.4%)

Shift and capture have over 4.7 ns of setup slack, since the tile's shift
clock has a 10 ns period. Hold at FF is +10.9 ps in every mode. The flat
timing of both levels loses a few more picoseconds of hold inside the tile,
which the flat timing script measures once the top is routed.

The mutant scores are the bench's to raise. The survivors sit in the PE's
context write decode, the out-link selects and ALU operations of single
PEs, which the bench's kernels do not yet reach in every PE.

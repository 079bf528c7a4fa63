Top sign-off
============

The top was signed off whole twice on layouts from the closure work (see
the closure record). Both runs used the tile's views of the frozen outline.

First run
---------

The first run failed on faults of the configuration and the layout:

::

    FAIL  structure    fail unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    FAIL  crossings    fail unlisted/func: rst_axil_n (asynchronous) to u_axi_reset_sync.stage_n,
                       rst_core_n (asynchronous) to u_core_reset_sync.stage_n
    FAIL  electrical   fail port_buffers: 35 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/TT: 80.882 ps (at most 60),
                       gen_bank[0].u_load_channel.load_data[11]/CLK; 120 of 5402 pins over
    FAIL  sdc          fail input_delay/func: scan_in[0] and 17 more: [0, 0.1017] ns

- The two low address bits select nothing, because registers are word
  aligned. They are listed as unread inputs with that reason.
- The two reset inputs enter their two-flop synchronizers. They are listed
  as reset crossings.
- The placement stage now puts a buffer on every input port before repair.
- Each SRAM clock pin (25 fF) hung straight on a leaf of the register tree
  and slowed that leaf's flops to 81 ps of clock slew at TT. Each SRAM now
  gets a clock buffer of its own on the leaf.
- The func budget of ``scan_in`` in the configuration was 50%, while the SDC
  holds the port static at 10% (see the closure record). The entry now
  reads 10%.

Second run
----------

The layout rebuilt with these fixes (``make top-final``, netlist from the
RTL at ``9483188``) was run whole with the configuration of commit
``36f52c3`` less the IR workload include, which only names the default
workload. Every check passed but two:

::

    FAIL  levels       fail finkel_tile: build/signoff/finkel_tile/report.json says FAIL
    ERROR record       error run: runs/signoff.csv has no row for finkel_top

The tile's report read FAIL at that time because its mutant score and its
record row were still open. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 402.624 x 178.200 um
   * - placed cells (top only)
     - 34,779
   * - cells over all levels
     - 136,033
   * - setup slack, worst mode and corner
     - +33.4 ps
   * - hold slack, worst mode and corner
     - +17.0 ps
   * - clock skew (top registers), latency
     - 40.1 ps, 749 ps
   * - power (workload, TT, tiles and SRAMs included)
     - 57.2 mW
   * - IR drop (workload)
     - 1.509% (limit 2.0%)
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
   * - coverage, lines and branches
     - 99.6%, 99.2%
   * - mutants, all and control
     - 96.7%, 90%

The whole run took 75 minutes, of which DRC took 28 and mutants the rest
of the tail. It was not repeated with ``--record`` in this pass, so the
record row of the top is still open.

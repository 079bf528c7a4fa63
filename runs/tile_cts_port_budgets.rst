Tile clock tree: stale port delays after the tree
=================================================

The first clock tree run of ``finkel_tile`` (``make tile-cts``) built a good
tree but then spent 2,519 hold buffers on the ports and left setup failing.

What was seen
-------------

The tree itself met its targets::

   [INFO CTS-0901]  Latency 239.8 - 254.7 ps, skew 14.9 ps, largest slew at a register 36.7 ps, wire 6992 um

Hold repair then started from a worst slack of about one clock latency, on
1,242 endpoints, and the buffers it added pushed setup negative::

   0 | 0 | 0 | 0 | +0.0% | -239.553 | -37792.336 | load_data_q\[12\]$_SDFF_PP0_/SI
   [INFO RSZ-0032] Inserted 2519 hold buffers.
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 38.566 to -4.581.
   [INFO RSZ-9930] The repair is taken back (WNS -16.309, TNS -224.0, area -0.1%): timed in full, it ended worse than it began.

Diagnosis
---------

The stage reads the flow SDC before the tree, when ``at_mean_arrival``
returns only ``-clock``, and again after ``set ::clock_tree_built 1``, when it
adds the mean-arrival reference pin. The clk_core port delays are set without
``-add_delay`` and were replaced. The scan_ph port delays are all set with
``-add_delay``, so the second read added referenced delays beside the old ones
instead of replacing them. The old delays still counted from time zero, which
is one tree latency (about 240 ps) before the capture registers. Reading the
same database in a fresh session with the tree flag set before the first read
gave the expected hold slack on the same port.

Fix
---

``flow/tile/cts.tcl`` now removes every port input and output delay, clock by
clock, before the SDC is read the second time. The later stages set
``::clock_tree_built`` before they open the database, so their single read
already uses the reference pin.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (after the tree, placement parasitics)
     - before
     - after
   * - hold buffers in the stage
     - 2,536
     - 1,413
   * - worst hold slack before repair (ps)
     - -239.6
     - -28.3
   * - SS setup WNS (ps)
     - -4.6
     - +50.2
   * - FF hold WNS (ps)
     - +5.9
     - +10.7
   * - utilization
     - 63.5%
     - 61%

The remaining hold buffers sit almost all on scan paths. Of the 1,559 hold
cells in the routed tile, 1,191 chains end on an SI pin, where a register's
QN drives the next register's SI directly across up to 20 ps of skew between
gated branches, with a 12 ps margin kept at the FF corner.

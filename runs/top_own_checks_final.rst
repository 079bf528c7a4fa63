Own checks on the final layouts
===============================

The project's own checks ran on the final netlists, DEFs and SPEFs of both
levels (tile at the frozen outline, top after closure), from commit
``36f52c3``, one target at a time (``make check-slvt check-utilization
check-scan-en check-skew check-timing check-scan-flush check-bist
check-control-x``). The IR sum ran after the sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - SLVT share
     - pass
     - 0% at both levels (limit 32%)
   * - tile utilization
     - pass
     - 54.1% (54% +- 5 points)
   * - scan_en arrival
     - pass
     - 3.885 ns worst over 32,014 SE pins, against 20 ns
   * - shift skew within a phase, flat
     - pass
     - phase 0 71.0 ps, phase 1 29.3 ps, phase 2 27.3 ps, phase 3 26.9 ps
   * - flat timing
     - fail
     - func SS setup -9.9 ps, shift and capture FF hold -8.5 ps
   * - scan flush
     - pass
     - tile 2 chains, 3,278 bits; top 18 chains, 31,621 bits; none wrong
   * - BIST on the final top netlist
     - pass
     - all eight banks done and passed
   * - no unknown control output after reset
     - pass
     - RTL and final netlist

Flat timing
-----------

Every other mode and corner meets (func SS hold +24.8 ps, func FF hold
+11.3 ps, shift and capture SS setup +974.7 ps). The misses are all on top
port paths:

::

    -9.9  s_axis_tvalid[2] -> u_spine.g_lane[2].u_lane.u_in_fifo.entry[6][1]   func SS setup
    -8.2  s_axis_tvalid[2] -> u_spine.g_lane[2].u_lane.u_in_fifo.entry[7][31]  func SS setup
    -5.0  m_axis_tready[3] -> u_spine.g_lane[3].u_lane.u_out_fifo.entry[6][0]  func SS setup
    -8.5  axil_wstrb[0]    -> u_axil_slave.strobe_ok                           shift FF hold
    -8.3  axil_awaddr[13]  -> u_axil_slave.req_addr[13]                        shift FF hold

The same paths pass in the top's own sign-off, which times the tiles by
their views and counts only the top's registers in the mean clock arrival
that the port budgets refer to. In the flat session the mean also takes in
the tiles' 26,000 registers, whose arrival differs from the top's, so the
port references move by some picoseconds. This reading is not yet
confirmed by a report of both means. The row stays pending in
``signoff/pending`` under ``flat_timing``.

The skew figure of phase 0 spans from a spine register (786.1 ps) to the
clock pin of SRAM 6 (857.0 ps). It is within the 100 ps target.

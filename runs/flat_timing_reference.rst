Flat timing: port reference, timer and clock gates
==================================================

``make check-timing`` reads both levels' final netlists and parasitics in one
session for each mode and corner. At the last landing it failed with
-9.9 ps of setup (func, SS, ``s_axis_tvalid[2]`` into lane 2's input FIFO)
and -8.5 ps of hold (shift and capture, FF, ``axil_wstrb[0]`` into the AXI
slave), on top port paths that pass in the top's own sign-off. Three causes
were found, and each was fixed in the check, not in the layout. The layouts
are the rebuilt ones of the release run (``runs/release_signoff.rst``), whose
top DEF is byte for byte the one these sessions read.

Port reference
--------------

The top's SDC gives every port delay against ``at_mean_arrival``, the
register nearest the mean clock arrival. The top's own sign-off reads each
tile as a macro and takes the mean over the top's registers alone. Read
flat, the same call also takes in the tiles' 26,224 registers, which sit
behind the tiles' 217 ps of insertion delay and arrive later on average:

::

    PORT REFERENCE clk_core top registers  5410 mean   390.4 ps, all registers 31634 mean   413.7 ps
    PORT REFERENCE scan_ph0 top registers  5410 mean   746.5 ps, all registers 11966 mean   740.2 ps

So the flat session moved every port budget of the top by up to 23 ps,
which the top's sign-off does not do. ``scripts/flat_timing.tcl`` now reads
the top's SDC with ``at_mean_arrival`` replaced by its own
``top_mean_arrival``, which picks the top register nearest the mean of the
top's registers, and prints both means. A phase that clocks only tiles
(``scan_ph1`` to ``scan_ph3``) has no register in the top's own view, and
its scan ports then count from the clock's source edge, as in the top's
sign-off. A mode file of any other form than ``set sdc_mode`` and the
``source`` line stops the check, and ``make checks-bad`` shows it.

Timer
-----

With that reference, the layout tool's timer still gave -3.5 ps of hold at
FF in capture mode on ``axil_wstrb[0]`` into ``u_axil_slave.strobe_ok``.
The sign-off command's capture FF run lists the same endpoint at +29.3 ps.
The layout tool's report shows no clock reconvergence credit between the
port's reference register and the AXI slave's register, which share the
phase-0 tree down to ``clkbuf_leaf_0__06700_``. OpenROAD's timer, on the
same netlists and parasitics:

::

    layout tool   0.0  449.0   clock reconvergence pessimism     -3.5  slack (VIOLATED)
    OpenROAD    -32.5  416.5   clock reconvergence pessimism     29.2  slack (MET)

The check now runs in OpenROAD (``CHECK_TIMER``), six sessions side by side
with two threads each, in about 5 minutes. The reference of each clock is
found once per session, since clock arrivals do not depend on port delays;
without that, OpenROAD retimed the design at every port group and one
session took 14 minutes.

Clock gates
-----------

OpenROAD's first pass gave ``No paths found`` for that path: it counted
5,315 phase-0 registers where the layout tool counted 5,410. The kit's
clock gates carry their clock arcs only ``when`` ENA or SE is high, and
OpenROAD then passes no edge once case analysis holds SE high, as it does
for the AXI clock gate in both test modes and for every tile gate in shift.
The flat sessions, the skew check and the ``scan_en`` check now read copies
of the sequential libraries with that condition taken off the gates' two
timing arcs (20 lines over ten cells, counted by the make rule), and all
5,410 registers are timed again.

Result
------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - last landing (layout tool, all-register mean)
     - now (OpenROAD, top-register mean)
   * - func SS setup
     - -9.9 ps
     - +30.6 ps
   * - func SS hold
     - +24.8 ps
     - +39.2 ps
   * - func FF hold
     - +11.3 ps
     - +11.3 ps
   * - shift SS setup
     - +974.7 ps
     - +492.7 ps
   * - shift FF hold
     - -8.5 ps
     - +11.3 ps
   * - capture SS setup
     - +974.7 ps
     - +492.7 ps
   * - capture FF hold
     - -8.5 ps
     - +11.3 ps

The worst hold at FF in every mode (+11.3 ps) is inside a tile, between
two context words of ``u_tile_0``, where the tile's own sign-off gives
+10.9 ps. The worst setup in func is the path that failed before,
``s_axis_tvalid[2]`` into lane 2's input FIFO, now at +30.6 ps. Test-mode setup fell to
492.7 ps because the tiles' scan ports on phases 1 to 3 now count from the
clock's edge rather than from the mean of all registers, as in the top's
sign-off. Not run: flat timing at the typical corner, which no target
names.

Crosstalk bound on release 1.2 and the derivative at context depth 8
=====================================================================

Finkel-CGRA closes timing at 983.04 MHz (1017 ps) with every coupling
capacitance counted once and grounded, and nothing in the flow or in sign-off
analyses crosstalk. We bounded what coupling can take from two sets of final
layouts: release 1.2 (context depth 12, commit ``bbc3544``) and the derivative
at context depth 8, built by the flow of commit ``56510ec`` (``make
ctx8-tile-final ctx8-top-final``). Each is timed at the tile, at the top with
the tile as a macro, and flat with the eight tiles inside the top.

Every figure below comes from the steps of ``make crosstalk`` for release 1.2
and ``make DESIGN=ctx8 crosstalk`` for the derivative (``crosstalk-extract``,
``crosstalk-scale``, ``crosstalk-merge``, the sessions
``crosstalk-timing-LEVEL.MODE.CORNER``, ``crosstalk-share``), run on copies of
the final views in ``build`` and ``build/ctx8``. Outputs are in
``$(BUILD_ROOT)/crosstalk``. The input files were:

.. list-table::
   :header-rows: 1

   * - design
     - file
     - sha256
   * - release 1.2
     - ``tile/final/finkel_tile.def``
     - ``6203116605ec134fea304a8fe07bb0db93c2b3b209e0b4155a5065e434f551a9``
   * - release 1.2
     - ``top/final/finkel_top.def``
     - ``7a9f3aaca609ddcf3b9b4027d642d8a3f19c6adfcbf716999472de2534d07227``
   * - release 1.2
     - ``tile/final/finkel_tile.odb`` (extracted)
     - ``5a55910d4c5d68b631bff2dd438ffe97563280595ecb9a3afed25f326784a8e1``
   * - release 1.2
     - ``top/final/finkel_top.odb`` (extracted)
     - ``75848683308388f81f577b797d282d8e7f3e88dbe73031c7f34606256d795316``
   * - depth 8
     - ``tile/final/finkel_tile.def``
     - ``f6ff83a5c0d04ba0ac0490befe7a893bccd3f9585a215e2d322cbf4e44ae3e27``
   * - depth 8
     - ``top/final/finkel_top.def``
     - ``7fbdea17197d573df5a02eedfbffb12dc065736204ab025aa42d6fc2c6e9a637``
   * - depth 8
     - ``tile/final/finkel_tile.odb`` (extracted)
     - ``8172e8406381e730f1416d4704dad2eab40b6362cff97b4bbb57ec41532e11f1``
   * - depth 8
     - ``top/final/finkel_top.odb`` (extracted)
     - ``2d29c5dfdb97ec6703a5606fd3d88bc2f23f141ab3a8570fc3c7f21b30ce0d20``

Both designs use the same SDCs. The netlists' checksums are in each build's
``crosstalk/inputs.sha256``.

Method
------

Extraction
~~~~~~~~~~

Each final database is extracted again with the platform's rules
(``rcx_patterns.rules``, model 0, the same as the flow's final step), with
every coupling kept as a capacitor between its two nets over all layers, and
no coupling threshold (Tools, section Coupled extraction). The nets' total
capacitance is that of the flow's SPEF. Only the split between ground and
coupling changes:

.. list-table::
   :header-rows: 1

   * - design
     - level
     - nets
     - total (fF)
     - coupled (fF)
     - share
     - median net share
   * - release 1.2
     - tile
     - 17,168
     - 14,793.3
     - 11,541.9
     - 78.0%
     - 83.9%
   * - release 1.2
     - top
     - 29,887
     - 46,223.5
     - 32,870.0
     - 71.1%
     - 77.5%
   * - depth 8
     - tile
     - 16,438
     - 13,688.3
     - 10,735.4
     - 78.4%
     - 85.2%
   * - depth 8
     - top
     - 29,076
     - 44,589.2
     - 32,213.8
     - 72.2%
     - 78.3%

Timing
~~~~~~

Each session reads the cell views of one corner (the flat sessions' copies of
the sequential libraries, so that gated registers stay timed), the level's
netlist, the mode's SDC and the coupled SPEF. Setup is timed at SS and hold at
FF, with the SDCs' 5% derates and 30 ps and 10 ps uncertainty. The session
first times the SPEF as it is (nominal), then reads it again twice:
``read_spef -max`` from a copy with each coupling doubled and ``read_spef
-min`` from a copy with each coupling removed. The SDC is read once, on the
nominal parasitics, so the port reference registers stay the same for the
bound. On a register path the launch clock and data are late and the capture
clock early for setup, and the reverse for hold. Reconvergence pessimism
removal (``same_pin``) credits back the difference on the common part of the
two clock paths. The timer takes read_spef's coupling factor only at 0, so
the doubled copy carries the factor in its values (Tools, section Coupled
extraction).

Port paths
~~~~~~~~~~

The SDCs time a port against the clock pin of a reference register
(``at_mean_arrival``). The timer gives no reconvergence credit between that
register's clock path and the other register's, although both share the tree
from the clock port down to their last common buffer. Under the bound this
counts the coupling of the shared trunk on both sides. Each session therefore
also reports a figure with a port credit: for every port path it reads the
two clock paths from the path's own report (``full_clock_expanded``), finds
the last pin that both share, and adds late minus early arrival at that pin
to the slack, as the timer does for a register path. The worst top paths of
release 1.2 show the method (``build/crosstalk/timing/top_func_*_bound_credit.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - path
     - slack (ps)
     - last common pin
     - late (ps)
     - early (ps)
     - credit (ps)
     - with credit (ps)
   * - hold
     - ``s_axis_tdata[45]`` to ``u_in_fifo.entry[7][13]`` of lane 1
     - -83.4
     - ``clkbuf_2_0_0__06700_/Y``
     - 213.6
     - 118.7
     - 94.9
     - +11.5
   * - setup
     - ``m_axis_tready[2]`` to ``u_out_fifo.entry[6][25]`` of lane 2
     - -155.3
     - ``clkbuf_2_0_0__06700_/Y``
     - 342.7
     - 187.8
     - 154.9
     - -0.4
   * - hold (tile)
     - ``west_in[16]`` to ``g_pe[2].u_pe.in_link[0][0]``
     - -15.4
     - ``clkbuf_0_clk/Y``
     - 27.7
     - 17.1
     - 10.6
     - -4.8

The credited figure assumes that the outside register of a port is clocked
from the same clock port, through the same tree down to the last common pin,
as the reference register that the SDC names. It holds for a neighbouring
tile or a block of the same clock tree, and not for a port driven from
another clock source. Each endpoint takes its worst paths. Where the credit
lifts all three of them above the third path's own slack, the endpoint's
register paths and port paths are searched again down to the tenth of each,
and any path beyond is taken with the smallest credit seen in its group. That
bound was not needed in any run (each credit file's first line). The
uncredited figures stay in the tables.

Flat parasitics
~~~~~~~~~~~~~~~

Reading the tile's SPEF once for each tile instance with ``-path`` annotates
all eight tiles when the reads carry neither ``-max`` nor ``-min``. With
``-max`` or ``-min`` only the last read (``u_tile_7``) kept its parasitics,
so the earlier flat bound timed one tile. ``crosstalk-merge`` now writes one
flat SPEF for each of the nominal, late and early parasitics, with the top's
nets, the tile's nets under each instance prefix (name maps renumbered), and
each net that crosses a tile's boundary joined into one net at the tile's
pin. The flat session reads each file once. It then compares the wire
capacitance of three top nets and of three tile nets under every tile
instance with the file's values, on both sides, and stops on any difference
(``crosstalk-bad`` drops ``u_tile_7`` from the early file and expects the
stop). That case also shows why the old reads failed: a read with ``-min``
replaces every parasitic of its side, so the nets of the missing tile come
out with no wire at all:

::

   crosstalk-timing-flat.func.fast: fails as it should: Error: crosstalk_bound.tcl, 470
   annotation: u_tile_7/_04018_ has 0.000 fF of wire on the min side, seven_tiles.early.spef
   gives 5.644 fF: not annotated from it

From ``build/crosstalk/timing/flat.func.slow.log``:

::

   annotation: finkel_flat.spef on the min max side, 54 nets checked over 8 tiles
   annotation: finkel_flat.late.spef on the max side, 27 nets checked over 8 tiles
   annotation: finkel_flat.early.spef on the min side, 27 nets checked over 8 tiles
   nominal:  Net u_tile_0/net320  Wire capacitance: 20.963
   nominal:  Net u_tile_7/net320  Wire capacitance: 20.963
   bound:    Net u_tile_0/net320  Wire capacitance: 3.313-38.613
   bound:    Net u_tile_7/net320  Wire capacitance: 3.313-38.613

The flat func setup bound of release 1.2 has 236 failing endpoints with the
credit in each of the eight tiles, and its TNS with the credit (-27,182.9 ps)
is within 0.2 ps of eight times the tile's (-3,255.1 ps) plus the top's
(-1,142.3 ps).

What is not counted
~~~~~~~~~~~~~~~~~~~

- Coupling between the top's wires and the tile's own wires inside the tile
  outline is in neither extraction. The top is extracted with the tile as a
  macro and the tile alone.
- In the top-level sessions the tile is its nominal timing model, so only the
  top's own nets see the bound there.
- The bound takes every aggressor as switching against the victim at the same
  moment. Timing windows, aggressor slews and logic correlation are not
  considered, which no timer of the flow can do.
- Coupling to the supply nets is ground in both extractions, so it never
  scales.
- One model of the extraction rules serves both corners.

Results
-------

Worst slack in ps, with TNS in ps and failing endpoints in parentheses where
it is negative. "With credit" adds the port credit to port paths.

Release 1.2, from ``make crosstalk``:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, nominal
     - setup, bound
     - setup, bound with credit
     - hold, nominal
     - hold, bound
     - hold, bound with credit
   * - tile
     - func
     - +42.3
     - -60.1 (-3,255.1, 236)
     - -60.1 (-3,255.1, 236)
     - +11.9
     - -15.4 (-606.5, 122)
     - -8.6 (-52.1, 23)
   * - tile
     - shift
     - +4,733.2
     - +4,675.5
     - +4,699.3
     - +11.9
     - -15.4 (-606.4, 122)
     - -8.6 (-52.1, 23)
   * - tile
     - capture
     - +4,733.2
     - +4,675.5
     - +4,699.3
     - +11.9
     - -15.4 (-606.5, 122)
     - -8.6 (-52.1, 23)
   * - top
     - func
     - +41.2
     - -155.3 (-220,404.3, 2181)
     - -51.6 (-1,142.3, 54)
     - +18.6
     - -83.4 (-106,903.3, 2295)
     - -25.4 (-678.3, 146)
   * - top
     - shift
     - +559.8
     - +509.2
     - +509.2
     - +18.6
     - -28.6 (-3,265.2, 442)
     - -28.5 (-3,231.1, 437)
   * - top
     - capture
     - +559.8
     - +509.2
     - +509.2
     - +18.6
     - -28.6 (-3,271.9, 443)
     - -28.5 (-3,237.8, 438)
   * - flat
     - func
     - +41.2
     - -155.6 (-247,062.5, 4072)
     - -60.1 (-27,182.9, 1942)
     - +11.9
     - -83.5 (-109,055.9, 2679)
     - -25.4 (-2,766.3, 530)
   * - flat
     - shift
     - +559.8
     - +509.2
     - +509.2
     - +11.9
     - -30.2 (-4,086.1, 561)
     - -30.1 (-4,046.0, 558)
   * - flat
     - capture
     - +559.8
     - +509.2
     - +509.2
     - +11.9
     - -30.2 (-4,092.8, 562)
     - -30.1 (-4,052.7, 559)

Depth 8, from ``make DESIGN=ctx8 crosstalk``:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, nominal
     - setup, bound
     - setup, bound with credit
     - hold, nominal
     - hold, bound
     - hold, bound with credit
   * - tile
     - func
     - +38.4
     - -64.3 (-6,800.1, 374)
     - -64.3 (-6,800.1, 374)
     - +11.9
     - -14.4 (-640.2, 144)
     - -11.4 (-97.8, 27)
   * - tile
     - shift
     - +4,738.0
     - +4,662.0
     - +4,703.9
     - +11.9
     - -14.4 (-640.2, 144)
     - -11.4 (-97.8, 27)
   * - tile
     - capture
     - +4,738.0
     - +4,662.0
     - +4,703.9
     - +11.9
     - -14.4 (-640.2, 144)
     - -11.4 (-97.8, 27)
   * - top
     - func
     - +33.1
     - -151.1 (-186,466.7, 2147)
     - -54.0 (-1,237.8, 67)
     - +16.9
     - -63.2 (-60,117.6, 2271)
     - -21.2 (-917.7, 136)
   * - top
     - shift
     - +591.0
     - +536.6
     - +536.6
     - +16.8
     - -21.2 (-1,518.3, 247)
     - -21.2 (-1,518.3, 247)
   * - top
     - capture
     - +591.0
     - +536.6
     - +536.6
     - +16.8
     - -21.2 (-1,540.3, 250)
     - -21.2 (-1,540.3, 250)
   * - flat
     - func
     - +32.6
     - -150.1 (-238,707.3, 5139)
     - -64.3 (-55,596.4, 3057)
     - +12.9
     - -66.4 (-68,400.9, 2573)
     - -21.2 (-2,216.6, 438)
   * - flat
     - shift
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - flat
     - capture
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The nominal figures of release 1.2 agree with the flow's own final reports
(tile +42.1 ps setup at SS and +11.2 ps hold at FF, top +37.3 and +15.4 ps).
The sign-off record's +57.2 ps for the tile's setup comes from the sign-off
command's own extraction and port budgets, so the cost is read against our
nominal run, which differs from the bound in the coupling factors alone. The
flat nominal run joins the boundary nets as the bound does, so it can differ
from ``check-timing`` on those nets.

What fails and why
------------------

The earlier record's worst top figures were artifacts of the method. Nearly
all of the top's failing endpoints under the bound are port paths, and the
credit takes the top of release 1.2 from 2,181 failing setup endpoints
(-155.3 ps) to 54 (-51.6 ps) and from 2,295 failing hold endpoints (-83.4 ps)
to 146 (-25.4 ps). The depth-8 top behaves the same (2,147 to 67 in setup,
2,271 to 136 in hold). The earlier flat bound timed ``u_tile_7`` alone. With
every tile annotated, each of the eight tiles fails in setup exactly as the
tile does.

What is left fails on data-path coupling and on the clock branches below the
last common buffer, which the credit does not cover:

- Tile setup in func (-60.1 ps at depth 12, -64.3 ps at depth 8) is all
  register paths through the PEs' adders and multiplexers (``instr`` and
  ``link_select`` to ``alu_q``, ``rf``, ``link_select`` and the MAC's
  operands). The credit does not change it.
- Tile hold (-8.6 and -11.4 ps) is on the scan links between registers
  (``SI`` pins), and on the input ports into ``in_link`` by up to -4.8 ps
  (-5.0 ps at depth 8) after a credit of 10.6 ps (8.6 ps) at
  ``clkbuf_0_clk/Y``.
- Top setup (-51.6 and -54.0 ps) is on register paths of the spine and the
  load channels (``region_steps``, ``in_credit``, ``core_rdata``, the BIST's
  ``fail_addr``). The port paths of the stream interface pass or fail by less
  than 13 ps once credited (``m_axis_tready[0]`` at -12.2 ps in depth 8).
- Top hold in func (-25.4 and -21.2 ps) is on register paths into the
  context SRAMs' ``wd_in``, ``addr_in`` and ``ce_in`` pins. In shift and
  capture (-28.5 and -21.2 ps, over 240 endpoints) it is on register paths
  clocked by the scan phases, into the lanes' FIFOs, the AXI-Lite slave and
  the same SRAM pins, and reaches -30.1 ps flat in release 1.2. No port
  credit applies to either.
- Flat hold in func has more failing endpoints with the credit than the tile
  and the top together (530 against 8 x 23 + 146 in release 1.2, 438 in
  depth 8). Of the 200 extra endpoints of release 1.2, 54 are inside the
  tiles and 146 in the top, spread unevenly (86 in ``u_tile_2``, 7 in
  ``u_tile_0``). We take them for paths that cross a tile's boundary, which
  the top-level run times through the tile's nominal model, but checked only
  the counts. The worst flat slack is the top's.

The nets with the most coupled capacitance on the failing paths, from
``crosstalk/path_nets.txt`` of each build (func mode):

.. list-table::
   :header-rows: 1

   * - design
     - run
     - net
     - coupled of total (fF)
     - largest aggressors (fF)
   * - release 1.2
     - tile setup
     - ``net999``
     - 13.60 of 16.76 (81.1%)
     - ``net291`` 0.94, ``net1381`` 0.46
   * - release 1.2
     - tile hold
     - ``_01392_``
     - 3.56 of 3.79 (93.9%)
     - ``_04120_`` 0.52, ``net82`` 0.29
   * - release 1.2
     - top setup
     - ``net66261``
     - 5.28 of 6.10 (86.5%)
     - ``_08916_`` 0.70, ``_08911_`` 0.39
   * - release 1.2
     - top hold
     - ``net65513``
     - 8.27 of 9.95 (83.2%)
     - ``net63704`` 1.98, ``net64182`` 1.92
   * - depth 8
     - tile setup
     - ``net703``
     - 14.64 of 21.20 (69.1%)
     - ``_06783_`` 0.66, ``_03564_`` 0.58
   * - depth 8
     - tile hold
     - ``_02045_``
     - 6.23 of 7.72 (80.7%)
     - ``net1257`` 0.91, ``_00090_`` 0.65
   * - depth 8
     - top setup
     - ``net62465``
     - 9.35 of 10.82 (86.4%)
     - ``_05042_`` 2.41, ``net63103`` 2.09
   * - depth 8
     - top hold
     - ``net62715``
     - 10.71 of 13.30 (80.5%)
     - ``_14408_`` 1.86, ``net61006`` 1.48

As before, no single aggressor holds more than about a quarter of a victim's
coupling. The coupling is spread over the routing rather than held by a few
pairs.

Control nets against a glitch screen
------------------------------------

This screen is kept for comparison. The screen that ``make crosstalk`` now
runs is in the section Noise on the control nets.

A victim that its driver holds can see at most Cc / Ctotal x VDD from
aggressors switching at once (charge sharing). The screen compares that with
the receivers' noise margin, taken from the DC transfer of the kit's inverter
(3 fins each side) in each threshold voltage as the input where the gain
reaches -1 (``make crosstalk-noise-margin``, BSIM-CMG models of the kit in
ngspice):

.. list-table::
   :header-rows: 1

   * - flavour
     - low margin at SS, 0.63 V, 100 C (mV)
     - high margin at SS (mV)
     - low margin at TT, 0.70 V (mV)
   * - RVT
     - 286
     - 275
     - 312
   * - LVT
     - 258
     - 278
     - 284
   * - SLVT
     - 232
     - 276
     - 260

The screen is 230 mV at SS, a coupling share of 36.5%. It ignores the
driver's holding current, the aggressors' slews and spread in time, and the
width of the pulse. A net over the screen is not shown to glitch. It is a net
whose noise needs a real analysis. From each build's
``crosstalk/control_nets.txt``:

.. list-table::
   :header-rows: 1

   * - design
     - level
     - kind
     - nets
     - median share
     - over 36.5%
     - net with the most coupled capacitance
   * - release 1.2
     - tile
     - clock
     - 332
     - 73.6%
     - 327
     - ``clknet_leaf_0__03304_``, 5.51 of 6.79 fF (81.2%, 511 mV)
   * - release 1.2
     - tile
     - reset
     - 19
     - 77.6%
     - 18
     - ``net589``, 9.91 of 12.47 fF (79.4%, 500 mV)
   * - release 1.2
     - tile
     - ``scan_en``
     - 171
     - 86.5%
     - 171
     - ``net503``, 6.72 of 6.79 fF (98.9%, 623 mV)
   * - release 1.2
     - top
     - clock
     - 315
     - 57.3%
     - 302
     - ``clknet_2_0__f_clk_core``, 14.29 of 21.89 fF (65.3%, 411 mV)
   * - release 1.2
     - top
     - reset
     - 170
     - 78.6%
     - 163
     - ``net68271``, 9.45 of 13.95 fF (67.8%, 427 mV)
   * - release 1.2
     - top
     - ``scan_en``
     - 203
     - 81.2%
     - 192
     - ``scan_enable_tree63025``, 7.27 of 8.50 fF (85.6%, 539 mV)
   * - release 1.2
     - top
     - ``scan_mode``
     - 23
     - 82.8%
     - 21
     - ``net63653``, 7.25 of 8.16 fF (88.9%, 560 mV)
   * - depth 8
     - tile
     - clock
     - 242
     - 68.8%
     - 235
     - ``clknet_3_2__f__02766_``, 7.01 of 9.32 fF (75.2%, 474 mV)
   * - depth 8
     - tile
     - reset
     - 19
     - 79.4%
     - 19
     - ``net569``, 10.47 of 13.95 fF (75.0%, 473 mV)
   * - depth 8
     - tile
     - ``scan_en``
     - 155
     - 84.3%
     - 155
     - ``net416``, 10.50 of 12.30 fF (85.3%, 538 mV)
   * - depth 8
     - top
     - clock
     - 332
     - 56.1%
     - 319
     - ``clknet_2_0__f_clk_core``, 13.46 of 21.48 fF (62.7%, 395 mV)
   * - depth 8
     - top
     - reset
     - 187
     - 81.6%
     - 180
     - ``net64674``, 10.25 of 11.24 fF (91.2%, 574 mV)
   * - depth 8
     - top
     - ``scan_en``
     - 197
     - 81.8%
     - 188
     - ``scan_enable_tree60038``, 8.13 of 8.35 fF (97.3%, 613 mV)
   * - depth 8
     - top
     - ``scan_mode``
     - 21
     - 80.6%
     - 20
     - ``net60650``, 10.29 of 13.26 fF (77.6%, 489 mV)

The screen clears nothing on either design. The clock nets matter most,
because a glitch there is an edge. The synchronous resets and ``scan_en`` are
sampled at clock edges only, so on them a pulse counts as a delay, which the
timing bound covers. ``scan_mode`` selects the clock muxes, so a pulse on its
tree would reach the clocks.

Noise on the control nets
-------------------------

The charge-sharing screen above takes the victim as floating, so it clears
no net. We now screen each clock, reset, ``scan_en`` and ``scan_mode`` net
with the driver that holds it. Each buffered segment of a tree is a victim
of its own, with its own driver. The victim is taken as a lumped RC, and
each aggressor as a saturated ramp of length ``t_i``. The victim's peak is
then reached at the end of the ramp:

::

   V_i = (R_i x Cc_i x VDD / t_i) x (1 - exp(-t_i / (R_i x C_v)))
   V   = sum_i V_i
   R_i = R_hold + R_wire,i

For slow aggressors (``t_i`` much longer than ``R_i C_v``) the term tends to
Devgan's bound ``R_i Cc_i VDD / t_i``, and for fast ones to the
charge-sharing ratio ``Cc_i / C_v x VDD``, so it keeps the holding driver
and no longer exceeds VDD. It is the exact peak of the lumped model for one
aggressor, and the sum over aggressors is an upper bound for that model
only. Devgan's figure is kept in the table beside it. The terms come from
these sources:

- ``Cc_i`` is each coupling capacitor of the victim in the coupled SPEF of
  ``crosstalk-extract``, with the aggressor net at its other end.
- ``C_v`` is the victim's total capacitance: the SPEF's total of the net
  (ground and every coupling) and the Liberty capacitance of every pin that
  it drives. The driver's own output capacitance is not in the kit's
  Liberty and is left out, which raises the peak. A tile's input port takes
  the capacitance of the top net that drives it, which holds the eight
  tiles' pin capacitances.
- ``t_i`` is the full ramp of the faster of the rise and fall slews at the
  aggressor's driver pin, from a session of each level at each corner on the
  coupled SPEF and the flow SDC. The slews are measured between 10 and 90%,
  so ``t_i`` is the slew over 0.8 (the thresholds are read from the
  Liberty, and a derate other than 1 stops the screen).
- ``R_hold`` and ``R_wire,i`` are as before: the driver's output resistance
  from its Liberty at the same corner (the steeper of the delay slope over
  ln 2 and the transition slope over ln 9, between the two largest loads),
  and the victim's wire from the driver to the node of ``Cc_i``. A top input
  port is driven by BUFx4_ASAP7_75t_R, the SDCs' driving cell. A tile's input
  port is driven by the top's driver of that pin through the top's wire, and
  the top net's couplings act on the same node. The worst tile instance
  counts.
- VDD is 0.63 V at SS (100 C) and 0.77 V at FF (0 C). Both corners are run
  and the worse counts.

Aggressors that cannot switch contribute nothing. These are the nets of tie
cells, supply nets, and nets that case analysis holds at 0 or 1 in each of
the func, shift and capture SDCs. ``scan_en`` and ``scan_mode`` are static in
every mode, because they change only while the scan clock is stopped, so
their trees are no aggressor in any mode (and their own constant analysis
agrees). Sessions on the slow views read each mode's SDC and list the
constant nets. Any other aggressor without a slew would take the design's
fastest slew and is listed by name in the report. In both designs no
aggressor was left without a slew:

.. list-table::
   :header-rows: 1

   * - level
     - quiet aggressors
     - release 1.2
     - depth 8
   * - tile
     - ``scan_en`` tree
     - 171
     - 155
   * - tile
     - tie cells
     - 19
     - 28
   * - top
     - ``scan_en`` and ``scan_mode`` trees
     - 225
     - 217
   * - top
     - tie cells
     - 34
     - 28
   * - both
     - without a slew, fastest slew taken
     - 0
     - 0

The nets constant in every mode (201 in the tile and 427 to 473 at the top
of release 1.2) that couple to a control net all belong to the two scan
trees, and no supply net appears as an aggressor in the SPEFs.

The margin of a net is the smallest DC margin of the pins that it drives.
``crosstalk-noise-margin`` sweeps the first stage of each receiving pin of
the kit's cells in ngspice (the kit's BSIM-CMG models and the cells'
transistor netlists) with the pin's other gates tied to each rail in every
combination, and takes the inputs where the stage's gain reaches -1. The
receivers are flops' ``CLK`` pins and buffers (an inverter stage, RVT 286
and 275 mV at SS), ``SE`` of the scan flops (its own inverter, the same),
clock gates (``CLK`` into an inverter and a NAND-like stage, ``SE`` into a
NOR-like stage, 275 to 281 mV at SS), and on the reset nets the AND, AO, OA,
OR and NOR gates of the synchronous resets, whose stacks move the threshold
(down to 217 mV on OA211x2's ``C`` pin in LVT at SS). A flop's ``D`` or
``SI`` pin sits behind a clocked stage that cannot be swept alone and takes
the inverter of its threshold voltage. Pins of the tiles and SRAMs at the
top take the smallest inverter margin of the kit (SLVT, 232 mV at SS and
281 mV at FF).

Results
~~~~~~~

From ``make crosstalk-noise`` and ``make DESIGN=ctx8 crosstalk-noise`` at
commit ``e0876b5`` on the final layouts, in
``$(BUILD_ROOT)/crosstalk/noise/control_noise.txt``,
which lists every net at both corners with both figures and its three
largest aggressors. Devgan's column counts the nets over their margin by
that bound, with the same aggressors and ramps:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - nets, release 1.2
     - over (Devgan)
     - nets, depth 8
     - over (Devgan)
   * - tile
     - clock
     - 332
     - 0 (0)
     - 242
     - 0 (0)
   * - tile
     - reset
     - 19
     - 0 (13)
     - 19
     - 0 (10)
   * - tile
     - ``scan_en``
     - 171
     - 0 (2)
     - 155
     - 0 (11)
   * - top
     - clock
     - 315
     - 0 (8)
     - 332
     - 0 (5)
   * - top
     - reset
     - 170
     - 1 (17)
     - 187
     - 0 (24)
   * - top
     - ``scan_en``
     - 203
     - 0 (26)
     - 197
     - 1 (30)
   * - top
     - ``scan_mode``
     - 23
     - 1 (7)
     - 21
     - 2 (5)
   * - all
     -
     - 1,233
     - 2 (73)
     - 1,153
     - 3 (85)

The previous figures (160 and 203 nets over by Devgan's bound) also gave
the tie cells the fastest slew, counted the scan trees as aggressors and took
the 10 to 90% slew for the whole edge. The worst net of each class, release
1.2 (R in ohm, C in fF, ramp in ps, peaks and margin in mV):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - net
     - driver cell
     - corner
     - R_hold
     - R_wire
     - sum Cc
     - C_v
     - fastest ramp
     - peak
     - Devgan
     - margin
   * - tile
     - clock
     - ``clknet_leaf_17__03279_``
     - BUFx12f_ASAP7_75t_R
     - SS
     - 798
     - 500
     - 5.46
     - 19.46
     - 9.4
     - 67
     - 90
     - 259
   * - tile
     - reset
     - ``net595``
     - INVx2_ASAP7_75t_R
     - FF
     - 2,350
     - 1,553
     - 6.71
     - 14.46
     - 5.7
     - 236
     - 617
     - 267
   * - tile
     - ``scan_en``
     - ``scan_en`` (port)
     - BUFx2_ASAP7_75t_L at the top
     - SS
     - 3,674
     - 1,585
     - 6.45
     - 16.69
     - 12.3
     - 161
     - 383
     - 275
   * - top
     - clock
     - ``clknet_2_0__f_clk_core``
     - BUFx12f_ASAP7_75t_L
     - FF
     - 314
     - 1,475
     - 14.29
     - 26.41
     - 5.2
     - 278
     - 603
     - 305
   * - top
     - reset
     - ``net65786``
     - BUFx3_ASAP7_75t_R
     - SS
     - 3,102
     - 638
     - 5.89
     - 7.22
     - 12.0
     - 277
     - 421
     - 275
   * - top
     - ``scan_en``
     - ``net63574``
     - BUFx2_ASAP7_75t_R
     - SS
     - 4,621
     - 685
     - 5.36
     - 7.99
     - 11.4
     - 250
     - 397
     - 259
   * - top
     - ``scan_mode``
     - ``net63653``
     - BUFx3_ASAP7_75t_R
     - SS
     - 3,102
     - 946
     - 7.25
     - 9.89
     - 10.5
     - 258
     - 373
     - 255

Depth 8:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - net
     - driver cell
     - corner
     - R_hold
     - R_wire
     - sum Cc
     - C_v
     - fastest ramp
     - peak
     - Devgan
     - margin
   * - tile
     - clock
     - ``clknet_leaf_0__02770_``
     - BUFx12f_ASAP7_75t_R
     - SS
     - 798
     - 597
     - 6.52
     - 14.50
     - 10.5
     - 80
     - 95
     - 275
   * - tile
     - reset
     - ``net571``
     - INVx2_ASAP7_75t_R
     - SS
     - 4,630
     - 1,444
     - 6.02
     - 15.05
     - 10.4
     - 174
     - 492
     - 222
   * - tile
     - ``scan_en``
     - ``scan_en`` (port)
     - BUFx2_ASAP7_75t_R at the top
     - SS
     - 4,621
     - 1,748
     - 6.93
     - 13.97
     - 11.4
     - 177
     - 394
     - 275
   * - top
     - clock
     - ``clknet_0_scan_clk``
     - BUFx12f_ASAP7_75t_L
     - FF
     - 314
     - 1,529
     - 8.61
     - 15.40
     - 4.5
     - 255
     - 471
     - 305
   * - top
     - reset
     - ``net64798``
     - BUFx3_ASAP7_75t_R
     - SS
     - 3,102
     - 1,227
     - 7.19
     - 9.67
     - 12.8
     - 268
     - 411
     - 270
   * - top
     - ``scan_en``
     - ``net60597``
     - BUFx2_ASAP7_75t_R
     - SS
     - 4,621
     - 1,476
     - 5.57
     - 8.95
     - 11.5
     - 271
     - 669
     - 259
   * - top
     - ``scan_mode``
     - ``net63455``
     - BUFx3_ASAP7_75t_R
     - FF
     - 1,278
     - 1,387
     - 7.55
     - 10.69
     - 5.8
     - 328
     - 546
     - 304

The failing nets are short top nets whose capacitance is mostly coupling
(``Cc / C_v`` of 0.7 to 0.8), driven by BUFx2 and BUFx3. The tile's reset and
``scan_en`` nets carry 14 to 50 fF of pin load, so their peaks stay below
the charge-sharing ratio and well under Devgan's bound.

Driver sizing
~~~~~~~~~~~~~

The fix is made where the nets are built. ``size_control_drivers`` in
``flow/common/control_drivers.tcl`` finds the control nets with the same
definition as the screen (the screen's session now sources that file) and
replaces every buffer or inverter weaker than x8 on a reset, ``scan_en`` or
``scan_mode`` net by BUFx8 or INVx8 of the same threshold voltage. Ports,
flops, clock gates, the tile and SRAM macros and other logic keep their
masters. The clock nets keep their drivers, because the tree has been
balanced on them and the phase buffers carry the scan phase clocks, and no
clock net is over its margin. The top's scan enable tree is dont-touch
against the repairs and stays so once sized. The procedure writes a table of
every control net with its driver, the old and new master and what was done.

The clock tree stage of each level is to call it after the hold repair and
ahead of ``detailed_placement``, which legalizes the larger cells, with the
file sourced next to the stage's other sources:

::

   source [file dirname [info script]]/../common/control_drivers.tcl
   size_control_drivers tile $build_dir/cts/control_drivers.txt   ;# top in the top's stage

``make crosstalk-noise-sizing`` (at commit ``daacb78``, both designs) runs
the procedure on each level's clock tree
database in a session that writes nothing back, legalizes, and screens the
final layouts' parasitics with the new drivers' holding resistance. Drivers
sized (R is x8 against the old master at SS, about 1.2 kohm against 2.3 to
4.6 kohm):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - drivers sized, release 1.2
     - drivers sized, depth 8
   * - tile
     - reset
     - 16 of 18
     - 17 of 19
   * - tile
     - ``scan_en``
     - 155 of 171
     - 145 of 155
   * - top
     - reset
     - 151 of 166
     - 169 of 182
   * - top
     - ``scan_en``
     - 202 of 203
     - 196 of 197
   * - top
     - ``scan_mode``
     - 22 of 23
     - 19 of 21

The largest displacement of the legalization was 0.9 um in the tile and
1.2 um at the top. Between the clock tree stage and the final layout the
router's repairs changed the master of 24 sized drivers in release 1.2 and 18
at depth 8, and the estimate gives those the x8 cell as well. Expected
result after sizing, on the routing of the current layouts:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - over, release 1.2
     - worst peak (Devgan) against margin
     - over, depth 8
     - worst peak (Devgan) against margin
   * - tile
     - reset
     - 0
     - 166 (280) against 267, ``net595``
     - 0
     - 190 (489) against 258, ``net574``
   * - tile
     - ``scan_en``
     - 0
     - 119 (265) against 275, port
     - 0
     - 112 (177) against 275, port
   * - top
     - clock
     - 0
     - 278 (603) against 305, ``clknet_2_0__f_clk_core``
     - 0
     - 255 (471) against 305, ``clknet_0_scan_clk``
   * - top
     - reset
     - 0
     - 233 (371) against 305, ``net68271``
     - 0
     - 275 (420) against 305, ``net62985``
   * - top
     - ``scan_en``
     - 0
     - 138 (176) against 259, ``net63604``
     - 0
     - 218 (293) against 305, ``net60597``
   * - top
     - ``scan_mode``
     - 0
     - 153 (168) against 255, ``net63653``
     - 1
     - 318 (576) against 304, ``net60650``
   * - all
     -
     - 0 of 1,233
     -
     - 1 of 1,153
     -

The estimate changes the drivers alone and keeps the routing, the slews and
the receivers of the final layouts.

Long wires
~~~~~~~~~~

The net that sizing leaves over is ``net60650`` at depth 8, a ``scan_mode``
run that already has BUFx8 (500 ohm at FF) and carries 1.9 kohm of wire and
10.3 fF of coupling in 15 fF. Its wire sets the peak, so a larger driver
would not help. From the screen's own terms for this net at FF, taken apart
by hand:

- A BUFx8 repeater halfway, with each half keeping its own couplings,
  gives about 176 and 177 mV on the two halves against 304 mV.
- The non-default rule of double width and spacing, which halves the wire
  resistance and about halves the coupling, gives about 157 mV.

The repeater is the fit, because the net is no clock and the rule would cost
routing tracks along the whole run. The top's clock trunks pass after this
change (``clknet_2_0__f_clk_core`` at 278 mV against 305 mV is the closest),
so ``clock_tree_synthesis -apply_ndr`` is kept in reserve for them.

What was not analysed
~~~~~~~~~~~~~~~~~~~~~

- The lumped model itself. The distributed RC of the victim, the timing
  windows and logic correlation of the aggressors (every one switches at
  once, at its fastest edge), and the pulse's width against the receivers'
  dynamic noise margin are left out. The margin is DC, and the kit's
  Liberty views carry no noise tables.
- The sized drivers have not been through a flow run. The timing of the
  reset and ``scan_en`` paths with the new cells, their area, and the faster
  edges of the sized reset nets as aggressors of their neighbours are not
  checked. The tile trials ran before the procedure left the clock nets out,
  and sized no clock driver there either.
- Coupling between the top's wires and the tile's own wires, as for the
  timing bound.
- The input stages of the SRAM and of the tile behind their pins, which take
  the smallest inverter margin of the kit, and flop ``D`` and ``SI`` pins and
  the internally clocked stages of clock gates and flops, which take the
  inverter's margin.
- ``make crosstalk-bad`` was not run whole (its flat case needs the merged
  SPEFs). Its noise case still stops the screen with ``unparsed resistance
  line``. A session folder without one mode's constant nets stopped the
  screen once with ``cannot read .../tile_shift_constant.txt``, and a sizing
  table naming another driver than the layout's stopped it with ``sized
  drivers do not match the layout``. Neither is a case of ``crosstalk-bad``
  yet.

Proposed fixes
--------------

None of these is made in the flow yet. The fixes that were tried, with
their figures, are in ``runs/crosstalk_fixes.rst``.

- Split or space the long fan-out nets in the tile's failing setup paths
  (``net999``, ``net275`` and ``net337`` at depth 12, ``net703``, ``net253``
  and ``net580`` at depth 8, 12 to 21 fF at 69 to 83%). A buffer that halves
  each net's length, or a double-spacing rule on these nets, takes away about
  half of their coupling. This is the largest physical failure and it repeats
  in all eight tiles.
- Space the top's nets into the context SRAMs' address and data pins, where
  the top's physical hold failures sit, or give those paths hold margin in the
  flow's repair.
- Shield or space the clock branches below the common buffers. With the
  credit, the trunk no longer costs the port paths, but the branches to the
  two registers still differ by the bound (the remaining tile port hold
  paths, 10.6 ps credited and -4.8 ps left). The trunk nets themselves stay
  the worst clock nets of the glitch screen (``clknet_2_0__f_clk_core`` at 63
  to 65%).
- Time the port budgets flat, or agree the outside register's clock source
  with the SoC, before relying on the credited port figures.
- Before spending area, analyse the noise and delay with timing windows. A
  bound that doubles 71 to 78% of all capacitance on every net at once is far
  from any real switching pattern.

What was not run
----------------

- The flat shift and capture sessions of depth 8. Its tile and top sessions
  in those modes match func in hold and pass setup by more than 500 ps.
- The tile sessions of release 1.2 ran with the session script of commit
  ``208cca7``. The later fixes of the script concern endpoints whose paths
  are searched a second time, which no tile session needed, and the depth-8
  tile sessions ran again on the final script with the same figures as
  before.
- Any fix of the flow. The proposals above are untried.

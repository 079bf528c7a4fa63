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
- A noise analysis with the drivers' holding resistance. The charge-sharing
  screen is all that was run on the control nets.
- Any fix of the flow. The proposals above are untried.

Timing windows
--------------

The bound takes every aggressor as switching against its victim at the same
moment. ``make crosstalk-windows`` (a step of ``make crosstalk`` after the
bound's sessions, which stay as they were) times the same layouts with the
layout tool's own coupling model, which pushes a late edge by the net's share
of coupled wire and by the neighbours whose timing windows meet it, and
hastens an early edge by that share, the input's slew and the gate. Outputs
are in ``$(BUILD_ROOT)/crosstalk/windows``: one log and report set per
session ``crosstalk-windows-LEVEL.MODE.CORNER``, ``results.txt`` (one row per
level, mode and check, tab-separated, with the uncredited and neutral figures
beside the three below) and ``results.rst`` (the tables below).

Method
~~~~~~

Each tile and top session reads the cell views of one corner (the sequential
copies of the bound), the level's routed database from ``final/``, the
coupled SPEF of ``crosstalk-extract`` and the mode's SDC, read on the nominal
parasitics as in the bound, with the SDCs' 5% derates and 30 and 10 ps
uncertainty. Setup is timed at SS and hold at FF. The session times the level
three times: nominal; under the coupling model at factor 1 with every other
factor neutral; and at factor 2 ("as sign-off finds it") with the same
factors. ``align_virtual_clocks -stop`` is given first.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why it is neutral
   * - ``-coupling``
     - 2 (1 in the check)
     - the one factor under study; 1 is no coupling at all
   * - ``-share``
     - 1
     - late data as the tables give them; left unset it is 1.15 on designs
       with clock gates, a margin
   * - ``-early``
     - 1
     - early data as the tables give them
   * - ``-stacks``
     - 0
     - no delay for a gate whose other inputs arrive with the edge (default 1)
   * - ``-ports``
     - 0
     - port delays stay as the SDC gives them, not grown with a longer period
       (default 1)
   * - ``-pins``
     - 0
     - no resistance inside the cells' pins (the default)
   * - ``-cover``
     - 1
     - routed wires keep their early load over blocks (the default)
   * - ``align_virtual_clocks -stop``
     - given before the aim
     - the aim would otherwise have virtual clocks follow the clock tree with
       their late arrival and no port clock derates. No SDC here has a virtual
       clock (every port delay names a real clock, with a reference register
       where the SDC finds one), so this is a guard

At factor 1 the tool also counts the reconvergence mode as
``same_transition`` (ours is ``same_pin``). The check at factor 1 gave the
nominal worst slack, TNS and failing endpoints of every tile, top and flat
run of both designs, and the same slack to 0.001 ps at every endpoint under
100 ps (``neutral_endpoints_differing`` 0 in ``results.txt``). The credited
figure of the depth-8 tile in shift and capture setup moved by 0.1 ps, the
rounding of the printed path that the credit is read from. Over factor 1 the
tool names effects that come with coupling and have no factor of their own.
One shows here: at 0.63 V slow edges at output ports cost time, so the
output external delay of the tile's ``east_out[24]`` grows from 406.8 to
411.6 ps at SS.

The coupling model does not read the SPEF's couplings. On the tile at SS it
gave -16.0 ps with the coupled SPEF and with the flow's SPEF, which keeps a
quarter of the coupling. It finds the neighbours in the routed database: with
the netlist linked from Verilog and the same SPEF it gave -8.8 ps, the nets'
own share alone. A flat session of both netlists, on the merged flat SPEF or
on per-instance reads, therefore cannot see the neighbours, and its figure
would be optimistic. The flat sessions use the closest method that keeps each
level's neighbours: the tile's and the top's sessions write the timing of both
aims as SDF, and the flat session adds what the model changed on each arc
(windows less neutral) to its own nominal delays, as SDF increments, the
tile's under every tile instance. A net that crosses a tile's boundary gets
the sum of its two levels' changes on one wire from driver to load. The
neutral increments are zero and gave the flat nominal figures at every
endpoint. Read onto the tile's own netlist, the increments gave the live
session's worst setup slack (-16.0 ps), TNS -102.5 against -100.7 ps:
register endpoints within 1.8 ps on the pessimistic side (an SDF row holds
one delay per output edge), output ports up to 7.5 ps optimistic (the cost
of slow edges at output ports is no arc delay). The windows of each level
are those of its own constraints: a tile's inputs switch in the windows that
the tile's SDC gives them, not in the top's arrivals. The tool-specific
details are in ``tools/README.rst`` (Coupling with timing windows).

Port paths keep the bound's common-clock credit (``scripts/port_credit.tcl``,
moved there from the bound's script unchanged). The tool's timer gives its own
reconvergence credit to about half of the worst port paths under the aim
(50 of the tile's 100, 91 of the top's 191, the output ports') and none to the
input ports (``west_in[16]`` into ``in_link[0][0]``, 0.00 ps). The procedure
subtracts the timer's credit from its own, so it adds credit only where the
timer gave none. All three figures below are with the credit.

The two timers differ a little on the same nominal inputs: the tile's func
setup is +42.1 ps in the layout tool and +42.3 ps in the bound's sessions, the
base top's +39.4 and +41.2 ps. In shift and capture setup the top and flat
nominal figures are +974.3 ps here and +559.8 ps in the bound, on the reset
inputs under ``set_max_delay``, whose input delay the sign-off SDC helper's
branch for the layout tool evaluates to 2.4 ps and its branch for the bound's
timer to 414.5 ps. Each cost is read against the same session's nominal.

Results
~~~~~~~

Worst slack in ps, with TNS in ps and failing endpoints in parentheses where
it is negative, each with the port credit. Nominal and timing windows are the
layout tool's sessions, the bound the sessions above.

Release 1.2, from ``build/crosstalk/windows/results.rst``:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - nominal
     - timing windows
     - bound
   * - tile
     - func
     - setup (SS)
     - +42.1
     - -16.0 (-100.7, 11)
     - -60.1 (-3,255.1, 236)
   * - tile
     - func
     - hold (FF)
     - +11.9
     - +0.7
     - -8.6 (-52.1, 23)
   * - tile
     - shift
     - setup (SS)
     - +4,740.9
     - +4,729.2
     - +4,699.3
   * - tile
     - shift
     - hold (FF)
     - +11.9
     - +0.7
     - -8.6 (-52.1, 23)
   * - tile
     - capture
     - setup (SS)
     - +4,740.9
     - +4,729.2
     - +4,699.3
   * - tile
     - capture
     - hold (FF)
     - +11.9
     - +0.7
     - -8.6 (-52.1, 23)
   * - top
     - func
     - setup (SS)
     - +39.4
     - -30.3 (-293.9, 29)
     - -51.6 (-1,142.3, 54)
   * - top
     - func
     - hold (FF)
     - +18.6
     - -16.4 (-301.8, 55)
     - -25.4 (-678.3, 146)
   * - top
     - shift
     - setup (SS)
     - +974.3
     - +916.5
     - +509.2
   * - top
     - shift
     - hold (FF)
     - +18.6
     - -16.4 (-291.7, 53)
     - -28.5 (-3,231.1, 437)
   * - top
     - capture
     - setup (SS)
     - +974.3
     - +915.9
     - +509.2
   * - top
     - capture
     - hold (FF)
     - +18.6
     - -16.4 (-304.4, 56)
     - -28.5 (-3,237.8, 438)
   * - flat
     - func
     - setup (SS)
     - +41.1
     - -90.3 (-1,444.5, 122)
     - -60.1 (-27,182.9, 1942)
   * - flat
     - func
     - hold (FF)
     - +11.9
     - -17.8 (-358.1, 58)
     - -25.4 (-2,766.3, 530)
   * - flat
     - shift
     - setup (SS)
     - +974.3
     - +916.5
     - not run
   * - flat
     - shift
     - hold (FF)
     - +11.9
     - -17.8 (-343.0, 55)
     - -30.1 (-4,046.0, 558)
   * - flat
     - capture
     - setup (SS)
     - +974.3
     - +915.9
     - not run
   * - flat
     - capture
     - hold (FF)
     - +11.9
     - -17.8 (-361.6, 59)
     - -30.1 (-4,052.7, 559)

Depth 8, from ``build/ctx8/crosstalk/windows/results.rst``:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - nominal
     - timing windows
     - bound
   * - tile
     - func
     - setup (SS)
     - +38.4
     - -10.4 (-69.3, 13)
     - -64.3 (-6,800.1, 374)
   * - tile
     - func
     - hold (FF)
     - +12.9
     - +3.5
     - -11.4 (-97.8, 27)
   * - tile
     - shift
     - setup (SS)
     - +4,746.2
     - +4,723.7
     - +4,703.9
   * - tile
     - shift
     - hold (FF)
     - +12.9
     - +3.5
     - -11.4 (-97.8, 27)
   * - tile
     - capture
     - setup (SS)
     - +4,746.2
     - +4,723.7
     - +4,703.9
   * - tile
     - capture
     - hold (FF)
     - +12.9
     - +3.5
     - -11.4 (-97.8, 27)
   * - top
     - func
     - setup (SS)
     - +68.3
     - -54.7 (-150.6, 11)
     - -54.0 (-1,237.8, 67)
   * - top
     - func
     - hold (FF)
     - +16.8
     - -20.6 (-342.8, 68)
     - -21.2 (-917.7, 136)
   * - top
     - shift
     - setup (SS)
     - +975.4
     - +918.3
     - +536.6
   * - top
     - shift
     - hold (FF)
     - +16.8
     - -20.6 (-349.3, 68)
     - -21.2 (-1,518.3, 247)
   * - top
     - capture
     - setup (SS)
     - +975.4
     - +918.3
     - +536.6
   * - top
     - capture
     - hold (FF)
     - +16.8
     - -20.6 (-358.3, 71)
     - -21.2 (-1,540.3, 250)
   * - flat
     - func
     - setup (SS)
     - +38.4
     - -54.7 (-710.6, 113)
     - -64.3 (-55,596.4, 3057)
   * - flat
     - func
     - hold (FF)
     - +12.9
     - -22.3 (-408.7, 76)
     - -21.2 (-2,216.6, 438)
   * - flat
     - shift
     - setup (SS)
     - +975.4
     - +918.3
     - +536.6
   * - flat
     - shift
     - hold (FF)
     - +12.9
     - -22.3 (-407.6, 75)
     - -21.2 (-2,230.5, 434)
   * - flat
     - capture
     - setup (SS)
     - +975.4
     - +918.3
     - +536.6
   * - flat
     - capture
     - hold (FF)
     - +12.9
     - -22.3 (-422.3, 79)
     - -21.2 (-2,252.5, 437)

The worst failing paths under the timing windows, by class:

.. list-table::
   :header-rows: 1

   * - design
     - run
     - path
     - slack (ps)
     - what is hit
   * - release 1.2
     - tile func setup
     - ``g_pe[3].u_pe.instr[26]`` to ``alu_q[12]`` (and ``rf[*][12]``)
     - -16.0 (11 endpoints)
     - the PE's ALU data path, the class of the bound's tile failures, at a
       quarter of the bound's cost (58 against 102 ps)
   * - depth 8
     - tile func setup
     - ``g_pe[1].u_pe.instr[25]`` to ``rf[2][4]``
     - -10.4 (13)
     - the same data path
   * - release 1.2
     - tile hold
     - ``west_in[16]`` to ``g_pe[2].u_pe.in_link[0][0]``
     - -2.9, +0.7 with the credit
     - input port into the link register; depth 8 +3.5 with the credit
       (``cfg_iso[3]`` to ``closed[3]``, -1.4 uncredited)
   * - release 1.2
     - top func setup
     - ``u_spine.next_slot[7][1]`` to ``g_lane[3].u_lane.in_credit[3]``,
       ``u_axil_slave.req`` to ``u_core_regs.core_active`` (-29.3),
       ``region_steps``
     - -30.3 (29)
     - spine register paths and the AXI-to-core crossing
   * - depth 8
     - top func setup
     - ``u_axil_slave.req`` to ``u_core_regs.core_active``, then
       ``u_axil_slave.axil_rdata[0]`` to ``scan_out[17]`` (-35.1)
     - -54.7 (11)
     - the clk_axi to clk_core crossing (44.0 ps of reconvergence credit
       kept), and an output port
   * - both
     - top hold, every mode
     - ``gen_bank[3].u_bist.busy`` (depth 8 ``gen_bank[0]``) to
       ``u_ctx_sram_*.u_ram/addr_in``
     - -16.4 (55) and -20.6 (68)
     - the SRAMs' address pins, as in the bound
   * - release 1.2
     - flat func setup
     - ``u_tile_1/g_pe[0].u_pe.u_mac.operand_c[12]`` through the tile's
       ``scan_out[0]`` and the top's buffers to ``scan_out[2]``, and the same
       in ``u_tile_5``, ``u_tile_2``, ``u_tile_6``
     - -90.3 (122)
     - the register's CLK to QN arc, which drives 7 fF at a 124 ps slew: the
       model puts it from 130.7 to 207.8 ps late. The tile's own session
       times that path against its output budget with over 100 ps to spare,
       so only the flat run shows it. The bound gives the same endpoint
       +61.6 ps
   * - depth 8
     - flat func setup
     - the top's ``u_axil_slave.req`` to ``core_active``
     - -54.7 (113)
     - the top's failure; the tiles' 13 repeat in each tile
   * - both
     - flat hold, every mode
     - ``gen_bank[*].u_bist.busy`` and ``u_load_channel.busy`` to
       ``addr_in``
     - -17.8 and -22.3
     - the top's SRAM hold failures, 1.4 and 1.7 ps worse flat

Under the timing windows the tile's failures fall from 236 (374 at depth 8)
to 11 (13) endpoints and its hold passes with the credit. The top still fails
setup and hold in both designs, and in setup at depth 8 by as much as the
bound (-54.7 against -54.0 ps, on 11 endpoints against 67). The flat setup of
release 1.2 is worse under the windows than under the bound, on the scan
outputs in func mode.

Probes
~~~~~~

``make crosstalk-windows-probes`` probes the model on the tile in func at SS
and fails if a probe fails. Victims are taken from the coupled SPEF: nets
whose largest aggressor belongs to the ``scan_en`` buffer tree (constant 0 by
case analysis in func, so without a timing window) and holds more of their
coupling than all their other aggressors together, and the five nets with the
largest share held by one switching aggressor. What the model adds to a
victim is read from the SDF of both aims, on its driver's arcs and its wire.
A second probe session frees ``scan_en`` (case analysis off, an input window
over the whole cycle) and writes the SDF again. Results
(``crosstalk/windows/probes.txt``):

.. list-table::
   :header-rows: 1

   * - probe
     - release 1.2
     - depth 8
   * - (a1) a quiet aggressor adds nothing until it switches
     - pass: 2 victims (``_01022_`` of ``net516``, ``_08044_`` of
       ``net498``), late push 9.1 and 3.5 ps quiet, 11.4 and 4.7 ps once
       ``scan_en`` switches
     - pass: 4 victims, 1.6 to 15.5 ps quiet, 1.8 to 17.7 ps switching
   * - (a2) a victim of a quiet aggressor gets no coupling delay
     - fail: up to 9.1 ps late and 31.4 ps early
     - fail: up to 15.5 ps late and 24.4 ps early
   * - (b) a victim of a switching aggressor gets some
     - pass: 5 of 5, 5.4 to 21.2 ps late
     - pass: 5 of 5, 6.4 to 13.7 ps late
   * - (c) no endpoint worse under the windows than under the bound (2 ps
       for the timers' difference)
     - fail: 16 runs compared, worse in setup at 73 tile endpoints (all
       output ports, worst ``east_out[24]`` +27.3 against over +100 ps), 71
       at the top (57 ports) and 68 flat (``scan_out[2]`` -90.3 against
       +61.6 ps), and in hold at 1,771 tile and about 6,500 top and 20,000
       flat endpoints
     - fail: 18 runs compared, setup 69 tile (67 ports), 55 top
       (``scan_out[17]`` -35.1 against +85.2 ps) and 68 flat endpoints, hold
       1,577 tile and about 7,400 top and 19,500 flat endpoints

Probe (a) holds in the model's own terms: a quiet aggressor adds nothing
until it switches (a1). A victim of a quiet aggressor still gets coupling
delay (a2 fails): late from its share of coupled wire and its other, smaller
aggressors, and early by up to 31 ps whatever the aggressor does, since the
early side counts the share, the slew and the gate and no windows. Probe (c)
fails in both designs: the windows come out worse than the bound on many
endpoints. In setup they are mostly output ports (all 73 at the base tile)
and the scan outputs at the top and flat: a slow edge is pushed further than
a doubled capacitance pushes it, and output ports pay for slow edges on
top. In hold the
model hastens early edges by more than removing the coupling does (1,771
tile endpoints, worst ``west_out[20]`` +41.3 against +82.6 ps, none of them
failing). So the factor-2 model is no subset of the bound, and the bound is no
bound against it.

Flat hold beyond the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 530 flat func hold endpoints that fail under the bound with the
credit in release 1.2 (438 at depth 8), 343 (122) fail in neither the tile's
nor the top's run under any name, from ``crosstalk/windows/flat_hold_trace.txt``
(each endpoint with the startpoint of its worst path). Every one is a
register path across a tile's boundary, which the tile's and the top's runs
time as port paths against the SDCs' budgets:

.. list-table::
   :header-rows: 1

   * - design
     - from
     - to
     - endpoints
     - worst (ps)
     - tiles
   * - release 1.2
     - tile ``in_link``, ``closed``, ``alu_q`` registers
     - spine ``g_hop[*].hop_west``, ``hop_east``, lane ``capture``
     - 194
     - -22.9
     - ``u_tile_6`` 92, ``u_tile_7`` 44, ``u_tile_2`` 40, ``u_tile_3`` 16,
       ``u_tile_5`` 2
   * - release 1.2
     - spine ``g_hop[*].hop_near``, ``hop_west``, ``hop_east``
     - tile ``g_pe[*].u_pe.in_link``
     - 149
     - -12.2
     - ``u_tile_2`` 71, ``u_tile_3`` 36, ``u_tile_6`` 28, ``u_tile_7`` 14
   * - depth 8
     - tile ``link_select``, ``in_link``, ``closed`` registers
     - spine ``hop_east``, ``hop_west``, ``hop_near``
     - 95
     - -18.8
     - ``u_tile_6`` 35, ``u_tile_7`` 26, ``u_tile_2`` 12, ``u_tile_3`` 11,
       ``u_tile_5`` 8, ``u_tile_4`` 3
   * - depth 8
     - spine ``cfg_iso_q``, load channel ``load_data``
     - tile ``closed``, ``load_data_q``
     - 25
     - -14.3
     - ``u_tile_3`` 15, ``u_tile_7`` 5, ``u_tile_2`` 5
   * - depth 8
     - ``scan_in[9]``
     - ``u_tile_4/load_data_q[9]/SI``
     - 2
     - -6.3
     - ``u_tile_4``

They are the hop links between a tile and the spine in both directions (and,
at depth 8, the spine's configuration and load registers into the tile). Their
two registers sit on different branches of the clock tree, one of them
through the tile's clock mux, so the reconvergence credit stops at the last
common buffer and the bound's difference of the branches stays; we read this
from the start and end points and did not check it path by path. The earlier count of about 200 extra endpoints came from the
totals; traced by endpoint, 187 of the 330 level failures also fail flat and
343 new ones are added. Under the timing windows flat hold fails on 58 (76)
endpoints (58 and 75 uncredited), none of them inside a tile.

What was not run
~~~~~~~~~~~~~~~~

- The bound's flat shift and capture setup sessions of release 1.2 (SS),
  cut for time; the earlier record gives
  +509.2 ps for both, and the timing windows keep +916 ps there. The depth-8 flat
  shift and capture sessions, left out before, ran for the bound and the
  windows in both corners: hold -21.2 ps (434 and 437 endpoints) under the
  bound, -22.3 ps under the windows.
- Nothing here ran as one ``make crosstalk``: the steps ran as their own make
  targets (``crosstalk-extract``, ``-scale``, ``-merge``, each
  ``crosstalk-timing-RUN`` and ``crosstalk-windows-RUN``,
  ``crosstalk-windows-table``, ``crosstalk-windows-probes``) two sessions at a
  time, on the final layouts of ``build`` and ``build/ctx8``. The bound's
  sessions ran with the session script of this commit and gave the figures of
  the earlier record. ``make crosstalk-bad`` was not run whole; its two new
  cases were run alone and stopped with "coupling windows: XTALK_TILE_DB:
  cannot read" and "has no coupling capacitance between nets".
- The flat windows hold only what each level's session saw: a tile's inputs
  switch in the windows of the tile's SDC, and the cost of slow edges at the
  top's output ports, which is not an arc delay, is missing flat (up to 7.5
  ps optimistic on the tile's own ports).
- The probes ran on the tile in func at SS only. The cause of the early
  pushes (up to 31 ps on one stage) was not traced further than the help.
- The difference of the depth-8 top's nominal func setup between the two
  timers (+33.1 ps uncredited in the bound, +33.4 uncredited and +68.3 ps with
  the credit here) is the port credit on ``m_axis_tready[3]``; the other
  nominal differences are given under Method.

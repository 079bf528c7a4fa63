Crosstalk bound on release 1.2
==============================

Finkel-CGRA closes timing at 983.04 MHz (1017 ps) with every coupling
capacitance counted once and grounded, and nothing in the flow or in sign-off
analyses crosstalk. Release 1.2 also turned off the layout tool's crosstalk
cures at the top's global route. We bounded what coupling can take from the
released layouts, at the tile, at the top with the tile as a macro, and flat
with the eight tiles inside the top.

Every figure below comes from the steps of ``make crosstalk``
(``crosstalk-extract``, ``crosstalk-scale``, the sessions
``crosstalk-timing-LEVEL.MODE.CORNER``, ``crosstalk-noise-margin`` and
``crosstalk-share``), run on copies of the final views of release 1.2,
commit ``bbc3544``, in the build folder. The input files were:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``tile/final/finkel_tile.def``
     - ``6203116605ec134fea304a8fe07bb0db93c2b3b209e0b4155a5065e434f551a9``
   * - ``top/final/finkel_top.def``
     - ``7a9f3aaca609ddcf3b9b4027d642d8a3f19c6adfcbf716999472de2534d07227``
   * - ``tile/final/finkel_tile.odb`` (extracted)
     - ``5a55910d4c5d68b631bff2dd438ffe97563280595ecb9a3afed25f326784a8e1``
   * - ``top/final/finkel_top.odb`` (extracted)
     - ``75848683308388f81f577b797d282d8e7f3e88dbe73031c7f34606256d795316``

The same targets run on another build with ``make crosstalk
BUILD_ROOT=build/ctx8``, or with the ``XTALK_*`` input variables set one by
one. Outputs go to ``$(BUILD_ROOT)/crosstalk``.

Method
------

Extraction
~~~~~~~~~~

Each final database is extracted again with the platform's rules
(``rcx_patterns.rules``, model 0, the same as the flow's final step), with
every coupling kept as a capacitor between its two nets over all layers, and
no coupling threshold (Tools, section Coupled extraction). The nets'
total capacitance is exactly that of the flow's SPEF. Only the split between
ground and coupling changes:

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - total (fF)
     - coupled (fF)
     - share
     - median net share
   * - tile
     - 17,168
     - 14,793.3
     - 11,541.9
     - 78.0%
     - 83.9%
   * - top
     - 29,887
     - 46,223.5
     - 32,870.0
     - 71.1%
     - 77.5%

The flow's SPEF grounds most of this (it lists 2,670 fF of coupling at the
tile, to wires on the same layer only).

Timing
~~~~~~

Each session reads the cell views of one corner (the flat sessions' copies of
the sequential libraries, so that gated registers stay timed), the level's
netlist, the mode's SDC and the coupled SPEF. Setup is timed at SS and hold at
FF, with the SDCs' 5% derates and 30 ps and 10 ps uncertainty. The session
first times the SPEF as it is (nominal, each coupling grounded once), then
reads it again twice: ``read_spef -max`` from a copy with each coupling
doubled and ``read_spef -min`` from a copy with each coupling removed. The
SDC is read once, on the nominal parasitics, so the port reference registers
stay the same for the bound.

This gives the clock paths as follows:

.. list-table::
   :header-rows: 1

   * - check
     - doubled coupling (late)
     - no coupling (early)
   * - setup at SS
     - launch clock and data
     - capture clock
   * - hold at FF
     - capture clock
     - launch clock and data

Reconvergence pessimism removal (``same_pin``) credits back the difference on
the common part of the two clock paths. The timer is OpenROAD's, for the
reason that ``check-timing`` uses it. It takes read_spef's coupling factor
only at 0 and reads 0.5, 1.5 and 2 as 1, so the doubled copy carries the
factor in its values (Tools, section Coupled extraction). The tile's worst nominal setup
path shows that each side gets its own parasitics. Under the bound the launch
side sees more load and the capture side less, and the credit grows from
37.7 to 83.2 ps (``build/crosstalk/timing/tile_func_setup_same_path.rpt``
against ``tile_func_setup_nominal.rpt``):

::

   nominal   Cap  Slew  Delay   Time
             5.2  30.3   12.9   12.9 ^ clk (in)                          launch
            11.2  22.1   34.6   47.4 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
             4.6  28.2   10.3 1027.3 ^ clk (in)                          capture
             9.3  19.7   29.6 1056.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
                         37.7 1240.2   clock reconvergence pessimism
                               42.3   slack (MET)
   bound
             6.9  36.5   16.7   16.7 ^ clk (in)                          launch
            15.0  27.2   39.0   55.7 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
             2.9  21.4    6.7 1023.7 ^ clk (in)                          capture
             5.5  14.1   25.2 1048.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
                         83.2 1260.8   clock reconvergence pessimism
                              -32.5   slack (VIOLATED)

The early and late loads differ by about 0.6 fF even in the nominal run. The
difference is the same with all coupling removed (3.5 against 2.9 fF at
``clk``), so it comes from the cells' pin capacitances and not from the SPEF.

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

Worst slack and TNS in ps, nominal against the bound, from
``build/crosstalk/timing/results.txt``:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS, nominal
     - setup at SS, bound
     - hold at FF, nominal
     - hold at FF, bound
   * - tile
     - func
     - +42.3
     - -60.1 (TNS -3,255.1, 236 endpoints)
     - +11.9
     - -15.4 (TNS -606.5, 122 endpoints)
   * - tile
     - shift
     - +4,733.2
     - +4,675.5
     - +11.9
     - -15.4 (TNS -606.4)
   * - tile
     - capture
     - +4,733.2
     - +4,675.5
     - +11.9
     - -15.4 (TNS -606.5)
   * - top
     - func
     - +41.2
     - -155.3 (TNS -220,404, over 500 endpoints)
     - +18.6
     - -83.4 (TNS -106,903, over 500 endpoints)
   * - top
     - shift
     - +559.8
     - +509.2
     - +18.6
     - -28.6 (TNS -3,265.2, 442 endpoints)
   * - top
     - capture
     - +559.8
     - +509.2
     - +18.6
     - -28.6 (TNS -3,271.9, 443 endpoints)
   * - flat
     - func
     - +41.2
     - -60.1 (TNS -3,255.0, 236 endpoints, all in ``u_tile_7``)
     - +11.9
     - -8.5 (TNS -60.9)

The nominal figures agree with the flow's own final reports of release 1.2
(tile +42.1 ps setup at SS and +11.2 ps hold at FF, top +37.3 and +15.4 ps).
The sign-off record's +57.2 ps for the tile's setup comes from the sign-off
command's own extraction and port budgets, so the cost is read against our
nominal run, which differs from the bound in the coupling factors alone.

The cost of coupling is 102 ps of setup and 27 ps of hold in the tile, and
197 ps of setup and 102 ps of hold at the top in func. The shift and capture
modes time the scan phases at 10 ns, where setup keeps more than 500 ps.

The worst paths under the bound, from the ``*_bound.rpt`` reports:

::

   tile func setup   g_pe[3].u_pe.instr[26] -> g_pe[3].u_pe.alu_q[12]          -60.1 ps
   tile func hold    west_in[16] -> g_pe[2].u_pe.in_link[0][0]                   -15.4 ps
                       107.1 ^ g_pe[2].u_pe.g_ctx[10].word[9]$_DFF_P_/CLK   (port reference, early)
                       150.0 ^ g_pe[2].u_pe.in_link[0][0]$_SDFF_PP0_/CLK   (capture, late)
                         0.0   clock reconvergence pessimism
   top func setup    m_axis_tready[2] -> u_spine.g_lane[2].u_lane.u_out_fifo.entry[6][25]   -155.3 ps
                       540.1 ^ u_spine.g_lane[0].u_lane.u_out_fifo.filled[0]/CLK   (port reference, late)
                      1317.5 ^ u_spine.g_lane[2].u_lane.u_out_fifo.entry[6][25]/CLK   (capture, early)
                         0.0   clock reconvergence pessimism
   top func hold     s_axis_tdata[45] -> u_spine.g_lane[1].u_lane.u_in_fifo.entry[7][13]   -83.4 ps
                       190.1 ^ gen_bank[7].u_load_channel.load_data[18]/CLK   (port reference, early)
                       324.4 ^ u_spine.g_lane[1].u_lane.u_in_fifo.entry[7][13]/CLK   (capture, late)
                         0.0   clock reconvergence pessimism

Across the tile's worst nominal setup path (+42.3 ps nominal, -32.5 ps under
the bound), the 74.8 ps of cost split as follows. The data path grew from
918.1 to 985.9 ps (+67.8 ps, 7.4%). The launch clock arrived 26.0 ps later and
the capture clock 24.9 ps earlier, of which the credit took back 45.5 ps
(5.4 ps left). The setup time grew by 1.3 ps.

Control nets against a glitch screen
------------------------------------

A victim that its driver holds can see at most Cc / Ctotal x VDD from
aggressors switching at once (charge sharing). The screen compares that with
the receivers' noise margin. We took the margin from the DC transfer of the
kit's inverter (3 fins each side, the input stage of ``INVx1`` and of the
buffers) in each threshold voltage, as the input where the gain reaches -1
(``make crosstalk-noise-margin``, BSIM-CMG models of the kit in ngspice):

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

The screen is 230 mV at SS, a coupling share of 36.5%. The bound ignores the
driver's holding current, which for the clock buffers (``BUFx12f``) removes
most of the charge within a few picoseconds. It also ignores the aggressors'
slews, the spread of the aggressors in time, and the width of the pulse, to
which a margin from the DC transfer does not apply. It does not ignore
anything that makes the noise larger, except noise from the supply, and the
coupling across the tile outline named above. A net over the screen is not
shown to glitch. It is a net whose noise needs a real analysis.

Coupling share of the control nets, from ``build/crosstalk/control_nets.txt``
(every net of each kind, with the modes in which it is a clock net):

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - nets
     - median share
     - largest share
     - over 36.5%
     - most coupled large net
   * - tile
     - clock
     - 332
     - 73.6%
     - 100%
     - 327
     - ``clknet_leaf_17__03279_``, 5.46 of 8.21 fF (66.5%, 419 mV)
   * - tile
     - reset (``rst_n``, ``tile_rst_n`` and their trees)
     - 19
     - 77.6%
     - 90.5%
     - 18
     - ``net589``, 9.91 of 12.47 fF (79.4%, 500 mV)
   * - tile
     - ``scan_en`` and its tree
     - 171
     - 86.5%
     - 100%
     - 171
     - ``scan_en``, 6.11 of 10.19 fF (59.9%, 378 mV)
   * - top
     - clock
     - 315
     - 57.3%
     - 100%
     - 302
     - ``clknet_2_0__f_clk_core``, 14.29 of 21.89 fF (65.3%, 411 mV)
   * - top
     - reset (both ports, both synchronizers and their trees)
     - 170
     - 78.6%
     - 100%
     - 163
     - ``net68271``, 9.45 of 13.95 fF (67.8%, 427 mV)
   * - top
     - ``scan_en`` and its tree
     - 203
     - 81.2%
     - 100%
     - 192
     - ``scan_enable_tree62925``, 6.48 of 11.70 fF (55.4%, 349 mV)
   * - top
     - ``scan_mode`` and its tree
     - 23
     - 82.8%
     - 100%
     - 21
     - ``net68958``, 4.71 of 9.71 fF (48.6%, 306 mV)

Nearly every control net is over the screen, the largest ones at 48 to 80%.
The shares of 100% belong to nets of a few tenths of a femtofarad, whose
every neighbour is a signal wire. The charge-sharing bound therefore clears
nothing on these layouts. It cannot tell a net that glitches from one whose
driver holds it, and these nets need a noise analysis with the drivers'
holding resistance and the aggressors' slews and timing windows. The clock
nets matter most, because a glitch there is an edge. The synchronous resets
and ``scan_en`` are sampled at clock edges only, so on them a pulse counts as
a delay, which the timing bound already covers. ``scan_mode`` selects the
clock muxes, so a pulse on its tree would reach the clocks.

What fails and why
------------------

Under the bound, setup fails in func and hold in every mode, at the tile and
at the top. The shift and capture setup checks pass with more than 500 ps.

In the tile, the failing setup paths run through the PEs' adders and
multiplexers (``instr`` and ``link_select`` to ``alu_q``, ``rf`` and
``link_select``). The cost sits in the data path, on nets whose coupling is
spread over many neighbours. The most coupled nets of the failing paths are
the fan-out nets of the instruction and select registers, for example
``net999`` (13.60 of 16.76 fF, 81.1%, largest aggressor ``net291`` with
0.94 fF), ``net275`` (11.72 of 14.18 fF) and ``net337`` (9.79 of 12.07 fF).
No single aggressor holds more than about a tenth of any of them
(``build/crosstalk/path_nets.txt``).

The tile's failing hold paths start at its input ports and at the scan links
(``west_in`` to ``in_link``, ``SI`` pins). The input delays count from a
reference register's clock, which is early under the bound, while the capture
register's clock is late, and the report gives no reconvergence credit
between them (0.0 ps). Their data nets are short (3 to 4 fF at 70 to 94%).

At the top, the worst setup and hold paths are port paths too: the stream
inputs into the lane FIFOs (``s_axis_tdata`` for hold, ``m_axis_tready`` for
setup), again with no credit between the reference register and the capture
register, so the coupling of the whole clock trunk from ``clk_core`` through
the clock mux counts on both sides. The skew that the bound gives those two
clock paths is 134 ps for hold (190.1 against 324.4 ps).

The flat figures must not be read as a bound of all eight tiles. Every
failing setup endpoint of the flat session is in ``u_tile_7``, the last tile
whose SPEF the session reads, and the TNS equals the tile's own to 0.1 ps,
where eight identical tiles behind a credited clock trunk would give eight
times as much. The session reads the tile's SPEF once for each tile
instance with ``-path``, for ``-max`` and ``-min`` alike, and the evidence
is that only the last read kept its parasitics. Reading each instance through
a link of its own name changed nothing. The flow's flat timing check reads
the nominal SPEF the same way, so its annotation of the eight tiles should be
checked (``report_parasitic_annotation``) before its figures are taken for all
tiles.

Proposed fixes
--------------

The coupling is a property of the whole routing here rather than of a few
pairs of nets, so a cure on single nets will not close the bound. We propose
these steps, none of which is made in the flow yet.

- Shield or space the clock trunks. Give the top's ``clk_core`` and scan
  clock trees from the root buffer down to the last level above the leaves a
  non-default rule of double spacing on M4 to M7 (the clock layers already),
  or shields to VSS. The trunk nets hold 10 to 14 fF at 48 to 65% coupling
  (``clknet_2_0__f_clk_core`` 14.29 of 21.89 fF). This bounds the clock skew
  that the port paths pay without credit (134 ps on the worst hold path), and
  it lowers the noise on the nets where a glitch is an edge. The tile's tree
  gains less, 5.4 ps on its worst path, because the credit takes back most of
  it.
- Give the port paths their credit. The 0.0 ps credit between a port's
  reference register and the capture register makes the top's and the tile's
  worst port paths count the shared trunk twice. Timing them flat, where the
  port is a wire between two registers, is the right measure.
- Split or space the long fan-out nets in the tile's failing setup paths.
  ``net999``, ``net275`` and ``net337`` (12 to 17 fF at 81 to 83%) carry the
  instruction and select bits to the PE's datapath. A buffer that halves each
  net's length, or a double-spacing rule on these nets, takes away about half
  of their coupling. The rest of the 67.8 ps data cost is spread over
  2 fF nets that only a lower routing density would change.
- Before spending area, analyse the noise and delay with timing windows. A
  bound that doubles 71 to 78% of all capacitance on every net at once is far
  from any real switching pattern. A timer with crosstalk analysis, or a
  rule that grounds couplings below a threshold (the extraction's default
  kept 3,308 of the tile's 11,542 fF as couplings), would give a figure to
  close against.

What was not run
----------------

- A flat bound over all eight tiles (see above). Its shift and capture
  sessions were stopped when the func sessions showed the problem.
- A noise analysis with the drivers' holding resistance. The charge-sharing
  screen is all that was run on the control nets.
- Any fix of the flow. The proposals above are untried.
- The derivative at context depth 8, whose build root is not yet built.

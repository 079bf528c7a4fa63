Finkel-CGRA design review
=========================

Each row is a fault in the plan, shown by a failing case and fixed before
design work. Rows 1 to 7 changed the plan. Rows 8 to 13 came from a second
review of the fixed plan and are settled in the Finkel-CGRA interface
specification. Runs named in the last column are the testbench's runs (see
the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``clk_axi`` was gated from a toggle started at core reset release, so
       after about half of all resets it rose on the SoC's odd core edges.
       AXI inputs valid 1,000 ps after the master's edge then had -13 ps of
       setup, and a core reset either stopped ``clk_axi`` or passed every
       core edge.
     - high
     - The SoC drives ``clk_axi_en``, timed against ``clk_core``. It is
       registered once with no reset and enables the gate, so ``clk_axi``
       keeps the SoC's phase and runs through a core reset.
     - ``core_reset``, ``axi_reset``, AXI ports timed against ``clk_axi``
       in every sign-off run
   * - 2
     - The kit's SRAM model ORs each write into the old word. March C- fails
       its first read-zero pass in every bank, and an image loaded over an
       older one stops on a parity error.
     - high
     - Own model of the macro with plain writes and the kit's ports and
       read timing, used by the testbench, sign-off and netlist simulations.
     - ``load`` (different image over the same words), ``bist``, BIST
       simulation of the final top netlist
   * - 3
     - One pop slot and one push slot per lane give 1/II words per cycle. At
       II = 8 four lanes move 0.5 words per cycle against 4, and at II = 1
       an accumulate-in-place MAC can never be cleared, so the 32-MAC filter
       cannot run.
     - medium
     - Pop and push masks of ``CONTEXT_DEPTH`` bits per lane, and ``MADD``,
       which adds an operand to the product.
     - ``workload`` (``FIGURE macs_per_cycle`` 32 at II = 1), ``ii``
       (several pops per pass)
   * - 4
     - The scan phase counter had no reset. A four-state netlist simulation
       starts it at X and no phase toggles, and the tester cannot know which
       phase strobes which ``scan_out`` bit.
     - medium
     - The counter is cleared while ``scan_mode`` is low, and phase 0 rises
       on the first ``scan_clk`` edge after ``scan_mode`` rises.
     - ``scan_shift``, scan flush simulation of each final netlist
   * - 5
     - Every mode holds ``scan_en`` by case analysis, so a slow ``scan_en``
       network would give the later phases one shift too few with sign-off
       passing.
     - medium
     - ``scan_mode`` and ``scan_en`` are static and change only with the
       clocks stopped, followed by a 20 ns settle time.
     - ``scan_en`` arrival report
   * - 6
     - Same-rail bumps 71 to 100 um apart each feed about 5,000 um2. Fed at a
       point, the top's drop is 2.7 to 4.3% (est.) against a 1.8% share,
       while the tile needs about 0.2% of its 0.6%.
     - medium
     - Tile 0.4% and top 2.0% at 1x power. Each bump is modeled as its pad
       footprint on the M9 straps, and the M8 and M9 mesh is sized for it.
     - sign-off IR check of both levels and workloads, IR sum script
   * - 7
     - At 45% of the period, the far PE's output register, mux, isolation
       gate, 60 um of wire and port buffer leave almost no margin in RVT.
     - medium
     - Tile link outputs valid at 60% and inputs arriving at 50%, so the
       spine keeps at least 40% on either side of its hop register.
     - tile port paths at placement, flat timing script
   * - 8
     - A core reset during an accepted AXI4-Lite access hangs the bus. After
       an AXI reset alone, a late core answer could be taken for the next
       access.
     - high
     - The access ends with ``SLVERR``. After an AXI reset the old answer is
       discarded. A write whose address and data handshakes both took place
       takes effect, and one withdrawn before them has none (row 56).
     - ``core_reset``, ``axi_reset``
   * - 9
     - A synchronous reset cannot reach tile registers behind closed clock
       gates, so a stopped tile keeps old accumulators.
     - medium
     - The tile opens its clock gates while ``rst_n`` is low, and the core
       reset lasts at least 16 core cycles. The context store is not reset,
       and a region needs a load before it runs.
     - ``core_reset``
   * - 10
     - The relocated routing offsets had no defined meaning.
     - medium
     - They are ``pos_row`` (2 bits) and ``pos_col`` (3 bits) of the ``LDC``
       word, in PE units from the region's north-west PE. The relocator adds
       twice the origin's tile row and column, modulo 4 and 8. Neighbor
       selects are not relocated. The PE writes the position to ``alu_q``
       and always to ``rf[rd]``, since bit 24 of an ``LDC`` word is data.
     - ``regions`` (origin not 0)
   * - 11
     - The 40-bit MAC result had no defined mapping to the 16-bit links.
     - medium
     - Q15: ``mac_q = sat16((acc + 2^14) >> 15)``, and ``MADD`` adds its
       addend at weight 2^15.
     - ``workload`` (large samples)
   * - 12
     - A BIST start during a load could corrupt a tile's context, and AXI
       accesses could hold a load past its limit.
     - medium
     - A BIST start is refused while a load or an AXI access to that bank
       is in progress, or while its BIST runs. Loads go before AXI, which waits. The core register
       decoder serves one AXI access at a time, and BIST is started by an
       AXI write, so a start can never meet an AXI access to its bank.
     - ``bist``
   * - 13
     - Filter coefficients live in PE state that a restart might clear.
     - medium
     - A restart keeps register files and context stores, and clears
       accumulators, link, pipeline and output registers. A setup image sets
       the coefficients with ``LDI``, then the region is stopped, the filter
       image loaded and the region restarted.
     - ``workload``, ``restart``

The first review also checked these items and found them sound: the 312 tile
pins on one edge, the image load at 36 of 40 cycles at a context depth of
8 (52 of 56 at the delivered depth of 12), the relocation add
after the 218 ps SRAM read, the spine hops, the stream budgets with FIFOs at
the ports, the cell count, and chains that never leave their phase.

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Writing ``enable``, ``run`` and ``restart`` together to a stopped
       region let the spine decide one more step on the old slot before the
       restart. A pop at that slot lost an input word, and the lane's output
       shifted by one word.
     - high
     - The step decision waits while a restart is pending.
     - ``regions``, ``load``
   * - 15
     - Immediate assertions in the stream lane fired at time zero in
       gate-level simulation, which starts from random register states
       before reset.
     - low
     - The assertions were removed. The bench's comparison with the model
       checks what they checked.
     - sign-off gate simulation

Review of the first full pass
-----------------------------

A reading of the landed design found the faults below. Rows 16 to 19
changed the design's sign-off set-up or a check. The cell counts and the
registers timed in each mode were settled by records alone
(``runs/cell_growth.rst``, ``runs/registers_by_mode.rst``), and neither
changed the design.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The functional IR workload averaged the whole bench run, in which the
       filter runs for about 1 us of 13.5 us. With its clocks gated
       outside that window, a tile counted 1.585 mW against 5.806 mW at the
       peak, so both levels' IR drops were optimistic.
     - medium
     - The bench prints the steady-state window, and the workload reads
       activity over it alone.
     - ``power`` and ``ir`` of both levels in the release run,
       ``runs/power_breakdown.rst``
   * - 17
     - The four-state check ran on the final top netlist only when the file
       existed, and otherwise passed on the RTL alone.
     - medium
     - The netlist run is a fixed part of the check and fails on a missing
       netlist.
     - ``make checks-bad`` with a missing netlist
   * - 18
     - The top's sign-off pass came from a second run in the same build,
       after pending rows had been removed.
     - medium
     - ``make signoff`` runs both levels with the release bars, then the
       own checks, the IR maps, the power and cell reports and the
       hand-off views, in one run from a clean checkout.
     - ``runs/release_1_0.rst``
   * - 19
     - The ``scan_shift`` run stopped ``clk_core`` low and waited 5 ns,
       while the test procedure stops it high and waits 20 ns. It never ran
       the documented entry, in which the stop level keeps the tile clock
       muxes from making an edge.
     - low
     - The run follows the procedure.
     - ``scan_shift``

Review of release 1.0
---------------------

A reading of release 1.0 found it signed off and repeatable, and found what
a production block still lacked. Rows 20 to 24 led to release 1.1 and row 25
to release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Neither level had spare cells, so a logic bug found after tapeout
       could not be mended in metal alone.
     - high
     - Spare clusters over the tile's core and along the spine, each with
       its own tie cells and scan flops, and a scripted metal-only ECO
       stage, proven once on each level with the base layers frozen.
     - ``runs/eco_proof.rst``, ``runs/release_1_1.rst``
   * - 21
     - The tile's 46% of whitespace and the spine's rows held plain fillers
       only, with no decoupling.
     - medium
     - Decap fill before detailed routing, fillers only where no decap
       fits, counted apart and kept out of utilization.
     - ``runs/release_1_1.rst``
   * - 22
     - Three mutants survived in the tile's own run: the accumulator clear
       at reset, the register file clear at reset and ``LDC`` in PE 3.
     - medium
     - The ``core_reset`` run fills every register file entry and
       accumulator of tile 0, one entry by ``LDC``, and reads them out on
       lane 0 before and after a core reset.
     - ``core_reset``, tile mutants in the release run
   * - 23
     - The BIST check with a stuck bit saw only that the bank failed, not
       which address it reported.
     - low
     - The check plants the fault at one word and compares the failing
       bank and first failing address, and a bad input that names another
       address fails.
     - ``make check-bist``, ``make checks-bad``
   * - 24
     - Only ``scan_en`` was timed against the test procedure's settle time,
       not ``scan_mode``.
     - low
     - The settling check times ``scan_mode`` to every pin it reaches,
       through the clock muxes to the register clock pins.
     - ``make check-scan-en``
   * - 25
     - About 12,000 hold buffers sit on direct scan links at both levels,
       because the flow keeps 20 ps of hold margin over clock-to-QN.
     - low
     - Measured on the tree, the cause differs by level. In the tile every
       short link crosses between leaves of the tree and is short through
       skew. At the top more than half are short at no skew, since the x1
       scan flop's clock-to-QN less its SI hold time and the uncertainty
       is 19.5 ps against the 20 ps margin. The chains are stitched again
       after the tree, leaf by leaf from late to early clock arrival, and
       the launching flop of a direct link still short of the margin
       becomes an SDFHx2 where its setup slack allows.
     - ``runs/scan_link_hold.rst``, ``runs/release_1_2.rst``

Review of release 1.1
---------------------

A reading of release 1.1 found it signed off, and found two faults in the
way it was built and released. The diagnosis of the top's repair cells found
four more, in the flow. Release 1.2 settles them all.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The ECO stage copied the frozen layout once and never again, so an
       ECO after a rebuild of the level could start from a stale database.
     - medium
     - The copy follows checksums of the released database and DEF.
     - ``runs/release_1_2.rst``
   * - 27
     - The release run of 1.1 had no lock files beside its clone, so its
       lock check had nothing to compare.
     - low
     - The release clone gets the lock files beside it, as CI has them.
     - ``runs/release_1_2.rst``
   * - 28
     - The placer's own repairs ran while the top's cells were still spread
       out, and 4,577 of their cells stayed on nets that met setup by more
       than 200 ps once the cells were placed.
     - medium
     - The placer keeps none of its repairs, and setup is repaired on the
       placed cells ahead of the clock tree.
     - ``runs/top_repair_buffers.rst``, ``runs/release_1_2.rst``
   * - 29
     - The top's repairs could not size scan flops, so a flop that repair
       wanted faster got a buffer a micron away, 2,509 cells in all.
     - low
     - The top's repairs may size scan flops in RVT and LVT.
     - ``runs/top_repair_buffers.rst``
   * - 30
     - ``scan_en`` was built by repair as a chain of buffers 27 deep along
       the spine, 690 cells.
     - low
     - A two-level tree of buffers by place, kept from later repairs.
     - ``make check-scan-en``, ``runs/top_repair_buffers.rst``
   * - 31
     - Design repair at global route added about 1,500 buffers and 1,000
       resizes against crosstalk on nets into and over the tiles and
       SRAMs, which no limit asks for, and they cost setup slack.
     - low
     - It runs only where the global routes break a slew, capacitance or
       fanout limit. Crosstalk is analysed nowhere in the flow or
       sign-off, which the README lists.
     - ``runs/top_repair_buffers.rst``

Review of the derivative at context depth 8
-------------------------------------------

Building the derivative from the base's sources found two faults in the
way a second design is built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The top's sign-off configuration named its design file under its
       variables, where the sign-off command does not read it, so every run
       took ``design.json`` by default. A derivative configuration naming
       its own design file that way ran its bench at depth 12, with no
       error, until the context depth goal failed.
     - medium
     - Each top configuration names its design file at its top level.
     - ``bench_context_depth`` of 8 in the derivative's bench, which CI
       runs, and its goal in the locked limits
   * - 33
     - The top's GDS carried the time of writing, so a rebuild from the
       same DEF could not be matched to a release by checksum.
     - low
     - The GDS is written without timestamps, as the tile's already was. A
       rebuild of the base matched release 1.2 by checksum in every other
       file, and its top GDS matched in content.
     - ``runs/ctx8_first_pass.rst``

Review of the crosstalk bound
-----------------------------

Release 1.2 analysed crosstalk nowhere. A bound on the released layouts,
with every coupling doubled on late arrivals and removed on early ones,
found these faults.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The tile's slowest setup paths, through the PEs' adders and
       multiplexers, lose about 103 ps under the bound and fail by 60 ps
       (base) and 64 ps (derivative). Their nets are 80% coupling, mostly to
       crossing wires on the layers above and below.
     - medium
     - None in the flow yet. Double spacing on the critical nets did not
       help. A tile setup margin of 60 ps closes the tile's bound at the same
       cell area, but moved the tiles' chain heads and took the flat hold of
       the scan inputs into the tiles to +8.6 ps, so it waits for a delay on
       those inputs.
     - ``make crosstalk``, ``runs/crosstalk_fixes.rst``
   * - 35
     - The top's spine paths and its SRAM inputs fail under the bound, in
       setup and hold, on register paths as well as port paths.
     - medium
     - None. Setup and hold margins of 80 and 50 ps did not close it and took
       eleven times the hold buffers. It needs a timing-window analysis, or
       repeaters on the spine's long nets and a delay on the SRAM inputs.
     - ``make crosstalk``, ``runs/crosstalk_fixes.rst``
   * - 36
     - Under the bound the timer gave port paths no credit for the common
       part of their reference register's and capture register's clock
       paths, and the flat session kept the parasitics of the last tile only.
     - medium
     - The bound adds that credit to port paths and reports both figures,
       and times the flat design from one joined SPEF per side, which it
       checks in every tile. The nominal flat check annotates all eight
       tiles, which a probe confirmed.
     - ``make crosstalk``, ``make crosstalk-bad``

Review of the derivative and the crosstalk bound (release 1.3)
--------------------------------------------------------------

A reading of the derivative's first pass and of the crosstalk bound found
the following.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - The bound counts every aggressor as switching against its victim at
       the same instant, and the flow repaired timing with every coupling
       grounded, although the layout tool has a coupling model with timing
       windows. Under that model release 1.2's tile failed func setup by
       16.0 ps and the top by 30.3 ps, and the top's hold by 16.4 ps.
     - high
     - Every repair stage from the clock tree on runs under the model at the
       factor named for sign-off, with the other factors neutral, and times
       the three sign-off modes at both corners in place of the flow SDC.
       The analysis with timing windows is the crosstalk criterion, and the
       bound stays in the record as a figure (row 44).
     - ``make crosstalk`` (``crosstalk-windows``), ``runs/crosstalk_fixes.rst``,
       ``runs/release_1_3.rst``
   * - 38
     - The glitch screen of the clock, reset, ``scan_en`` and ``scan_mode``
       nets was a charge-sharing ratio that ignored the holding driver, so
       it cleared none of them and their noise was not analysed.
     - medium
     - The screen takes the peak of a lumped RC victim with its holding and
       wire resistance under ramp aggressors, against the first-stage DC
       margin of each receiving pin, at SS and FF, with aggressors that
       cannot switch left out. Every buffer and inverter on the reset,
       ``scan_en`` and ``scan_mode`` nets is sized to x8 in the flow.
     - ``make crosstalk-noise``, ``make crosstalk-bad``,
       ``runs/crosstalk_bound.rst``
   * - 39
     - The 60 ps tile setup margin that closed the tile's bound was reverted
       for a flat hold miss on the scan inputs into the tiles, whose cause
       (the top's last hold repair on estimated wires) was not fixed.
     - low
     - The margin stays at 10 ps. With repairs under the coupling model the
       tile meets setup and hold under timing windows in every mode at that
       margin, so the larger margin is not needed and its side effect does
       not arise.
     - ``make crosstalk``, ``runs/crosstalk_fixes.rst``
   * - 40
     - Under the bound, flat func hold failed on some 200 endpoints beyond
       those of the tile and the top, taken from the counts alone, and the
       derivative's flat shift and capture sessions had not run.
     - low
     - The flat endpoints that neither level fails are traced path by path:
       all are register paths across a tile boundary, between the tiles'
       link registers and the spine's hop registers. The derivative's flat
       shift and capture sessions run in ``make crosstalk``.
     - ``make crosstalk`` (``flat_hold_trace.txt``),
       ``runs/crosstalk_bound.rst``
   * - 41
     - The derivative had no hand-off views, ECO proof or release run, and
       its views would have defined ``finkel_tile``, ``finkel_top`` and the
       writers' cells under the base's names in one SoC library.
     - medium
     - Its views carry its own level names, with the writers' via cells
       prefixed by their level. A merge check reads both designs' GDS,
       netlists, abstracts and models into one library and fails on any
       shared name but the kit's and the SRAM's. The ECO proof runs on both
       derivative levels with its own sign-off configurations, and the
       release run covers both designs.
     - ``make ctx8-handoff ctx8-handoff-check``, ``make handoff-merge-check``,
       ``make handoff-merge-check-bad``, ``runs/ctx8_handoff.rst``,
       ``runs/release_1_3.rst``

Review of release 1.3
---------------------

A reading of release 1.3 found the following.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 35 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - The hand-off SDC files of ``shift`` and ``capture`` gave the virtual
       clocks of scan phases 1 to 3 no latency, because those phases clock
       no register of the top. An integrator timing the block in test mode
       read ``scan_in`` hold into the tiles at -316.6 ps (base) and
       -328.3 ps (depth 8) at SS, which the block does not have. The
       readback compared ``func`` only.
     - high
     - In test modes the phase-0 ports refer to the reference register
       that the mode's own SDC picks, and phases 1 to 3 keep their own
       generated clocks. The readback covers ``shift`` and ``capture`` at
       SS and FF, within 10 ps of the block's own timing, and fails on the
       old files.
     - ``make handoff-check``, ``make handoff-check-bad``,
       ``runs/handoff_readback.rst``
   * - 43
     - Under the coupling model the top kept its 20 ps hold margin, which
       paid for early coupling twice, and its repairs gave the port paths
       no credit for their shared clock path. The base top went from 922
       to 4,699 hold buffers and 32,806 placed cells, past the bar of
       31,570.
     - medium
     - Hold is repaired in a pass under the model to 3 ps, with the port
       credit that the timing-window sessions give, and a nominal pass to
       12 ps that keeps the setup margin. The hold passes may use the
       kit's hold buffers. The derivative's top meets both targets; the
       base's top meets the cell target and stays over the hold-buffer
       target, which is pending with its cause.
     - ``make hold-chains``, ``runs/top_hold_buffers.rst``, release 1.4
   * - 44
     - Two probes of the coupling model expected what its description does
       not claim: no late push from a quiet aggressor, and no endpoint
       worse than under the x2/x0 bound. The records called that bound
       the outer figure, though on the early side the model is harsher.
     - low
     - Both probes stay in the record as run, with the reason. New probes
       test each claim that the description makes (a quiet aggressor adds
       nothing until it switches, a switching one adds some, silencing
       adds nothing, the push falls as a window moves away, the early push
       reads no window), and each fails once reversed. The bound is kept
       as a figure only.
     - ``make crosstalk-windows-probes``, ``make crosstalk-bad``,
       ``runs/crosstalk_bound.rst``
   * - 45
     - Neither level's extraction sees the top's wires over or beside the
       tiles' wires, and the amount was not known.
     - low
     - Measured on both designs. The tile's abstract blocks M1 to M7 over
       its outline, so no top signal crosses a tile beyond the last
       0.02 um of each pin landing. Top and tile wires facing each other
       across the outline within the rules' coupling reach: none in the
       base, 13.6 um and 0.33 fF at depth 8 (release 1.4's run). No blockage or two-level
       extraction is added.
     - ``make crosstalk-over-tiles``, ``runs/crosstalk_bound.rst``
   * - 46
     - In ``func`` the top held ``scan_out`` to 40% of the period, and the
       base's flat func setup with timing windows failed by 14.9 ps on
       ``scan_out[4]``, while the interface specification defined
       ``scan_out`` only in test modes.
     - low
     - The specification says that the SoC must not sample ``scan_out``
       while ``scan_mode`` is low, and the SDC makes its setup from the
       functional clocks false, with that reason. The func output delays
       stay, so the ports keep a hold check. Shift and capture are
       unchanged.
     - ``signoff run --only timing``, ``make crosstalk``,
       ``runs/scan_out_func.rst``
   * - 47
     - Three top control nets ended over their noise margin: two reset
       runs on BUFx8 set by their wires, and a ``scan_mode`` driver that a
       repair after the sizing had sized down to BUFx2.
     - medium
     - Control runs longer than 35 um with up to eight loads are split by
       x8 repeaters where the setup slack behind them is at least 60 ps,
       and every driver on the control trees is sized to x8 before and
       after the last setup pass of the route stage.
     - ``make crosstalk-noise``, ``runs/crosstalk_fixes.rst``
   * - 48
     - Func setup with timing windows failed at both tops and flat in
       release 1.4 (-36.4 and -47.3 ps) on reset paths to stream lane 3,
       because both setup passes of the route stage under the coupling
       model were taken back whole: without the ports' credit they read
       hold misses that the windows do not, and their hold repairs cost
       the setup they had won.
     - high
     - The setup passes run with the ports' credit, and the hold passes
       run again after the last one. In release 1.5 every slack with
       windows is positive at every level, mode and corner and flat in
       both designs: top func setup +28.9 and +47.6 ps, worst overall
       flat shift hold +4.4 ps in the base.
     - ``make crosstalk-trace-top.func.slow``, ``make crosstalk``,
       ``runs/reset_tree_windows.rst``, ``runs/release_1_5.rst``
   * - 49
     - The crosstalk step passed whatever the slack with timing windows,
       so release 1.4 went out with a 47 ps setup miss under a passing
       step.
     - high
     - ``make crosstalk`` ends with a verdict that fails on any negative
       slack with windows or any control net over its margin unless
       ``signoff/pending`` lists it under its own key. On release 1.4's
       base layouts without the rows it failed on
       ``crosstalk_windows_top`` and ``crosstalk_windows_flat``.
     - ``make crosstalk-verdict``, ``make crosstalk-verdict-bad``
   * - 50
     - The base top kept 2,035 hold buffers against 1,530. The route
       stage's pass under the model added 212 of the 263 over trial 5.
     - medium
     - A skewed spine tree cut the clock-tree stage to 1,063 but route
       padded it back to 2,042, so it was taken out. The padding itself
       was then removed (row 52), which leaves the base at 1,540, 10 over
       the target, and the row stays pending.
     - ``runs/top_hold_buffers.rst``
   * - 51
     - The power rows of ``runs/signoff.csv`` were release 1.3's, from a
       record run without the tile run in its build.
     - low
     - The tops' record runs were made on release 1.5's layouts with each
       tile's own run in the same build, and the release run's record
       check passed against them (95.76 and 95.47 mW).
     - ``make signoff-record``, ``runs/release_1_5.rst``
   * - 52
     - The tops' hold repair under the coupling model padded endpoints
       that already met hold: at depth 8 the route stage's pass found no
       miss and put in 277 buffers, which took the derivative to 1,629
       hold buffers, over its target of 1,530.
     - medium
     - The pass aims at -0.1 ps, just under the windows' bar, where the
       padding stops, and the nominal pass keeps its 12 ps margin. The tops
       went to 1,540 and 1,216 hold buffers, with hold under the windows
       at +4.4 ps or more and sign-off hold at +12.3 ps or more.
     - ``runs/top_hold_buffers.rst``, ``runs/release_1_5.rst``
   * - 53
     - A region was stepped on its enable of the cycle before, so a write of
       ``REGION_CTRL`` = 2 to a region stopped by ``run`` took one more step,
       and a pause by ``enable`` ran a decided step after the tile had left
       the region, which pushed 0 in place of the lane word.
     - high
     - A step is decided only while the enable is set now and was set a
       cycle before, so every decided step runs on the membership, isolation
       and hop state that it was decided on.
     - ``stalls``
   * - 54
     - A lane counted only its discarded pushes against the drop field, so
       raising the field while the owner ran, or while it was stopped and
       the lane changed hands, discarded pushes again long after the
       restart.
     - medium
     - The lane counts every push since its owner's restart or the core
       reset, up to 255, and discards while that count is below the field.
     - ``restart``
   * - 55
     - The spine's slot copy advanced against the II of each step and
       wrapped at II only, while the tile's pointer wraps at the II of the
       step and at D-1 when the word is fetched. After an II change while
       stopped, the lanes popped and pushed on the wrong words until the
       next restart.
     - high
     - The spine keeps a copy of the fetch pointer that wraps as the tile's
       does, and each step takes the value of the fetch before it.
     - ``ii``
   * - 56
     - The AXI4-Lite slave committed an access in its accept state without
       checking that the valids were still high at the handshake edge. A
       master that dropped them in an AXI reset still had its write, load
       or BIST start carried out.
     - high
     - An access takes effect only if its handshake took place. A withdrawn
       access returns the slave to idle with no request and no response.
     - ``axi_reset``
   * - 57
     - Any write on the address channel blocked reads, so during a core
       reset a write that had to wait held off reads of ``ID`` and
       ``AXI_STATUS`` until the reset ended.
     - medium
     - A read gives way only to a write that is taken in the same cycle.
     - ``core_reset``
   * - 58
     - A capture runs the SRAMs with the scanned-in address, data and
       enables, so it can write any bank, and a word with correct parity
       would then load and run without an error. The exit from test mode
       asked only for both resets and a load of every tile.
     - high
     - Leaving test mode also writes every SRAM image again over
       AXI4-Lite before the tiles are loaded (interface specification,
       Modes; integration notes, Entering and leaving test).
     - the exit procedure, which no run makes after a capture
   * - 59
     - The core clock reaches only the nine clock muxes, spread along the
       spine, and its tree ran a wire of 158 um on M6 from one buffer to
       two leaf buffers. Most of that wire's capacitance couples to the
       signal wires that cross it, and its far end sat behind 1.36 kohm of
       wire, so the glitch reached 307 mV against the receivers' 305 mV
       noise margin at FF in the base.
     - medium
     - Every net of the core clock's own tree longer than 60 um gets a
       repeater halfway to its farthest load, and the register trees
       behind the muxes are left as built (``runs/clock_tree_noise.rst``).
     - ``make crosstalk`` (noise screen and verdict) in the release run

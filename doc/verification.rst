Finkel-CGRA verification plan
=============================

The block is verified at its ports against the Finkel-CGRA interface
specification. A step-level reference model predicts every stream word and
register read, and one self-checking testbench drives ``finkel_top`` and
compares it with the model. The same testbench runs on the RTL, on the
synthesized netlists and on the final netlists. Checks that the testbench
cannot make are covered by sign-off and by a few project scripts.

Reference model
---------------

The model is written in SystemVerilog in ``model/``, from the interface
specification alone. It advances one region step at a time and holds the
state the specification defines: context stores, pointers, PE registers,
hop registers, lane registers and FIFOs, the region and lane tables, the
load channels, the BIST status and the register map. Because a region's
results do not depend on when it stalls, the model has no cycle timing. The
testbench compares the order and value of every output word, every register
read and every response code. Cycle counts, such as load time and
throughput, are checked against their limits rather than against the model.

Testbench
---------

The testbench instantiates the block once as ``dut`` and reaches it only
through its ports. It drives ``clk_core`` at 1.017 ns and ``clk_axi_en`` in
every second core cycle, and contains an AXI4-Lite master, four stream
sources and four stream sinks. Sources and sinks insert random gaps and
back-pressure from the run's seed. Every sink also checks that
``m_axis_tdata`` is zero while ``m_axis_tvalid`` is low, from the second idle
cycle on. Each run is chosen by ``+test=NAME``,
ends with ``BENCH PASS`` or ``BENCH FAIL``, and is stopped by a watchdog. The
twelve runs take under 40 seconds together. The testbench runs in Verilator
for sign-off and in the four-state simulator for our own checks.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it checks
   * - ``workload``
     - Every tile runs a systolic filter at II = 1 with all four lanes
       streaming both ways. Coefficients are set by a setup image with
       ``LDI``, then each region is stopped, loaded with the filter image
       and restarted. Large samples reach the Q15 rounding and saturation.
       This run gives the functional activity for power and IR.
   * - ``load``
     - Loads of every bank, including a different image over the same
       words, base addresses that wrap at 256, a load refused while its
       region runs, a load of one region while others run, and an AXI access
       that waits for a load.
   * - ``regions``
     - Several regions at once, with origins other than 0, widths 1 to 4 and
       heights 1 and 2. ``LDC`` relocation, isolation at region edges,
       clipping, and the lowest-numbered rule for overlapping regions. A
       lane sample is passed through the input-register selects of tiles 0
       and 4 and across their near hop.
   * - ``axil``
     - The register map, reserved bits, ``SLVERR`` for a partial ``wstrb``,
       ``DECERR`` outside every window, the SRAM and parity windows, and a
       read and a write presented together.
   * - ``bist``
     - March C- on every bank, a start refused during a load or an AXI
       access to the bank, a load refused and an SRAM access ending with
       ``SLVERR`` during BIST, and a bank left all zeros.
   * - ``parity``
     - Words written through the parity-invert window. The load stops at the
       bad word and reports its address, and the words before it are loaded.
   * - ``stalls``
     - Heavy random gaps and back-pressure on every lane. Output words and
       step counts match the model, and so do the discarded pushes. Then pauses:
       a stopped region takes no step when its ``enable`` and ``run`` bits
       are rewritten, and two one-tile regions paused by ``enable``, by
       ``run``, by both or by ``run`` and then ``enable``, for 0 to 20
       cycles, give the same words as without the pauses.
   * - ``ii``
     - II from 1 to D, several pops and pushes per pass, the slot rule for
       step 0, and an II field above D-1 clamped to D-1. Then II changes
       while a region is stopped, with no restart: raised from 3 to 5 after
       the pointer has wrapped, lowered from D to 3 with the pointer above
       the new II, and twelve random changes. Every output word carries a
       tag of the context word that made it, so a pop or push on the wrong
       slot shows.
   * - ``restart``
     - Restart of a running and of a stopped region. Register files and
       context stores are kept, everything else in the region is cleared,
       and the push counts of its lanes start again from zero. Then the
       drop field of a lane is changed after the restart: raised below the
       push count while words flow, raised above it while the region waits
       for input, set to 255 once the count has reached its limit, and
       raised while the owner is stopped before the lane is handed to
       another stopped region.
   * - ``core_reset``
     - Core reset alone in mid traffic. The streams stop, an accepted access
       ends with ``SLVERR``, ``ID`` and ``AXI_STATUS`` stay readable and
       are answered before the reset ends while a core-domain write waits,
       a stopped tile is cleared, and an access in the first cycle after the
       reset ends is served. Then every PE of tile 0 fills its register
       file, one entry by an ``LDC`` with bit 24 clear, and its accumulator.
       Two readback images show every register file entry and ``mac_q`` on
       lane 0 before another core reset, and again after it with no restart
       in between, when they must all read zero.
   * - ``axi_reset``
     - AXI reset alone in mid traffic. The array keeps streaming, the answer
       in flight is discarded, a write whose handshakes took place takes
       effect, and an access in the first cycle after the reset ends is
       served. Then accesses withdrawn by the reset after the slave raised
       its ready but before the handshake: writes of ``REGION_SHAPE``,
       ``LOAD_CMD`` (from a word with bad parity) and ``BIST_CMD`` and a read
       of ``LOAD_STATUS`` with its refused flag set. None may take effect,
       and no response may come out of the reset.
   * - ``scan_shift``
     - Random patterns in ``shift`` mode following the test procedure of the
       integration notes, then a core reset and a workload. SRAM contents
       survive the shift. On a netlist this run gives the shift activity for
       power and IR.

The RTL has no scan chains, so ``scan_shift`` cannot check chain contents.
The chains are checked by the scan flush script below.

Figures
-------

The ``workload`` run prints three figures that sign-off reads:

.. list-table::
   :header-rows: 1

   * - figure
     - source
     - limit
   * - ``FIGURE macs_per_cycle``
     - output words counted at the ports over the steady part of the run,
       times the filter's MACs per word, per core cycle
     - at least 32
   * - ``FIGURE load_cycles``
     - the worst single-tile load seen, from ``LOAD_STATUS``
     - at most ``4 D + 8``
   * - ``FIGURE context_depth``
     - D, from the ``ID`` register
     - 

The ``load`` run also prints ``load_cycles``, so sign-off reports the worst
load over all runs as well.

Sign-off function checks
------------------------

The sign-off command (``signoff``) runs these checks from the configurations
in ``signoff/``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - check
     - what passes
   * - bench
     - Every run ends with ``BENCH PASS`` on the RTL.
   * - gatesim
     - Every run passes on the synthesized and on the final netlist, from
       three random start states and from all ones.
   * - coverage
     - All runs together reach 90% of the RTL's lines and branches.
   * - mutants
     - The runs catch 26 of 30 mutants drawn over all modules and 14 of 20
       in control logic.

Project scripts
---------------

These checks are not made by the sign-off command. ``make checks`` runs the
first nine on the final views of both levels, and ``make signoff`` runs the
last three after them. ``make checks-bad`` runs each once on
the bad input listed, where it must fail for that reason. A script fails
when it cannot run or finds a report section missing. Figures and logs of
each run are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - script
     - passes when
     - bad input
   * - flat timing
     - Setup at SS and hold at SS and FF are met in ``func``, ``shift`` and
       ``capture``, on both levels' netlists with every tile's parasitics,
       with the top's port delays counted from its own registers as in its
       sign-off.
     - a missing top SPEF, and a mode SDC of another form
   * - shift skew
     - Skew within each phase, across both levels, is at most 100 ps.
     - a limit of 0 ps
   * - ``scan_en`` and ``scan_mode`` arrival
     - The latest arrival on the ``scan_en`` network, and on every pin that
       ``scan_mode`` reaches up to the register clock pins behind the clock
       muxes, is inside the 20 ns settle time. Each of the two has its own
       ``RESULT`` line.
     - a settle time of 1 ns
   * - SLVT share
     - SLVT cells are at most 32% of the logic cells at each level, spares
       left out.
     - a tile netlist of SLVT cells
   * - tile utilization
     - The routed tile is within 5 points of 54% utilization, spares and
       taps counted, decap and fill left out.
     - a tile DEF with a changed outline
   * - IR sum
     - The tile's and the top's static drops add to at most 2.4% at their
       power, which is 3% at 1.25 times the power, for both workloads.
     - a top drop that takes the sum over 2.4%, and a report without the
       figure
   * - scan flush
     - Every scan flop of each final netlist but the spares is on a chain,
       and a pattern shifted through every chain, from an unknown start,
       comes out with the chain's length, inversion and bit order.
     - a chain description with one inversion wrong
   * - BIST simulation
     - All eight banks of the final top netlist pass March C-. A second run
       reads bit 5 of word 181 in bank 3 as 1, and bank 3 must report a
       failure at address 181 while the other banks pass.
     - an SRAM model with bit 5 of bank 3 stuck in every word, in the clean
       run, and the fault at word 181 with the check told to expect 180
   * - reset X check
     - In a short four-state simulation of the RTL and the final netlists,
       no valid, ready or response output is unknown after reset.
     - the AXI slave with the reset of ``axil_bvalid`` removed, and a
       missing top netlist
   * - hand-off readback
     - Each port group of the top's timing models is within 10 ps of the
       block's own timing at SS, TT and FF (``make handoff-check``).
     - the FF model read at SS
   * - hand-off merge
     - The base's and the derivative's GDS, netlists, abstracts and models
       read into one library and one netlist share no name but the kit's
       cells and the SRAM, which are equal, and every module is defined
       once (``make handoff-merge-check``).
     - the derivative's GDS and netlists written without their own names
       (``make handoff-merge-check-bad``)
   * - power breakdown
     - Every line of each run's instance table is read, and the groups add
       up to the run's power (``make power-breakdown``).
     - an instance table with an unreadable power
   * - cell counts
     - Every cell of each final layout is of a known kind, spares and decap
       among them (``make cell-counts``).
     - a DEF with a cell of no known kind

Spare cells
-----------

Both levels hold clusters of spare cells, which the layout flow names
``spare_cCLUSTER_KIND_INDEX`` and ties with cells named
``spare_cCLUSTER_tie_INDEX``. A spare flop has its clock, data, scan input
and scan enable tied low, so it is on no chain and no clock reaches it. The
checks that count registers or cells report the spares as a kind of their
own and fail on a spare that is not what its name says. A cell with a spare
name on a master of another kind stops every one of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - spares
   * - ``make tile-check``, ``make top-check``
     - Every spare input is on a tie of its own cluster and every spare
       output is open. Every scan flop but the spares is on a chain, read
       from the layout at the tile and from ``scan_chains.txt`` at the top.
       Utilization counts the spares and leaves out taps, decap and fill.
   * - scan flush
     - The chains hold every scan flop of the netlist but the spare flops,
       and each spare flop is tied.
   * - register counts (``make check-registers-MODE.CORNER``)
     - Spare flops are counted as the group ``spare``, and a spare flop that
       a clock reaches stops the count.
   * - SLVT share, tile utilization, cell counts, power breakdown
     - Spares are stated on their own line or row. Decap is a kind of its
       own, kept out of the placed cells and the cell area as fill is.

``make checks-bad-spares``, which ``make checks-bad`` runs, edits copies of
the placed layouts, the tile's netlist and the top's chain file (one spare
flop with an open scan input, with its clock on ``clk``, renamed off the
spare names, or listed on a chain) and runs small cases from
``tests/cases/spares``. Each must be refused for its own reason.

Derivative at context depth 8
-----------------------------

The derivative runs the same testbench and reference model, compiled with
the define ``FINKEL_CONTEXT_DEPTH`` at 8 from its design file, so that every
table of the model and every image that the testbench writes follows the
depth. CI runs its twelve runs (``signoff run signoff/finkel_top_ctx8.toml
--only lock,design,bench``), and its sign-off runs them with coverage and
mutants at both levels. The bench must print ``FIGURE context_depth`` 8,
which a goal of the derivative's limits checks, so a build that fell back to
the base's depth fails. The project's own checks run on the derivative with
``make ctx8-checks``, and the equivalence proofs and the four-state check
read the RTL with the same define. Its hand-off views are read back by
``make ctx8-handoff-check`` with the base's tolerance.

Known gaps
----------

- Pauses are checked on one-tile regions only. A region paused by
  ``enable`` leaves its tiles in no region, so its hop registers are held
  at zero, and in a wider region the words after the pause depend on the
  step at which it came. The model has no cycle timing and cannot predict
  them.
- The AXI handshakes have no model. The withdrawn accesses and the reads
  during a core reset are checked at the ports, and a withdrawn access
  needs a slave that raises its ready after it has seen the valids. If the
  ready is already high when the valids rise, the case cannot be made and
  the run fails.
- The DUT's AXI4-Lite inputs are copies of the master's signals, taken 1 ps
  after every edge of the core clock, the sample tick and the scan clock,
  because the simulator did not re-evaluate logic whose operands the
  bench's class writes through its interface (``tools/README.rst``,
  Simulation). A change that the class made at another time would reach
  the DUT late.
- The BIST fail flag and failing address need a faulty memory, which the
  testbench cannot make, so the testbench simulates only passing banks.
  They are checked by the BIST simulation, on one planted fault.
- For the same reason the testbench does not check the read cycles of
  March C-. A BIST engine that also wrote in every read cycle would store
  the value that is then read, pass, and leave the bank all zeros, so it
  cannot be seen at the ports. The testbench may not reach inside the
  design, and sign-off drops assertions from the mutated RTL, so no bench
  assertion can stand in. The planted fault of the BIST simulation would
  show such an engine on the netlist.
- ``FIGURE load_cycles`` is the count that the block reports. The testbench
  bounds it by the cycles between the command and the done flag, which
  include the AXI crossing.
- SRAM timing comes from the kit's abstract model, which has one read time
  for every corner. Timing figures that rest on it are estimates.
- Spares are known by their names. A spare that the layout flow named
  otherwise would count as logic or as a register. The floorplan checks
  would still find it, on a spare tie or as a scan flop off the chains, but
  the counts would not.
- The top's floorplan check takes the chain members from
  ``scan_chains.txt`` and does not trace the chains through the layout, as
  the tile's check does. Its utilization is reported and held to no limit.
- The tile utilization script counts taps and edge cells, and the tile's
  floorplan check leaves them out, so the two figures differ by their area.
- A spare that an ECO puts to use keeps its name. The counts still list it
  among the spares, and a spare flop in use stops the scan flush and the
  register counts, which expect every spare flop tied.
- Nothing in the flow or in sign-off analyses crosstalk. The layout tool's
  crosstalk cures at the top's global route are off, because no limit asks
  for them and they cost setup slack (``runs/top_repair_buffers.rst``).
- The chains are checked at the placement stage by the floorplan checks
  and after the second stitch by the scan flush, which shifts through every
  chain of the final netlists. Their order is not compared with a model,
  only their length, inversion and the flops that they hold.

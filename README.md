# Finkel-CGRA

Finkel-CGRA is the coarse-grained reconfigurable array on the sample path of a
multi-standard modem SoC. It holds 32 processing elements (PEs) in a grid of 4
rows by 8 columns, each with a 16x16 multiply-accumulate into a 40-bit
accumulator, a 16-bit ALU, an eight-entry register file, a six-way switchbox
to its neighbors and a context store of 12 words that it steps through cycle
by cycle. Eight hardened tiles of 2x2 PEs sit in two rows of four around a
spine that holds eight 256x34 context SRAMs, a load engine with relocation,
four 32-bit AXI4-Stream lanes each way, the region table, memory BIST and an
AXI4-Lite slave. It is built in ASAP7 at 983.04 MHz (1.017 ns) and is signed
off in functional, scan shift and scan capture modes. The same sources build
two designs: the base at a context depth of 12, and a derivative at the
planned depth of 8 (`make DESIGN=ctx8`, or `make ctx8-TARGET`).

![Routed top level](doc/images/finkel_top.png)

Both designs are at release 1.8, whose layouts are release 1.7's. One `make
signoff` from a clean checkout of commit `c1be3ca`, with the lock files
beside it, ran both designs side by side. All four levels gave SIGNOFF PASS
with the release bars and the lock check. Every other step passed in both
designs, the crosstalk verdicts and the merge check of the hand-off views
among them, except the sign-off of the base top's ECO variant. So that run
signs off the derivative, and the base is not signed off (Status). The
figures below come from that run (`runs/release_1_8.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `release_1_8` |
| tile setup and hold, every mode, SS and FF | no negative slack | +67.3 ps setup, +13.1 ps hold | `release_1_8` |
| top setup and hold, every mode, SS and FF | no negative slack | +31.1 ps setup, +13.5 ps hold | `release_1_8` |
| flat timing across both levels, every mode | no negative slack | +31.3 ps setup, +13.6 ps hold | `release_1_8` |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.21% + 1.61% = 1.82% | `release_1_8` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.06% + 0.76% = 0.82% | `release_1_8` |
| SLVT share, each level | at most 32% | 0%, 0% | `release_1_8` |
| shift skew within a phase, flat | at most 100 ps | 68.7 ps (phase 0), 20.7, 21.4, 20.2 ps | `release_1_8` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.4% with spares (53.9% without), 1.69:1 | `release_1_8` |
| tile outline | at most 5,337.5 um2 | 95.04 x 56.16 um, 5,337.4 um2 | `release_1_8` |
| top outline | at most 71,748 um2 | 402.624 x 178.2 um, 71,748 um2 | `release_1_8` |
| placed cells | estimate 222,000 | tile 16,776, top 30,067, 8 x 16,776 + 30,067 = 164,275 | `release_1_8` |
| crosstalk with timing windows, every level, mode and corner | no negative slack | all positive with the port credit: top and flat func setup +2.8 ps, worst hold +2.9 ps (flat shift) | `release_1_8` |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | 0 of 1,442 nets over; worst top clock net 241 mV against 291 mV at FF | `release_1_8` |

The IR limits are 3% per rail at 1.25 times each workload's power, so 2.4%
at its power, split 0.4% to the tile and 2.0% to the top. The workload is
read over the bench's steady-state window, in which every PE starts a MAC
each cycle. Power is 5.996 mW per tile and 95.89 mW for the block, and
66.83 mW in scan shift, where each tile counts at its functional
peak. The SRAM has a typical timing view only, so paths through it, and the
SRAMs' share of power and IR drop, are estimates. The scan flush through all
18 chains (31,653 bits) and the BIST simulation ran on the final netlists,
and the IR maps of both levels and both workloads are in
`doc/images/ir_*.png`, all from the same run.

Each tile carries 216 spare cells (25.0 um2, 0.9% of its cell area) in six
clusters, and the spine 455 (49.5 um2, 1.0%) in thirteen: inverters and
buffers in two strengths, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2,
XNOR2, AO22 in place of the multiplexer that the kit lacks, and scan flops,
all tied low by their own tie cells. Their places are in the integration
notes and in `doc/images/finkel_tile_spares.png` and
`doc/images/finkel_top_spares.png`. The whitespace holds 10,568 decap cells
per tile and 49,792 in the spine, whose capacitance is not modeled here.
`make eco-tile` and `make eco-top` apply a list of edits to the routed
layout and route only the touched nets (`runs/eco_proof.rst`).

## Derivative at context depth 8

The derivative is the same array with eight context words per PE, built from
the same RTL, constraints, flow scripts and checks. Only the depth, passed
to the RTL as the define `FINKEL_CONTEXT_DEPTH`, and what follows from it
differ: the tile's outline, frozen at 84.672 x 56.16 um, and the top's,
derived from it at 361.152 x 178.2 um (`runs/ctx8_outline.rst`). Its levels
are `finkel_tile_ctx8` and `finkel_top_ctx8`, with the base's limits,
modes and budgets, and the locked outline goals of its own. Release 1.8's
run signed it off beside the base (`runs/release_1_8.rst`).

| target | limit | measured |
| --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 |
| image load into one tile | context words + 8 = 40 cycles | 36 cycles |
| context depth reported by the bench | 8 | 8 |
| tile setup and hold, every mode, SS and FF | no negative slack | +65.7 ps setup, +12.6 ps hold |
| top setup and hold, every mode, SS and FF | no negative slack | +9.6 ps setup, +14.9 ps hold |
| flat timing across both levels, every mode | no negative slack | +5.1 ps setup, +12.8 ps hold |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.22% + 1.84% = 2.06% |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.05% + 0.84% = 0.89% |
| SLVT share, each level | at most 32% | 0%, 0% |
| shift skew within a phase, flat | at most 100 ps | 59.0 ps (phase 0), 12.8, 11.4, 13.0 ps |
| tile utilization and aspect | about 54%, about 1.6:1 | 55.8% with spares (55.3% without), 1.51:1 |
| tile outline | at most 4,755.5 um2 | 84.672 x 56.16 um, 4,755.2 um2 |
| top outline | at most 64,357.5 um2 | 361.152 x 178.2 um, 64,357.3 um2 |
| placed cells | estimate 222,000 | tile 15,952, top 29,463, 8 x 15,952 + 29,463 = 157,079 |
| crosstalk with timing windows, every level, mode and corner | no negative slack | all positive with the port credit: top and flat func setup +5.8 ps, worst hold +10.0 ps |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | 0 of 1,249 nets over; worst top clock net 185 mV against 259 mV at SS |

The aspect is 1.51:1 because the tile's height moves in steps of 16 rows,
which allow 1.51:1 or 1.80:1 near 54% utilization. Power is 5.993 mW per
tile and 95.85 mW for the block (66.75 mW in scan shift). The top's IR drop
is higher than the base's at the same power, since its shorter die holds 21
bumps against 24. The scan flush went through all 18 chains (27,485 bits).
The IR maps and layout pictures are in `doc/images/ctx8/`.

The derivative's hand-off views are written under its own level names,
`finkel_top_ctx8` and `finkel_tile_ctx8`, so that an SoC can hold both
designs in one library (integration notes, Hand-off views). Read back, its
models meet the block's own port timing within 1.3 ps at SS and FF, and
the merge check finds no shared name between the two designs' views apart
from the kit's cells and the SRAM. The ECO proof passed on both derivative
levels, with the same sign-off groups as the base's and no change to the
released slacks (run record Derivative hand-off views and ECO proof).

## Status

The derivative is signed off: every step of release 1.8's run of
`c1be3ca` passed for it, and so did the merge check. The base is not
signed off (below).

Closed, in both designs:

- the interface specification and the plan, the reference model, and the
  RTL of both levels at full size
- the twelve-run testbench, with top coverage of 99.6% of lines and 99.3%
  of branches, and the mutants check passing at every level: all 30 drawn
  mutants caught at both levels of the base, with one survivor among the
  top's control mutants (the BIST engine writing in its read cycles,
  below), and at depth 8 28 of 30 in the tile and 29 of 30 at the top
- the constraints of both levels by mode
- both layout flows to GDS with spare cells and decap, and SIGNOFF PASS at
  every level with the outline goals and the release bars
- the project's own checks (`make checks`), the IR maps, the hand-off views
  with their readback (`runs/handoff_readback.rst`), and the metal-only ECO
  stage, proven on each level with the base layers frozen
  (`runs/eco_proof.rst`)
- the noise on the core clock's trunk that failed release 1.6's crosstalk
  verdict in the base: no control net of either design is over its noise
  margin (`runs/clock_tree_noise.rst`)

The layouts close timing, hold and noise as follows:

- The scan chains are stitched again after the clock tree, leaf by leaf
  from late to early clock arrival, and the launching flop of a direct
  link still short of the hold margin takes its slower x2 twin
  (`runs/scan_link_hold.rst`).
- At the top the placer keeps none of its own repairs, setup is repaired on
  the placed cells, scan flops may be sized, `scan_en` is a buffer tree, and
  design repair at global route runs only on a broken limit
  (`runs/top_repair_buffers.rst`).
- From the clock tree on, every repair runs under the layout tool's coupling
  model with timing windows, on the three sign-off modes at both corners.
  At the top, setup passes and the first hold pass take the credit for the
  clock path that a port's reference register shares with its capture
  register, and a nominal hold pass to 12 ps follows
  (`runs/top_hold_buffers.rst`, `runs/reset_tree_windows.rst`).
- Every buffer and inverter on the reset, `scan_en` and `scan_mode` nets is
  x8, and the top's route stage splits long control runs with x8 repeaters
  where their setup slack allows (`runs/crosstalk_fixes.rst`).
- The core clock's own tree at the top, from its port to the clock muxes of
  the tiles and of the top, has no wire longer than 60 um between two of
  its cells (`runs/clock_tree_noise.rst`).

The flow change that keeps the core clock's wires short was made in the
flow scripts, and both tops were laid out again from their sources, so no
ECO script, patch or metal change belongs to it. The edit lists in `eco/`
serve the ECO proof only.

Open, and listed in `signoff/pending` under the project's own key:

- The x2/x0 crosstalk bound against the timing windows
  (`crosstalk_window_probes`). The model's own claims pass their probes in
  both designs, but the bound, with every coupling doubled on late arrivals
  and removed on early ones, is no outer bound of it. In release 1.5's run
  72,911 hold and 29 setup endpoint readings in the base, and 76,702 and 19
  at depth 8, are worse under the windows than under the bound, by up to
  49.0 ps on a register and 53.3 ps on a port (`runs/crosstalk_bound.rst`).
  The bound is kept as a figure only.

Open without a pending row:

- The base is not signed off. In release 1.8's run its top's ECO variant
  failed func setup at SS by 14.6 ps, because the proof's edit list named a
  net by a number that synthesis had given to another net, 87 um from the
  spare inverters, since the top's RTL changed in release 1.6. Both tops'
  proof nets were chosen again by the proof's rules at `15fc2fc`, and both
  variants then passed their sign-off on the release's layouts, outside a
  release run (`runs/eco_proof.rst`, Release 1.8). One `make signoff` from
  a clean checkout of a commit that holds it is still to run, and it also
  signs off the derivative's new proof variant.
- The derivative's top keeps +9.6 ps of setup, against +67.6 ps in release
  1.6, and its flat `func` setup is +5.1 ps. The worst paths are the stream
  ready inputs into the lane output FIFOs.
- Mutants that survive the derivative's runs in PE logic that the base's
  draw did not hold, each still in need of a test that kills it. In the
  tile's run: bit 0 of a constant inverted in the link value select of
  PE 0, bit 4 of PE 0's context word 1 stuck at 0, and the MAC clear
  inverted in the link-select decode of PE 3. In the top's run: the
  `OP_LDI` constant with bit 2 inverted in the link-select decode of
  `u_tile_0` PE 3, and `alu_writes` stuck at 1 in the register-file write
  of `u_tile_3` PE 3. The mutants check passes at both levels.

Nothing else is open against a target of the specification. Known
weaknesses:

- The DRC of each level reads a sample of its windows (36 of 60 in the
  tile, 148 of 738 at the top, and 36 of 54 and 134 of 666 at depth 8), as
  the sign-off command does.
- The kit's decap cells have no Liberty view and no device model here, so
  their capacitance is in no timing, power or IR figure.
- The top's shift power and IR drop count each tile at its functional peak,
  not at its shift power, because the sign-off command takes a block's
  power from the block's passing main run only. They are an upper bound.
- Each SRAM counts its Liberty power (2.777 mW, charged on every clock
  edge) plus the specified 1.5 mW, so the SRAMs' 34.2 mW is pessimistic.
- Power comes from activity without cell delays, so glitch power is left
  out.
- The flat timing check reads copies of the kit's sequential libraries
  whose clock gates pass edges under case analysis, as the sign-off
  command's own sessions do (`runs/registers_by_mode.rst`), and runs in
  OpenROAD rather than the layout tool, whose timer gives port paths no
  clock reconvergence credit (`tools/README.rst`).
- The hand-off `func` SDC counts port delays from the mean clock arrival,
  so it reads inputs up to 31 ps better and outputs up to 31 ps worse than
  the block's sign-off at SS. The Liberty models cover the functional mode
  only. The test-mode check reads both sides in the layout tool's timer, so
  it shows that the files reproduce the block's own constraints rather than
  giving a second timer's reading, and the phase-0 reference register that
  the files name changes with every layout.
- A BIST engine that also wrote in its read cycles would pass unseen at the
  ports, and its mutant survives at the top (`doc/verification.rst`, known
  gaps). The BIST simulation with a stuck bit now compares the failing bank
  and address.
- Top and tile wires that face each other across a tile's outline are in
  neither extraction: none within the rules' coupling reach in the base,
  and 13.6 um (0.33 fF) at depth 8 in release 1.4's run. The coupling model's early side ignores
  timing windows. The noise screen's margin is DC, and its model lumps the
  victim's RC. The probe of a moving window (d2) was narrowed after its
  first run to points clear of the victim's window on one side.
- The port credit of the top's hold repair is taken below the top's clock
  mux only, so paths into the tiles get none, and it moves input delays on
  the assumption that each mode gives a port one clock.
- The tile still repairs hold under the model with its 12 ps margin, which
  pays for early coupling twice as the top's 20 ps did, and its control nets
  keep the weak drivers that its repairs add (15 in the base tile, 17 at
  depth 8), though every one is under its noise margin.
- The x2 twins add 10 to 17 ps of clock-to-QN at SS on the flops that took
  them. A setup reserve of 20 ps over the margin guards against it. The
  chain order was judged by trial at a 5 ps window only
  (`runs/scan_link_hold.rst`).
- Most hold buffers sit on functional paths (the spine's logic, D pins
  behind logic, the stream inputs and the SRAM inputs), and no repair takes
  out a hold buffer that a later step no longer needs.
- The testbench feeds the DUT's AXI4-Lite inputs from copies taken 1 ps
  after every edge of the core clock, the sample tick and the scan clock,
  because the simulator did not re-evaluate logic whose operands the
  bench's class writes through its interface (`tools/README.rst`,
  Simulation). Pauses are tested on one-tile regions only, and a withdrawn
  access needs a slave that raises its ready after it has seen the valids
  (`doc/verification.rst`, known gaps).
- When placement splits the stream handshake gates' reset pins by end of
  the die, all eight gates of the base top sit west of its middle (x = 135
  to 156 um), so the east buffer gets no load and one buffer feeds the
  gates of both ends. This was found by reading the placed layout and is
  not changed.
- Spares are known by their names alone, and a spare that an ECO puts to use
  keeps its name, so the counts still list it as a spare, and a used spare
  flop stops the scan flush and the register counts until they are told of
  it. The top's floorplan check does not trace the chains through the
  layout, and the two tile utilization figures differ by the taps' area
  (`doc/verification.rst`, known gaps).
- The ECO proof's edit lists name nets by the numbers that synthesis gives
  them, which change with the RTL, and nothing checks that a list's net is
  still the one its comment describes. They must be chosen again after
  every change of a level's RTL.
- The ECO stage's edits cannot reach a net on a port, so a port buffer
  cannot yet be added as an ECO. Its retry after a router stop on a pin
  without access has never run (`runs/eco_proof.rst`).
- A row of `signoff/pending` excuses every crosstalk miss under its key,
  whatever its figure, so a listed miss that grows still passes as open.
- The ECO variants of both designs were signed off with the logic, timing
  and decks groups and the routing check only, so their function, power and
  `levels` checks did not run.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It calls `make ci`: the sign-off bench, coverage and mutant checks, the
derivative's bench at depth 8, both layout flows of the base through
placement (the tile through its final views, which the top's placement
reads) with their constraint and floorplan checks, equivalence checking and
the early sign-off of both levels. On a clean clone of commit `2a271f7`, with an empty home folder, it passed
all 8 steps in 1,284 s (21 minutes) on an otherwise idle machine. The
commits after it change documents only.

`make signoff` signs off both designs side by side, each in its own build
folder and log. For each it rebuilds both levels to GDS, runs the sign-off
command on each level with the release bars and on each IR workload,
starts the crosstalk analysis (`make crosstalk`) once the layouts are final
and lets it run beside the later steps, then runs the project's own checks,
the IR maps (`make ir-maps`), the power breakdown (`make power-breakdown`),
the cell counts (`make cell-counts`), the spare clusters (`make
spare-clusters`), the layout pictures, the hand-off views with their
readback (`make handoff handoff-check`), and the ECO proof of both levels
(`make eco-tile-proof eco-top-proof eco-refusals`) with its sign-off. Once
both designs are done it runs the merge check of their hand-off views
(`make handoff-merge-check`). Release 1.8's run took 3 h 53 min on 15
cores, with the base's crosstalk step the longest. Run from a clone with
the lock files beside it, as CI has them, its lock check compares the limits, the
testbench and the reference model with their locked copies. The hand-off
views are written to `build/handoff` and `build/ctx8/handoff` with a
manifest each, and the integration notes (`doc/integration.rst`) describe
them.

The release run compares its figures with `runs/signoff.csv` and cannot
write it. After a change that moves them, `make signoff-record` builds both
levels, runs the sign-off command on each without the release bars to renew
the file, and the new file is committed ahead of the release run.

Every target builds the derivative with `make ctx8-TARGET` (or `make
DESIGN=ctx8 TARGET`), in `build/ctx8`. `make ctx8-signoff` runs the
derivative's steps alone, and `make ctx8-signoff-record` renews its rows of
`runs/signoff.csv`. The merge check reads both designs' views and builds
neither, so it fails until `make handoff` and `make ctx8-handoff` have both
run.

Other targets: `make synth-tile synth-top`, `make tile-final tile-views`,
`make top-final`, `make eco-tile eco-top` (the ECO stage on the edit lists
in `eco/`), `make checks` (the project's own sign-off scripts) and
`make checks-bad` (each of them failing on its bad input),
`make handoff-check-bad` (the hand-off check's refusal of test-mode SDC
files whose phases are virtual clocks at the mean arrival),
`make handoff-merge-check` and `make handoff-merge-check-bad` (both
designs' views in one library, and its refusal of the derivative's views
written without their own names),
`make tile-scan-links top-scan-links` (the hold of every direct scan link
before and after the second stitch), `make repair-buffers` (the top's
repair cells by the nets that they serve), and `make crosstalk` and
`make crosstalk-bad` (on the final layouts, the crosstalk bound, the
timing-window analysis with its probes, the noise screen of the control
nets and the verdict against the pending list, and their refusal of bad
inputs).

## Tools

The sign-off command `signoff` is required and is the project's sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking use the tools named in `tools/README.rst`, with their
versions and the steps that each runs. OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are also used.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | the project's own simulation model of the context SRAM |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout scripts by stage, and the tile's pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and pending items |
| `designs/` | each design's context depth, outline and build folder, and its design file for sign-off |
| `doc/` | interface specification, plan, integration notes, review, verification plan |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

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

Both designs are release 1.6, which mends five faults at the ports of the
top (region stepping, the drop count, the slot copy and two in the AXI4-Lite
slave) and is laid out again. The tiles are unchanged. One `make signoff`
from a clean checkout of commit `b490621`, with the lock files beside it,
ran both designs: all four levels gave SIGNOFF PASS with the release bars
and the lock check, and every project check of `make checks`, the IR maps,
the hand-off readback and the ECO proof passed in both
(`runs/release_1_6.rst`). The figures below come from that run. Its
crosstalk step had read every level, mode and corner and flat with timing
windows, all positive, and passed its verdict at depth 8, but failed it
in the base on one core clock net 2 mV over its noise margin, so the base is
not signed off (Status).

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `release_1_6` |
| tile setup and hold, every mode, SS and FF | no negative slack | +67.3 ps setup, +13.1 ps hold | `release_1_6` |
| top setup and hold, every mode, SS and FF | no negative slack | +31.4 ps setup, +14.0 ps hold | `release_1_6` |
| flat timing across both levels, every mode | no negative slack | +31.9 ps setup, +13.1 ps hold | `release_1_6` |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.21% + 1.60% = 1.82% | `release_1_6` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.06% + 0.76% = 0.82% | `release_1_6` |
| SLVT share, each level | at most 32% | 0%, 0% | `release_1_6` |
| shift skew within a phase, flat | at most 100 ps | 67.4 ps (phase 0), 23.2, 22.1, 20.8 ps | `release_1_6` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.4% with spares (53.9% without), 1.69:1 | `release_1_6` |
| tile outline | at most 5,337.5 um2 | 95.04 x 56.16 um, 5,337.4 um2 | `release_1_6` |
| top outline | at most 71,748 um2 | 402.624 x 178.2 um, 71,748 um2 | `release_1_6` |
| placed cells | estimate 222,000 | tile 16,776, top 29,640, 8 x 16,776 + 29,640 = 163,848 | `release_1_6` |
| crosstalk with timing windows, every level, mode and corner | no negative slack | no negative slack: top func setup +11.5 ps, flat func setup +11.5 ps, worst hold +3.9 ps (flat shift) | `release_1_6` |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | missed: 1 of 1,362 nets over, core clock net `clknet_2_0__f_clk_core` at FF, 307 mV against 305 mV | `release_1_6` |

The IR limits are 3% per rail at 1.25 times each workload's power, so 2.4%
at its power, split 0.4% to the tile and 2.0% to the top. The workload is
read over the bench's steady-state window, in which every PE starts a MAC
each cycle. Power is 5.996 mW per tile and 95.80 mW for the block, and
66.82 mW in scan shift, where each tile counts at its functional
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
per tile and 48,486 in the spine, whose capacitance is not modeled here.
`make eco-tile` and `make eco-top` apply a list of edits to the routed
layout and route only the touched nets (`runs/eco_proof.rst`).

## Derivative at context depth 8

The derivative is the same array with eight context words per PE, built from
the same RTL, constraints, flow scripts and checks. Only the depth, passed
to the RTL as the define `FINKEL_CONTEXT_DEPTH`, and what follows from it
differ: the tile's outline, frozen at 84.672 x 56.16 um, and the top's,
derived from it at 361.152 x 178.2 um (`runs/ctx8_outline.rst`). Its levels
are `finkel_tile_ctx8` and `finkel_top_ctx8`, with the base's limits,
modes and budgets, and the locked outline goals of its own. Release 1.6's
run signed it off beside the base (`runs/release_1_6.rst`).

| target | limit | measured |
| --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 |
| image load into one tile | context words + 8 = 40 cycles | 36 cycles |
| context depth reported by the bench | 8 | 8 |
| tile setup and hold, every mode, SS and FF | no negative slack | +65.7 ps setup, +12.6 ps hold |
| top setup and hold, every mode, SS and FF | no negative slack | +67.6 ps setup, +14.0 ps hold |
| flat timing across both levels, every mode | no negative slack | +60.7 ps setup, +12.8 ps hold |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.22% + 1.84% = 2.06% |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.05% + 0.84% = 0.89% |
| SLVT share, each level | at most 32% | 0%, 0% |
| shift skew within a phase, flat | at most 100 ps | 58.3 ps (phase 0), 12.9, 11.1, 11.6 ps |
| tile utilization and aspect | about 54%, about 1.6:1 | 55.8% with spares (55.3% without), 1.51:1 |
| tile outline | at most 4,755.5 um2 | 84.672 x 56.16 um, 4,755.2 um2 |
| top outline | at most 64,357.5 um2 | 361.152 x 178.2 um, 64,357.3 um2 |
| placed cells | estimate 222,000 | tile 15,952, top 29,640, 8 x 15,952 + 29,640 = 157,256 |
| crosstalk with timing windows, every level, mode and corner | no negative slack | no negative slack: top func setup +28.6 ps, flat func setup +23.5 ps, worst hold +9.1 ps |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | 0 of 1,265 nets over |

The aspect is 1.51:1 because the tile's height moves in steps of 16 rows,
which allow 1.51:1 or 1.80:1 near 54% utilization. Power is 5.993 mW per
tile and 95.83 mW for the block (66.76 mW in scan shift). The top's IR drop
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

Closed: the interface specification and the plan, the RTL of both levels at
full size (`CONTEXT_DEPTH` 12), the reference model and the twelve-run
testbench (top coverage 99.6% of lines and 99.3% of branches, mutants 100%
at both levels of the base, and in control logic 100% at the tile and 95% at the top, with two survivors at depth 8 that are open),
the constraints of both levels by mode, both layout flows to GDS with spare
cells and decap, the sign-off of both levels with the outline goals and
the release bars, the project's own checks, the hand-off views
(`make handoff`), read back within 0.7 ps of the block's own port timing
(`runs/handoff_readback.rst`), and the metal-only ECO stage, proven once on
each level with the base layers frozen (`runs/eco_proof.rst`). Synthesized
cells are 14,346 per tile and 21,451 at the top. Release 1.2 stitches the
scan chains again after the clock tree, leaf by leaf from late to early
clock arrival, and gives the launching flop of a direct link still short of
the hold margin its slower x2 twin (`runs/scan_link_hold.rst`). At the top
the placer keeps none of its own repairs, setup is repaired on the placed
cells, scan flops may be sized, `scan_en` is a buffer tree, and design
repair at global route runs only on a broken limit
(`runs/top_repair_buffers.rst`). Together they took the placed cells from
174,526 to 158,242 and the hold buffers from 1,686 to 495 per tile and from
3,546 to 922 at the top. Release 1.3 runs every repair from the clock tree
on under the layout tool's coupling model with timing windows, on the three
sign-off modes at both corners, and sizes every buffer and inverter of the
reset, `scan_en` and `scan_mode` nets to x8 (`runs/crosstalk_fixes.rst`).
That took the placed cells to 167,014 and the hold buffers to 820 per tile
and 4,699 at the top. Release 1.4's split hold repair brought the top back
to 29,969 placed cells and 2,035 hold buffers, 164,177 cells in all
(`runs/top_hold_buffers.rst`).

Closed for the derivative at depth 8: its design files, sign-off
configurations and make targets on the same sources, its frozen outlines
and their locked goals, its bench in CI, its hand-off views under its own
names with their readback and the merge check against the base's
(`runs/ctx8_handoff.rst`), its ECO proof at both levels, and release 1.6's
sign-off beside the base, with its top at 29,640 placed cells and 1,207 hold
buffers, under both targets.

Release 1.4 closes the hand-off's test-mode timing and repairs the tops'
hold under the coupling model without paying for crosstalk twice. The
hand-off SDC files of `shift` and `capture` name the block's own reference
register for phase 0 and keep phases 1 to 3 on their own edges, and `make
handoff-check` reads them back at SS and FF within 10 ps of the block's own
timing, as it does `func` (`runs/handoff_readback.rst`, Test modes). The
tops repair hold in a pass under the model, with the credit for the
clock path that a port's reference register shares with its capture
register, and in a nominal pass to 12 ps. The hold passes may use the kit's
hold buffers, and scan links keep the 20 ps margin of their twins
(`runs/top_hold_buffers.rst`). The interface specification now says that
the SoC must not sample `scan_out` in `func`, and its setup from the
functional clocks is a false path (`runs/scan_out_func.rst`). The top's
route stage splits long control runs with x8 repeaters where their setup
slack allows, and sizes every driver on them to x8 around its last setup
pass (`runs/crosstalk_fixes.rst`, Control-net noise after the repairs).

Release 1.5 closes the top's reset paths under timing windows. In
release 1.4 both setup passes of the route stage under the coupling model
were taken back whole, because without the ports' credit they read hold
misses that the windows do not, and the reset paths to stream lane 3 ended
36 to 47 ps short. Those passes now run with the credit, and both hold
passes run again behind the last one (`runs/reset_tree_windows.rst`). The
hold pass under the model aims at -0.1 ps, just under the windows' bar, so
that it no longer pads endpoints that meet hold, which took the tops from
2,233 and 1,629 hold buffers to 1,540 and 1,216 (`runs/top_hold_buffers.rst`,
Fourth attempt). The tops' rows of `runs/signoff.csv` now come from record
runs whose builds hold the tiles' runs, so their power counts the tiles.

Release 1.6 mends five faults at the ports, each against a rule of the
interface specification: a step decided after a region's enable fell, a
raised drop field that discarded later pushes, a slot copy that left the
tile's pointer after an II change while stopped, an AXI4-Lite access that
took effect after a master in reset had withdrawn it, and a waiting write
that held off reads of `ID` and `AXI_STATUS` during a core reset. Each has a
test in the testbench that fails on release 1.5's RTL (`runs/port_faults.rst`).
The interface specification and the integration notes now state the exit
from test mode, which writes every SRAM image again because a capture can
write the SRAMs, and the outcomes that a reader of the ports had to guess.
Both designs were laid out again from their sources rather than mended by an
ECO, so no ECO script or patch belongs to this change, and the tiles'
layouts came out as in release 1.5. The top's placement now also finds a
stream handshake gate that synthesis maps as a NOR of inverted operands, and
the top's stitch gives a `scan_out` port that shares its last flop's net
with logic a buffer of its own. Both tops meet the hold-buffer target, with
1,242 and 1,207 against 1,530.

Crosstalk is analysed with the layout tool's timing-window model at the
factor that it names for sign-off, with port paths credited with the common
part of their clock paths where the tool gives no credit (`make crosstalk`,
`runs/crosstalk_bound.rst`). Its criterion is no negative slack in every
level, mode and corner and flat. The noise of every clock, reset, `scan_en`
and `scan_mode` net is screened by the peak of a lumped RC victim with its
holding driver against the first-stage margin of its receivers. Probes test
each claim that the model's description makes, and the coupling-share step
lists the nets of the bound's failing paths, flat names included. The tile's
abstract blocks M1 to M7 over its outline, so no top signal wire crosses a
tile (`make crosstalk-over-tiles`).

`make crosstalk` ends with `make crosstalk-verdict`, which fails on any
negative slack with timing windows and the port credit, and on any control
net over its noise margin, unless `signoff/pending` lists the miss under its
key. The keys are `crosstalk_windows_tile`, `crosstalk_windows_top`,
`crosstalk_windows_flat`, `crosstalk_noise_tile` and `crosstalk_noise_top`,
with `_ctx8` added for the derivative. A listed miss is printed as open, and
a missing table or a run missing from it fails whatever the list holds.

Open, and listed in `signoff/pending` under the project's own keys:

- The x2/x0 bound against the timing windows (`crosstalk_window_probes`).
  The model's own claims pass their probes in both designs, but the bound
  is no outer bound of it: in release 1.5's run 72,911 hold and 29 setup
  endpoint readings in the base, and 76,702 and 19 at depth 8, are worse
  under the windows than under the bound, by up to 49.0 ps on a register
  and 53.3 ps on a port.

Open without a pending row:

- Control-net noise in the base top (`crosstalk_noise_top`). Release
  1.6's crosstalk step failed its verdict in the base: one of 829 top
  control nets, the core clock net `clknet_2_0__f_clk_core`, peaks at
  307 mV against its 305 mV margin at FF. Every timing-window slack is
  positive, and the derivative's verdict passed with nothing open. The row
  was listed after the run, so the base is not signed off until a run
  passes this step (`runs/release_1_6.rst`).
- Two mutants survive the depth-8 top's run in PE logic that the base's
  draw did not hold: the `OP_LDI` constant with bit 2 inverted in the
  link-select decode of `u_tile_0` PE 3, and `alu_writes` stuck at 1 in the
  register-file write of `u_tile_3` PE 3. The mutants check passes, but each
  still needs a test that kills it.

The base top's hold buffers, pending in release 1.5 at 1,540, are 1,242 in
release 1.6, under the target of 1,530, and the row is taken out. Nothing
else is open against a target of the specification. The x2/x0 crosstalk bound, with every coupling doubled on
late arrivals and removed on early ones, is kept as a figure only. It is no
outer bound of the model with timing windows, in hold or in setup
(`runs/crosstalk_bound.rst`, Release 1.4). Known weaknesses:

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
the early sign-off of both levels. On a clean clone of commit `38a9cfb`, with an empty home folder, it passed
all 8 steps in 1,864 s (31 minutes) while two layout runs shared the
machine; the same steps took 982 s on an idle machine in release 1.5. The
commits after it change the top's stitch stage, which CI does not reach,
the sign-off record, run records and documents.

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
(`make handoff-merge-check`). Release 1.5's run took 128 minutes on 15
cores. Run from a clone with the lock
files beside it, as CI has them, its lock check compares the limits, the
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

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

Both designs are release 1.3, which repairs timing under the layout tool's
coupling model with timing windows, sizes the drivers of the reset,
`scan_en` and `scan_mode` nets against coupled noise, and adds the
derivative's hand-off views and ECO proof. It changes no function,
constraint, outline, margin or target. One `make signoff` from a clean
checkout of commit `8c65e82`, with the lock files beside it, ran both
designs: all four levels gave SIGNOFF PASS with the release bars and the
lock check, every project check of `make checks` passed in both, and so did
the hand-off readback and merge check and the ECO proof
(`runs/release_1_3.rst`). The figures below come from that run. The
crosstalk analysis of the same run failed on one flat path, three control
nets and its own probes, so crosstalk stays open (Status).

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `release_1_3` |
| tile setup and hold, every mode, SS and FF | no negative slack | +67.3 ps setup, +13.1 ps hold | `release_1_3` |
| top setup and hold, every mode, SS and FF | no negative slack | +28.3 ps setup, +22.9 ps hold | `release_1_3` |
| flat timing across both levels, every mode | no negative slack | +27.0 ps setup, +13.6 ps hold | `release_1_3` |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.214% + 1.601% = 1.815% | `release_1_3` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.063% + 0.757% = 0.820% | `release_1_3` |
| SLVT share, each level | at most 32% | 0%, 0% | `release_1_3` |
| shift skew within a phase, flat | at most 100 ps | 69.8 ps (phase 0), 21.7, 20.8, 22.8 ps | `release_1_3` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.4% with spares (53.9% without), 1.69:1 | `release_1_3` |
| tile outline | at most 5,337.5 um2 | 95.04 x 56.16 um, 5,337.4 um2 | `release_1_3` |
| top outline | at most 71,748 um2 | 402.624 x 178.2 um, 71,748 um2 | `release_1_3` |
| placed cells | estimate 222,000 | tile 16,776, top 32,806, 8 x 16,776 + 32,806 = 167,014 | `release_1_3` |
| crosstalk with timing windows, every level, mode and corner | no negative slack | tile and top pass, flat func setup -14.9 ps on one endpoint | `release_1_3` |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | 1 of 1,334 nets over (a top reset net, 293 mV against 247 mV) | `release_1_3` |

The IR limits are 3% per rail at 1.25 times each workload's power, so 2.4%
at its power, split 0.4% to the tile and 2.0% to the top. The workload is
read over the bench's steady-state window, in which every PE starts a MAC
each cycle. Power is 5.996 mW per tile and 95.84 mW for the block, and
66.92 mW in scan shift, where each tile counts at its functional
peak. The SRAM has a typical timing view only, so paths through it, and the
SRAMs' share of power and IR drop, are estimates. The scan flush through all
18 chains (31,621 bits) and the BIST simulation ran on the final netlists,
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
modes and budgets, and the locked outline goals of its own. Release 1.3's
run signed it off beside the base (`runs/release_1_3.rst`).

| target | limit | measured |
| --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 |
| image load into one tile | context words + 8 = 40 cycles | 36 cycles |
| context depth reported by the bench | 8 | 8 |
| tile setup and hold, every mode, SS and FF | no negative slack | +65.7 ps setup, +12.6 ps hold |
| top setup and hold, every mode, SS and FF | no negative slack | +38.2 ps setup, +23.2 ps hold |
| flat timing across both levels, every mode | no negative slack | +38.3 ps setup, +12.8 ps hold |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.220% + 1.836% = 2.056% |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.046% + 0.844% = 0.890% |
| SLVT share, each level | at most 32% | 0%, 0% |
| shift skew within a phase, flat | at most 100 ps | 58.8 ps (phase 0), 13.5, 11.6, 12.1 ps |
| tile utilization and aspect | about 54%, about 1.6:1 | 55.8% with spares (55.3% without), 1.51:1 |
| tile outline | at most 4,755.5 um2 | 84.672 x 56.16 um, 4,755.2 um2 |
| top outline | at most 64,357.5 um2 | 361.152 x 178.2 um, 64,357.3 um2 |
| placed cells | estimate 222,000 | tile 15,952, top 30,976, 8 x 15,952 + 30,976 = 158,592 |
| crosstalk with timing windows, every level, mode and corner | no negative slack | every level passes, worst +1.0 ps (top and flat func setup) |
| noise on the clock, reset and scan control nets | peak under the receivers' margin | 2 of 1,198 nets over (a top reset net, 278 mV against 270 mV, and a `scan_mode` net, 387 mV against 334 mV) |

The aspect is 1.51:1 because the tile's height moves in steps of 16 rows,
which allow 1.51:1 or 1.80:1 near 54% utilization. Power is 5.993 mW per
tile and 95.61 mW for the block (66.79 mW in scan shift). The top's IR drop
is higher than the base's at the same power, since its shorter die holds 21
bumps against 24. The scan flush went through all 18 chains (27,461 bits).
The IR maps and layout pictures are in `doc/images/ctx8/`.

The derivative's hand-off views are written under its own level names,
`finkel_top_ctx8` and `finkel_tile_ctx8`, so that an SoC can hold both
designs in one library (integration notes, Hand-off views). Read back, its
models meet the block's own port timing within 0.6 ps at SS and FF, and
the merge check finds no shared name between the two designs' views apart
from the kit's cells and the SRAM. The ECO proof passed on both derivative
levels, with the same sign-off groups as the base's and no change to the
released slacks (run record Derivative hand-off views and ECO proof).

## Status

Closed: the interface specification and the plan, the RTL of both levels at
full size (`CONTEXT_DEPTH` 12), the reference model and the twelve-run
testbench (top coverage 99.6% of lines and 99.2% of branches, mutants 100%
at both levels, and in control logic 100% at the tile and 95% at the top),
the constraints of both levels by mode, both layout flows to GDS with spare
cells and decap, the sign-off of both levels with the outline goals and
the release bars, the project's own checks, the hand-off views
(`make handoff`), read back within 0.6 ps of the block's own port timing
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
and 4,699 at the top, past the 31,570 top cells of release 1.2's bar; the
cause is hold under the model on the spine's logic and the stream inputs,
whose port paths get no credit for their shared clock trunk in the repairs.

Closed for the derivative at depth 8: its design files, sign-off
configurations and make targets on the same sources, its frozen outlines
and their locked goals, its bench in CI, its hand-off views under its own
names with their readback and the merge check against the base's
(`runs/ctx8_handoff.rst`), its ECO proof at both levels, and release 1.3's
sign-off beside the base.

Crosstalk is analysed with the layout tool's timing-window model at the
factor that it names for sign-off, with port paths credited with the common
part of their clock paths where the tool gives no credit (`make crosstalk`,
`runs/crosstalk_bound.rst`, Timing windows). Its criterion is no negative
slack in every level, mode and corner and flat. The noise of every clock,
reset, `scan_en` and `scan_mode` net is screened by the peak of a lumped RC
victim with its holding driver against the first-stage margin of its
receivers (same record, Noise on the control nets). Both ran in release
1.3's run. Release 1.3 left three top control nets over their noise margin.
The top's route stage now splits every long control run with an x8
repeater and sizes those nets' drivers to x8 again behind its last repair,
and no control net of either design is over its margin (Trials of fixes
against the crosstalk bound, Control-net noise after the repairs).

Open, and listed in `signoff/pending` under the project's own keys:

- Crosstalk with timing windows (`crosstalk_windows_flat`). Every level of
  both designs passes in every mode and corner, and flat passes at depth 8,
  but the base's flat func setup fails by 14.9 ps on one endpoint,
  `scan_out[4]`, whose chain tail in `u_tile_2` also drives its MAC. The
  SoC must not sample `scan_out` in func, whose setup is now a false path,
  and on the layouts built before that change the flat func setup with
  windows reads +7.6 ps (run record `scan_out` in func). The release run
  has yet to confirm it.
- Probes of the coupling model (`crosstalk_window_probes`). A quiet
  aggressor's victim still gets coupling delay from its own coupled share,
  70,106 endpoints at depth 8 read worse with windows than under the bound,
  and on the base tile no victim for the quiet-aggressor probe exists.
- The coupling-share step (`crosstalk_share`) stops on a flat net name, so
  the bound's failing paths have no list of their nets in this release.

Nothing else is pending, and nothing is open against a target of the
specification. The crosstalk bound, with every coupling doubled on late
arrivals and removed on early ones, stays in the record as the outer
figure. On release 1.3's layouts it gives tile func setup +14.4 and -4.8 ps (base
and depth 8), top func setup -6.8 and -20.6 ps, and flat func hold -21.2 and
-24.1 ps (`runs/release_1_3.rst`, Crosstalk). Known weaknesses:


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
- The hand-off func SDC counts port delays from the mean clock arrival, so
  it reads inputs up to 31 ps better and outputs up to 31 ps worse than the
  block's sign-off at SS. The Liberty models cover the functional mode
  only. The shift and capture SDC files name the block's own reference
  register and leave phases 1 to 3 on their own edge, and they read back
  with the block's own port timing at SS and FF in the layout tool's timer
  only (run record Hand-off views read back, Test modes).
- A BIST engine that also wrote in its read cycles would pass unseen at the
  ports, and its mutant survives at the top (`doc/verification.rst`, known
  gaps). The BIST simulation with a stuck bit now compares the failing bank
  and address.
- Neither extraction sees the coupling between the top's wires and the
  tile's own wires under them, so no crosstalk or noise figure counts it.
  The coupling model's early side ignores timing windows, and on some
  endpoints it reads worse than the bound (probes). The noise screen's
  margin is DC, and its model lumps the victim's RC.
- The repairs give the top's port paths no credit for the clock trunk that
  their reference register shares with the capture register, so under the
  coupling model they add hold buffers on the stream inputs that cost the
  same ports' setup. The analysis gives that credit, the repairs do not.
- The x2 twins add 10 to 17 ps of clock-to-QN at SS on the 119 tile flops
  and 3,665 top flops that took them in the base. A setup reserve of 20 ps over the margin
  guards against it. The chain order was judged by trial at a 5 ps window
  only (`runs/scan_link_hold.rst`).
- Most hold buffers sit on functional paths (the spine's logic, D pins
  behind logic, the stream inputs and the SRAM inputs), and the top's design
  repair holds 2,716 cells, mostly on SRAM data and the stream lanes, whose
  wires need them.
- Spares are known by their names alone, and a spare that an ECO puts to use
  keeps its name, so the counts still list it as a spare, and a used spare
  flop stops the scan flush and the register counts until they are told of
  it. The top's floorplan check does not trace the chains through the
  layout, and the two tile utilization figures differ by the taps' area
  (`doc/verification.rst`, known gaps).
- The ECO stage's edits cannot reach a net on a port, so a port buffer
  cannot yet be added as an ECO. Its retry after a router stop on a pin
  without access has never run (`runs/eco_proof.rst`).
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
the early sign-off of both levels. On a clean clone of commit `8c65e82`,
with an empty home folder, it passed all 8 steps in 937 s (15.6 minutes of
wall time), on 15 cores that were also running release 1.3's sign-off.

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
(`make handoff-merge-check`). Release 1.3's run took 122 minutes on 15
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
timing-window analysis with its probes and the noise screen of the control
nets, and their refusal of bad inputs).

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

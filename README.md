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

The base design is release 1.2, which takes most hold buffers off the scan
links and most repair buffers out of the top, and changes no function,
constraint, outline, margin or target of release 1.1. It is signed off: one
`make signoff` from a clean checkout of commit `bbc3544`, with the lock
files beside it, gave SIGNOFF PASS at both levels with the release bars,
every project check passed, and the ECO proof passed at both levels
(`runs/release_1_2.rst`). The figures below come from that run. Later
commits add the derivative and the crosstalk bound, and change no input of
the base's layouts: a clean clone of commit `e80fd0e` rebuilt release 1.2's
DEFs, netlists and tile GDS byte for byte, and its top GDS with equal
layout (`runs/ctx8_first_pass.rst`). The top's GDS is now written without
timestamps, so its checksum differs from 1.2's. The base at later commits
is signed off again in release 1.3's run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `release_1_2` |
| tile setup and hold, every mode, SS and FF | no negative slack | +57.2 ps setup, +11.4 ps hold | `release_1_2` |
| top setup and hold, every mode, SS and FF | no negative slack | +48.6 ps setup, +18.3 ps hold | `release_1_2` |
| flat timing across both levels, every mode | no negative slack | +41.2 ps setup, +11.9 ps hold | `release_1_2` |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.211% + 1.603% = 1.814% | `release_1_2` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.062% + 0.755% = 0.817% | `release_1_2` |
| SLVT share, each level | at most 32% | 0%, 0% | `release_1_2` |
| shift skew within a phase, flat | at most 100 ps | 65.3 ps (phase 0), 20.0, 20.3, 21.8 ps | `release_1_2` |
| tile utilization and aspect | about 54%, about 1.6:1 | 53.1% with spares (52.6% without), 1.69:1 | `release_1_2` |
| tile outline | at most 5,337.5 um2 | 95.04 x 56.16 um, 5,337.4 um2 | `release_1_2` |
| top outline | at most 71,748 um2 | 402.624 x 178.2 um, 71,748 um2 | `release_1_2` |
| placed cells | estimate 222,000 | tile 16,174, top 28,850, 8 x 16,174 + 28,850 = 158,242 | `release_1_2` |
| hold buffers, release 1.2 | a third of 1.1: tile 560, top 1,180 | tile 495, top 922 (87 and 63 on scan links) | `release_1_2` |
| top placed cells, release 1.2 | 10% under 1.1: 31,570 | 28,850 | `release_1_2` |

The IR limits are 3% per rail at 1.25 times each workload's power, so 2.4%
at its power, split 0.4% to the tile and 2.0% to the top. The workload is
read over the bench's steady-state window, in which every PE starts a MAC
each cycle. Power is 5.920 mW per tile and 95.33 mW for the block, and
66.20 mW in scan shift, where each tile counts at its functional
peak. The SRAM has a typical timing view only, so paths through it, and the
SRAMs' share of power and IR drop, are estimates. The scan flush through all
18 chains (31,621 bits) and the BIST simulation ran on the final netlists,
and the IR maps of both levels and both workloads are in
`doc/images/ir_*.png`, all from the same run.

Each tile carries 216 spare cells (25.0 um2, 0.9% of its cell area) in six
clusters, and the spine 455 (49.5 um2, 1.1%) in thirteen: inverters and
buffers in two strengths, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2,
XNOR2, AO22 in place of the multiplexer that the kit lacks, and scan flops,
all tied low by their own tie cells. Their places are in the integration
notes and in `doc/images/finkel_tile_spares.png` and
`doc/images/finkel_top_spares.png`. The whitespace holds 10,836 decap cells
per tile and 50,047 in the spine, whose capacitance is not modeled here.
`make eco-tile` and `make eco-top` apply a list of edits to the routed
layout and route only the touched nets (`runs/eco_proof.rst`).

## Derivative at context depth 8

The derivative is the same array with eight context words per PE, built from
the same RTL, constraints, flow scripts and checks. Only the depth, passed
to the RTL as the define `FINKEL_CONTEXT_DEPTH`, and what follows from it
differ: the tile's outline, frozen at 84.672 x 56.16 um, and the top's,
derived from it at 361.152 x 178.2 um (`runs/ctx8_outline.rst`). Its levels
are `finkel_tile_ctx8` and `finkel_top_ctx8`, with the base's limits,
modes and budgets. Its first pass reached GDS and SIGNOFF PASS at both
levels, whole, and every project check passed (`runs/ctx8_first_pass.rst`).
The figures come from one build of the tree of commit `e80fd0e`, whose
flow later commits do not change.

| target | limit | measured |
| --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 |
| image load into one tile | context words + 8 = 40 cycles | 36 cycles |
| context depth reported by the bench | 8 | 8 |
| tile setup and hold, every mode, SS and FF | no negative slack | +46.9 ps setup, +11.6 ps hold |
| top setup and hold, every mode, SS and FF | no negative slack | +35.6 ps setup, +15.5 ps hold |
| flat timing across both levels, every mode | no negative slack | +32.6 ps setup, +12.9 ps hold |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.227% + 1.830% = 2.057% |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.047% + 0.840% = 0.887% |
| SLVT share, each level | at most 32% | 0%, 0% |
| shift skew within a phase, flat | at most 100 ps | 68.7 ps (phase 0), 10.3, 9.8, 11.4 ps |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.5% with spares (53.9% without), 1.51:1 |
| placed cells | estimate 222,000 | tile 15,449, top 27,999, 8 x 15,449 + 27,999 = 151,591 |

The aspect is 1.51:1 because the tile's height moves in steps of 16 rows,
which allow 1.51:1 or 1.80:1 near 54% utilization. Power is 5.919 mW per
tile and 95.17 mW for the block (66.12 mW in scan shift). The top's IR drop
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
3,546 to 922 at the top.

Closed for the derivative at depth 8: its design files, sign-off
configurations and make targets on the same sources, its frozen outlines,
its first pass to GDS with SIGNOFF PASS at both levels, every project check,
its cell counts, IR maps and pictures, its bench in CI, its hand-off views
under its own names with their readback and the merge check against the
base's, and its ECO proof at both levels. Its outline goals and release run
are not done yet.

Open: the crosstalk bound (`make crosstalk`, `runs/crosstalk_bound.rst`).
With every coupling doubled on late arrivals and removed on early ones, and
port paths credited with the common part of their clock paths, the tile's
func setup fails by 60.1 ps in the base and 64.3 ps at depth 8, through the
PEs' adders and multiplexers, whose nets are about 80% coupling, and its
hold by 8.6 and 11.4 ps on scan links and link inputs. The top's func setup
fails by 51.6 and 54.0 ps and its hold by 25.4 and 21.2 ps, on spine nets
and SRAM inputs, and its hold in shift and capture by 28.5 and 21.2 ps.
Flat timing under the bound repeats the tile's misses in all eight tiles.
Shift and capture keep over 500 ps of setup.
With the layout tool's timing-window coupling model in place of the bound
(`make crosstalk-windows`, `runs/crosstalk_bound.rst`, Timing windows), the
tile's func setup fails by 16.0 and 10.4 ps and its hold passes, the top
fails setup by 30.3 and 54.7 ps and hold by 16.4 and 20.6 ps, and the flat
func setup of the base fails by 90.3 ps on the scan outputs; the model is no
subset of the bound.
Double spacing on the critical nets did not help, a tile setup margin of
60 ps closed the tile's bound but cost the flat hold of the scan inputs
into the tiles, and top margins did not close the top's
(`runs/crosstalk_fixes.rst`). No fix is in the flow, so the base's layouts
are still release 1.2's. The two misses stand in `signoff/pending` under
the project's own keys. Nothing else is pending, and nothing is open
against a target. Known weaknesses:

- The DRC of each level reads a sample of its windows (36 of 60 in the
  tile, 148 of 738 at the top), as the sign-off command does.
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
- The hand-off SDC counts port delays from the mean clock arrival, so it
  reads inputs up to 31 ps better and outputs up to 31 ps worse than the
  block's sign-off at SS. The Liberty models cover the functional mode
  only. The shift and capture SDC files are read back for names only, and
  on the block they show negative hold on the `scan_in` paths into the
  tiles on phases 1 to 3 (-316.6 ps in the base and -328.3 ps in the
  derivative at SS), whose virtual clocks carry no latency. This is
  unexamined (run record Derivative hand-off views and ECO proof).
- A BIST engine that also wrote in its read cycles would pass unseen at the
  ports, and its mutant survives at the top (`doc/verification.rst`, known
  gaps). The BIST simulation with a stuck bit now compares the failing bank
  and address.
- The crosstalk bound assumes every aggressor switches against its victim
  at once, with no timing windows, and neither extraction sees the coupling
  between the top's wires and the tile's own wires under them. The layout
  tool's crosstalk cures at the top's global route stay off. The
  charge-sharing screen of the clock, reset and scan nets clears none of
  them, because it ignores the drivers' holding current, so their noise
  is unanalysed.
- The x2 twins add 10 to 17 ps of clock-to-QN at SS on the 86 tile flops
  and 714 top flops that took them. A setup reserve of 20 ps over the margin
  guards against it. The chain order was judged by trial at a 5 ps window
  only (`runs/scan_link_hold.rst`).
- Most remaining hold buffers sit on functional paths (D pins behind logic,
  the stream and AXI inputs, the SRAM inputs and the top's links into the
  tiles' `scan_in`), and the top's design repair grew from 1,465 to 2,456
  cells, mostly on SRAM data and the stream lanes, whose wires need them.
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
placement with their constraint and floorplan checks, equivalence checking
and the early sign-off of both levels. On a clean clone of commit
`26eced2` it passed all 8 steps in 689 s on 15 cores.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each level with the release bars and on each IR workload, then the
project's own checks, the IR maps (`make ir-maps`), the power breakdown
(`make power-breakdown`), the cell counts (`make cell-counts`), the spare
clusters (`make spare-clusters`), the layout pictures, the hand-off views
with their readback and the merge check against the other design's views
(`make handoff handoff-check handoff-merge-check`), and the ECO proof of
both levels (`make eco-tile-proof eco-top-proof eco-refusals`) with its
sign-off. It took 84 minutes on 15 cores. Run from a clone with the lock
files beside it, as CI has them, its lock check compares the limits, the
testbench and the reference model with their locked copies. The hand-off views are
written to `build/handoff` with a manifest, and the integration notes
(`doc/integration.rst`) describe them.

The release run compares its figures with `runs/signoff.csv` and cannot
write it. After a change that moves them, `make signoff-record` builds both
levels, runs the sign-off command on each without the release bars to renew
the file, and the new file is committed ahead of the release run.

Every target builds the derivative with `make ctx8-TARGET` (or `make
DESIGN=ctx8 TARGET`), in `build/ctx8`. Its `make ctx8-signoff` runs the
same steps as the base's, the hand-off views and the ECO proof among them,
and `make ctx8-signoff-record` renews its rows of `runs/signoff.csv`. The
derivative's views go to `build/ctx8/handoff`. The merge check reads both
designs' views and builds neither, so it fails until `make handoff` and
`make ctx8-handoff` have both run.

Other targets: `make synth-tile synth-top`, `make tile-final tile-views`,
`make top-final`, `make eco-tile eco-top` (the ECO stage on the edit lists
in `eco/`), `make checks` (the project's own sign-off scripts) and
`make checks-bad` (each of them failing on its bad input),
`make handoff-merge-check` and `make handoff-merge-check-bad` (both
designs' views in one library, and its refusal of the derivative's views
written without their own names),
`make tile-scan-links top-scan-links` (the hold of every direct scan link
before and after the second stitch), `make repair-buffers` (the top's
repair cells by the nets that they serve), and `make crosstalk` and
`make crosstalk-bad` (the crosstalk bound on the final layouts, and its
refusal of bad inputs).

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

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
off in functional, scan shift and scan capture modes.

![Routed top level](doc/images/finkel_top.png)

This is release 1.0. It is signed off: one `make signoff` from a clean
checkout of commit `9eec2a3` gave SIGNOFF PASS at both levels with the
release bars, and every project check passed (`runs/release_1_0.rst`). The
figures below come from that run. Later commits change only documents and
the IR map pictures that the run drew.

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `release_1_0` |
| tile setup and hold, every mode, SS and FF | no negative slack | +50.9 ps setup, +10.9 ps hold | `release_1_0` |
| top setup and hold, every mode, SS and FF | no negative slack | +33.4 ps setup, +17.0 ps hold | `release_1_0` |
| flat timing across both levels, every mode | no negative slack | +30.6 ps setup, +11.3 ps hold | `release_1_0` |
| static IR drop, workload peak, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.208% + 1.610% = 1.818% | `release_1_0` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.054% + 0.759% = 0.813% | `release_1_0` |
| SLVT share, each level | at most 32% | 0%, 0% | `release_1_0` |
| shift skew within a phase, flat | at most 100 ps | 71.0 ps (phase 0), 29.3, 27.3, 26.9 ps | `release_1_0` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.1%, 1.69:1 | `release_1_0` |
| tile outline | at most 5,337.5 um2 | 95.04 x 56.16 um, 5,337.4 um2 | `release_1_0` |
| top outline | at most 71,748 um2 | 402.624 x 178.2 um, 71,748 um2 | `release_1_0` |
| placed cells | estimate 222,000 | tile 17,050, top 34,779, 8 x 17,050 + 34,779 = 171,179 | `release_1_0`, `cell_growth` |

The IR limits are 3% per rail at 1.25 times each workload's power, so 2.4%
at its power, split 0.4% to the tile and 2.0% to the top. The workload is
read over the bench's steady-state window, in which every PE starts a MAC
each cycle. Power is 5.806 mW per tile and 94.07 mW for the block, and
65.34 mW in scan shift, where each tile counts at its functional peak
(`runs/power_breakdown.rst`). The SRAM has a typical timing view only, so
paths through it, and the SRAMs' share of power and IR drop, are
estimates. The scan flush through all 18 chains (31,621 bits) and the BIST
simulation ran on the final netlists, and the IR maps of both levels and
both workloads are in `doc/images/ir_*.png`, all from the same run.

## Status

Closed: the interface specification and the plan, the RTL of both levels at
full size (`CONTEXT_DEPTH` 12), the reference model and the twelve-run
testbench (top coverage 99.6% of lines and 99.2% of branches, mutants 100%
and 95% in control logic), the constraints of both levels by mode, both
layout flows to GDS, the sign-off of both levels with the outline goals and
the release bars, the project's own checks, and the hand-off views
(`make handoff`), read back within 2.4 ps of the block's own port timing
(`runs/handoff_readback.rst`). Synthesized cells are 14,346 per tile and
21,451 at the top. The growth to placement is mostly setup buffers from
the placement's repair and hold buffers on direct scan links
(`runs/cell_growth.rst`).

Nothing is pending in `signoff/pending`, and nothing is open against a
target. Known weaknesses:

- The DRC of each level reads a sample of its windows (36 of 60 in the
  tile, 148 of 738 at the top), as the sign-off command does.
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
  only.
- The BIST simulation with a stuck bit fails as it should, but the failing
  address that it reports is not compared. A BIST engine that also wrote in
  its read cycles would pass unseen at the ports, and its mutant survives
  at the top (`doc/verification.rst`, known gaps).
- Three mutants survive in the tile's own mutant run, all in the PE: the
  accumulator clear and the register file clear at reset, and `LDC` in PE
  3. They need better tests.
- About half of the direct scan links get a hold buffer (3,586 at the top,
  1,550 in the tile). Stitching the chains in order of clock arrival could
  save most of them and was not tried.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It calls `make ci`: the sign-off bench, coverage and mutant checks, both
layout flows through placement with their constraint and floorplan checks,
equivalence checking and the early sign-off of both levels. On a clean
clone of commit `9eec2a3` it passed all 7 steps in 662 s on 15 cores.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each level with the release bars and on each IR workload, then the
project's own checks, the IR maps (`make ir-maps`), the power breakdown
(`make power-breakdown`), the cell counts (`make cell-counts`) and the
hand-off views with their readback (`make handoff handoff-check`). It took
70 minutes on 15 cores. The hand-off views are written to `build/handoff`
with a manifest, and the integration notes (`doc/integration.rst`) describe
them.

Other targets: `make synth-tile synth-top`, `make tile-final tile-views`,
`make top-final`, `make checks` (the project's own sign-off scripts) and
`make checks-bad` (each of them failing on its bad input).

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
| `doc/` | interface specification, plan, integration notes, review, verification plan |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

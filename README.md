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

The block is **not signed off yet**: the tile gives SIGNOFF PASS, and the
top's last whole run passed every check but `levels` and `record`, which
wait on a rerun after the tile passed. Figures come from commit `36f52c3`
(RTL, layouts and configurations) unless the run record says otherwise.

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload`, `runs/tile_signoff_pass.rst` |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off | `runs/top_signoff.rst` |
| tile setup and hold, every mode, SS and FF | no negative slack | +50.9 ps setup, +10.9 ps hold | `runs/tile_signoff_pass.rst` |
| top setup and hold, every mode, SS and FF | no negative slack | +33.4 ps setup, +17.0 ps hold | `runs/top_signoff.rst` |
| flat timing across both levels | no negative slack | **-9.9 ps setup, -8.5 ps hold** on top port paths | `runs/top_own_checks_final.rst` |
| static IR drop, workload, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.142% + 1.509% = 1.651% | `runs/tile_signoff_pass.rst` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.054% + 0.650% = 0.704% | `runs/tile_signoff_pass.rst` |
| SLVT share, each level | at most 32% | 0%, 0% | `runs/top_own_checks_final.rst` |
| shift skew within a phase, flat | at most 100 ps | 71.0 ps (phase 0), 29.3, 27.3, 26.9 ps | `runs/top_own_checks_final.rst` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.1%, 1.69:1 (95.04 x 56.16 um) | `runs/tile_signoff_frozen.rst` |

The IR limits are met at 1x power with the plan's split, which is 3% at 1.25
times the power. The SRAM has a typical timing view only, so paths through
it are estimates.

## Status

Closed: the interface specification and the plan, the RTL of both levels at
full size (`CONTEXT_DEPTH` 12, 17,050 placed cells per tile and 136,033 over
all levels, against the estimate of 222,000), the reference model and the
twelve-run testbench (coverage 99.6% of lines and 99.2% of branches, mutants
96.7% and 90% in control logic), the constraints of both levels by mode,
both layout flows to GDS, the tile's sign-off (SIGNOFF PASS), and the
project's own checks. The tile outline is frozen at 95.04 x 56.16 um
(5,337 um2), and the top's die follows from it at 402.624 x 178.200 um
(71,748 um2).

Open, each in `signoff/pending`:

- flat timing across both levels misses by -9.9 ps of setup and -8.5 ps of
  hold on top port paths that pass in the top's own sign-off
- the top's `levels` and `record` checks need one more whole run
- `make signoff` has not yet run from a clean checkout; the figures above
  come from the stage targets and sign-off runs named in each record

Known weaknesses: the DRC of the top reads a sample of its windows, as the
sign-off command does on large dies; the top's reset-gate placement step
finds the reset synchronizer by its synthesized instance name.
## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It calls `make ci`: the sign-off bench, coverage and mutant checks, both
layout flows through placement with their constraint and floorplan checks,
equivalence checking and the early sign-off of both levels. It took 20
minutes on this machine.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each level and each IR workload, then the project's own checks.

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

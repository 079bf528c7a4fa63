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

The block is signed off: both levels give SIGNOFF PASS, and the project's
own checks pass. The figures below come from `make signoff` on a clean
checkout of commit `c54d159` (`runs/release_signoff.rst`). The top's
sign-off was repeated at `fca17a9` on the same build, once two pending rows
that nothing failed under were removed, and gave SIGNOFF PASS with the same
figures. The own checks ran at `fca17a9` on the same build. Later commits
change no input of the layouts or the sign-off configurations, except
`ea3b147`, whose rebuilt top equals the signed-off one byte for byte.

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` in both sign-off runs |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions` against the model |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` against the model |
| relocation add inside the SRAM read cycle | same cycle | same cycle, timed at sign-off (estimate, typical SRAM view) | `runs/release_signoff.rst` |
| tile setup and hold, every mode, SS and FF | no negative slack | +50.9 ps setup, +10.9 ps hold | `runs/release_signoff.rst` |
| top setup and hold, every mode, SS and FF | no negative slack | +33.4 ps setup, +17.0 ps hold | `runs/release_signoff.rst` |
| flat timing across both levels, every mode | no negative slack | +30.6 ps setup, +11.3 ps hold | `runs/flat_timing_reference.rst` |
| static IR drop, workload, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.142% + 1.509% = 1.651% | `runs/release_signoff.rst` |
| static IR drop, scan shift, at 1x | tile 0.4%, top 2.0%, sum 2.4% | 0.054% + 0.680% = 0.734% | `runs/release_signoff.rst` |
| SLVT share, each level | at most 32% | 0%, 0% | `runs/release_signoff.rst` |
| shift skew within a phase, flat | at most 100 ps | 71.0 ps (phase 0), 29.3, 27.3, 26.9 ps | `runs/release_signoff.rst` |
| tile utilization and aspect | about 54%, about 1.6:1 | 54.1%, 1.69:1 (95.04 x 56.16 um) | `runs/release_signoff.rst` |

The IR limits are met at 1x power with the plan's split, which is 3% at 1.25
times the power. The SRAM has a typical timing view only, so paths through
it, and the SRAMs' share of power and IR drop, are estimates. IR maps of
both levels and both workloads are in `doc/images/ir_*.png`.

## Status

Closed: the interface specification and the plan, the RTL of both levels at
full size (`CONTEXT_DEPTH` 12, 17,050 placed cells per tile and 136,033 over
all levels, against the estimate of 222,000), the reference model and the
twelve-run testbench (coverage 99.6% of lines and 99.2% of branches, mutants
96.7% and 90% in control logic), the constraints of both levels by mode,
both layout flows to GDS, the sign-off of both levels, and the project's own
checks. The tile outline is frozen at 95.04 x 56.16 um (5,337 um2), and the
top's die follows from it at 402.624 x 178.200 um (71,748 um2).

Nothing is pending in `signoff/pending`.

Known weaknesses:

- The DRC of the top reads a sample of its windows, as the sign-off command
  does on large dies.
- The flat timing check reads copies of the kit's sequential libraries
  whose clock gates pass edges under case analysis, and runs in OpenROAD
  rather than the layout tool, whose timer gives port paths no clock
  reconvergence credit (`tools/README.rst`).
- The top's shift power (31.57 mW) differs from the 18.9 mW quoted at the
  previous landing. That run's report was not kept, and the cause was not
  traced.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It calls `make ci`: the sign-off bench, coverage and mutant checks, both
layout flows through placement with their constraint and floorplan checks,
equivalence checking and the early sign-off of both levels. On a clean
clone of commit `90915d0` it passed all 7 steps in 12 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each level and each IR workload, then the project's own checks. It took 82
minutes on 15 cores. `make ir-maps` draws the IR maps from its sign-off
runs.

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

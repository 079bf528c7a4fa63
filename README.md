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

The block is **not signed off yet**. The table below gives each target with
the figure measured so far and the run that made it. Figures come from the
commit named in each row's run record unless the row says otherwise.

| target | limit | measured | run |
| --- | --- | --- | --- |
| MACs per cycle, sustained | 32 | 32 | bench `workload` (sign-off bench check) |
| image load into one tile | context words + 8 = 56 cycles | 52 cycles | bench `load` |
| PE-to-neighbor hop | 1 cycle | 1 cycle | bench `regions`, interface specification |
| tile-to-tile hop through the spine | at most 2 cycles | 2 cycles | bench `regions` |
| relocation add inside the SRAM read cycle | same cycle | same cycle in RTL; top timing open | `runs/top_route.rst` |
| tile setup and hold, every mode, SS and FF | no negative slack | met (slack check, 45 of 45 items) | `runs/tile_signoff_full.rst` |
| top setup and hold, every mode, SS and FF | no negative slack | setup -26.5 ps, hold -19.3 ps (flow reports) | `runs/top_route.rst` |
| static IR drop, each workload at 1.25x | 3% (tile 0.4%, top 2.0% at 1x) | not yet measured | |
| SLVT share, each level | at most 32% | 0% tile, 0% top | `runs/top_own_checks_placed.rst` |
| shift skew within a phase, flat | at most 100 ps | top alone 44.7 ps (phase 0, SS); flat figure open | `runs/top_clock_tree.rst` |
| tile utilization | about 54% | 61.2% routed (56.0% placed) | `runs/tile_final_utilization.rst` |
| tile aspect | about 1.6:1 | 1.51:1 | `runs/tile_route.rst` |

## Status

Closed: the interface specification and plan, the RTL of both levels at full
size, the reference model and the twelve-run testbench (all pass in the
sign-off bench check), coverage, the constraints of both levels by mode,
both layout flows to GDS, equivalence of the tile's placed and routed
netlists with the RTL, and the project's own sign-off scripts.

Open: the top's timing closure and its whole sign-off run, the tile's power
and IR drop (they need the workload's activity), the shift skew measured flat
across both levels, the tile utilization after routing, and the RTL freeze of
the outlines. Each miss is listed in `signoff/pending`.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It calls `make ci`: the sign-off bench check, both layout flows through
placement with their constraint and floorplan checks, equivalence checking
and the early sign-off of both levels.

Other targets: `make synth-tile synth-top`, `make tile-final tile-views`,
`make top-final`, `make checks` (the project's own sign-off scripts).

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

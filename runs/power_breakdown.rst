Power breakdown and the functional workload window
==================================================

The top's functional workload power was 57.23 mW in the sign-off run of
commit ``c54d159``. Taken as eight tiles at 1.585 mW and eight SRAMs at
1.5 mW, that left about 32.5 mW for the spine, or about ten times a tile's
power per register. We broke both levels' power down by group from the
sign-off command's own instance tables (``power/instances.tsv``) and power
notes, with ``make power-breakdown`` (``scripts/power_breakdown.py``). Every
run below annotated 100% of its pins from the simulation (69,670 pins at
the tile and 128,115 at the top), and no pin was left at a default.

Where the 57.23 mW went
-----------------------

The spine's share was much smaller than the subtraction gave, because each
SRAM counted 4.28 mW rather than 1.5 mW.

============================== ======== ======= =======
group (top, whole-run average)  cells    mW      share
============================== ======== ======= =======
SRAMs (8)                       8        34.218  59.8%
tiles (8), from the tile's run  8        12.680  22.2%
spine registers                 5,402    6.579   11.5%
spine clock network             419      2.938   5.1%
repair, hold and port buffers   12,704   0.561   1.0%
other spine logic               16,254   0.259   0.5%
============================== ======== ======= =======

- The kit's SRAM Liberty charges 1.345 pJ on every rising and every falling
  clock edge, whatever the chip enable does, and 128.9 uW of leakage. At
  983.04 MHz that is 2.777 mW a bank, and the sign-off command adds the
  specified 1.5 mW on top, so each bank counts 4.277 mW. The SRAM figures
  are estimates from a typical-only view, and this sum is pessimistic.
- The spine's standard cells took 10.3 mW, not 32.5 mW. Its 5,402 registers
  are clocked every cycle and took 1.22 uW each.

Why the tile read low
---------------------

The tile's 1.585 mW was the average over the whole bench run of 13.48 us.
The filter kernel runs in about 1 us of it, while the rest writes the
images over AXI4-Lite and loads them. ``cfg_run`` was high for 23% of the
run, and the tile's clock gates hold its datapath and context words still
whenever the region does not step. The registers of a tile therefore took
0.22 uW each against the spine's 1.22 uW. This was an under-annotation of
the peak, so the tile's and the top's IR drops were optimistic.

The fix is in the workload, not in the design. The bench prints
``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` around its
1,000-cycle steady-state window, in which it also measures 32 MACs per
cycle, and the functional IR workload reads activity over that window
alone (``from_ns`` and ``to_ns`` in the workload's power settings), as the
shift workload already did.

Tile at the peak, with the same layout:

============================== ======== ============ ===========
group (tile)                    cells    whole run    window
============================== ======== ============ ===========
registers                       3,278    0.721        2.813
combinational logic             10,780   0.349        1.524
clock network                   309      0.440        1.149
repair, hold and port buffers   2,683    0.074        0.319
total, mW                                1.585        5.806
============================== ======== ============ ===========

At the peak, the 1,742 registers outside the context store, which only a
load clocks, take about 1.6 uW each, against the spine's 1.40 uW at the
same window. The ratio between the levels is then what the logic explains.

Shift power of the top
----------------------

The top's shift run gave 31.57 mW at ``c54d159``, while 18.9 mW had been
quoted at an earlier landing whose report was not kept. Both follow from
how the sign-off command counts a hardened block. It counts each tile with
the power of the tile's own run of the level's main configuration, and only
when that run says PASS. It otherwise counts the tile with what its Liberty
states, which is nothing, and says so in a note. We reproduced both
figures on the layouts of ``c54d159``:

- with the tile's passing run beside it, the top's shift run counts 8 x
  1.585 mW of tiles, which gives 31.57 mW;
- with only a partial tile run beside it, the note reads "the power of
  fakeram7_256x34, finkel_tile is only what Liberty and power.macro_mw
  state", and the run gives 18.894 mW, the earlier figure to within
  rounding.

The 18.9 mW figure left the tiles out and is withdrawn. Note that the top's
shift run counts each tile with the tile's functional peak (5.806 mW from
now on), not its 2.065 mW in shift, because a shift run of the tile is a
partial run, which the command does not take. The top's shift IR drop is
therefore an upper bound.

IR drop before and after
------------------------

All figures at 1x power, on the final layouts of ``c54d159``. The runs
after the change are the sign-off command's ``power`` and ``ir`` checks on
those layouts, with the tile's whole run repeated so that the top counts
its 5.806 mW.

========================= ============ ============ ============= =========
run                       tile power   tile IR      top power     top IR
========================= ============ ============ ============= =========
whole-run average         1.585 mW     0.142%       57.23 mW      1.509%
steady-state window       5.806 mW     0.208%       94.07 mW      1.610%
limit                                  0.4%                       2.0%
========================= ============ ============ ============= =========

The sum is 1.818% against 2.4%, so the grid needs no change. The worst
point at the top stays at ``u_ctx_sram_2`` (10.6 mV before, 11.3 mV after).
The release run repeats every figure here on a clean build
(``runs/release_1_0.rst``).

Not checked
-----------

- The activity comes from a simulation without cell delays, so glitch power
  in the multipliers is left out, as the sign-off command notes.
- Power is at the typical corner, which is the sign-off command's default.

Tile signed off
===============

After the bench reached every PE, region and FIFO entry, the tile was run
whole again with ``signoff run signoff/finkel_tile.toml -j 4 --record`` at
commit ``36f52c3``, on the layout of the frozen outline. It gave:

::

    PASS  mutants      2 of 2 items passed, 1767 s
    SIGNOFF PASS finkel_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run wrote the tile's row of ``runs/signoff.csv``. Its figures equal
those of the run at the frozen outline (setup +50.9 ps, hold +10.9 ps, IR
drop 0.142% at 1.585 mW), and the mutant scores rose from 73.3% and 45% to
the bars' side.

The shift workload ran as the variant ``-D variant=-scan_shift -D
workload=scan_shift --only power,ir``. A first try failed ``power`` because
the run's core clock was 1.017 ns while mode shift signs off at 10 ns. The
workload now runs the core clock at 10 ns and reads the power over the
random shift alone, which the bench marks with two figures:

.. list-table::
   :header-rows: 1

   * - level
     - workload power
     - workload IR drop
     - shift power
     - shift IR drop
   * - tile (limit 0.4%)
     - 1.585 mW
     - 0.142%
     - 2.064 mW
     - 0.054%
   * - top (limit 2.0%)
     - 57.2 mW
     - 1.509%
     - 18.9 mW
     - 0.650%
   * - sum (limit 2.4%)
     - 
     - 1.651%
     - 
     - 0.704%

Power is at the typical corner, as the sign-off command's power check sets
it. The top's figures include the tiles' and the SRAMs' power (1.5 mW each).

First pass of the derivative at context depth 8
===============================================

The derivative reached GDS at both levels on the first pass, with the base's
flow and margins unchanged, and both levels passed the sign-off command
whole: SIGNOFF PASS for ``finkel_tile_ctx8`` (26 checks passed) and for
``finkel_top_ctx8`` (29 passed, the ``levels`` check on the tile's run
included). Every project check passed. Nothing was left open, so nothing
stands in ``signoff/pending``.

Runs
----

All figures come from one build of the tree of commit ``e80fd0e`` in
``build/ctx8`` on 15 cores. Later commits change no flow, constraint or
configuration input of these runs. After the trial of a 60 ps tile margin
(``runs/crosstalk_fixes.rst``) was reverted, the rebuilt tile's DEF had the
first pass's checksum again, and a second ``make ctx8-signoff-record``
passed at both levels and wrote the same rows of ``runs/signoff.csv``.

- ``make ctx8-signoff-record``: the flow of both levels to GDS, then the
  sign-off command on each level, whole, with ``--record``, which wrote the
  derivative's rows of ``runs/signoff.csv``.
- ``signoff run`` of each level's configuration with ``-D
  variant=-scan_shift -D workload=scan_shift --only power,ir``: the shift IR
  workload, as ``make signoff`` runs it.
- ``make ctx8-check-timing ctx8-check-skew ctx8-check-scan-en
  ctx8-check-slvt ctx8-check-utilization ctx8-check-scan-flush
  ctx8-check-bist ctx8-check-control-x``, then ``make ctx8-check-ir
  ctx8-ir-maps ctx8-power-breakdown ctx8-spare-clusters
  ctx8-cell-counts`` and the layout pictures.

Sign-off slack by level and mode
--------------------------------

Worst slack in ps from the sign-off command, setup at SS and hold at the
worst corner (FF), against release 1.2 of the base (``runs/release_1_2.rst``):

=======  =======  ==============  ===========  =============  ==========
level    mode     setup, ctx8     setup, base  hold, ctx8     hold, base
=======  =======  ==============  ===========  =============  ==========
tile     func     +46.9           +57.2        +11.6          +11.4
tile     shift    +4,738.1        +4,734.5     +11.6          +11.4
tile     capture  +4,738.1        +4,734.5     +11.6          +11.4
top      func     +35.6           +48.6        +15.5          +18.3
top      shift    +587.1          +555.2       +15.5          +18.3
top      capture  +587.1          +555.2       +15.5          +18.3
flat     func     +32.6           +41.2        +12.9          +11.9
flat     shift    +591.0          +559.8       +12.9          +11.9
flat     capture  +591.0          +559.8       +12.9          +11.9
=======  =======  ==============  ===========  =============  ==========

Hold keeps the base's margins: the flow's 12 ps in the tile and 20 ps at
the top, and at least +10 ps at sign-off at each level, in every mode and
flat. The worst paths of the derivative:

::

   tile setup func  g_pe[3].u_pe.u_mac.product_sum[0] -> g_pe[3].u_pe.u_mac.acc[39]       +46.9 ps
   tile hold        cfg_iso[3] -> closed[3]                                                 +11.6 ps
   top setup func   m_axis_tready[3] -> u_spine.g_lane[3].u_lane.u_out_fifo.entry[0][11]    +35.6 ps
   top hold         u_spine.g_lane[2].u_lane.u_out_fifo.entry[4][17] -> u_spine.g_hop[6].hop_near[11]/SI   +15.5 ps

What differs and why:

- The tile's worst setup path is PE 3's accumulate loop, at 10 ps less than
  the base's worst path (a register-file write in PE 2). Both sit inside a
  PE. The derivative's tile is 11% smaller at the same utilization, so its
  PEs are packed in a smaller core and the placer finds other worst paths.
  Nothing in the loop changed.
- The top's worst setup path is a stream port, ``m_axis_tready`` of lane 3
  into its output FIFO, which enters at the east end of a spine that is
  41.5 um shorter. The port's budget is the specification's, so the path
  is fixed at the pin and moves with the FIFO's place. The base's worst path
  was internal (the region step counter).
- The top's hold is 2.8 ps lower. Its worst path is a direct scan link from
  a lane FIFO register into a hop register, where the base's was a link into
  a load channel. Both stay above the +10 ps that sign-off hold keeps.

Power, IR and clocks
--------------------

=====================================  ===============  ==============
figure                                 ctx8             base (1.2)
=====================================  ===============  ==============
tile power, workload                   5.919 mW         5.920 mW
block power, workload                  95.17 mW         95.33 mW
block power, scan shift                66.12 mW         66.20 mW
IR drop, workload, tile + top          0.227 + 1.830%   0.211 + 1.603%
IR drop, scan shift, tile + top        0.047 + 0.840%   0.062 + 0.755%
shift skew by phase, flat              68.7, 10.3,      65.3, 20.0,
                                       9.8, 11.4 ps     20.3, 21.8 ps
``scan_en`` settle, worst arrival      1.947 ns         2.093 ns
``scan_mode`` settle, worst arrival    0.962 ns         1.016 ns
SLVT share, tile and top               0%, 0%           0%, 0%
tile utilization (without spares)      54.5% (53.9%)    53.1% (52.6%)
=====================================  ===============  ==============

The tile's power hardly moves. Each context word has its own clock gate,
which opens only while the load port writes that word, so the four words
that the derivative drops drew almost no power in the workload's window. The top's IR drop rises from 1.603% to 1.830%
at the same power, because the shorter die holds 21 bumps against 24
(7 x 3 against 8 x 3). The sum of 2.06% stays under the 2.4% that 3% at
1.25 times the power allows.

Cells
-----

``make ctx8-cell-counts``, with release 1.2 of the base:

=============================  ======  ======  ======  ======
kind                           tile    (base)  top     (base)
=============================  ======  ======  ======  ======
synthesized, kept in layout    12,818  13,564  21,027  21,207
clock tree                     208     282     326     315
hold buffers                   427     495     1,083   922
hold buffers on scan links     50      87      81      63
setup buffers                  802     785     2,160   2,491
design repair                  0       0       2,115   2,456
placed cells                   15,449  16,174  27,999  28,850
=============================  ======  ======  ======  ======

The derivative holds 8 x 15,449 + 27,999 = 151,591 placed cells. The
tile loses 512 context flops, with their share of the hold buffers and the
clock tree. The top's hold buffers rise by 161 (18 of them on scan links).
We did not trace them to their nets in this pass.

Function and scan
-----------------

The bench ran all twelve runs at depth 8 in the sign-off command's own run:
``FIGURE context_depth`` 8, ``macs_per_cycle`` 32 and ``load_cycles`` 36,
against at most 40. Mutants, coverage, equivalence, gate-level simulation
and the four-state check passed at both levels. The scan flush went through
all 18 chains of the final netlists (27,461 bits, none wrong), and the BIST
simulation passed on the clean SRAM model and found the stuck bit at bank 3,
address 181.

The base is unchanged
---------------------

A clean clone of commit ``e80fd0e``, with the same steps as the release
(``make synth-tile tile-final tile-views synth-top top-final``), rebuilt the
base to the same files as release 1.2's run of ``bbc3544``:

===============================  ==========================  ========
file                             sha256 (first 16)           result
===============================  ==========================  ========
tile DEF                         ``6203116605ec134f``        equal
tile GDS                         ``8e1509ad1bc6c9b3``        equal
top DEF                          ``7a9f3aaca609ddcf``        equal
top GDS                          ``75f955aa69a831dd``        layout equal
===============================  ==========================  ========

The top's GDS differed only in its timestamps (``strmcmp`` found the layouts
equal, and fails on a different layout). It is now written without them, as
the tile's was, so later rebuilds match by checksum. The netlists of both
levels and the tile's LEF were equal too.

Not run
-------

- The derivative has no hand-off views, ECO proof or release run yet, and no
  outline goal in its limits.
- The crosstalk bound on the derivative's layouts is in
  ``runs/crosstalk_bound.rst``.

Release 1.8
===========

Release 1.8 is release 1.7's layouts with the flat check's port reference
mended (``188a49b``). That fix changes a script that reads the final
layouts, so the layouts of both designs, their records in
``runs/signoff.csv`` and the RTL and testbench are those of release 1.7.

One ``make signoff`` from a clean clone of commit ``c1be3ca``, with an
empty build folder and the lock files beside the clone, ran both designs
side by side on 15 cores. It took 3 h 53 min and ended with one failed
step, the base top's ECO variant. The final DEFs of all four levels have
the same checksums as release 1.7's. All four levels gave SIGNOFF PASS
under ``--release``, with the lock, record and outline-goal checks and
``levels`` at both tops:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Steps
-----

::

   pass base tile                  pass ctx8 tile
   pass base signoff-tile          pass ctx8 signoff-tile
   pass base signoff-tile-shift    pass ctx8 signoff-tile-shift
   pass base top                   pass ctx8 top
   pass base signoff-top           pass ctx8 signoff-top
   pass base signoff-top-shift     pass ctx8 signoff-top-shift
   pass base own-checks            pass ctx8 own-checks
   pass base ir-maps               pass ctx8 ir-maps
   pass base handoff               pass ctx8 handoff
   pass base eco-proof             pass ctx8 eco-proof
   pass base signoff-tile-eco      pass ctx8 signoff-tile-eco
   fail base signoff-top-eco       pass ctx8 signoff-top-eco
   pass base crosstalk             pass ctx8 crosstalk
   pass handoff-merge-check

Every step of the derivative and the merge check passed, so this run signs
off the derivative at ``c1be3ca``. The base is not signed off by it.

Base top ECO variant
--------------------

The ECO variant of the base top failed one slack item:

::

   FAIL  slack        53 of 54 items passed, 870 s
           fail setup/func/SS: -0.014599 ns (at least 0), u_core_reset_sync.rst_out_n$_DFF_P_/QN
           to gen_bank[4].u_load_channel.load_data[6]$_SDFFE_PP0P_/D; 1 of 12524 endpoints miss
   SIGNOFF FAIL finkel_top_eco (not signed off): 16 passed; failed: slack; not run: ...

The path ends in the two spare inverters that the proof puts into net
``_15801_``:

::

   1.2569 ^ _32244_/Y (AO32x1_ASAP7_75t_R)        slew 0.2001
   1.3102 v spare_c4_inv1_0/Y (INVx1_ASAP7_75t_R)
   1.4177 ^ spare_c4_inv1_1/Y (INVx1_ASAP7_75t_R)   cap 13.93 fF, slew 0.2182
   1.4317 ^ gen_bank[4].u_load_channel.load_data[6]$_SDFFE_PP0P_/D
   -0.0146  slack (VIOLATED)

The proof's edit lists name nets by the numbers that synthesis gives, and
the top's RTL changed in release 1.6. Since then ``_15801_`` is another net,
the input of bank 4's ``load_data[6]`` register, whose driver and load lie
87 um from cluster 4's inverters, with +236.9 ps of setup before the edit.
The x1 inverters drove that wire both ways with more than 0.2 ns of slew.
At depth 8 the same renumbering had made ``_15500_`` a net with five loads
43 um away, which passed with +451.8 ps of slack left. The tiles' RTL did
not change, and their lists still name the nets they were chosen for.

Both tops' proof nets were chosen again on the released layouts by the
proof's own rules (``runs/eco_proof.rst``, Release 1.8), at ``15fc2fc``.
The two variants were then built and signed off on this run's build
folder, with ``--out`` folders of their own, and both passed every
included check with no cell added or moved and 4 nets rerouted
(``runs/eco_proof.rst``, Release 1.8). That is not a release run, so the
base is signed off only once a whole ``make signoff`` passes every step.

Sign-off figures
----------------

From the sign-off command's reports and the project's checks in the same
run. Slack is the worst over the three modes, setup at SS and hold at SS
and FF. Flat timing is ``make check-timing`` over both levels. Every figure
below equals release 1.7's except flat ``func`` setup, which ``188a49b`` moved,
because the port delays of ``clk_core`` now count from the mean arrival of
that clock's own registers.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - depth 8
   * - tile setup / hold (ps)
     - +67.3 / +13.1
     - +65.7 / +12.6
   * - top setup / hold (ps)
     - +31.1 / +13.5
     - +9.6 / +14.9
   * - flat setup / hold (ps), release 1.7
     - +30.1 / +13.6
     - +4.9 / +12.8
   * - flat setup / hold (ps), release 1.8
     - +31.3 / +13.6
     - +5.1 / +12.8
   * - IR drop, workload, tile + top (%)
     - 0.21 + 1.61 = 1.82
     - 0.22 + 1.84 = 2.06
   * - IR drop, scan shift, tile + top (%)
     - 0.06 + 0.76 = 0.82
     - 0.05 + 0.84 = 0.89
   * - block power, workload / shift (mW)
     - 95.89 / 66.83
     - 95.85 / 66.75
   * - shift skew by phase, flat (ps)
     - 68.7, 20.7, 21.4, 20.2
     - 59.0, 12.8, 11.4, 13.0
   * - scan flush, all chains (bits)
     - 31,653
     - 27,485
   * - placed cells, all levels
     - 164,275
     - 157,079
   * - top hold buffers
     - 1,152
     - 1,312

SLVT is 0% at every level. The hand-off readback found every gap within
10 ps in both designs, and the BIST simulation, the four-state control
check and the ``scan_en`` and ``scan_mode`` settle reports passed. The
merge check found no clash between the two designs' views:

::

   build/handoff-merge/merged.v: 4 modules (finkel_tile, finkel_tile_ctx8, finkel_top, finkel_top_ctx8), 208 masters resolved
   build/handoff-merge/merged.gds: 414 cells from 4 files, top cells finkel_top, finkel_top_ctx8
   merge: no clash between base, ctx8

Crosstalk
---------

Both verdicts passed with nothing open. With the port credit, every
session with timing windows is positive:

::

   base     tile  setup +46.4   hold +12.0 (every mode)
   base     top   func setup +2.8   hold +6.5 (every mode)
   base     flat  func setup +2.8   func hold +6.5   shift and capture hold +2.9
   depth 8  tile  setup +42.3   hold +11.8 (every mode)
   depth 8  top   func setup +5.8   hold +10.0 (every mode)
   depth 8  flat  func setup +5.8   hold +10.0 (every mode)

The derivative's flat ``func`` hold session, which read -248.1 ps in
release 1.7 on a wrong port reference, reads +10.0 ps. The base's flat
``func`` setup under windows rose from +0.5 to +2.8 ps with the same fix.
The verdicts:

::

   base:    timing windows, worst slack: tile +12.0 ps, top +2.8 ps, flat +2.8 ps
            control net noise, nets over their margin: tile 0 of 533, top 0 of 909
            crosstalk verdict: pass, 0 open
   depth 8: timing windows, worst slack: tile +11.8 ps, top +5.8 ps, flat +5.8 ps
            control net noise, nets over their margin: tile 0 of 420, top 0 of 829
            crosstalk verdict: pass, 0 open

The worst top clock net is ``clknet_leaf_1_clk_core`` in the base, at
241 mV against 291 mV at FF, and ``_06671_`` at depth 8, at 185 mV
against 259 mV at SS.

What was not run or is open
---------------------------

- The base is not signed off. Its top's ECO variant failed in this run,
  and the mended proof has passed only outside a release run. The next
  step is one ``make signoff`` from a clean checkout of a commit that holds
  ``15fc2fc``.
- The derivative's proof list changed after this run, so its next release
  run signs off the new variant.
- The x2/x0 crosstalk bound stays pending (``crosstalk_window_probes``),
  and the mutant survivors of release 1.7 are unchanged, since the RTL and
  testbench are.

Release 1.7
===========

Release 1.7 mends the noise on the base top's core clock trunk, which failed
release 1.6's crosstalk verdict at 307 mV against a 305 mV margin at FF.
Every net of the core clock's own tree longer than 60 um now gets a
repeater in the top's tree stage, and the register trees behind the clock
muxes are left as the builder makes them (``347b181``,
``runs/clock_tree_noise.rst``). The RTL, the testbench and the tiles are
unchanged, and the tiles' final DEFs equal release 1.6's.

One ``make signoff`` from a clean clone of commit ``ab7f354``, with an
empty build folder and the lock files beside the clone, ran both designs
side by side on 15 cores. Both tops' final DEFs have the same checksums as
those of the record runs that wrote their rows of ``runs/signoff.csv`` at
``f6dd3e2``. All four levels gave SIGNOFF PASS under ``--release``, with the lock,
record and outline-goal checks and ``levels`` at both tops:

::

   SIGNOFF PASS finkel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS finkel_tile_ctx8: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS finkel_top_ctx8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Steps
-----

The run was stopped before its end, so this record holds the steps that
had ended. Each of them passed:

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
   pass base crosstalk             fail ctx8 crosstalk (verdict, below)
                                   pass ctx8 signoff-top-eco

The base top's ECO variant was being signed off, and the merge check of
the hand-off views had not started, when the run was stopped after more
than three and a half hours.

Sign-off figures
----------------

From the sign-off command's reports and the project's checks in the same
run. Slack is the worst over the three modes, setup at SS and hold at SS
and FF. Flat timing is ``make check-timing`` over both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.6
     - base, 1.7
     - depth 8, 1.6
     - depth 8, 1.7
   * - tile setup / hold (ps)
     - +67.3 / +13.1
     - +67.3 / +13.1
     - +65.7 / +12.6
     - +65.7 / +12.6
   * - top setup / hold (ps)
     - +31.4 / +14.0
     - +31.1 / +13.5
     - +67.6 / +14.0
     - +9.6 / +14.9
   * - flat setup / hold (ps)
     - +31.9 / +13.1
     - +30.1 / +13.6
     - +60.7 / +12.8
     - +4.9 / +12.8
   * - IR drop, workload, tile + top (%)
     - 0.21 + 1.60 = 1.82
     - 0.21 + 1.61 = 1.82
     - 0.22 + 1.84 = 2.06
     - 0.22 + 1.84 = 2.06
   * - IR drop, scan shift, tile + top (%)
     - 0.06 + 0.76 = 0.82
     - 0.06 + 0.76 = 0.82
     - 0.05 + 0.84 = 0.89
     - 0.05 + 0.84 = 0.89
   * - block power, workload / shift (mW)
     - 95.80 / 66.82
     - 95.89 / 66.83
     - 95.83 / 66.76
     - 95.85 / 66.75
   * - shift skew by phase, flat (ps)
     - 67.4, 23.2, 22.1, 20.8
     - 68.7, 20.7, 21.4, 20.2
     - 58.3, 12.9, 11.1, 11.6
     - 59.0, 12.8, 11.4, 13.0
   * - scan flush, all chains (bits)
     - 31,653
     - 31,653
     - 27,485
     - 27,485

The derivative's top lost 58 ps of setup. The layout's own final report
puts its worst path on ``m_axis_tready[0]`` into the lane 0 output FIFO,
where we read the loss as a different course of the repairs on the new
clock arrivals (``runs/clock_tree_noise.rst``, Result). It still meets
every mode, and flat timing keeps +4.9 ps. SLVT is 0% at every level. The hand-off readback found every gap
within 10 ps in both designs and all three modes, and the BIST simulation,
the four-state control check and the ``scan_en`` and ``scan_mode`` settle
reports passed.

Crosstalk
---------

The derivative's crosstalk step had read every level session and every flat
session with timing windows. With the port credit, every slack is positive
except flat ``func`` hold at FF:

::

   depth 8  tile  func setup +42.3   hold +11.8 (every mode)
   depth 8  top   func setup +5.8    hold +10.0 (every mode)
   depth 8  flat  func setup +10.2   shift and capture hold +10.0
   depth 8  flat  func hold  nominal -232.2, windows -248.1 (2,163 endpoints)

That flat session read 2,163 input port paths about 245 ps early: it had
taken ``u_axil_slave.axil_rdata[20]``, a register behind the AXI clock gate
that ``clk_core`` does not reach, as the reference of ``clk_core``'s port
delays. The project's flat check (``make check-timing``) read +12.8 ps on
the same layout. The reference is now chosen among the registers that the
clock reaches (``188a49b``), and the same session on the same layout, run
alone outside the release, read +12.8 ps nominal and +10.0 ps with timing
windows and the credit. The release run's verdict for the derivative
counted the faulty session and failed, so the derivative is not signed off
by this run.

The verdict at depth 8:

::

   FAIL crosstalk_windows_flat_ctx8: func hold -248.1 ps (2163), not in signoff/pending
   timing windows, worst slack: tile +11.8 ps, top +5.8 ps, flat -248.1 ps
   control net noise, nets over their margin: tile 0 of 420, top 0 of 829
   crosstalk verdict: fail, 1 miss not excused (crosstalk_windows_flat_ctx8), 0 open

In the base the step had read every level and flat session with timing
windows, all positive with the port credit, and took a register of
``clk_core`` as the flat reference:

::

   base  tile  func  setup +46.4   hold +12.0 (every mode)
   base  top   func  setup +2.8    hold +6.5 (every mode)
   base  flat  func  setup +0.5    func hold +6.5   shift and capture hold +2.9

The base's verdict passed with nothing open, and its worst top clock net is
``clknet_leaf_1_clk_core`` at 241 mV against 291 mV at FF, where release
1.6 failed on ``clknet_2_0__f_clk_core`` at 307 mV against 305 mV:

::

   timing windows, worst slack: tile +12.0 ps, top +2.8 ps, flat +0.5 ps
   control net noise, nets over their margin: tile 0 of 533, top 0 of 909
   crosstalk verdict: pass, 0 open

Cells and hold buffers
----------------------

From ``make cell-counts`` in the same run:

.. list-table::
   :header-rows: 1

   * - level
     - placed, 1.6
     - placed, 1.7
     - hold buffers, 1.6
     - hold buffers, 1.7
   * - base top
     - 29,640
     - 30,067
     - 1,242
     - 1,152
   * - depth-8 top
     - 29,640
     - 29,463
     - 1,207
     - 1,312
   * - base, all levels
     - 163,848
     - 164,275
     -
     -
   * - depth 8, all levels
     - 157,256
     - 157,079
     -
     -

Both tops stay under the hold-buffer target of 1,530.

What was not run or is open
---------------------------

- Neither design is signed off by this run. The base top's ECO variant and
  the merge check have no outcome, and the derivative's verdict failed on the flat session with the wrong
  port reference, which ``188a49b`` mends. The next step is one ``make
  signoff`` from a clean checkout of a commit that holds that fix.
- The base's flat ``func`` setup under timing windows keeps only +0.5 ps,
  and the derivative's top setup fell to +9.6 ps.
- Mutants survive at depth 8 in the tile's run (three in PE logic) and the
  top's run (two in PE logic and the BIST engine's), and the BIST survivor
  at the base top, as in release 1.6. None has a killing test yet.

Hold on the direct scan links
=============================

Release 1.1 carried 1,686 hold buffers in each tile and 3,546 at the top.
``make cell-counts`` now tells those that end on SI pins alone: 1,277 in the
tile and 2,745 at the top. The design review (row 25) put them down to the
flow's hold margin over clock-to-QN and proposed chains ordered by clock
arrival. We measured the cause on the clock tree before changing anything.

Method
------

``make tile-scan-links`` and ``make top-scan-links`` run
``scripts/scan_link_hold.tcl`` on the level's tree database (the clock tree
built, no repair yet) and on its stitch database. It times every link from a
flop's QN straight to the next flop's SI at FF with placement parasitics,
and splits the hold slack into its parts::

   slack = clock-to-QN + wire - SI hold time - uncertainty - skew

The skew is the capture clock's arrival less the launch clock's, after the
reconvergence credit. A link crosses leaves when its two flops hang on
different clock buffers. A link short of the flow's hold margin (12 ps in the
tile, 20 ps at the top) is short mainly through skew when it would meet the
margin at no skew, and through its intrinsic margin otherwise. The launch
arrival is held against the clock pin's own arrival for every master clock,
so a misread path stops the script.

Diagnosis
---------

On the tree databases of the release flow (commit ``da5069e``), where the
chains still run in the order that placement gave them:

.. list-table::
   :header-rows: 1

   * - tree stage, FF
     - tile
     - top
   * - direct scan links
     - 3,094
     - 5,221
   * - of them between leaves
     - 1,965
     - 2,123
   * - short of the hold margin
     - 1,096 (margin 12 ps)
     - 2,099 (margin 20 ps)
   * - short, between leaves
     - 1,096
     - 1,213
   * - short mainly through skew
     - 1,096
     - 1,106
   * - short through the intrinsic margin
     - 0
     - 993
   * - intrinsic margin, 10% and median
     - 20.3 and 23.9 ps
     - 19.6 and 23.1 ps

On the top of release 1.1 itself (the flow of ``9bb737b``), where setup
repair could not size scan flops, 2,394 links were short, 1,061 mainly
through skew and 1,333 through the intrinsic margin (10% at 19.4 ps,
median 20.9 ps).

In the tile every short link crosses between leaves. Most run from a
context word, whose leaf hangs behind the word's clock gate, to a register
on an ungated leaf, and the gate puts the capture clock 10 to 18 ps late:

::

   14.1  123.7 ^ clkbuf_leaf_2__03324_/Y (BUFx12f_ASAP7_75t_R)
   40.0  165.0 v g_pe[3].u_pe.g_ctx[8].word[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.2  165.2 v g_pe[3].u_pe.alu_q[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
   22.3  142.4 ^ clkbuf_leaf_47__03279_/Y (BUFx12f_ASAP7_75t_R)
   10.0  153.6   clock uncertainty
   -3.8  149.8   clock reconvergence pessimism
    6.4  156.2   library hold time
          9.1   slack (MET)

At the top the x1 scan flop's clock-to-QN at FF, derated, less its SI hold
time and the 10 ps uncertainty is about 19.5 ps, so a link between two
flops of one leaf falls short of the 20 ps margin with no skew at all:

::

   20.3  277.6 ^ clkbuf_leaf_199__06700_/Y (BUFx6f_ASAP7_75t_L)
   37.3  315.6 v u_spine.region_steps[6][30]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    0.0  315.7 v u_spine.region_steps[5][23]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
   10.0  329.8   clock uncertainty
  -41.1  288.7   clock reconvergence pessimism
    7.6  296.3   library hold time
         19.4   slack (MET)

So the row's cause holds for the top's links within a leaf, but not for the
tile, whose 12 ps margin leaves about 12 ps for skew, nor for the top's
links between leaves. Order by clock arrival cures the skew, and only a
slower launching flop cures the intrinsic shortfall.

Fix
---

- A stitch stage at both levels, after the clock tree and before repair,
  takes each chain apart and stitches it again with the same flops and
  ports (``flow/common/stitch.tcl``). The flops of one leaf follow each
  other, nearest first. Leaves follow from the latest clock arrival to the
  earliest. Among the leaves within 5 ps of the latest one left, the
  nearest one that arrives no later than the leaf just left goes next, or
  the nearest of all when none does. Buffers and inverters that fed only the
  old links are removed, and the stage writes the chain file that the scan
  flush and the hand-off read.
- Between setup and hold repair, in the clock tree stage and again at global
  route, the launching flop of a direct link (to SI or D) still short of
  the margin becomes an SDFHx2, where its setup slack at SS keeps 20 ps over
  the setup margin. Its clock-to-QN at FF is about 5 ps longer than the
  x1's or the x4's. The twin is marked so that no later repair resizes it.
- The tile's clock tree is now a stage of its own, as at the top.

The hold margins, uncertainties, derates and limits are unchanged.

Trials
------

The order was judged at the stitch stage on the tree of the flow of
``42d563e`` (before the top's repair changes), by the links still short and
the total length of the links by cell centres. The window alone (the nearest
leaf within it, whatever its arrival) left many links between leaves that
ran from an earlier clock to a later one.

.. list-table::
   :header-rows: 1

   * - order of the leaves
     - tile short
     - tile links (um)
     - top short (between leaves)
     - top links (um)
   * - by location, as placed
     - 1,096
     - 6,977
     - 2,394 (1,141)
     - 14,019
   * - strictly by arrival
     - 23
     - 10,756
     - 1,587 (35)
     - 23,957
   * - nearest within 5 ps
     - 93
     - 8,060
     - 1,657 (148)
     - 9,817
   * - nearest within 5 ps, no later first, else least later
     - 26
     - 10,342
     - 1,607 (46)
     - 20,720
   * - nearest within 5 ps, no later first, else nearest (kept)
     - 75
     - 8,662
     - 1,681 (102)
     - 13,641

Routed with the twin step, the last three gave 1,227, 1,018 and 1,133 hold
buffers at the top's global route stage, but the long links of the fourth
added 367 design repair cells and 211 setup buffers over the third, so the
last order was kept.

The first build with the top's repair changes (``9cec7fb``'s parent) left
1,347 hold buffers at the top, 423 of them on scan links. Its setup repair now sizes scan flops, and
it had taken back many twins and turned x1 flops into x4, whose clock-to-QN
at FF is that of the x1. The twin step was moved behind setup repair, takes
any scan flop, and protects its twins (``9cec7fb``).

CI's equivalence of the tile's final netlist against the synthesized one
then failed at ``acc[29]`` to ``acc[39]`` of PE 3. The stitch had moved the
first load on the last flop's output that led to ``scan_out``, and in the
tile that load was a repair buffer that also drove the accumulator's adder.
The stage now walks back from the port through cells that drive nothing
else and moves only that branch (``da5069e``). Sign-off's ``equiv``,
``rtl`` and ``structure`` checks then passed at both levels.

Result
------

Build of ``da5069e`` from synthesis to GDS, counts from
``scripts/cell_counts.py``:

.. list-table::
   :header-rows: 1

   * - 
     - tile 1.1
     - tile
     - top 1.1
     - top
   * - direct links short at the stitch stage
     - 
     - 75
     - 
     - 855
   * - twins at the tree stage and at global route
     - 
     - 75 and 11
     - 
     - 630 and 84
   * - hold buffers, clock tree stage
     - 1,468
     - 391
     - 2,982
     - 740
   * - hold buffers, final
     - 1,686
     - 495
     - 3,546
     - 922
   * - of them on scan links
     - 1,277
     - 87
     - 2,745
     - 63
   * - links, total length by cell centres (um)
     - 6,977
     - 8,662
     - 14,019
     - 16,283

Both levels are under a third of their 1.1 count (560 and 1,180). The
release run (``runs/release_1_2.rst``) gives the scan flush, the flat timing
and the sign-off of this layout.

Most hold buffers left are on functional paths: in the tile, ahead of D pins
behind logic, and at the top on the stream and AXI input ports, the SRAM
inputs and the top's links into the tiles' ``scan_in``, whose hold is as
large as the phase offset. None of them was changed here.

Not done
--------

- The twin adds 10 to 17 ps of clock-to-QN at SS on the flops that take it.
  The setup reserve guards against it, and setup repair runs again after
  hold repair at the top's global route stage.
- The window of 5 ps was set from the tile's spare hold margin and kept at
  the top, and no other window was routed.

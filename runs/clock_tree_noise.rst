Noise on the top's core clock trunk
===================================

Release 1.6's run of ``b490621`` failed the base's crosstalk verdict on one
net. The noise screen read the core clock trunk ``clknet_2_0__f_clk_core``
over the margin of its receivers at FF:

.. code-block:: text

   top   clock  315  1  clknet_2_0__f_clk_core (FF, BUFx12f_ASAP7_75t_L, 307 and 667 mV against 305 mV)
   crosstalk verdict: fail, 1 miss not excused (crosstalk_noise_top), 0 open

The derivative passed the same step, with its own ``clknet_2_0__f_clk_core``
at 249 mV against 305 mV.

Cause
-----

The core clock has few sinks at the top: the eight tile clock muxes and the
top's own mux, spread along the whole spine. The tree builder reached them
with a chain of ``BUFx12f`` cells and long wires. Its root sat at the
west edge (x = 3.6 um), the next cells at 101 and 200 um, and the cell at
200 um drove two leaf buffers at 130.6 and 292.8 um over 158 um of M6,
with the double spacing of the builder's own rule.

We read the net from the screen's SPEF. Of its 22.1 fF, 15.8 fF couples to
659 other nets, none by more than 0.82 fF, so nearly all of it is to the
signal wires that cross the trunk on M5 and M7. The far end sits behind
1,355 ohm of wire, against the driver's 314 ohm holding resistance at FF.
Spacing on the same layer cannot reach most of this coupling. The screen's
lumped model, evaluated on the same couplings and slews with the network
changed, gave:

=============================================  ==========
change to ``clknet_2_0__f_clk_core`` (FF)      peak
=============================================  ==========
none (the screen's own net)                    300 mV
driver holding resistance x 0.5                276 mV
wire resistance x 0.5 (double width)           263 mV
a driver of its own on each of its branches    195 and 226 mV
=============================================  ==========

The first row is 7 mV under the screen's 307 mV, because the evaluation
took the load pins' capacitance from the FF views, where the screen takes
it from the SS views at both corners. Shorter wires help most,
because the driver then holds a smaller share of the coupled charge
through wire.

Fix
---

The tree is built as before. Then every net of the core clock's own tree,
from its root buffer down to the clock muxes of the tiles and of the top,
whose farthest load is more than 60 um from its driver gets a ``BUFx12f``
repeater halfway to that load, which takes every load nearer to it than to
the driver, and both parts are examined again (``split_core_clock`` in the
top's tree stage). The repeaters keep the net's clock type and its
non-default rule. On the base they are five. The register trees behind the
muxes stay as the builder made them, and the tile branches are balanced
against the top's registers after the repeaters, as before.

Trials
------

Each trial laid out the top again on the placed tiles of release 1.6 and
ran the crosstalk extraction of the new top and the noise screen, on commit
``fbe5936`` with the change applied.

The first trial gave every tree of the top the 60 um limit, on both
designs. The second added, in the base only, a rule of double width and
double spacing on M4 to M7 to every net that the builder had given its own
rule (115 nets).

=================================  =============  ==============  ==================  ===============
worst top control net (margin)     release 1.6    60 um, every    60 um, double       60 um, every
                                   base           tree, base      width, base         tree, depth 8
=================================  =============  ==============  ==================  ===============
clock                              307 / 305 mV   227 / 291 mV    255 / 291 mV        210 / 291 mV
reset                              201 / 251 mV   232 / 305 mV    148 / 232 mV        201 / 248 mV
``scan_en``                        166 / 275 mV   164 / 275 mV    148 / 259 mV        208 / 259 mV
nets over their margin             1 of 829       0 of 839        0 of 840            0 of 917
=================================  =============  ==============  ==================  ===============

Each row names the worst net of that kind, which differs between layouts.
The worst clock net after the first trial is ``clknet_leaf_1_clk_core``,
a leaf buffer's net to two tile clock muxes and two more leaf buffers, with
901 ohm of wire and 9.1 fF coupled in the base. The derivative's worst net
before the change was a reset net at 229 mV against 259 mV at SS.

The double width made the worst clock net worse, 255 against 227 mV,
because a wider trunk couples more to the wires that cross it, so the flow
keeps the builder's single-width rule.

The first trial's base top then failed setup under timing windows in
``func``, where release 1.6 had +11.5 ps with the port credit:

.. code-block:: text

   WINDOWS top  func  setup  nominal wns 24.3 (credited 54.3)  windows (2) credited wns -23.0 tns -484.0 (38)

Of the 38 failing endpoints, 36 are paths from the core reset synchronizer
into the stream lanes' FIFO registers, worst -23.0 ps into
``u_out_fifo.entry[0][28]`` of lane 3. The limit had made the register
tree behind the top's clock mux deeper (path depths 9 to 18 cells against
6 to 13), so the launch and capture clock paths part higher up the tree.
On that path they run 205.3 ps late and 166.5 ps early below their last
common cell. In release 1.6 no path into that register read under
+27.1 ps under the windows. The limit was therefore kept to
the core clock's own tree.

The third trial gave that tree alone the builder's limit, by building it a
second time with ``-clk_nets clk_core``. The builder then also resized
buffers of the register tree behind the top's mux, some of them to
``BUFx16f``, which is not in the tree's cell list, and the base top's own final report read -36.2 ps of setup on
``m_axis_tready[1]`` into the lane 1 output FIFO, whose path had taken three
hold buffers (110 ps) where release 1.6's had two. That layout was not
taken further, and the flow's own repeater pass above leaves the register
trees exactly as the builder made them (the base's tree stage places every
cell of the register tree behind the top's mux where release 1.6 did, with
the same cell).

Result
------

Both tops were laid out from commit ``347b181`` on release 1.6's tiles,
and each ran its crosstalk extraction, the noise screen, the level
sessions with timing windows and the sign-off command with ``--record``.
The pass placed five repeaters in each design. The register tree behind
the top's mux came out of the tree stage cell for cell as in release 1.6.

.. code-block:: text

   base   top   clock  326  0  clknet_leaf_1_clk_core (FF, BUFx12f_ASAP7_75t_L, 241 and 399 mV against 291 mV)
   base   control nets over their noise margin: 0
   depth 8  top   clock  342  0  _06671_ (SS, AO22x2_ASAP7_75t_L, 185 and 327 mV against 259 mV)
   depth 8  control nets over their noise margin: 0

=========================================  ==============  ==============  ==============  ==============
figure                                     base, 1.6       base, 347b181   depth 8, 1.6    depth 8,
                                                                                           347b181
=========================================  ==============  ==============  ==============  ==============
``clknet_2_0__f_clk_core`` at FF (margin)  307 (305) mV    206 (305) mV    249 (305) mV    135 (305) mV
worst top control net, margin left         -2 mV           +50 mV          +30 mV          +33 mV
top func setup, windows, credited          +11.5 ps        +2.8 ps         +28.6 ps        +5.8 ps
top func hold, windows, credited           +5.8 ps         +6.5 ps         +9.1 ps         +10.0 ps
top shift hold, windows, credited          +5.0 ps         +6.5 ps         +9.1 ps         +10.0 ps
top hold buffers (final DEF)               1,242           1,152           1,207           1,312
=========================================  ==============  ==============  ==============  ==============

The windows' setup margin fell in both designs, most at depth 8, where the
nominal func setup of the top's own final report fell from +63.4 to
+4.3 ps on ``m_axis_tready[0]`` into the lane 0 output FIFO. The core
clock's path to the top's mux is common to every top register, so the fall
comes from the repairs, which took a different course on the new clock
arrivals. The flat sessions with timing windows were not run on these
layouts; the release run reads them.


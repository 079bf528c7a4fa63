Five faults at the ports
========================

Five faults were seen at the ports of ``finkel_top`` in both designs, each
against a rule of the interface specification. They were mended in the RTL
at ``34ede8f``, each with a test that fails on release 1.5's RTL
(``0dc7a40``) and passes on the mended one, and both designs were laid out
again from their sources. The tiles' RTL did not change, and their layouts
and sign-off figures came out as in release 1.5.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause and mend
     - test, and its first error on ``0dc7a40``
   * - a step after a region's enable falls
     - ``step_decide`` took the enable a cycle late. It now needs the
       enable of this cycle as well, so no step is decided once the enable
       is 0.
     - ``stalls``: ``REGION_STEPS[0] (0x0108): read 0x0000002f, expected
       0x0000002e``, and with pauses by ``enable`` ``lane 2 word 798:
       0x00000000, expected 0x00000033``
   * - a raised drop field discards later pushes
     - The lane counted only discarded pushes. It now counts every push
       since the owner's restart or the core reset, up to 255.
     - ``restart``: ``lane 2 word 51: 0x0000003b, expected 0x00000034``
   * - the slot copy leaves the tile's pointer after an II change while
       stopped
     - ``next_slot`` advanced against the II of each step and wrapped at II
       only. The spine now keeps a copy of the fetch pointer that wraps at
       II and at D-1, and each step takes the value of the fetch before it.
     - ``ii``: ``lane 1 word 3197: 0x0000a10f, expected 0x0000cf51``
   * - an access withdrawn by an AXI reset takes effect
     - The slave committed in its accept state whatever the valids. It now
       commits only if the handshake takes place.
     - ``axi_reset``: ``REGION_SHAPE[6] after a withdrawn write (0x0164):
       read 0x00010312, expected 0x00000000``
   * - a waiting write blocks reads of ``ID`` and ``AXI_STATUS`` in a core
       reset
     - Any presented write held off reads. A read now gives way only to a
       write taken in the same cycle.
     - ``core_reset``: ``AXI_STATUS answered only after the core reset,
       with a write waiting``

Each part of each test was also run alone on ``0dc7a40`` and failed by
itself, at depth 12 and at depth 8. On the mended RTL all twelve runs pass
at both depths, and the five changed runs also with seeds 2 and 3 and with
the other ``clk_axi`` phase. The twelve runs simulate 8.8 s at depth 12.
Coverage is 99.56% of lines and 99.25% of branches, and the mutants check
passes with the one survivor that was known before, in the BIST engine.

Simulator fault
---------------

The first bench on the mended RTL failed all twelve runs with ``AXI write
0x0104: no response``. A print in the slave showed both write valids at 1
beside ``take_write`` at 0 for 4,000 cycles: the simulator never evaluated
again an assignment whose operands were all written by the bench's class
through its interface. The slave was changed to read the handshake through a
function inside its clocked blocks, and the RTL bench passed. The mutants
check, which simulates the RTL as synthesis reads it, then failed every run
with no mutant on, because that netlist holds the same term as an
assignment. The testbench module now feeds the DUT's AXI4-Lite inputs from
copies that it takes 1 ps after every edge of the core clock, the sample
tick and the scan clock (``tools/README.rst``, Simulation), and the bench,
coverage and mutants checks pass.

Layout
------

Two flow scripts stopped or failed on the new netlists and were made
general:

- The derivative's top placement stopped with ``s_axis_tready[1] has no gate
  on the core reset``. Synthesis had mapped that gate as a NOR of inverted
  operands, so its reset pin hung on a second inverter. Placement now finds
  such a pin too and feeds it from the synchronizer's QN through a buffer of
  its own (``f29ed89``).
- The derivative's top then failed sign-off's port-buffer check on
  ``scan_out[17]``. The second stitch joins the port to the new last flop's
  QN net, which also drives that flop's own inverter. In the base the route
  stage's repairs happened to put a buffer there. The stitch stage now gives
  each such port a buffer of its own beside its pin (``66f54bd``).

Reading the placed base top showed that all eight stream handshake gates sit
at x = 135 to 156 um, west of the die's middle, so the east end's reset
buffer gets no load and one buffer feeds the gates of both ends.

The record runs at ``66f54bd`` built both designs to GDS and gave SIGNOFF
PASS at all four levels. The tiles' final DEFs equal release 1.5's, and the
release run's four final DEFs have the same checksums as these:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.5
     - base, 1.6
     - depth 8, 1.5
     - depth 8, 1.6
   * - top setup / hold (ps)
     - +49.0 / +12.5
     - +31.4 / +14.0
     - +71.7 / +12.3
     - +67.6 / +14.0
   * - top power, workload (mW)
     - 95.76
     - 95.80
     - 95.47
     - 95.83
   * - top synthesized cells
     - 21,480
     - 21,760
     - 21,249
     - 21,551
   * - top placed cells
     - 30,057
     - 29,640
     - 29,297
     - 29,640
   * - top hold buffers
     - 1,540
     - 1,242
     - 1,216
     - 1,207

The top's setup slack fell by 17.6 ps in the base. Both tops now meet the
hold-buffer target of 1,530 and the placed-cell target of 31,570. The
depth-8 top's mutants check passed but lists two survivors in the PE that
the base's draw did not hold: the ``OP_LDI`` constant with bit 2 inverted in
the link-select decode of ``u_tile_0`` PE 3, and ``alu_writes`` stuck at 1
in the register-file write of ``u_tile_3`` PE 3. No test was added for them
in this release.

Finkel-CGRA interface specification
===================================

Finkel-CGRA is a coarse-grained reconfigurable array of 32 processing elements
(PEs) in a grid of 4 rows by 8 columns. Eight copies of the tile
``finkel_tile`` (2x2 PEs each) sit in two rows of four around a spine, and the
spine holds eight context SRAMs, the load engine, the stream lanes, the region
table, memory BIST and the AXI4-Lite slave. This document states what is seen
at the ports and registers. It is the reference that the testbench and the
reference model are written from.

All widths and counts below use the parameter ``CONTEXT_DEPTH`` (D), the number
of context words per PE. The plan value is 8, and the accepted range is 4 to 12.
The delivered value is given in the plan.

Conventions
-----------

- Bit 0 is the least significant bit. Signed values are two's complement.
- A *step* of a region is a core clock cycle in which the region's tiles are
  enabled. Apart from resets, restarts and the hop registers of a tile that
  leaves its region, all region state (context pointers, PE registers, spine
  hop registers, lane registers) changes only at steps, so a region's results
  do not depend on when it stalls.
- Array coordinates: PE row 0 is the north edge and PE column 0 the west edge.
  Tile ``t`` sits at tile row ``t / 4`` and tile column ``t % 4``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 983.04 MHz
   * - ``clk_axi_en``
     - 1
     - in
     - ``clk_core``
     - high in each core cycle that starts at a rising edge of the SoC's AXI
       clock
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``rst_axil_n``
     - 1
     - in
     - async
     - AXI domain reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 4, 4
     - in, out
     - ``clk_core``
     - input stream lanes 0 to 3, one bit per lane
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk_core``
     - lane ``k`` on bits ``32k+31:32k``, I on the lower 16 bits
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 4, 4
     - out, in
     - ``clk_core``
     - output stream lanes 0 to 3
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk_core``
     - lane ``k`` on bits ``32k+31:32k``, I on the lower 16 bits
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave: ``awaddr[15:0]``, ``wdata[31:0]``, ``wstrb[3:0]``,
       ``bresp[1:0]``, ``araddr[15:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and
       the valid and ready of each channel. No ``prot`` signals.
   * - ``scan_clk``
     - 1
     - in
     - 
     - scan clock, 400 MHz test pin
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - mode select (see below)
   * - ``scan_in``, ``scan_out``
     - 18, 18
     - in, out
     - phase of the chain
     - chain ``c`` on bit ``c``

Clocks and resets
-----------------

``clk_axi`` is made inside the block by a clock gate on the core clock. The gate
is enabled by ``clk_axi_en`` after one register stage with no reset. When the
strobe is high in the core cycle that starts at core edge ``n``, the register
takes it at edge ``n+1`` and the gate passes edge ``n+2``. The SoC's AXI clock
rises at edges ``n`` and ``n+2``, so the strobe is a copy of the SoC's AXI
clock level, retimed to ``clk_core``, and ``clk_axi`` keeps the SoC's phase.
The strobe must be high in every second core cycle. The AXI4-Lite ports are
timed against ``clk_axi``. The gate is forced open while ``scan_mode`` is
high.

Each reset input is synchronized by two flops in its own domain. Every register
resets synchronously. The core reset reaches the tiles as ``rst_n``, and a tile
opens all its clock gates while ``rst_n`` is low, so its registers are cleared
even if its region was stopped. ``rst_core_n`` must stay low for at least 16
core cycles, and ``rst_axil_n`` for at least 8 AXI cycles.

What each reset does:

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
   * - core alone
     - region table, lane table, FIFOs, load channels, BIST engines, all PE
       registers except the context store, the core side of the AXI crossing
     - the context store, the SRAM contents, the AXI domain. Streams take and
       give no word while the core domain is in reset (``s_axis_tready`` and
       ``m_axis_tvalid`` are low)
   * - AXI alone
     - the AXI slave and its side of the crossing
     - everything in the core domain. The array, loads and BIST keep running

Access rules across resets:

- While the core domain is in reset, the slave does not accept (holds
  ``axil_arready`` and ``axil_awready`` low for) any access to a core-domain
  address. Accesses to ``ID`` and ``AXI_STATUS`` are served.
- An access that the slave accepted and passed to the core domain before the
  core reset took effect ends with ``SLVERR``. Whether such a write took
  effect is undefined.
- After an AXI reset alone, the slave accepts no core-domain access until the
  core side has finished and answered the access that was in flight. That
  answer is discarded. A write whose address and data handshakes both took
  place takes effect, and one withdrawn before them has none. A read
  withdrawn before its handshake has no effect either.
- The first access after either reset ends is served normally.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks at the registers
   * - ``func``
     - 0
     - 0
     - ``clk_core``, and ``clk_axi`` from the gate
   * - ``shift``
     - 1
     - 1
     - tile ``t`` on phase ``t % 4``, the top on phase 0
   * - ``capture``
     - 1
     - 0
     - as in ``shift``

``scan_mode`` and ``scan_en`` are static. They may change only while
``scan_clk`` and ``clk_core`` are stopped, and must then settle for the time
given in the integration notes before a clock edge. Every flop, the context
stores included, holds test data after scan, and a capture can write the
SRAMs, so leaving test mode must be followed by a core reset, an AXI4-Lite
reset, every SRAM image written again, and a load of every tile. The
AXI4-Lite slave's registers sit on the top's chains, and only
``rst_axil_n`` clears them. A clock edge that the tile
clock muxes make while ``scan_mode`` changes is harmless for the same reason.

The four shift phases ``scan_ph0`` to ``scan_ph3`` come from a two-flop Johnson
counter (``q1 q0``) on ``scan_clk`` that is held at ``00`` while
``scan_mode`` is low. Its states run ``00, 01, 11, 10``. ``scan_ph0`` is ``q0``,
``scan_ph1`` is ``q1``, ``scan_ph2`` is ``q0`` inverted and ``scan_ph3`` is
``q1`` inverted. So ``scan_ph0`` rises on the first ``scan_clk`` edge after
``scan_mode`` rises, and phases 1, 2 and 3 rise on the next three edges, each
phase with a period of four ``scan_clk`` cycles.

Scan chains
-----------

There are 18 chains. Tile ``t`` holds chains ``2t`` and ``2t+1`` and shifts on
phase ``t % 4``. Chains 16 and 17 hold the top's flops and shift on phase 0.
``scan_in[c]`` is sampled and ``scan_out[c]`` changes on the rising edge of the
chain's phase. While ``scan_mode`` is low, ``scan_out[c]`` shows the last flop
of the chain, a functional register, and has no defined timing, so the SoC must
not sample it. Every flop is on a chain except the reset synchronizers, the
``clk_axi_en`` register and the phase counter. The scan flops have an inverting
output, so a chain may invert data between ``scan_in`` and ``scan_out``. The
chain lengths and the inversion of each chain are given with the netlist.

Tile ports
----------

Sides are named in the tile's own frame: ``near`` faces the spine and ``far``
the array edge. North-row tiles (0 to 3) are placed unrotated and south-row
tiles (4 to 7) mirrored about the x axis, so ``west`` is west in both rows.
Within a tile, PE ``p`` (0 to 3) sits at tile-frame row ``p / 2`` (0 near,
1 far) and column ``p % 2`` (0 west, 1 east).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``
     - 1
     - in
     - ``clk_core`` in ``func``, the tile's shift phase in test modes
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``west_in``, ``west_out``
     - 32, 32
     - in, out
     - bits 15:0 to and from PE 0, bits 31:16 PE 2
   * - ``east_in``, ``east_out``
     - 32, 32
     - in, out
     - bits 15:0 PE 1, bits 31:16 PE 3
   * - ``near_in``, ``near_out``
     - 32, 32
     - in, out
     - bits 15:0 PE 0, bits 31:16 PE 1
   * - ``far_in``, ``far_out``
     - 32, 32
     - in, out
     - bits 15:0 PE 2, bits 31:16 PE 3
   * - ``load_valid``, ``load_addr``, ``load_data``
     - 1, 6, 32
     - in
     - one context word; ``load_addr`` is ``{p[1:0], word[3:0]}``
   * - ``cfg_run``
     - 1
     - in
     - step enable of the tile's region
   * - ``cfg_restart``
     - 1
     - in
     - restart pulse
   * - ``cfg_ii``
     - 4
     - in
     - initiation interval minus one
   * - ``cfg_iso``
     - 4
     - in
     - closed sides: bit 0 west, 1 east, 2 near, 3 far
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - two chains

All inputs except the links are registered at the tile's edge. The tile's
enable in cycle ``n+1`` is ``cfg_run`` sampled at the end of cycle ``n``, and
likewise ``cfg_restart``, ``cfg_ii`` and ``cfg_iso``. A load word sampled at the
end of cycle ``n`` is written into the context store at the end of cycle
``n+1``. Link inputs go straight into the PE input registers, and link outputs
come from the PE's output registers through the out-link mux and the isolation
gate.

PE
--

Each PE has these registers:

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - restart
   * - context store ``ctx[0..D-1]``
     - 32 each
     - kept
     - kept
   * - instruction register ``instr``
     - 32
     - 0
     - 0
   * - input registers ``in_west``, ``in_east``, ``in_near``, ``in_far``
     - 16 each
     - 0
     - 0
   * - ALU result ``alu_q``
     - 16
     - 0
     - 0
   * - register file ``rf[0..7]``
     - 16 each
     - 0
     - kept
   * - MAC pipeline (operands, carry-save sum and carry, op codes)
     - 
     - 0
     - 0
   * - accumulator ``acc``
     - 40
     - 0
     - 0
   * - MAC result ``mac_q``
     - 16
     - 0
     - 0

The tile's context pointer ``ptr`` (0 to D-1) is shared by its four PEs. It is
cleared by reset and by restart, and at each step it becomes ``ptr + 1``, or 0
when ``ptr`` equals ``cfg_ii`` or D-1. At each step every PE loads ``instr``
from ``ctx[ptr]``, so the word fetched at step ``n`` executes at step
``n+1``, and the instruction executed at step 0 after a restart is
``instr = 0`` (a NOP whose out-links all carry ``alu_q``). Load ``cfg_ii``
with a value below D; a larger value is clamped to D-1 by the region table.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - ``op``
     - operation, below
   * - 27:25
     - ``rd``
     - register file address, read as source 4 and written by ``wr``
   * - 24
     - ``wr``
     - write the ALU result into ``rf[rd]``
   * - 23:21
     - ``src_c``
     - addend source of ``MADD``
   * - 20:18
     - ``src_b``
     - second operand source
   * - 17:15
     - ``src_a``
     - first operand source
   * - 14:12
     - reserved
     - write 0
   * - 11:9
     - ``sel_far``
     - far out-link select
   * - 8:6
     - ``sel_near``
     - near out-link select
   * - 5:3
     - ``sel_east``
     - east out-link select
   * - 2:0
     - ``sel_west``
     - west out-link select

Two operations use other layouts of bits 24:12:

- ``LDI``: bits 24:9 hold a 16-bit immediate, and the out-link selects read as
  7 (zero) on all four sides.
- ``LDC``: bits 24:23 hold ``pos_row`` and bits 22:20 ``pos_col``, a PE
  position in PE units relative to the region's north-west PE. These are the
  word's routing offsets: the load engine's relocator adds the region's origin
  to them (see Load engine). Bits 19:12 are reserved.

Operand sources (``src_a``, ``src_b``, ``src_c``): 0 ``in_west``, 1 ``in_east``,
2 ``in_near``, 3 ``in_far``, 4 ``rf[rd]``, 5 ``alu_q``, 6 ``mac_q``, 7 zero.

Out-link selects: 0 ``alu_q``, 1 ``mac_q``, 2 ``in_west``, 3 ``in_east``,
4 ``in_near``, 5 ``in_far``, 6 and 7 zero. The selected value passes the
isolation gate, which forces zero on a side that ``cfg_iso`` closes. Links
between the PEs of one tile are never closed.

Operations, with ``a``, ``b``, ``c`` the selected sources as signed 16-bit
values (register reads see the values before the step):

.. list-table::
   :header-rows: 1

   * - op
     - name
     - effect at the step
   * - 0
     - ``NOP``
     - no register changes (the MAC pipeline advances)
   * - 1
     - ``ADD``
     - ``alu_q = a + b`` (16 bits, wraps)
   * - 2
     - ``SUB``
     - ``alu_q = a - b``
   * - 3
     - ``AND``
     - ``alu_q = a & b``
   * - 4
     - ``OR``
     - ``alu_q = a | b``
   * - 5
     - ``XOR``
     - ``alu_q = a ^ b``
   * - 6
     - ``SHL``
     - ``alu_q = a << b[3:0]``
   * - 7
     - ``SRA``
     - ``alu_q = a >>> b[3:0]`` (arithmetic)
   * - 8
     - ``MOV``
     - ``alu_q = a``
   * - 9
     - ``MUL``
     - MAC: ``acc = a * b``
   * - 10
     - ``MACC``
     - MAC: ``acc = acc + a * b``
   * - 11
     - ``MADD``
     - MAC: ``acc = a * b + c * 2^15``
   * - 12
     - ``LDI``
     - ``alu_q = imm``
   * - 13
     - ``LDC``
     - ``alu_q = {11'b0, pos_row, pos_col}`` (after relocation)
   * - 14, 15
     - 
     - as ``NOP``

For ops 1 to 8, ``wr`` set also writes the new ``alu_q`` value into
``rf[rd]`` at the same step. ``LDI`` and ``LDC`` always write ``rf[rd]``,
because their bit 24 holds data. For the MAC ops ``wr`` is ignored and ``alu_q``
is kept.

MAC timing. The product ``a * b`` is exact (32 bits signed), and ``acc`` is 40
bits and wraps. A MAC op executed at step ``n`` updates ``acc`` at step
``n+2`` (operand registers at step ``n``, carry-save product at step ``n+1``,
accumulate at step ``n+2``). ``MACC`` adds to the ``acc`` value as it stands
before step ``n+2``, so back-to-back ``MACC`` ops accumulate every product.
At every step ``mac_q`` takes the value of ``acc`` as it stood before the step
converted to Q15: ``mac_q = sat16((acc + 2^14) >> 15)``, an arithmetic shift
with rounding half up and saturation to -32768 and 32767. So the result of a
MAC op executed at step ``n`` is in ``mac_q`` after step ``n+3`` and can be
selected by the instruction of step ``n+4``.

Link timing. At every step each PE input register takes the value on its link
input. Within a tile, a value selected onto an out-link at step ``n`` is in the
neighbor's input register after step ``n``. Between tiles, the spine's hop
register takes it at step ``n`` and the neighbor's input register at step
``n+1``.

Array links and the spine
-------------------------

- East-west: the ``east_out`` of tile ``(R, C)`` goes through one spine hop
  register to the ``west_in`` of tile ``(R, C+1)``, and the ``west_out`` of
  ``(R, C+1)`` through another to the ``east_in`` of ``(R, C)``.
- North-south: the ``near_out`` of tile ``C`` goes through one hop register to
  the ``near_in`` of tile ``C+4``, and back the same way.
- The west inputs of tiles 0 and 4 and the east inputs of tiles 3 and 7 are
  tied to zero.
- Each hop register steps with the region of the tile that it feeds, and a
  restart of that region clears it. A hop register whose receiving tile is in
  no region holds zero.

Regions
-------

A region is a rectangle of tiles, given in the region table by its origin
(tile row, tile column), height (1 or 2) and width (1 to 4). There are eight
region entries. A tile belongs to the lowest-numbered enabled region that
covers it, and a region that reaches past the array is clipped to it. Software
must not enable regions that overlap; the lowest-numbered rule only makes the
outcome defined.

For each tile, the spine drives:

- ``cfg_iso``: a side is open when the tile across it is in the same region.
  The far side is open when the tile's column lane is owned by the tile's
  region. Every other side is closed, and all sides of a tile in no region
  are closed.
- ``cfg_ii``: the region's II minus one.
- ``cfg_run``: high in the cycle before each step of the region.
- ``cfg_restart``: one cycle, when software writes ``restart`` to the region.

An enabled region steps when its ``run`` bit is set and every lane that it
owns can take part in the step (see Stream lanes). Otherwise it stalls. Its
tiles' clocks are then held off, and its hop registers, lane registers and
pointer copy hold.

Stream lanes
------------

Each lane ``k`` has an input FIFO of 8 words and an output FIFO of 8 words at
the port. ``s_axis_tready[k]`` is high when the input FIFO has room.
``m_axis_tvalid[k]`` is high when the output FIFO holds a word. While it
is low, ``m_axis_tdata`` of that lane is zero, except in the first cycle of
a core reset, which may still show the last word.

The lane table gives for each lane an owner region, enables for its input and
output halves, a pop mask and a push mask of D bits each, an output row
select, and a drop field. The spine keeps a copy of each region's context
pointer, which gives the *slot* of each step: the index of the context word
that executes at that step. Step 0 after a restart has no slot, and step
``n >= 1`` has slot ``(n - 1) mod II`` while II is unchanged since the
restart.

Input half. The lane register of lane ``k`` drives the ``far_in`` of tiles
``k`` and ``k+4`` when that tile is in the owner region (zero otherwise). At a
step of the owner region whose slot has its pop bit set, the lane register
takes the next word of the input FIFO. Such a step waits (the region stalls)
until the FIFO holds a word. A word popped at step ``n`` is in the far input
registers of the PEs after step ``n+1``.

Output half. At a step of the owner region whose slot has its push bit set,
the ``far_out`` of tile ``k`` (row select 0) or ``k+4`` (row select 1) as it
stands during that step is pushed into the output FIFO. Such a step waits
until the output FIFO has room. A lane counts its pushes, discarded ones
included, from zero at each restart of its owner region and at a core reset,
up to 255, and discards a push while that count is below the drop field as it
stands. A discarded push does not wait for room. Words leave in push order.

A lane whose owner region is not enabled, or whose half is disabled, neither
pops nor pushes and stalls nothing. A disabled input half keeps its FIFO
contents, and a core reset empties every FIFO.

Restart. Writing ``restart`` to a region clears, in one cycle that is not a
step, the pointers and PE state of its tiles (as the PE table gives), its hop
registers, the lane registers of the lanes it owns, the spine's copy of its
pointer and its step counter. It also clears the push counts of its lanes.
The register files, the context stores and the FIFOs are kept. If the region is
running it steps again from step 0 after the restart. A write that sets
``enable`` and ``restart`` together restarts the tiles that the region then
holds.

Context SRAMs and parity
------------------------

Bank ``b`` (0 to 7) is a 256 x 34 single-port SRAM that serves tile ``b``.
Each word holds 32 data bits and two even-parity bits: bit 32 covers bits 15:0
and bit 33 covers bits 31:16. A word written over AXI gets correct parity,
unless written through the parity-invert window. SRAM contents survive every
reset. The SRAMs are disabled (chip enable low) while ``scan_en`` is high. A
capture can write them.

Each bank serves one requester at a time, in this priority: BIST, load, AXI.
An AXI access to a bank whose load is running waits for the load to end.

Load engine
-----------

Each bank has one load channel. A load command names a base address in the
bank. The channel reads ``4 D`` words starting at the base (wrapping at 256),
in the order PE 0 words 0 to D-1, then PE 1, PE 2, PE 3, and sends each to its
tile with ``load_addr = {p, w}``. For each word it checks parity, and adds the
origin of the region that holds tile ``b`` to the routing offsets of every
``LDC`` word: ``pos_row += 2 * origin_row`` modulo 4 and ``pos_col += 2 *
origin_col`` modulo 8. Other words pass unchanged. A tile in no region is
loaded with origin (0, 0). The check and the add happen in the cycle in which
the SRAM's read data arrives.

A load writes only the context store. The PE registers, the register files
included, keep their values.

A command is refused, with no effect but the refused flag, when the channel
is busy, when the bank's BIST is running, or when the tile's region is enabled
with its ``run`` bit set. A load of one tile takes at most ``4 D + 8`` cycles
from the cycle in which the command is taken to the cycle in which the last
word is written, and the channel reports the count in ``LOAD_STATUS``. A word
with a parity error is not sent, and the channel stops there. Words before it
have been written. The load then ends with busy clear and done and error set.
``LOAD_STATUS`` bits 15:8 hold the SRAM address of the last word that failed,
and bits 31:16 the cycles to the stop. The loads of different banks run in
parallel.

Memory BIST
-----------

Each bank has a March C- engine: ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) up(r0)`` over all 256 words and all 34 bits, one operation per
cycle. A start is refused (refused flag, no effect) while the bank's load
channel is busy, an AXI access to the bank is in progress, or its BIST runs.
While BIST runs, load commands for the bank are refused and AXI accesses to
its SRAM window end with ``SLVERR``. BIST leaves the bank all zeros. The
status gives done, pass or fail, and the first failing address, which is the
address of the first read in March order that returns a wrong value in any
bit. A bit that reads wrong at one word only therefore gives that word's
address.
``BIST_STATUS`` bits 15:8 read 0 after a pass.

AXI4-Lite register map
----------------------

Byte addresses, 32-bit registers, word aligned. Every address that the table
does not list ends with ``DECERR``, the unused words of each register block
included. A write to a read-only register ends with ``OKAY`` and has no
effect. A read of ``LOAD_CMD`` or ``BIST_CMD`` returns 0 with ``OKAY``. A
``wstrb`` other than ``4'hF`` ends with ``SLVERR`` at every address, and the
write then has no effect. Reserved bits read 0. Registers not listed as AXI
domain are in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x0000``
     - ``ID``
     - R (AXI domain)
     - ``0x464B0000 | D``
   * - ``0x0004``
     - ``AXI_STATUS``
     - R (AXI domain)
     - bit 0: core domain in reset
   * - ``0x0100 + 16 r``
     - ``REGION_CTRL[r]``
     - RW
     - bit 0 ``enable``, bit 1 ``run``; bit 2 ``restart`` (write 1 to
       restart, reads 0)
   * - ``0x0104 + 16 r``
     - ``REGION_SHAPE[r]``
     - RW
     - bits 1:0 origin column, bit 4 origin row, bits 9:8 width minus one,
       bit 12 height minus one, bits 19:16 II minus one (clamped to D-1)
   * - ``0x0108 + 16 r``
     - ``REGION_STEPS[r]``
     - R
     - steps since the last restart, 32 bits, wraps
   * - ``0x0200 + 16 k``
     - ``LANE_CTRL[k]``
     - RW
     - bits 2:0 owner region, bit 4 input enable, bit 5 output enable, bit 6
       output row, bits 15:8 drop field
   * - ``0x0204 + 16 k``
     - ``LANE_MASKS[k]``
     - RW
     - bits D-1:0 pop mask, bits 16+D-1:16 push mask
   * - ``0x0208 + 16 k``
     - ``LANE_COUNT[k]``
     - R
     - bits 15:0 words pushed to the output FIFO, bits 31:16 words popped,
       since reset
   * - ``0x0300 + 16 b``
     - ``LOAD_CMD[b]``
     - W
     - bits 7:0 base address; any write is a command
   * - ``0x0304 + 16 b``
     - ``LOAD_STATUS[b]``
     - R
     - bit 0 busy, bit 1 done, bit 2 parity error, bit 3 refused, bits 15:8
       address of the failing word, bits 31:16 cycles of the last load
   * - ``0x0400 + 16 b``
     - ``BIST_CMD[b]``
     - W
     - any write starts BIST
   * - ``0x0404 + 16 b``
     - ``BIST_STATUS[b]``
     - R
     - bit 0 busy, bit 1 done, bit 2 fail, bit 3 refused, bits 15:8 first
       failing address
   * - ``0x8000 + 2048 b + 8 w``
     - ``SRAM[b][w]``
     - RW
     - data bits 31:0 of word ``w``; a write sets correct parity
   * - ``0x8004 + 2048 b + 8 w``
     - ``SRAM_PARITY[b][w]``
     - RW
     - read: bit 0 the stored parity of bits 15:0 (SRAM bit 32), bit 1 that
       of bits 31:16 (bit 33); write: data with both parity bits inverted, for
       tests

The done, error and refused flags are sticky. A new command that is taken
clears done and error, and any read of the status register clears refused.
Writing a region's ``run`` to 0 stops it after the current step, and its
state is kept. Writing its ``enable`` to 0 does the same, except that its
tiles then belong to no region, so their hop registers hold zero. Changing a
region's shape, or a lane's owner, while the region runs gives undefined
results. A tile keeps its pointer when it joins or leaves a region, and only
a restart aligns the pointers of a region's tiles with the spine's copy.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load command while the bank's BIST runs
     - refused
   * - BIST start while the bank's load or an AXI access to it is in progress,
       or its BIST runs
     - refused
   * - AXI access to a bank while its load runs
     - waits for the load to end
   * - AXI access to a bank while its BIST runs
     - ``SLVERR``, no effect
   * - load command for a tile whose region runs
     - refused
   * - ``run`` set while a load of one of the region's tiles is busy
     - not allowed, because the region would run on a partly written context
       store
   * - load of one region while other regions run
     - allowed; other regions are not disturbed
   * - two regions naming one lane
     - only the lane's owner uses it
   * - a region's tile in the row that a lane's output row does not select
     - its ``far_out`` is not pushed
   * - a read and a write presented at the same ``clk_axi`` edge
     - the write is taken first, unless it must wait for the core domain

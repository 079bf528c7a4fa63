Registers timed in each mode
============================

Each tile holds 3,278 registers. The 1,536 context words sit behind 48 word
gates (``g_pe[*].u_pe.g_ctx[*].u_word_gate``), 1,692 datapath registers
behind ``u_datapath_gate``, and 50 registers run on the free-running clock.
Every tile gate has ``scan_en`` on SE. The top holds 5,404 registers of its
own, eight SRAMs and eight tiles. Its 95 AXI registers (``u_axil_slave``
and ``u_axi_reset_sync``) sit behind ``u_axi_clock_gate``, whose enable is
forced high by ``scan_mode`` and whose SE is ``scan_en``.

The kit's clock gate has its CLK to GCLK delay arc only ``when`` ENA or SE
is high. Once case analysis holds that condition at 1, OpenROAD's timer
passes the falling edge of the clock through the gate but not the rising
one, so the positive-edge registers behind it see no active clock edge. This
happens to the AXI gate in shift and capture and to every tile gate in
shift. We counted, in each mode, the registers that get a clock at their
active edge, once from the sign-off command's own timing reports and once
in the flat check's sessions, with and without the flat check's Liberty
copies. Both readings use the release build's final views and its sign-off
runs, at commit ``3318040``.

Sign-off's own Liberty
----------------------

Each sign-off timing session reads the kit's sequential Liberty from
run-time copies of its own (``liberty/`` in each run folder). Every copy
differs from the kit's file in exactly ten lines, which are the ``when`` of
the CLK to GCLK timing arc of the ten clock gate cells:

::

    10452c10452
    <         when : "(ENA) + (!ENA * SE)";
    ---
    >

The flat check's copies drop the same ten lines and also the condition of
the gates' minimum pulse width arcs (20 lines for each file). Either change
lets the rising edge through. A tile-only OpenROAD session with a clock on
``clk`` and ``scan_en`` held at 1 clocked 50 of the 3,278 registers with the
kit's files, and all 3,278 with either set of copies. The sign-off command's own notes on closing
say the same, that an ICG whose ENA or SE is held at 1 passes no rising
edge in OpenSTA and that sign-off times its registers.

Counting
--------

Sign-off's ``sta.tsv`` of each mode and corner has a ``register`` line for
every register clock pin, whose fifth field is 1 where a clock arrives at
the rising edge, and a ``sink`` line naming that clock. Its ``slack`` lines
list every setup and hold check by endpoint. We read these files as they
stand and did not rerun any sign-off session.

In the flat sessions, ``scripts/clocked_registers.tcl`` runs
``scripts/flat_timing.tcl`` as it stands and then counts, for every
register clock pin, the clocks whose paths reach the edge of its
clock-to-output arc. ``get_property clocks`` is not used, because it still
lists the clock where only the falling edge gets through the gate. Each pin
is grouped by the nearest clock gate found by walking the timing graph back
from it. The rule ``check-registers-MODE.CORNER`` runs it with the flat
check's variables, and ``CHECK_REGISTERS_LIB`` set to the kit's own
``lib/NLDM`` folder gives the sessions without the copies. The script fails
if an input cannot be read.

Tile
----

Sign-off counts are for one tile in the tile's own run. Flat counts cover
all eight tiles (8 x 3,278 = 26,224), and in the test modes they split
evenly over ``scan_ph0`` to ``scan_ph3`` (6,556 each, two tiles per
phase).

.. list-table::
   :header-rows: 1

   * - mode
     - registers
     - sign-off, one tile
     - flat, with copies
     - flat, kit Liberty
   * - func
     - all
     - 3,278 of 3,278 (``clk_core``)
     - 26,224 of 26,224 (``clk_core``)
     - 26,224
   * - shift
     - all
     - 3,278 of 3,278 (``scan_ph``)
     - 26,224 of 26,224
     - 400
   * - shift
     - context words
     - 1,536 of 1,536
     - 12,288 of 12,288
     - 0
   * - shift
     - behind the datapath gate
     - 1,692 of 1,692
     - 13,536 of 13,536
     - 0
   * - shift
     - ungated
     - 50 of 50
     - 400 of 400
     - 400
   * - capture
     - all
     - 3,278 of 3,278 (``scan_ph``)
     - 26,224 of 26,224
     - 26,224

In the tile's sign-off run for shift, every context word has setup and hold
checks, as in this example:

::

    register  g_pe[2].u_pe.g_ctx[11].word[31]$_DFF_P_/CLK  0  0  1  0  0.017220  0.015341
    sink      scan_ph  g_pe[2].u_pe.g_ctx[11].word[31]$_DFF_P_/CLK  0.216677
    slack     max  setup  0  9.821903  g_pe[2].u_pe.g_ctx[11].word[31]$_DFF_P_/SI  g_pe[2].u_pe.g_ctx[10].word[19]$_DFF_P_/QN
    slack     min  hold   0  0.047896  g_pe[2].u_pe.g_ctx[11].word[31]$_DFF_P_/SI  g_pe[2].u_pe.g_ctx[10].word[19]$_DFF_P_/QN

The ``slack`` lines of the tile's runs name 1,536 context words, 1,692
datapath registers and 50 ungated registers for both setup and hold, in all
three modes. The tile's report gives ``tree/shift: 3278 clock pins`` and
``clock/shift: 0 register clock pins have no clock``.

Top
---

Sign-off reads each tile as a macro, so its top runs count the 8 tile clock
pins and the 8 SRAM clock pins beside the top's own 5,404 registers. The
flat sessions see the tiles' registers instead (table above).

.. list-table::
   :header-rows: 1

   * - mode
     - registers
     - sign-off, top run
     - flat, with copies
     - flat, kit Liberty
   * - func
     - own registers
     - 5,402 of 5,404 (``clk_core`` 5,307, ``clk_axi`` 95)
     - 5,402 of 5,404 (the same split)
     - 5,402
   * - func
     - AXI slave
     - 95 of 95 (``clk_axi``)
     - 95 of 95
     - 95
   * - shift
     - own registers
     - 5,404 of 5,404 (``scan_ph0`` 5,402, ``scan_clk`` 2)
     - 5,404 of 5,404 (the same split)
     - 5,309
   * - shift
     - AXI slave
     - 95 of 95 (``scan_ph0``)
     - 95 of 95
     - 0
   * - capture
     - own registers
     - 5,404 of 5,404 (as in shift)
     - 5,404 of 5,404
     - 5,309
   * - capture
     - AXI slave
     - 95 of 95 (``scan_ph0``)
     - 95 of 95
     - 0
   * - every mode
     - SRAM clock pins
     - 8 of 8
     - 8 of 8
     - 8
   * - every mode
     - tile clock pins
     - 8 of 8
     - (flat)
     - (flat)

The two registers with no clock in func are the scan phase generator's
flops (``u_scan_phase.u_q0`` and ``u_q1``), whose clock ``scan_clk`` is
held at 0 by the func SDC, so they never switch in that mode. Sign-off's
check leaves them out (``clock/func: 0 register clock pins have no
clock``), and its report gives ``tree/func: 5418 clock pins`` and
``tree/shift: 5420 clock pins``.

Lines from the top's sign-off runs for shift at SS (the ``sink`` line is
the same in capture, and reads ``clk_axi`` at 0.402515 ns in func):

::

    sink   scan_ph0  u_axil_slave.axil_arready$_SDFF_PP0_/CLK  0.758411
    slack  max  setup  0  5.561857  u_axil_slave.axil_arready$_SDFF_PP0_/D  axil_araddr[11]
    slack  min  hold   0  0.113555  u_axil_slave.axil_arready$_SDFF_PP0_/D  axil_arvalid

The flat sessions in shift at the slow corner, with the copies:

::

    REGISTERS shift    slow  top  u_axi_clock_gate.u_icg                        scan_ph0     95
    REGISTERS shift    slow  tile u_datapath_gate.u_icg                         scan_ph0   3384
    REGISTERS shift    slow  tile g_pe[*].u_pe.g_ctx[*].u_word_gate.u_icg       scan_ph0   3072

and with the kit's Liberty (capture gives the same line for the AXI gate):

::

    REGISTERS shift    slow  top  u_axi_clock_gate.u_icg                        none         95
    REGISTERS shift    slow  tile u_datapath_gate.u_icg                         none      13536
    REGISTERS shift    slow  tile g_pe[*].u_pe.g_ctx[*].u_word_gate.u_icg       none      12288

In every mode the top's ``slack`` lines name all 95 AXI registers for
setup and 94 for hold. The one left out is the first stage of
``u_axi_reset_sync``, whose D comes straight from ``rst_axil_n``. The SDC
cuts hold from that port and bounds it with ``set_max_delay`` instead.

Conclusion
----------

Sign-off clocks and times every register in every mode at both levels. Its
timing sessions read their own Liberty copies without the clock gates'
delay-arc condition, so the AXI slave keeps all 95 registers on
``scan_ph0`` in shift and capture, and each tile keeps its 1,536 context
words and 1,692 datapath registers on ``scan_ph`` in shift. No pending row
is needed, since no sign-off check fails and the pending list takes a row
only for a failing check.

Without its copies the flat check loses exactly the registers that its make
rule gives as the reason for them. These are the 95 AXI registers in shift
and capture, and 3,228 registers per tile in shift (25,824 over the eight
tiles). With the copies its counts match sign-off's in every mode. Its
slack results are unchanged from the release run (func SS setup +30.6 ps,
every hold at FF +11.3 ps). Without the copies shift hold reads +16.0 ps at
FF and +54.0 ps at SS, because the tiles' gated registers drop out.

The fast corner gave the same counts as the slow one in all twelve flat
sessions. The sign-off counts are the same at SS, TT and FF. Not run: the
flat count at the typical corner, which the flat check does not time.

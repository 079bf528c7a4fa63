Hand-off views read back
========================

``make handoff`` writes the views of ``finkel_top`` for chip integration from
the final databases into ``build/handoff``. ``make handoff-check`` then
reads the abstract and the Liberty models back as an integrator would and
compares each port group's slack with the block's own timing at the same
corner. The views were first built at ``3318040`` on the layouts of
``c54d159``, where every gap was within 2.4 ps at SS, TT and FF against a
tolerance of 10 ps. The release run (``runs/release_1_0.rst``) built them
again at ``9eec2a3`` from a clean checkout, and its make handoff-check gave
the same table at SS and FF, since the layouts are the same. Release 1.1
(``runs/release_1_1.rst``) built them at ``dc57c8a`` from the new layouts
with spares and decap, and every gap was within 0.7 ps at SS and FF, the
largest being the stream inputs' hold (+0.7 ps). Release 1.2
(``runs/release_1_2.rst``) built them at ``bbc3544``, and every gap was
within 0.6 ps at SS and FF. The table below is that of the first build.

Method
------

The block's own timing is a session of the layout tool's timer on the final
top database with the cells of the corner, the typical SRAM view, the tile's
Liberty view of the same corner, the top's SPEF and the hand-off functional
SDC of that corner. The model's timing is a session of OpenROAD's ``sta`` on
a wrapper that instantiates ``finkel_top`` as a cell, with the hand-off
Liberty model of the corner and the same SDC adapted to the wrapper in three
ways:

- ``clk_axi`` is created on the ``clk_core`` port with ``-add``, since the
  clock gate that drives it inside the block is not in the model,
- the paths that the common clock pin invents between the core and AXI
  domains are cut with four false paths,
- the SRAM's derate is dropped, because it names a cell inside the model.

The port groups are the stream inputs (``s_axis_tvalid``, ``s_axis_tdata``)
and their ready output, the stream outputs and their ready input, the
AXI4-Lite inputs and outputs, and ``clk_axi_en``. Each figure is the worst
slack of all paths from or to the group.

Results
-------

======  ==========  =====  ================  ================  ========
Corner  Port group  Check  Model slack (ps)  Block slack (ps)  Gap (ps)
======  ==========  =====  ================  ================  ========
SS      s_axis_in   setup  60.8              59.8              +1.0    
SS      s_axis_in   hold   139.2             140.5             -1.3    
SS      s_axis_out  setup  110.3             112.7             -2.4    
SS      s_axis_out  hold   148.4             147.1             +1.3    
SS      m_axis_out  setup  70.7              73.1              -2.4    
SS      m_axis_out  hold   84.5              83.5              +1.0    
SS      m_axis_in   setup  65.7              64.8              +0.9    
SS      m_axis_in   hold   142.0             143.5             -1.5    
SS      axil_in     setup  380.5             379.0             +1.5    
SS      axil_in     hold   105.2             107.1             -1.9    
SS      axil_out    setup  626.6             628.5             -1.9    
SS      axil_out    hold   105.9             104.6             +1.3    
SS      clk_axi_en  setup  171.5             170.2             +1.3    
SS      clk_axi_en  hold   175.2             176.8             -1.6    
TT      s_axis_in   setup  225.0             224.0             +1.0    
TT      s_axis_in   hold   87.1              88.4              -1.3    
TT      s_axis_out  setup  257.3             259.1             -1.8    
TT      s_axis_out  hold   94.4              93.3              +1.1    
TT      m_axis_out  setup  196.3             198.2             -1.9    
TT      m_axis_out  hold   53.7              52.6              +1.1    
TT      m_axis_in   setup  196.1             195.3             +0.8    
TT      m_axis_in   hold   92.2              93.7              -1.5    
TT      axil_in     setup  579.0             577.5             +1.5    
TT      axil_in     hold   63.3              65.1              -1.8    
TT      axil_out    setup  753.4             755.4             -2.0    
TT      axil_out    hold   65.0              63.8              +1.2    
TT      clk_axi_en  setup  277.6             276.3             +1.3    
TT      clk_axi_en  hold   112.4             114.0             -1.6    
FF      s_axis_in   setup  311.6             310.4             +1.2    
FF      s_axis_in   hold   57.2              58.7              -1.5    
FF      s_axis_out  setup  336.2             338.5             -2.3    
FF      s_axis_out  hold   64.5              63.2              +1.3    
FF      m_axis_out  setup  265.8             268.0             -2.2    
FF      m_axis_out  hold   36.5              35.3              +1.2    
FF      m_axis_in   setup  263.1             262.0             +1.1    
FF      m_axis_in   hold   64.2              66.0              -1.8    
FF      axil_in     setup  687.2             685.7             +1.5    
FF      axil_in     hold   39.3              41.2              -1.9    
FF      axil_out    setup  823.6             825.8             -2.2    
FF      axil_out    hold   42.1              40.8              +1.3    
FF      clk_axi_en  setup  336.7             335.3             +1.4    
FF      clk_axi_en  hold   72.1              73.9              -1.8    
======  ==========  =====  ================  ================  ========

A gap of 10 ps is about 1% of the 1017 ps period. The remaining gap comes from
interpolation in the model's tables, and a view of another corner or another
layout lands far outside it.

Bad input
---------

With the FF model read in the SS session
(``HANDOFF_READBACK_MODEL_ss=build/handoff/finkel_top_ff.lib``) every group
fails, with gaps from 16.4 ps (``clk_axi_en`` setup) to 368.4 ps
(``s_axis_tready`` setup):

::

    FAIL ss s_axis_in setup: gap +97.9 ps exceeds 10 ps
    FAIL ss s_axis_out setup: gap +368.4 ps exceeds 10 ps
    readback: 14 port checks outside 10 ps or unconstrained

A model path that does not exist stops the session with ``cannot read``, and a
group without a constrained path fails as well.

Port reference in the hand-off SDC
----------------------------------

The project's SDC refers every port budget to the register nearest the mean
clock arrival at the top's registers, through ``at_mean_arrival`` from the
sign-off command's SDC procedures. The hand-off SDC needs neither: each such
clock gets a virtual twin
(``clk_core_io``, ``clk_axi_io``, ``scan_ph0_io`` and so on) with the same
waveform, whose source latency is the mean arrival measured on the final top
at that corner, and the port delays keep the budgets of the specification
(410, 510 and 1000 ps). Hence there is one SDC file for each mode and corner.

We chose the twin over a ``write_sdc`` of the evaluated SDC because the
written file names the reference register by its instance pin, which an
integrator holding only the abstract cannot resolve. We also chose it over
adding the mean to each delay, because the layout tool adds a generated
clock's insertion up to its source pin to every port delay on that clock.
``clk_axi``'s AXI4-Lite ports then came out 357 ps late.

Measured means, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 390.1
     - 288.5
     - 231.3
   * - ``clk_axi``
     - 399.8
     - 294.4
     - 235.4
   * - ``scan_ph0``
     - 746.2
     - 530.4
     - 409.6

The twin is the mean itself, while the reference register carries the late
derate for input setup and the early derate for input hold. Read with the
mode's own SDC in the same timer, the block's port slack differs as below.
Sign-off's own SS run gives 33.4 ps for the worst ``s_axis_tvalid`` setup
path, against 30.0 ps here with the project's SDC.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, project SDC
     - SS setup, hand-off SDC
     - SS hold, project SDC
     - SS hold, hand-off SDC
     - FF hold, project SDC
     - FF hold, hand-off SDC
   * - ``s_axis`` in
     - 30.0
     - 59.8
     - 113.3
     - 140.5
     - 42.3
     - 58.7
   * - ``s_axis`` out
     - 116.7
     - 112.7
     - 153.4
     - 147.1
     - 68.5
     - 63.2
   * - ``m_axis`` out
     - 77.2
     - 73.1
     - 89.8
     - 83.5
     - 40.5
     - 35.3
   * - ``m_axis`` in
     - 35.0
     - 64.8
     - 116.3
     - 143.5
     - 49.5
     - 66.0
   * - ``axil`` in
     - 348.8
     - 379.0
     - 76.4
     - 107.1
     - 23.8
     - 41.2
   * - ``axil`` out
     - 652.2
     - 628.5
     - 135.1
     - 104.6
     - 58.0
     - 40.8
   * - ``clk_axi_en``
     - 140.4
     - 170.2
     - 149.6
     - 176.8
     - 57.4
     - 73.9

So the hand-off SDC reads inputs up to 31 ps better and outputs up to 31 ps
worse than the project's SDC at SS (up to 17 ps at FF). The derate on the
block's own reference register has no counterpart at the SoC's registers, and
the integrator applies its own variation to its side of each port.

Known limits
------------

- The models hold the functional mode only. Shift and capture are given as
  SDC for the block's netlist and SPEF, and every mode's SDC is read on the
  final top at each corner by ``make handoff-check``, which fails on a name
  that matches nothing.
- The model has no ``clk_axi``. The AXI4-Lite arcs and ``clk_axi_en``'s setup
  and hold are related to ``clk_core``, with the gate's delay inside them. An
  integrator must define ``clk_axi`` beside ``clk_core`` and cut the paths
  between the two domains at the clock pin, as the wrapper SDC does.
- The model's clock-to-output arcs are nominal, while its setup and hold arcs
  already hold the block's derate. With the SDC's 0.95 and 1.05 cell derate
  left out of the integrator's session, the outputs read 26 to 38 ps better
  at SS and the inputs move by 3.4 ps at most.
- The SRAM has a typical view only. The models and the block's timing read it
  at every corner under the SDC's derate of 0.90 and 1.10.
- ASAP7 has one set of extraction rules, so each level's final SPEF serves SS,
  TT and FF. The sign-off command's three parasitics files are identical to
  one another as well.
- The abstract blocks M1 to M9 over the whole outline. VDD and VSS are pins on
  every M9 strap (39 each), which the session adds to the supply ports before
  it writes the abstract, since the database has them only at the die edge.
- The SRAM is an empty cell in the merged GDS, a black box for the integrator.
- The tile's final netlist leaves out taps and fillers. The hand-off netlist
  of the tile is written again from its final database with them.
- The readback compares the model with the block read in the layout tool's
  timer, not with flat timing across the tile boundary.

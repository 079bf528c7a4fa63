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
  that matches nothing. Shift and capture are also read back against the
  block's own timing (Test modes, below).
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

Test modes
----------

The shift and capture files gave every clock that the port budgets refer to
a virtual twin at the mean arrival at the top's registers, as ``func`` does.
Phases 1 to 3 clock no register of the top, so their twins had no latency.
The block's own SDC gets no reference register for them from
``at_mean_arrival`` and times their ports from the phase's own edge. The
timer takes that edge with the ``scan_clk`` insertion up to the phase buffer
and credits the clock path that the edge shares with the tile's clock pin.
On the base top at SS in shift, ``scan_in[2]`` into ``u_tile_1``:

::

    own SDC        2500.0 2500.0   clock scan_ph1 (rise edge)
                    359.5 2859.5   clock network delay (propagated)
                    -54.5 2984.1   clock reconvergence pessimism
                          157.2   slack (MET)
    old hand-off   2500.0 2500.0   clock scan_ph1_io (rise edge)
                      0.0 2500.0   clock network delay (ideal)
                      0.0 3038.6   clock reconvergence pessimism
                         -256.9   slack (VIOLATED)

The phase-0 twin was off as well, by up to 54 ps at SS. The own SDC's
reference register carries the early or late derate on the input side, and
on outputs the timer credits the clock path that it shares with each
launching register, which differs from path to path. No single latency of a
twin matches both.

Test-mode timing at the SoC runs on the block's netlist, which holds the
reference register. The arrivals' session (``flow/handoff/block.tcl``) now
records, for each clock, the register that the mode's SDC picked on the final
top, read from the evaluated constraints, or ``none``. The shift and capture
files name that register's clock pin in every port delay against phase 0, and
leave the ports of phases 1 to 3 on their own generated clock. The ``func``
files keep their twins, because the models hide the register, and came out
byte for byte as before (``79cdb04``). Since then every file also carries the
comment that gives each exception's reason in the block's SDC (``8e24c37``),
and ``func`` the false path on ``scan_out`` (run record ``scan_out`` in
func).

``make handoff-check`` now also reads each test mode's file at SS and FF on
the hand-off views (the top's database and SPEF, the tile's abstract and
Liberty) and compares the worst setup and hold slack of every port group with
the same layout timed with the mode's own SDC. The groups are those of
``func`` and the scan ports of each phase (``scan_in_ph0`` to
``scan_out_ph3``). A gap over 10 ps fails, as for ``func``. ``make
handoff-check-bad`` writes the test modes with twins, as before, and fails
on them:

::

    FAIL shift ss scan_in_ph3 hold: gap -399.8 ps exceeds 10 ps
    FAIL capture ff scan_out_ph3 hold: gap +191.0 ps exceeds 10 ps
    handoff-check-bad: fails as it should, 114 port checks

At depth 8 it fails on 110 port checks. With the new files every gap is
0.0 ps in both designs, in both modes at SS and FF. The figures below come
from ``make handoff handoff-check handoff-check-bad`` and the same targets
of the derivative at ``34c993f``, on the layouts of the build copied in at
``73dbc7e``. "Before" is the file with twins, "after" the new file, which
equals the block's own timing. Shift and capture agree except for the
base's ``s_axis_in`` hold at SS, which is 68.6 ps after (118.0 before) in
capture.

Base (slack in ps, shift and capture alike):

============  =====  =========  ========  =========  ========
Port group    Check  SS before  SS after  FF before  FF after
============  =====  =========  ========  =========  ========
s_axis_in     setup  5451.3     5397.7    5698.4     5672.2
s_axis_in     hold   123.9      74.5      63.8       35.2
s_axis_out    setup  5516.2     5556.8    5726.5     5746.5
s_axis_out    hold   226.7      256.8     123.7      137.1
m_axis_out    setup  5613.1     5638.8    5764.2     5775.3
m_axis_out    hold   56.6       93.0      21.4       43.7
m_axis_in     setup  5531.4     5477.8    5735.8     5709.6
m_axis_in     hold   115.2      65.8      58.2       29.7
axil_in       setup  5135.9     5082.3    5563.4     5537.1
axil_in       hold   144.6      95.2      64.2       35.7
axil_out      setup  5713.2     5747.7    5847.1     5863.7
axil_out      hold   62.6       92.9      22.3       41.2
clk_axi_en    setup  5614.0     5560.4    5805.2     5779.0
clk_axi_en    hold   165.8      116.4     70.8       42.2
scan_in_ph0   setup  5590.5     5536.9    5788.7     5762.5
scan_in_ph0   hold   120.1      70.7      60.4       31.8
scan_in_ph1   setup  5953.3     5593.8    6008.6     5824.0
scan_in_ph1   hold   -262.9     151.1     -160.4     51.4
scan_in_ph2   setup  5905.2     5558.5    5997.4     5807.6
scan_in_ph2   hold   -228.3     172.0     -157.5     59.2
scan_in_ph3   setup  5953.7     5606.4    6024.2     5833.3
scan_in_ph3   hold   -291.3     108.5     -178.0     39.7
scan_out_ph0  setup  5577.2     5582.8    5743.6     5760.2
scan_out_ph0  hold   190.0      191.3     73.6       76.3
scan_out_ph1  setup  4823.9     5237.9    5367.1     5578.9
scan_out_ph1  hold   948.0      588.4     493.5      308.9
scan_out_ph2  setup  4853.7     5254.1    5374.6     5591.3
scan_out_ph2  hold   904.6      557.8     483.5      293.7
scan_out_ph3  setup  4906.8     5306.6    5407.5     5625.2
scan_out_ph3  hold   846.5      499.3     448.6      257.6
============  =====  =========  ========  =========  ========

Depth 8 (slack in ps, shift and capture alike):

============  =====  =========  ========  =========  ========
Port group    Check  SS before  SS after  FF before  FF after
============  =====  =========  ========  =========  ========
s_axis_in     setup  5456.8     5410.8    5699.0     5675.3
s_axis_in     hold   118.3      72.4      57.1       31.0
s_axis_out    setup  5547.0     5567.9    5738.7     5748.5
s_axis_out    hold   244.9      268.9     125.0      137.3
m_axis_out    setup  5596.7     5617.6    5760.3     5778.0
m_axis_out    hold   81.4       102.2     38.6       51.9
m_axis_in     setup  5543.9     5497.8    5749.0     5725.3
m_axis_in     hold   96.7       50.8      50.5       24.3
axil_in       setup  5163.4     5117.4    5574.3     5550.6
axil_in       hold   158.4      112.5     67.2       41.1
axil_out      setup  5677.4     5698.3    5830.6     5840.4
axil_out      hold   83.1       103.9     31.7       44.0
clk_axi_en    setup  5622.5     5576.5    5810.7     5787.0
clk_axi_en    hold   169.7      123.8     70.2       44.1
scan_in_ph0   setup  5640.8     5594.7    5811.2     5787.6
scan_in_ph0   hold   89.3       43.4      43.5       17.3
scan_in_ph1   setup  5905.8     5549.3    5981.5     5797.6
scan_in_ph1   hold   -232.3     177.7     -141.9     68.8
scan_in_ph2   setup  5899.1     5552.3    5994.4     5800.8
scan_in_ph2   hold   -210.0     188.2     -144.4     75.8
scan_in_ph3   setup  5949.6     5589.3    6016.1     5824.8
scan_in_ph3   hold   -292.3     119.5     -170.9     46.1
scan_out_ph0  setup  5575.3     5596.1    5753.2     5763.0
scan_out_ph0  hold   178.7      183.2     72.0       75.1
scan_out_ph1  setup  4885.5     5295.5    5411.1     5621.8
scan_out_ph1  hold   875.4      518.9     457.1      273.2
scan_out_ph2  setup  4911.8     5310.1    5403.5     5623.6
scan_out_ph2  hold   848.7      501.9     459.8      266.3
scan_out_ph3  setup  4859.7     5271.5    5398.2     5615.2
scan_out_ph3  hold   838.6      478.4     436.8      245.5
============  =====  =========  ========  =========  ========

The worst hold that an integrator would have read on the old files was
-291.3 ps at SS in the base and -292.3 ps at depth 8, both on ``scan_in`` of
phase 3. The derivative's hand-off record read -316.6 ps and -328.3 ps on
the layouts of its own run.

Timing views
~~~~~~~~~~~~

Every Liberty view in the hand-off is written in a session with one corner
loaded and from an SDC without ``set_driving_cell``. The tile's views
(``flow/tile/views.tcl``) load one corner's cell libraries and read the
tile's SDC with the driving cells taken out. The top's models
(``flow/handoff/model.tcl``) load the cells, the SRAM's typical view and the
tile's view of one corner, and read the ``func`` SDC whose top file has the
one ``set_driving_cell`` line taken out (the make rule counts it). The
logs of the SS and FF models of both designs list only that corner's
libraries, and neither view SDC holds a driving cell.

Not checked
~~~~~~~~~~~

- The check reads the test modes in the layout tool's timer on both sides,
  so it proves that the files reproduce the block's own constraints on the
  hand-off views. The eight files were read once more by hand in OpenROAD's
  ``sta``, on the hand-off netlist, SPEF and tile Liberty with the kit's
  sequential libraries whose clock gates pass edges under case analysis
  (run record Flat timing: port reference, timer and clock gates). Phases 1
  to 3 came within 0.3 ps of the block's own timing. The phase-0 groups read
  6 to 61 ps better, never worse, because OpenROAD credits the clock path
  that the reference register shares with each port's register, as the
  sign-off command's own timer does. That reading is no make target.
- The reference register is picked with the SDC read before the SPEF, as in
  the block's other sessions. Sign-off reads its SDC after its own
  extraction and may pick a neighbouring register.
- TT is written but not compared.


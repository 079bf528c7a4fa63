Runs
====

One row per run that decided something. Times are at the slow corner (SS,
0.63 V, 100 C) against 1017 ps with 30 ps setup uncertainty and 5% OCV.
Placement runs use ideal clocks. Area is standard-cell area without taps.
The records beside this file give the paths and the reasoning.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - ``tile_depth``
     - ``9b73669``
     - tile
     - synthesis, depths 4, 8, 12
     - 
     - 
     - 
     - 
     - 
     - 1806, 2001, 2177
     - 12,897, 13,692, 14,346
   * - ``tile_place_d8``
     - ``d49c38e``
     - tile
     - placement, global route
     - -10.5 (-12.2 at global route)
     - -14.0
     - +6.5
     - 0
     - 
     - 
     - 14,191
   * - ``tile_place_d12``
     - ``ecfe08c``
     - tile
     - placement, global route
     - +32.1 (+31.6 at global route)
     - 0
     - +7.2
     - 0
     - 
     - 2494
     - 15,134
   * - ``top_place_d8``
     - ``8211d03``
     - top
     - placement
     - +73.4
     - 0
     - -19.5
     - 
     - 
     - 3732
     - 
   * - ``top_place_d12``
     - ``ecfe08c``
     - top
     - placement
     - +65.2
     - 0
     - 
     - 
     - 
     - 3700
     - 21,555 synthesized
   * - ``tile_route``
     - ``263bfb8``
     - tile
     - GDS, sign-off
     - +50.1
     - 0
     - +11.4
     - 0
     - 0
     - 2,707
     - 17,171
   * - ``tile_signoff_frozen``
     - ``4f36913``
     - tile
     - sign-off, frozen outline
     - +50.9
     - 0
     - +10.9
     - 0
     - 0
     - 2,691
     - 17,050
   * - ``tile_signoff_pass``
     - ``36f52c3``
     - tile
     - sign-off PASS
     - +50.9
     - 0
     - +10.9
     - 0
     - 0
     - 2,691
     - 17,050
   * - ``top_route``
     - ``cd0a3b7``
     - top
     - GDS
     - -26.5
     - -156.9
     - -19.3
     - 0
     - 32
     - 
     - 37,106
   * - ``top_signoff``
     - ``36f52c3``
     - top
     - sign-off, all but levels and record
     - +33.4
     - 0
     - +17.0
     - 0
     - 0
     - 4,645
     - 34,779
   * - ``release_signoff``
     - ``c54d159``
     - both
     - ``make signoff``: tile PASS, top all items but two stale pending rows
     - +50.9 tile, +33.4 top
     - 0
     - +10.9 tile, +17.0 top
     - 0
     - 0
     - 2,691 tile, 4,645 top
     - 17,050 tile, 34,779 top
   * - ``flat_timing_reference``
     - ``fca17a9``
     - flat
     - flat timing, every mode and corner
     - +30.6
     - 0
     - +11.3
     - 
     - 
     - 
     - 
   * - ``release_signoff``, top again
     - ``fca17a9``
     - top
     - sign-off PASS
     - +33.4
     - 0
     - +17.0
     - 0
     - 0
     - 4,645
     - 34,779
   * - ``power_breakdown``, tile at the peak
     - ``c92e2ad``
     - tile
     - power and IR on the layout of ``c54d159``, workload window
     - 
     - 
     - 
     - 
     - 
     - 2,691
     - 17,050
   * - ``power_breakdown``, top at the peak
     - ``c92e2ad``
     - top
     - power and IR on the layout of ``c54d159``, tiles at 5.806 mW
     - 
     - 
     - 
     - 
     - 
     - 4,645
     - 34,779
   * - ``cell_growth``, crosstalk repair off
     - ``c54d159``
     - top
     - GDS, slack and electrical checks (not adopted)
     - +23.3
     - 0
     - +15.9
     - 0
     - 0
     - 
     - 33,264
   * - ``registers_by_mode``
     - ``3318040``
     - flat
     - register counts, three modes at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``handoff_readback``
     - ``3318040``
     - top
     - hand-off views read back at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_0``, first pass
     - ``af2d07d``
     - both
     - ``make signoff`` with the release bars: PASS at both levels
     - +50.9 tile, +33.4 top
     - 0
     - +10.9 tile, +17.0 top
     - 0
     - 0
     - 2,691 tile, 4,645 top
     - 17,050 tile, 34,779 top
   * - ``release_1_0``
     - ``9eec2a3``
     - both
     - ``make signoff`` with the release bars: PASS at both levels
     - +50.9 tile, +33.4 top
     - 0
     - +10.9 tile, +17.0 top
     - 0
     - 0
     - 2,691 tile, 4,645 top
     - 17,050 tile, 34,779 top
   * - ``release_1_1``, record
     - ``fab6035``
     - both
     - sign-off with ``--record`` and no release bars: PASS at both levels,
       ``runs/signoff.csv`` renewed
     - +39.8 tile, +47.1 top
     - 0
     - +10.4 tile, +14.5 top
     - 0
     - 0
     - 2,739 tile, 4,717 top
     - 17,431 tile, 35,078 top
   * - ``release_1_1``
     - ``dc57c8a``
     - both
     - ``make signoff`` with the release bars and the ECO proof: PASS at
       both levels
     - +39.8 tile, +47.1 top
     - 0
     - +10.4 tile, +14.5 top
     - 0
     - 0
     - 2,739 tile, 4,717 top
     - 17,431 tile, 35,078 top
   * - ``eco_proof``
     - ``62f0985``
     - both
     - metal-only ECO, sign-off of logic, timing, decks and routing:
       PARTIAL at both levels, every included check passed
     - +39.8 tile, +47.1 top
     - 0
     - +10.4 tile, +14.5 top
     - 
     - 0
     - 
     - 
   * - ``eco_proof``, in ``release_1_1``
     - ``dc57c8a``
     - both
     - metal-only ECO on the released layouts, sign-off of logic, timing,
       decks and routing: PARTIAL at both levels, every included check
       passed
     - +39.8 tile, +47.1 top
     - 0
     - +10.4 tile, +14.5 top
     - 
     - 0
     - 
     - 
   * - ``top_repair_buffers``
     - ``ae316bd``
     - top
     - GDS, the flow's own final reports
     - +38.2
     - 0
     - +14.2
     - 0
     - 0
     - 4,534 top
     - 30,678 top
   * - ``scan_link_hold``
     - ``da5069e``
     - both
     - GDS, the flow's own final reports; chains stitched again after the
       clock tree, twins on short direct links
     - +42.1 tile, +37.3 top
     - 0
     - +11.2 tile, +15.4 top
     - 0
     - 0
     - 
     - 16,174 tile, 28,850 top
   * - ``release_1_2``, record
     - ``06ec854``
     - both
     - sign-off with ``--record`` and no release bars: PASS at both levels,
       ``runs/signoff.csv`` renewed
     - +57.2 tile, +48.6 top
     - 0
     - +11.4 tile, +18.3 top
     - 0
     - 0
     - 2,641 tile, 4,379 top
     - 16,174 tile, 28,850 top
   * - ``release_1_2``
     - ``bbc3544``
     - both
     - ``make signoff`` with the release bars, the lock beside the clone
       and the ECO proof: PASS at both levels
     - +57.2 tile, +48.6 top
     - 0
     - +11.4 tile, +18.3 top
     - 0
     - 0
     - 2,641 tile, 4,379 top
     - 16,174 tile, 28,850 top
   * - ``eco_proof``, in ``release_1_2``
     - ``bbc3544``
     - both
     - metal-only ECO on the released layouts, sign-off of logic, timing,
       decks and routing: PARTIAL at both levels, every included check
       passed
     - +57.2 tile, +48.6 top
     - 0
     - +11.4 tile, +18.3 top
     - 
     - 0
     - 
     - 
   * - ``ctx8_outline``
     - ``e80fd0e``
     - both, derivative
     - GDS at the derived tile outline, then at the frozen one
     - +29.9 (derived), +38.4 (frozen), flow's SS
     - 0
     - +10.9, +12.9 (FF)
     - 
     - 
     - 2,430 tile (derived), 2,428 tile (frozen)
     - 16,144 and 16,152 tile, with decap and fill left out
   * - ``ctx8_first_pass``
     - ``e80fd0e``
     - both, derivative
     - GDS, sign-off whole at both levels (PASS), shift IR, every own check
     - +46.9 tile, +35.6 top, +32.6 flat
     - 0
     - +11.6 tile, +15.5 top, +12.9 flat
     - 
     - 0
     - 2,408 tile, 4,267 top
     - 15,449 tile, 27,999 top
   * - ``crosstalk_bound``, on ``release_1_2``
     - ``bbc3544``
     - both, flat
     - ``make crosstalk``: couplings doubled on late arrivals and removed on
       early ones, port paths credited with their common clock path, all
       eight tiles in the flat bound
     - -60.1 tile, -51.6 top (-155.3 uncredited; nominal +42.3, +41.2)
     - -3,255 tile, -1,142 top
     - -8.6 tile, -25.4 top (-83.4 uncredited; nominal +11.9, +18.6)
     - 
     - 
     - 
     - 
   * - ``crosstalk_bound``, on the depth-8 derivative
     - ``56510ec``
     - both, flat
     - ``make DESIGN=ctx8 crosstalk``, as above
     - -64.3 tile, -54.0 top (-151.1 uncredited; nominal +38.4, +33.1)
     - -6,800 tile, -1,238 top
     - -11.4 tile, -21.2 top (-63.2 uncredited; nominal +11.9, +16.9)
     - 
     - 
     - 
     - 
   * - ``ctx8_handoff``
     - ``569e2d0``
     - both, depth 8
     - hand-off views under ``finkel_top_ctx8`` and ``finkel_tile_ctx8``,
       read back within 0.6 ps at SS and FF, merged with the base's views
       with no clash (161 clashes without the renaming)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ctx8_eco_proof``
     - ``ff6b567``
     - both, depth 8
     - metal-only ECO on the derivative's layouts, sign-off of logic,
       timing, decks and routing: PARTIAL at both levels, every included
       check passed
     - +46.9 tile, +35.6 top
     - 0
     - +11.6 tile, +15.5 top
     - 
     - 0
     - 
     - 
   * - ``coupling_repairs_trials``
     - ``9f070b8`` to ``11012de``
     - tile, base (scratch builds)
     - repairs under the coupling model: with the flow SDC, with the flow
       SDC and the modes, the modes alone, the modes' scenes before their
       SDC, and the control drivers; func setup with timing windows -15.1,
       +35.6, -1.0, +34.7 and +46.4 ps
     - +46.4 (windows)
     - 0
     - +12.0 (windows)
     - 
     - 0
     - 2,710
     - 16,776
   * - ``signoff_record_1_3``
     - ``92ddbfd``
     - all four levels
     - GDS, SIGNOFF PASS at each level without the release bars, record
       renewed
     - +67.3 tile, +28.3 top, +65.7 and +38.2 at depth 8
     - 0
     - +13.1, +22.9, +12.6, +23.2
     - 
     - 0
     - 2,710, 4,729, 2,467, 4,527
     - 16,776, 32,806, 15,952, 30,976
   * - ``release_1_3``
     - ``8c65e82``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check, every project check passed in both designs
     - +67.3 tile, +28.3 top, +65.7 and +38.2 at depth 8
     - 0
     - +13.1, +22.9, +12.6, +23.2
     - 
     - 0
     - 2,710, 4,729, 2,467, 4,527
     - 16,776, 32,806, 15,952, 30,976
   * - ``handoff_test_modes``
     - ``34c993f``
     - top, both designs
     - hand-off SDC of shift and capture read back at SS and FF against the
       block's own timing, every port group within 0.0 ps; the files with
       twins read ``scan_in`` hold of -291.3 ps (base) and -292.3 ps (depth
       8) at SS, and ``make handoff-check-bad`` fails on them
     - 
     - 
     - +29.7, +17.3 (worst port group, FF)
     - 
     - 
     - 
     - 
   * - ``scan_out_func``
     - ``ad65857``
     - top, both designs
     - ``scan_out`` setup false in func; sign-off timing checks pass on both
       built tops, base flat func with timing windows +7.6 ps setup (was
       -14.9 on ``scan_out[4]``) and +12.0 ps hold, depth 8 unchanged; tops
       not rebuilt
     - +7.6 (flat, windows, credited)
     - 0
     - +12.0 (flat, windows, FF)
     - 
     - 
     - 
     - 
   * - ``crosstalk_share_1_4``, on release 1.3's layouts
     - ``9f224d3``
     - both, flat
     - ``make crosstalk-share`` and ``make ctx8-crosstalk-share`` on the
       bound's func sessions: every failing path's nets with their coupled
       share, flat names looked up through the hierarchy (1,598 and 2,398
       flat hold nets)
     - -9.5 flat, -20.6 at depth 8 (bound, credited)
     - -76.5, -59.0
     - -21.2 flat, -24.1 at depth 8 (bound, credited)
     - 
     - 
     - 
     - 
   * - ``crosstalk_probes_1_4``
     - ``a216fbc``
     - tile, both designs
     - ``make crosstalk-windows-probes``: the coupling model's own claims
       (a1, b, d1, d2, d3) pass in both designs; the bound is no outer bound
       in setup or hold (probe c, up to 35.4 and 51.8 ps)
     - +46.4, +42.3 (windows)
     - 0
     - +12.0, +11.8 (windows)
     - 
     - 
     - 
     - 
   * - ``top_over_tiles``
     - ``1da322e``
     - top, both designs
     - ``make crosstalk-over-tiles``: no top signal wire over a tile beyond
       the pin ends (54.5 um on M3 and M5), 1,447 and 1,511 um within
       0.25 um beside the outlines, 0 and 0.23 fF facing the tiles' wires
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``control_noise_repeaters``
     - ``958da15``
     - top, both designs
     - GDS, crosstalk-noise: no control net over its noise margin (1 and 2
       in release 1.3), 53 and 33 repeaters, 47 and 52 drivers sized after
       the last repair
     - +25.2 top, +33.4 at depth 8
     - 0
     - +23.1, +20.8
     - 
     - 0
     - 
     - 32,859, 31,009
   * - ``top_hold_split``
     - ``b368b5d`` (working tree)
     - base and depth-8 tops (clock tree)
     - hold repaired under the model to 3 ps and nominally to 12 ps, twins
       at 12 ps; stopped at the clock tree, 2,010 repairs taken back for
       setup, hold -22.1 ps under the model
     - 
     - 
     - -22.1 (model)
     - 
     - 
     - 
     - 1,776 hold buffers at the clock tree
   * - ``top_hold_nominal_first``
     - ``9d39fcd``
     - base and depth-8 tops
     - nominal hold pass at 12 ps, then under the model at 3 ps, twins at
       20 ps; 3,504 and 2,776 hold buffers
     - +8.9, +49.0
     - 0
     - +15.3, +11.6
     - 
     - 0
     - 
     - 31,611, 30,444
   * - ``top_hold_cells``
     - ``2dcc6ba``
     - base and depth-8 tops
     - pass under the model first, kit hold buffers offered to the hold
       passes; 2,608 and 2,561 hold buffers
     - +1.9, +45.1
     - 0
     - +14.8, +15.0
     - 
     - 0
     - 
     - 30,715, 29,780
   * - ``top_hold_port_credit``
     - ``f0798e6``
     - base and depth-8 tops
     - port credit in the pass under the model; 1,720 and 1,468 hold
       buffers
     - +8.1, +21.4
     - 0
     - +14.7, +14.7
     - 
     - 0
     - 
     - 29,827, 28,687
   * - ``release_flow_1_4``
     - ``57c9eea``
     - top, both designs
     - GDS: the split hold repair with the scan_out exception and the
       control-net split where the setup slack behind it is 60 ps or more;
       0 control nets over their noise margin in either design
     - +31.3 top, +31.5 at depth 8 (flow's final report)
     - 0
     - +12.6, +10.5 (flow's final report)
     - 
     - 0
     - 
     - 29,969, 29,050
   * - ``release_1_4``
     - ``2c39b63``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check, every project check, hand-off readback in three modes and ECO
       proof passed in both designs; func setup with timing windows fails at
       the top and flat
     - +67.3 tile, +34.5 top, +65.7 and +35.2 at depth 8
     - 0
     - +13.1, +12.6, +12.6, +16.5
     - 
     - 0
     - 
     - 16,776, 29,969, 15,952, 29,050
   * - ``top_hold_skewed_tree``
     - ``e35fc03``
     - base and depth-8 tops
     - GDS: capture registers of the data inputs and ``m_axis_tready``
       built 25 ps early, SRAM clock buffers level with the leaves, phase
       counter's repair buffers removed; 1,063 and 741 hold buffers at the
       clock tree, 2,042 and 1,875 final, taken out again (``f07a16f``)
     - +18.9, +37.7 (flow's final report)
     - 0
     - +13.8, +17.7 (flow's final report)
     - 
     - 
     - 
     - 30,232, 29,574
   * - ``reset_tree_windows``
     - ``b9d9eb3``
     - base and depth-8 tops, route and final on release 1.4's tiles
     - GDS: route-stage setup passes under the model with the ports'
       credit and hold repeated after the last one; top func setup with
       timing windows +19.6 and +60.6 ps (release 1.4: -36.4 and -47.3);
       flat, hold and test modes with windows not run
     - +28.3, +61.8 (flow's final report)
     - 0
     - +14.4, +7.6 (flow's final report)
     - 
     - 
     - 
     - 30,755, 29,915
   * - ``top_hold_window_margin``
     - ``e82081b``
     - base and depth-8 tops, clock tree to final on release 1.4's tiles
     - GDS and record runs, SIGNOFF PASS at both tops: hold repair under
       the model aimed at -0.1 ps, which stops it padding endpoints that
       meet hold; 1,540 and 1,216 hold buffers (2,233 and 1,629 before);
       windows func setup +28.9 and +47.6 ps, func and shift hold at FF
       +7.4 ps or more
     - +49.0, +71.7
     - 0
     - +12.5, +12.3
     - 
     - 0
     - 
     - 30,057, 29,297
   * - ``release_1_5``
     - ``7022c12``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check, every project check, hand-off readback in three modes, ECO
       proof and the crosstalk verdict passed in both designs; every slack
       with timing windows positive
     - +67.3 tile, +49.0 top, +65.7 and +71.7 at depth 8
     - 0
     - +13.1, +12.5, +12.6, +12.3
     - 
     - 0
     - 
     - 16,776, 30,057, 15,952, 29,297
   * - ``port_faults_record``
     - ``66f54bd``
     - base and depth-8 tops, full flow on the mended RTL, with release
       1.5's tiles rebuilt unchanged
     - GDS and record runs, SIGNOFF PASS at all four levels: five port
       faults mended; the derivative's placement and port-buffer check
       needed the NOR-mapped reset gate and the port buffer after the
       second stitch (``f29ed89``, ``66f54bd``); hold buffers 1,242 and
       1,207
     - +31.4, +67.6
     - 0
     - +14.0, +14.0
     - 
     - 0
     - 4,500.9, 4,443.9
     - 29,640, 29,640
   * - ``release_1_6``
     - ``b490621``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check; every project check, IR maps, hand-off readback and ECO proof
       passed in both designs; the crosstalk verdict passed at depth 8 and
       failed in the base on one top clock net (307 mV against 305 mV at
       FF); the base's ECO variants' sign-off and the merge check did not end
     - +67.3 tile, +31.4 top, +65.7 and +67.6 at depth 8
     - 0
     - +13.1, +14.0, +12.6, +14.0
     - 
     - 0
     - 
     - 16,776, 29,640, 15,952, 29,640
   * - ``clock_tree_noise``
     - ``347b181``
     - base and depth-8 tops, from the tree stage on release 1.6's
       placement and tiles
     - GDS, noise screen, level sessions with timing windows and record
       runs: five core clock repeaters in each design, 0 control nets over
       their noise margin (``clknet_2_0__f_clk_core`` 307 to 206 mV in the
       base); two earlier trials at ``4066db4`` and with the builder's limit
       on the core clock's tree alone missed windows setup or port setup
     - +31.1, +9.6
     - 0
     - +13.5, +14.9
     - 
     - 0
     - 
     - 30,067, 29,463
   * - ``release_1_7``
     - ``ab7f354``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check; every project check, IR maps, hand-off readback and ECO proof
       passed in both designs; the derivative's crosstalk verdict failed on a
       flat session with a wrong port reference (fixed at ``188a49b``); the
       base's crosstalk verdict passed; the base top's ECO variant and the
       merge check did not end before the run was stopped
     - +67.3 tile, +31.1 top, +65.7 and +9.6 at depth 8
     - 0
     - +13.1, +13.5, +12.6, +14.9
     - 
     - 0
     - 
     - 16,776, 30,067, 15,952, 29,463
   * - ``release_1_8``
     - ``c1be3ca``
     - all four levels
     - GDS, SIGNOFF PASS at each level with the release bars and the lock
       check; every step passed in the derivative, both crosstalk verdicts
       and the merge check passed; the base top's ECO variant failed func
       setup by 14.6 ps on a proof net that synthesis had renumbered (lists
       chosen again at ``15fc2fc``)
     - +67.3 tile, +31.1 top, +65.7 and +9.6 at depth 8
     - 0
     - +13.1, +13.5, +12.6, +14.9
     - 
     - 0
     - 
     - 16,776, 30,067, 15,952, 29,463

Runs
====

Every run of the flow that decided something, newest last. Timing is at SS (0.63 V, 100 C)
with 5% OCV, 28 ps setup uncertainty, placement parasitics and ideal clocks, in the mode named.
Overflow is from global routing where it was run, and DRC from detailed routing and signoff's
deck.
Area is the standard-cell area with taps, beside 36,740 um2 of macros in a 393.984 x
246.24 um core (r06 on). From r10 on, clocks are propagated through the built tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS func (ps)
     - TNS func (ps)
     - WNS bist (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 466321b
     - detailed placement, global route estimate
     - -305.7
     - -94,019
     - -815.6
     - 10.3
     - single-track spots at 256x256 pin edges
     - not run
     - 18,822
     - r01_first_placement.rst
   * - r02
     - 874c3a0
     - detailed placement
     - -2.1
     - -2.3
     - -816.8
     - 10.2
     - 69 on M6 (second placement)
     - not run
     - 19,835
     - r02_core_fixes.rst
   * - r03
     - 07ce7e8
     - detailed placement
     - -1.0
     - -1.0
     - -825.3
     - 9.4
     - not run
     - not run
     - 19,840
     - r03_r06_placement.rst
   * - r04
     - 07ce7e8
     - detailed placement
     - -144.3
     - -36,168
     - -144.3
     - 10.2
     - not run
     - not run
     - 19,860
     - r03_r06_placement.rst
   * - r05
     - 5bad727
     - detailed placement
     - +1.1
     - 0
     - -2,818.8
     - 10.1
     - not run
     - not run
     - 19,850
     - r03_r06_placement.rst
   * - r06
     - 5bad727
     - detailed placement, core 393.984 x 246.24 um
     - -0.7
     - -0.7
     - -2,797.7
     - 8.3
     - not run
     - not run
     - 19,854
     - r03_r06_placement.rst
   * - r07
     - 07ce7e8
     - clock tree trial and global route on r04, no repair
     - -231 (SS, tree built)
     - -82,213
     - not run
     - -249 (FF)
     - 0
     - not run
     - as r04
     - r07_first_clock_tree.rst
   * - r08
     - 5bad727
     - detailed placement on r06's global placement, buffer trees above 100 loads
     - -0.7
     - -0.7
     - -0.7
     - 8.3
     - not run
     - not run
     - 19,831
     - r08_bist_repair.rst
   * - r09
     - 5bad727
     - clock tree trials on the r08 placement, no repair
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r08
     - r09_clock_tree.rst
   * - r10
     - 5bad727
     - tree, repair, global route (stopped in hold repair)
     - -46.5 (global route, after setup repair)
     - -5,761
     - not timed
     - -154 (FF, stopped)
     - 0
     - not run
     - 21,091 (tree stage)
     - r10_first_route_attempt.rst
   * - r11
     - 5bad727
     - routed, GDS, whole sign-off
     - -48.2 (signoff, routed)
     - -349.9
     - -195.4 (signoff, routed)
     - -134.3 (SS), -103.7 (FF)
     - 0
     - none from the router; 388 M6.W.2 (signoff drc)
     - 21,245 (57,985 with macros)
     - r11_first_full_pass.rst
   * - r12
     - 5bad727
     - routed, GDS, sign-off of the changed groups
     - -23.2 (signoff, routed)
     - -85.3
     - -23.2 (signoff, routed)
     - -178.2 (SS), -123.1 (FF)
     - 0
     - none from the router; signoff drc passes
     - 21,189 (57,929 with macros)
     - r12_gate_buffers_grid.rst
   * - r12b
     - 5bad727
     - global route only, on r12's tree, tree locked through repair
     - -9.3 (global route)
     - -36.7
     - not timed apart
     - -88.1 (SS), -117.5 (FF)
     - 0
     - not run
     - not measured
     - r12_gate_buffers_grid.rst
   * - r13a to r13h, r14, r15
     - 5bad727
     - tree stage (r13g, r14 also global route), trials of the budget tree
     - not timed apart
     - not timed apart
     - not timed apart
     - not timed apart
     - r13g: 0 after 36 iterations
     - not run
     - not measured
     - r13_tree_trials.rst
   * - r13
     - 5bad727
     - tree and its repair (-152.3 setup, -123.3 hold before repair); global route stopped
       in its fourth round of overflow removal
     - -5.7 (tree stage)
     - -62.9 (tree stage)
     - not timed apart
     - -19.7 (FF, tree stage)
     - over 50 iterations, ribs' double width dropped
     - not run
     - 56,961 with macros after placement
     - r13_routing_attempt.rst
   * - r16
     - 5bad727
     - routed (flow of 654a3b8: spine and ribs at single width, ECO in make final), GDS, whole sign-off (record run)
     - -12.1 (SS, signoff)
     - -33.1
     - -12.1
     - -49.3 (FF, signoff)
     - 0 after 11 iterations
     - router 0 markers; signoff drc one V1.S.2 marker
     - 58,126 with macros, final
     - r16_single_width_clock.rst, r16_routed.rst
   * - r18
     - 5bad727
     - ECO and final again on r16's route with test_mode freed for slew repair (47ba6a1); timing view only, no sign-off
     - -6.2 (SS, timing view)
     - -11.0
     - -6.2
     - -49.3 (FF, timing view)
     - as r16
     - router 0 markers; drc not run
     - as r16
     - r18_eco_test_mode.rst
   * - r19
     - 5bad727
     - hold pass of the ECO again on r16's route and r18's slew pass, scan inputs of the capture registers repaired, cap 1% (0cb10d7); timing view only, no sign-off
     - -6.3 (SS, timing view)
     - -11.4
     - -6.3
     - -5.3 (FF, timing view)
     - as r16
     - router 0 markers; drc not run
     - r16 +0.1%
     - r19_eco_scan_hold.rst
   * - r20
     - 5bad727
     - release 1.0: clean checkout of 0cb10d7, make final from an empty build folder, record and release runs of signoff, make handoff
     - -6.3 (SS, signoff)
     - -11.4
     - -6.3
     - -5.3 (FF, signoff); +11.4 SS, +8.1 TT
     - 0
     - router 0 markers; signoff drc: 1 (V1.S.2)
     - 21,068
     - release_1.0.rst, r20_excerpts.txt, r20_routed.png
   * - r21
     - 5bad727
     - ECO and final again on r20's route with the first clock pass (leaf split, clock-gate moves), setup margin 15 ps, hold rounds and the shift pass (3707079); extraction of the split nets void (STA-1652), no sign-off
     - not a result
     - not a result
     - not a result
     - not a result
     - as r20
     - router 0 markers; check-v1 passes
     - as r20
     - r21_eco_clock_pass.rst
   * - r22
     - 5bad727
     - ECO and final again on r20's route with the Vt swaps on routed parasitics in the clock pass (66fefa4); record run of signoff: SIGNOFF OPEN, 25 pass
     - +16.6 (SS, signoff)
     - 0
     - +16.6
     - -9.3 (FF, signoff, 7 endpoints); +12.3 SS, +8.7 TT
     - as r20
     - router 0 markers; signoff drc: 0; check-v1 passes
     - 21,073
     - r22_eco_clock_vt.rst, r22_routed.png, r22_excerpts.txt
   * - r23
     - 5bad727
     - ECO and final again on r20's route with a detailed route after the clock pass, leaves for late port registers and channel-endpoint buffers (27800de); record run of signoff: SIGNOFF OPEN, 28 pass, slack open
     - +16.6 (SS, signoff)
     - 0
     - +16.6
     - -9.3 (FF, signoff, 7 endpoints); +12.3 SS, +8.7 TT
     - as r20
     - router 0 markers; signoff drc: 0; check-v1 passes
     - 21,078
     - r23_eco_clock_route.rst, r23_routed.png, r23_excerpts.txt
   * - r24
     - 5bad727
     - post-route hold pass on r23's ECO route: 15 hold buffers swapped for HB2xp67 on routed parasitics, 31 nets routed again (4892420); record run of signoff: SIGNOFF PASS, 29 pass
     - +16.6 (SS, signoff)
     - 0
     - +16.6
     - +0.6 (FF, signoff); +12.3 SS, +8.7 TT
     - as r20
     - router 0 markers; signoff drc: 0; check-v1 passes
     - 21,078
     - r24_hold_pass.rst, r24_routed.png, r24_excerpts.txt
   * - r17a to r17e
     - 5bad727
     - tree stage on r16's placement, trials of the wire-balanced tree (trunk and H-tree)
     - not timed apart
     - not timed apart
     - not timed apart
     - not timed apart
     - not run
     - not run
     - not measured
     - r17_balanced_tree.rst
   * - r25
     - 5bad727
     - clean checkout of e000f31 in an empty build folder to detailed route; ECO stopped on RSZ-0074, fixed in d2a22ff and run again; hold pass, final; routed view only, no record run
     - +17.3 (SS, routed view)
     - 0
     - +17.3
     - -2.1 (FF, routed view, 2 channel scan inputs); +4.4 SS, +6.2 TT
     - 0
     - router 0 markers; 107 test-enable pins over the slew limit at SS
     - not measured
     - r25_clean_build.rst, r25_routed.png, r25_excerpts.txt
   * - r26
     - 5bad727
     - trial to global route on r25's placement: scan chains put in order by clock net after the tree (91464c2, SCAN_ORDER=1); hold cells 2,772 (r25: 5,219), 192 in channels (r25: 571)
     - -0.7 (SS, global route)
     - -1.5
     - not timed apart
     - -22.8 (FF, global route, 27 endpoints; r25: -35.3 at 48)
     - 0
     - not routed
     - not measured
     - r26_scan_order_trial.rst
   * - r27
     - 5bad727
     - clean checkout of 8dd4a0b (scan order on, 0 ps in the channels) to global route; stopped in detailed routing; scan order off by default again from 2a9a75c
     - -5.8 (SS, global route, 6 endpoints)
     - -7.7
     - not timed apart
     - -57.4 (FF, global route, 98 endpoints; r25: -35.3 at 48)
     - 0
     - not routed
     - not measured
     - r27_scan_order_clean_build.rst
   * - r28
     - 5bad727
     - r25's clean build folder, stages to detailed route unchanged, ECO (1efcbdf: RSZ-0074 pass run again in a new session) and hold pass (d719865: launching flip-flops to RVT) run again; final; record run
     - +17.3 (SS, routed view)
     - 0
     - +17.3
     - +2.5 (FF, routed view, every mode); +4.4 SS, +6.3 TT
     - 0
     - router 0 markers; record run SIGNOFF FAIL on drc alone (1 V1.S.2 marker beside clk_icg_25_5); no pin over the slew limit (worst 315.0 ps at SS)
     - not measured
     - r28_eco_rerun.rst, r28_routed.png, r28_excerpts.txt
   * - r29
     - 5bad727
     - r28's folder, stages to the ECO unchanged; hold pass (d9ffb15: a cell off a V1 pair under 23 nm moved one site) and final run again; record run of 2ad7e82
     - +17.3 (SS, signoff)
     - 0
     - +17.3
     - +2.5 (FF, signoff, every mode); +4.4 SS, +6.3 TT
     - 0
     - router 0 markers; record run SIGNOFF PASS, 29 checks; release run (release 1.1) SIGNOFF PASS, 30 checks; no V1 pair under 23 nm over the die (check-v1)
     - 21,017 (signoff)
     - r29_clean_build_signoff.rst, release_1.1.rst, r29_routed.png, r29_excerpts.txt
   * - r30
     - 5bad727
     - fresh clone of 2ad7e82 in an empty folder, make global_route, route and final; stages to the tree equal to r25's byte for byte, global and detailed route equal as DEF, final DEF and netlist equal to r29's byte for byte
     - as r29 (same final views)
     - 0
     - as r29
     - as r29
     - 0
     - router 0 markers; no signoff run on its own folder
     - as r29
     - r30_clean_clone_global_route.rst, r30_excerpts.txt
   * - r31
     - 5bad727
     - fresh clone of 11bd07d in an empty folder, one make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=8 (4 h 42 min); every database equal to r29's byte for byte
     - +17.3 (SS, signoff)
     - 0
     - +17.3
     - +2.5 (FF, signoff, every mode)
     - 0
     - router 0 markers; SIGNOFF PASS, 30 checks (record 20 of 20); check-clocks and check-channels fail (pending)
     - 21,017 (signoff)
     - r31_fresh_clone_signoff.rst, r31_excerpts.txt
   * - r32
     - 5bad727
     - trial to global route on r25's placement: only the chain runs inside a macro channel put in order by clock net, latest arrival first, on global-route arrivals of the tree database (bdc8c0e, SCAN_ORDER=channel); hold cells 5,086 (r25: 5,219), 169 in channels (r25: 571), 57 of them to scan inputs (r25: 480)
     - -18.5 (SS, global route, 9 endpoints; r25: 0.0)
     - -101.7
     - not timed apart
     - -52.3 (FF, global route, 133 endpoints; r25: -35.3 at 48)
     - 0
     - not routed
     - not measured
     - r32_channel_scan_order.rst
   * - r33
     - 5bad727, and ECO 1's patched copy
     - a clone of 026f43e in an empty folder on a new machine, built to the GDS (every report that r29 kept equal), then pulled to 34b27c2: ECO 1 (active_end's fan-in cone copied from the patched synthesis, 115 cells and 83 input buffers, 32 cells removed, 292 nets routed again) to the GDS, then its record run and hand-off; release run from d941d45
     - +17.3 (SS, signoff)
     - 0
     - +17.3
     - +2.5 (FF, signoff, every mode)
     - 0
     - router 0 markers; record run SIGNOFF PASS nyons_fvu_eco1, 29 checks (lock passed in a run of its own); release run (release 1.2) SIGNOFF PASS, 31 checks (record 20 of 20); check-clocks and check-channels fail (pending)
     - 21,032 (signoff)
     - r33_eco1.rst, release_1.2.rst, r33_excerpts.txt, r33_routed.png
   * - r34
     - 5bad727, and ECO 1's and ECO 2's patched copies
     - a clone of f75cca6 in an empty folder on a new machine, built to the GDS and ECO 1 (ECO 1's edit report and routed timing equal to r33's), then pulled to 74d883e: ECO 2 (inset_last_row's fan-in cone copied from the patched synthesis, 112 cells and 39 input cells, 70 cells removed, 222 nets routed again) to the GDS, then its record run and hand-off
     - +17.3 (SS, signoff)
     - 0
     - +17.3
     - +2.5 (FF, signoff, every mode)
     - 0
     - router 0 markers; record run SIGNOFF PASS nyons_fvu_eco2, 30 checks; check-clocks and check-channels fail (pending)
     - 21,038 (signoff)
     - r34_eco2.rst, r34_excerpts.txt, r34_routed.png

Synthesis cell counts for the DIRECTIONS setting (same RTL, the flow's synthesis):

.. list-table::
   :header-rows: 1

   * - DIRECTIONS
     - cells
     - area with macros (um2)
   * - 4
     - 110,360
     - 51,780
   * - 6
     - 113,026
     - 52,135
   * - 8
     - 125,687
     - 53,689
   * - 10
     - 131,842
     - 54,430

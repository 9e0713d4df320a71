Run records
===========

One row for each run that decided something. Timing is the flow's own
report at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty. Up to lane_final_route it is before sign-off extraction; from
first_full_pass on, routed figures read the extracted SPEF once for each
corner, as sign-off does. Hold is before the clock tree where the stage comes
before it. Each record below gives the tool's lines, the
diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - depth_study
     - ``fgx_lane``
     - c2376a5
     - synthesis at three depths
     -
     -
     -
     -
     -
     - 2,947 / 3,574 / 4,186 cells
   * - lane_place_256
     - ``fgx_lane``
     - d349b98
     - detailed placement, depth 256
     - -0.9
     - -0.9
     - -7.7
     -
     -
     - 2,159 cells, 1,873 macros
   * - lane_cts_trial
     - ``fgx_lane``
     - 91fe905
     - clock tree (trial)
     - (skew 266 ps)
     -
     - -52
     -
     -
     - 994 hold buffers
   * - lane_route_320
     - ``fgx_lane``
     - c7eb6b8
     - global route, depth 320
     - +1.1
     - 0
     - -6.0
     - 0
     - not run
     - 2,507 cells, 2,341 macros
   * - lane_final_route
     - ``fgx_lane``
     - 3d9a7f2 and working tree
     - detailed route, fill, GDS
     - +17.6
     - 0
     - -9.8 (104)
     - 0
     - 0
     - 2,520 cells, 2,341 macros
   * - top_place
     - ``fgx_top``
     - e2d61f0
     - detailed placement
     - +9.5
     - 0
     - -0.7
     -
     -
     - 8,805 own cells
   * - first_full_pass
     - ``fgx_lane``
     - 7e0fcb1, 4909604
     - detailed route, fill, GDS, views, sign-off (FAIL: slack, clocks)
     - 0.0 (sign-off -1.5)
     - 0
     - +6.6
     - 0
     - 0
     - 2,580 cells, 2,341 macros
   * - first_full_pass
     - ``fgx_top``
     - 2a36a87
     - detailed route, hold ECO, GDS, sign-off (FAIL: slack, slew, clocks, IR)
     - -23.4 (sign-off -38.9)
     - -46.2
     - -9.4 (1)
     - 0
     - 0
     - 3,107 cells, 69,584 lanes
   * - lane_clock_fix
     - ``fgx_lane``
     - 6c37dcc (reverted)
     - detailed route, hold ECO, sign-off (worse: 401 slew pins, -14.9 ps)
     - +3.9
     - 0
     - +3.3
     - 0
     - 0
     - 2,550 cells, 2,341 macros
   * - eco_stage
     - ``fgx_lane``
     - 169a08e
     - detailed route, ECO, GDS, views, sign-off (OPEN: clocks)
     - +5.2 (sign-off +3.6)
     - 0
     - +6.6
     - 0
     - 0
     - 2,580 cells, 2,341 macros
   * - eco_stage
     - ``fgx_top``
     - 7bf58f2
     - detailed route, two ECO rounds, GDS, sign-off (OPEN: slack, slew, clocks)
     - -10.1 (sign-off -6.9)
     - -10.1
     - -2.7 (4)
     - 0
     - 0
     - 3,180 cells, 69,584 lanes
   * - clean_build, trial 2
     - ``fgx_top``
     - 8ab2bdb
     - two ECO rounds on eco_stage's routed top, sign-off without DRC (OPEN: slack, slew)
     - -1.5 (sign-off -5.1)
     - -3.6
     - +8.0
     -
     - 0
     - 3,204 cells, 69,584 lanes
   * - clean_build
     - ``fgx_lane``
     - 12749b7, 89434c7
     - from a clean checkout: synthesis to ECO, views, GDS, sign-off (OPEN: clocks; 14 threads from the ECO)
     - +5.1 (sign-off +3.6)
     - 0
     - +6.6
     - 0
     - 0 (194 listed)
     - 2,580 cells, 2,341 macros
   * - clean_build
     - ``fgx_top``
     - 89434c7, ecff0f5
     - from a clean checkout: synthesis to two ECO rounds, GDS, sign-off partly read (electrical OPEN: 17 slew pins; DRC not read)
     - +6.9
     - 0
     - +7.1
     - 0
     - 0 router markers
     - 3,230 cells, 69,584 lanes
   * - release_build
     - ``fgx_lane``
     - ecff0f5
     - from an empty build folder: synthesis to ECO, views, GDS, sign-off (OPEN: clocks)
     - +5.1 (sign-off +3.6)
     - 0
     - +6.6 (sign-off +9.5)
     - 0
     - 0 (194 listed)
     - 2,580 cells, 2,341 macros
   * - release_build
     - ``fgx_top``
     - 487727d
     - from its floorplan on the hand-off views: two ECO rounds, GDS, sign-off (FAIL: slack -0.2 ps; OPEN: slew, levels)
     - +6.2 (sign-off -0.2)
     - 0 (sign-off -0.2)
     - +8.5 (sign-off +8.4)
     - 0
     - 0
     - 3,204 cells, 69,584 lanes
   * - lane_clock_tree
     - ``fgx_lane``
     - 6ba3ba5 to 9c9ff7e
     - floorplan to ECO, views, GDS, sign-off (PASS)
     - +2.8 (sign-off +17.2)
     - 0
     - +10.1 (sign-off +8.0)
     - 0
     - 0
     - 2,597 cells, 2,341 macros
   * - top_m7_route
     - ``fgx_top``
     - 811c7d9 (trial, taken out in fcc9cf1)
     - global route on release_build's tree; detailed route stopped in its second pass
     - +28.9
     - 0
     - +12.0
     - 0
     - 8,376 after the first pass
     - 2,947 cells, 69,584 lanes
   * - top_new_lane
     - ``fgx_top``
     - 9c9ff7e
     - floorplan to the second ECO round on the signed-off lane's views; stopped there (146 router markers)
     - +15.1 after the first round
     - 0
     - +3.2 after the first round
     - 0
     - 190 after the second round
     - 3,107 cells, 69,584 lanes
   * - eco_held_nets
     - ``fgx_lane``
     - b8b4357 (its ECO on 9c9ff7e's routed lane)
     - ECO alone on lane_clock_tree's routed lane, GDS, sign-off DRC
     - +3.3
     - 0
     - +9.2
     - 0
     - 0 (22 after the first pass)
     - 2,597 cells, 2,341 macros
   * - lane_trunk_split
     - ``fgx_lane``
     - 578faf2
     - floorplan to ECO, views, GDS, sign-off (PASS)
     - +5.4 (sign-off +12.3)
     - 0
     - +9.8 (sign-off +9.4)
     - 0
     - 0
     - 2,539 cells, 2,341 macros
   * - top_m7_corners
     - ``fgx_top``
     - fcdcfc8
     - floorplan to the first ECO round on lane_clock_tree's views; stopped there (2 router markers at u_lane7's pin edge)
     - +11.1 after the first round
     - 0
     - -0.7 after the first round
     - 0
     - 3 after detailed route, 2 after the first round
     - 2,874 cells, 69,584 lanes
   * - top_m7_corners, pin edges
     - ``fgx_top``
     - cf96283
     - tree to detailed route on lane_clock_tree's views, clean (setup -59.8 after extraction); its ECO had not finished when this stop landed
     - +0.3 at global route
     - 0
     - +12.0 at global route
     - 0
     - 0 after detailed route
     - 2,853 cells, 69,584 lanes
   * - top_eco_pin_edges
     - ``fgx_top``
     - a73750c, 5a707d0
     - first ECO round on the clean route of top_m7_corners, three runs; each ended on two M6 shorts at u_lane3's pin edge
     - -59.8 before, +3.9 after
     - 0
     - -6.1 (11) after
     - 0
     - 2 after the round
     - 2,871 cells, 69,584 lanes
   * - release_candidate
     - both
     - a73750c, 5a707d0, 3b1f7ee
     - make signoff from an empty folder, three invocations: lane signed off (PASS, 29 checks), top to its first ECO round, which ended on one marker after three sessions
     - lane +12.3 (sign-off); top +14.4 after the first round
     - 0
     - lane +9.4; top +7.7
     - 0
     - top 6 after detailed route, 1 after the first round
     - lane 2,449 cells; top 2,851 cells, 69,584 lanes
   * - top_eco_pin_edges, side edges
     - ``fgx_top``
     - e60c4dc
     - global route to the first ECO round on the release candidate's tree, no M7 capacity at the lanes' side edges; detailed route clean, first ECO round passes
     - +1.9 at global route; +20.3 after the first round
     - 0
     - +4.3 at global route; +5.0 after the first round
     - 0
     - 0 after detailed route, 0 after the first round
     - 2,919 cells, 69,584 lanes
   * - top_slew_round3
     - both
     - 3408524 (flow of e60c4dc), 0c78ead (trial)
     - stream, sign-off and own checks of the top of top_eco_pin_edges: lane PASS; top FAIL on 16 unlisted scan_in crossings and OPEN on 2 slew pins (332.9 ps); a third ECO round by hand clears both pins
     - top +26.8 (sign-off); +16.8 after the third round
     - 0
     - top +9.0 (sign-off); +8.3 after the third round
     - 0
     - DRC clean; 0 after the third round
     - 2,711 cells, 69,584 lanes
   * - release_1_0
     - both
     - 0c78ead (make signoff), f5b1c8c (--release)
     - make signoff from an empty folder in one invocation, both levels to GDS with three ECO rounds at the top; SIGNOFF PASS at both levels there and in signoff run --release
     - lane +12.3, top +23.8 (sign-off)
     - 0
     - lane +9.4, top +8.3 (sign-off)
     - 0
     - 0 (DRC clean at both levels)
     - lane 2,449 cells; top 2,714 cells, 69,584 lanes
   * - release_1_0_1
     - both
     - 4c227eb (make signoff and --release)
     - make signoff from an empty folder in one invocation with the corrected hand-off views (abstract with the M7 reservation open, supply pins in the timing models) and their checks; SIGNOFF PASS at both levels there and in signoff run --release; figures repeat release_1_0
     - lane +12.3, top +23.8 (sign-off)
     - 0
     - lane +9.4, top +8.3 (sign-off)
     - 0
     - 0 (DRC clean at both levels)
     - lane 2,449 cells; top 2,714 cells, 69,584 lanes
   * - group_start_rtl_1_0_1
     - ``fgx_top``
     - d38ed07 (bench), 4c227eb (RTL)
     - RTL bench, make check-group-start: all four group-start runs fail, the group starting with one lane and the others joining a multiframe later
     -
     -
     -
     -
     -
     -
   * - patch_trial_1_1
     - ``fgx_top``
     - 88de597 and b70aefb, on a copy of release_1_0_1's build
     - the group-start patch (18 cells added, 8 removed) on release 1.0.1's routed top; the first trial rerouted a clock leaf and missed hold by 5.2 ps, the second held the tree's nets and passes frozen, equiv and slack, but sign-off's IR check reads 2.60% on VSS (limit 2.0%) with every lane running in the workload
     - +18.9 (sign-off)
     - 0
     - +2.8 at SS, +5.7 at FF (sign-off)
     - 0
     - 0 after the patch's route; DRC clean
     - 2,931 cells, 69,584 lanes
   * - rail_feed_trial_1_1
     - ``fgx_top``
     - 0cc1ca7 to fcdb658, on copies of release_1_0_1's build
     - rail feeds on the north band's unfed VSS rail ahead of the patch (IR 1.07% VDD, 1.06% VSS); with a patch reach of 2 um flat timing missed hold at FF by 1.6 ps, with 0.5 um it passes and both levels read SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +10.4 at SS, +8.3 at FF (sign-off)
     - 0
     - 0 after the patch's route; DRC clean
     - 2,715 cells, 69,584 lanes
   * - release_1_1
     - both
     - fcdb658 (make signoff and --release)
     - make signoff from an empty folder in one invocation: release 1.0.1's top rebuilt byte for byte, then the group-start patch with rail feeds (18 cells added, 8 removed, 436 nets routed again); SIGNOFF PASS at both levels there and in signoff run --release
     - lane +12.3, top +21.9 (sign-off)
     - 0
     - lane +9.4, top +8.3 (sign-off)
     - 0
     - 0 (DRC clean at both levels)
     - lane 2,449 cells; top 2,715 cells, 69,584 lanes
   * - directed_cases_rtl_1_1
     - ``fgx_top``
     - this record's commit (bench), fcdb658 (RTL)
     - RTL bench, make check-directed: all nine directed runs fail, on lock, multiframe start, marker, calendar, W1C clear, join and tag rules
     -
     -
     -
     -
     -
     -
   * - lane_trial_1_2
     - ``fgx_lane``
     - 2a1eacd, 816952d, a7e7eb2
     - detailed route stuck on 11 markers at the calendar trees' roots; without the double-spacing rule on gated trees, clean in 24 min, ECO, views, sign-off (FAIL: slack, electrical)
     - +5.0 (flow), -4.9 (sign-off)
     - -120.5 (sign-off)
     - +6.1
     - 0
     - 0 after detailed route
     - 12,289 cells after synthesis, 60.0% utilized
   * - release_1_2_candidate
     - both
     - 41031e2
     - make signoff from an empty folder, in the top's ECO when recorded; lane laid out and its sign-off run beside it (FAIL: record only, figures not yet renewed); top routed clean in 1 h 39 min
     - lane +12.8 (flow), +10.6 (sign-off); top -96.3 after extraction, before its ECO
     - top -506.2 after extraction
     - lane +5.5 (sign-off); top -6.9 after extraction
     - 0
     - 0 after detailed route at both levels
     - lane 12,219 cells after synthesis; top 9,003
   * - release_1_2_timeline
     - both
     - 954f5dd
     - release run stopped in the top's detailed route at nine hours projected; candidate build taken on through three ECO rounds and make signoff (FAIL: top LVS and routing on one short left by the ECO's resume session; four-state reset unknown outputs at both levels)
     - lane +10.6, top +19.8 (sign-off)
     - 0
     - lane +5.5, top +7.8 (sign-off)
     - 0
     - 1 short (VDD to net2955, M6)
     - lane 12,219 cells after synthesis; top 9,003
   * - release_1_2_rebuild
     - both
     - 7d418d1
     - make signoff THREADS=14 from an empty folder in 2 h 43 min (FAIL: the top's electrical check, one pin at 320.3 ps against 320 ps at SS); the lane's signoff run --release PASS; every own check PASS
     - lane +14.0, top +24.9 (sign-off)
     - 0
     - lane +5.5, top +8.2 (sign-off)
     - 0
     - 0
     - lane 12,308 cells after synthesis; top 9,003
   * - release_1_2
     - both
     - 9c67c63 (make signoff and --release)
     - make signoff THREADS=14 from an empty folder in one invocation, 02:12 to 07:35: both levels laid out from their RTL, the top's ECO in four rounds; SIGNOFF PASS at both levels and every own check PASS; the lane's signoff run --release PASS
     - lane +14.0, top +32.4 (sign-off)
     - 0
     - lane +5.5, top +7.5 (sign-off)
     - 0
     - 0 (DRC clean at both levels)
     - lane 2,496 cells; top 2,795 cells, 69,584 lanes

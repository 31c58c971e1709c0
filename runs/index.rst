Runs
====

Every layout and sign-off run that decided something has a record beside this
table. Slack is at the slow corner (1.08 V, 125 C) with the long-life set-up,
on ideal clocks until the clock tree is built. Area is the standard-cell area
of the level's own logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane_count`
     - c858d82
     - ste_track
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`layout_first_placement`
     - 306fae1
     - ste_track
     - detailed placement
     - +0.515
     - 0
     - not timed
     - 0 congested places
     - not run
     - n/a
   * - :doc:`layout_first_placement`
     - 306fae1
     - ste_top
     - detailed placement
     - +0.492
     - 0
     - not timed
     - 124 congested places
     - not run
     - n/a
   * - :doc:`ste_track_route`
     - 13e3fa4
     - ste_track
     - GDS and views
     - +0.506
     - 0
     - +0.026
     - not kept
     - 0
     - 370,050
   * - :doc:`ste_track_route`
     - 8d2bc2d
     - ste_track
     - GDS and views
     - +0.506
     - 0
     - +0.091
     - 1 congested place
     - 0
     - 374,434
   * - :doc:`signoff_ste_track`
     - 9c93e1d
     - ste_track
     - whole sign-off, SIGNOFF PASS
     - +0.506
     - 0
     - +0.091
     - 1 congested place
     - 0
     - 374,430
   * - :doc:`ste_top_route`
     - 034be4c
     - ste_top
     - whole sign-off, SIGNOFF FAIL (one slew pin)
     - +0.047
     - 0
     - +0.013
     - 0 (153 gcell edges over the adjusted capacity)
     - 0
     - 327,860
   * - :doc:`signoff_ste_track`
     - 2e3e69d
     - ste_track
     - whole sign-off, SIGNOFF PASS (GDS without time stamps)
     - +0.506
     - 0
     - +0.091
     - 1 congested place
     - 0
     - 374,430
   * - :doc:`signoff_ste_top`
     - 2e3e69d
     - ste_top
     - whole sign-off, SIGNOFF OPEN (one slew pin, kernel-period goal)
     - +0.047
     - 0
     - +0.013
     - 0 (153 gcell edges over the adjusted capacity)
     - 0
     - 327,860
   * - :doc:`views`
     - 3dbc26f
     - both
     - hand-off views; the top's view against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`constraints_and_ir`
     - 0dadfa1
     - ste_top
     - flat timing and own drop check on the routed levels, PASS
     - +0.020 (flat)
     - 0
     - +0.012 (flat)
     - n/a
     - n/a
     - n/a
   * - :doc:`constraints_and_ir`
     - 0dadfa1
     - ste_track
     - timing, crossings and slack of the sign-off, PARTIAL with all passed
     - +0.506
     - 0
     - +0.091
     - n/a
     - n/a
     - n/a
   * - :doc:`ste_track_closure`
     - d1c3b32
     - ste_track
     - GDS and views, slack and electrical
     - +0.526
     - 0
     - +0.117
     - not kept
     - not run
     - 376,461
   * - :doc:`ste_track_closure`
     - e8ff79d
     - ste_track
     - whole sign-off, SIGNOFF FAIL (record: cell area 2.3% under the recorded figure)
     - +0.502
     - 0
     - +0.044
     - 1 congested place
     - 0
     - 365,870
   * - :doc:`ste_top_closure`
     - a8fc8f6
     - ste_top
     - whole sign-off, SIGNOFF FAIL (partition GDS not signed off, Metal1 pin grid, record)
     - +0.257
     - 0
     - +0.037
     - 0 (131 gcell edges over the adjusted capacity)
     - 0
     - 333,180
   * - :doc:`release_1_0`
     - 8ed244e
     - ste_track
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.532
     - 0
     - +0.117
     - 0 (router violations)
     - 0
     - 376,461
   * - :doc:`release_1_0`
     - 8ed244e
     - ste_top
     - make signoff from a clean checkout, SIGNOFF PASS; own trunk report and flat shift hold miss
     - +0.300
     - 0
     - +0.037
     - 0 (router violations)
     - 0
     - 333,180
   * - :doc:`release_1_0`
     - d797ebe
     - both
     - make signoff with the release bars, SIGNOFF PASS at both levels; same two own checks miss
     - +0.300 (top)
     - 0
     - +0.037 (top)
     - 0 (router violations)
     - 0
     - n/a
   * - :doc:`views`
     - 5c0b01a
     - both
     - hand-off views of the release layouts against flat timing, every port, slow and fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`flat_hold`
     - b924dc7
     - ste_top
     - GDS, flat timing, sign-off slack and electrical
     - +0.300
     - 0
     - +0.065
     - 0 (router violations)
     - not run
     - n/a
   * - :doc:`clock_trunks`
     - 2506130
     - ste_track
     - GDS, trunk report, sign-off slack and electrical
     - +0.576
     - 0
     - +0.101
     - 0 (router violations)
     - not run
     - n/a
   * - :doc:`clock_trunks`
     - 2506130
     - ste_top
     - GDS, trunk report, sign-off slack and electrical
     - +0.418
     - 0
     - +0.024
     - 143 gcell edges over after repair; 0 router violations
     - not run
     - n/a
   * - :doc:`release_1_1`
     - 36aa0c5
     - ste_track
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.576
     - 0
     - +0.101
     - 0 (router violations)
     - 0
     - 376,610
   * - :doc:`release_1_1`
     - 36aa0c5
     - ste_top
     - make signoff from a clean checkout, SIGNOFF PASS; every own check passes
     - +0.418
     - 0
     - +0.044
     - 0 (router violations)
     - 0
     - 337,034
   * - :doc:`release_1_1`
     - 54eba88
     - both
     - make signoff with the release bars, SIGNOFF PASS at both levels; every own check passes
     - +0.418 (top)
     - 0
     - +0.044 (top)
     - 0 (router violations)
     - 0
     - n/a
   * - :doc:`power`
     - b31c6bb
     - both
     - power by cell group at typ, func from the sign-off's table and scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`partition_recovery`
     - f18eda6
     - ste_track
     - GDS and views, slack and electrical; 384 hold buffers, utilization 53.3%
     - +0.658
     - 0
     - +0.122
     - not kept
     - 0 (router violations)
     - 365,785
   * - :doc:`top_route_robustness`
     - f18eda6
     - ste_top
     - detailed route on the recovered partition (release 1.1 flow), 357 router violations
     - n/a
     - n/a
     - n/a
     - 113 gcell edges over by 123 tracks
     - 357 (router violations)
     - n/a
   * - :doc:`top_route_robustness`
     - 4c36cfc
     - ste_top
     - GDS, slack and electrical on the recovered partition; also clean on the release 1.1 partition
     - +0.378
     - 0
     - +0.070
     - 49 gcell edges over by 50 tracks
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_2`
     - be76fc1
     - both
     - make signoff with --record, SIGNOFF PASS at both levels; every own check passes
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 49 gcell edges over by 50 tracks (top)
     - 0 (router violations)
     - 365,785 (partition)
   * - :doc:`release_1_2`
     - eb7542e
     - both
     - make signoff with the release bars, SIGNOFF PASS at both levels; every own check passes
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 49 gcell edges over by 50 tracks (top)
     - 0 (router violations)
     - 365,785 (partition)
   * - :doc:`eco1`
     - 746d730
     - ste_top, ECO 1
     - make signoff without record: the top failed grid (fill supplies) and the trunk report (182 faults)
     - +0.381
     - 0
     - +0.070
     - 221 gcell edges over, fresh global route (167 at the start)
     - 0 (router violations)
     - n/a
   * - :doc:`eco1`
     - 4c938fe
     - ste_top, ECO 1
     - adopted ECO: trunks kept, cells padded; SIGNOFF PASS in the record run
     - +0.378
     - 0
     - +0.070
     - 163 gcell edges over, fresh global route (167 at the start)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_3`
     - 4c938fe
     - both
     - make signoff with --record, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_3`
     - 5f21d57
     - both
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`l8_outline`
     - 81f2a50
     - ste_track_l8, ste_top (eight lanes)
     - synthesis and outline
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 317,724 / 209,973 synthesized
   * - :doc:`l8_layout`
     - 81f2a50
     - ste_track_l8
     - detailed route, TopMetal1 strap on the pin edge: 22 router violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 22 (router violations)
     - n/a
   * - :doc:`l8_layout`
     - 91f41d7
     - ste_top_l8
     - routed; sign-off electrical failed (band trunk at 317.6 fF)
     - +0.073 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 91 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`l8_layout`
     - d38c239 with density 0.40
     - ste_top_l8
     - routed; sign-off slack and electrical failed
     - -0.518 (sign-off)
     - n/a
     - -0.009 (sign-off)
     - 25 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`l8_layout`
     - d38c239 with density 0.42
     - ste_top_l8
     - routed; sign-off electrical failed (5 slew misses)
     - +0.022 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 144 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`l8_signoff`
     - 3a35813
     - both (eight lanes)
     - make signoff-l8 without the record: both levels failed only record (and the top levels through it); the planted scan case expected the base grade's chain length
     - +0.623 / +0.330
     - 0
     - +0.099 / +0.035
     - 97 gcell edges over after repair (top)
     - 0 (router violations)
     - 403,973 / 339,768
   * - :doc:`l8_signoff`
     - 370b124
     - both (eight lanes)
     - make signoff-l8 with the record: SIGNOFF PASS at ste_track_l8 and ste_top_l8; every own check passes
     - +0.623 / +0.330
     - 0
     - +0.099 / +0.035
     - 97 gcell edges over after repair (top)
     - 0 (router violations)
     - 403,973 / 339,768
   * - :doc:`release_1_4`
     - d285dc7 with a 25% blockage over the hot spot
     - ste_top_l8
     - routed; sign-off electrical failed (4 slew misses on test_mode's net)
     - +0.042 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 32 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_4`
     - d285dc7 with the same blockage and the band split beside its buffer
     - ste_top_l8
     - global route
     - -0.345 (flow, after repair)
     - -7.622 (flow)
     - +0.100 (flow, fast)
     - 93 gcell edges over after repair
     - n/a
     - n/a
   * - :doc:`release_1_4`
     - d285dc7 with the scheduler fenced in the east strip
     - ste_top_l8
     - global route
     - -0.465 (flow, after repair)
     - -7.772 (flow)
     - +0.088 (flow, fast)
     - 730 gcell edges over after repair
     - n/a
     - n/a
   * - :doc:`release_1_4`
     - d285dc7 with the north ports over the column's middle third
     - ste_top_l8
     - routed; sign-off electrical failed (4 slew misses on test_mode's net)
     - +0.079 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 94 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_4`
     - d285dc7 with those ports and a 35% blockage over the west strip
     - ste_top_l8
     - global route
     - -0.390 (flow, after repair)
     - -17.711 (flow)
     - +0.100 (flow, fast)
     - 277 gcell edges over after repair
     - n/a
     - n/a
   * - :doc:`release_1_4`
     - d285dc7 with the band split beside its buffer
     - ste_top_l8
     - routed; sign-off slack and electrical passed
     - +0.243 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 142 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_4`
     - f33044c
     - both (eight lanes)
     - make signoff-l8 with --record, SIGNOFF PASS at ste_track_l8 and ste_top_l8 with the outline goals; every own check and the frame rate pass
     - +0.623 / +0.330
     - 0
     - +0.099 / +0.035
     - 97 gcell edges over after repair (top)
     - 0 (router violations)
     - 403,973 / 339,768
   * - :doc:`release_1_4`
     - f33044c
     - both (base grade)
     - make signoff, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; layouts and views equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_4`
     - 08e841d
     - both (eight lanes)
     - make signoff-l8 with the release bars, SIGNOFF PASS at ste_track_l8 and ste_top_l8 with the outline goals; every own check and the frame rate pass
     - +0.623 / +0.330
     - 0
     - +0.099 / +0.035
     - 97 gcell edges over after repair (top)
     - 0 (router violations)
     - 403,973 / 339,768
   * - :doc:`release_1_4`
     - 08e841d
     - both (base grade)
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; layouts and views equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_5`
     - 52d5210
     - both (eight lanes)
     - make signoff-l8 with the record: SIGNOFF PASS at both levels, but the scan chain table stopped at a spare inverter and flat timing failed at func slow (-0.046 ns, reset input)
     - +0.622 / +0.074
     - 0
     - +0.073 / +0.067
     - 71 gcell edges over after repair (top)
     - 0 (router violations)
     - 414,734 / 357,690
   * - :doc:`release_1_5`
     - 1e2f13a
     - ste_top_l8
     - layout with the hold pad trim and the reset margin, sign-off slack and electrical
     - +0.233
     - 0
     - +0.076
     - 77 gcell edges over after repair
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_5`
     - 8897338
     - both (eight lanes)
     - make signoff-l8 with the record, stopped by the lock check (changed chain table)
     - n/a
     - n/a
     - n/a
     - 77 gcell edges over after repair (top)
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_5`
     - a73c074
     - both (eight lanes)
     - make signoff-l8 with the record: PASS at the partition, the top failed clocks (port register 0.516 ns before the mean); every own check passed
     - +0.622 / +0.233
     - 0
     - +0.073 / +0.076
     - 77 gcell edges over after repair (top)
     - 0 (router violations)
     - 414,734 / n/a
   * - :doc:`release_1_5`
     - f4d1685
     - ste_top_l8
     - attempts on the released flow: scheduler padded by four sites (global route), 1.4's blockage (routed, electrical passes, setup misses at res_ready)
     - -0.328 (blockage)
     - n/a
     - +0.070 (blockage)
     - 139 (padding), 79 (blockage) gcell edges over
     - 0 (router violations, blockage)
     - n/a

   * - :doc:`release_1_5`
     - 67dee8e
     - both (eight lanes)
     - make signoff-l8 with the record, SIGNOFF PASS at ste_track_l8 and ste_top_l8 with the outline goals; every own check and the frame rate pass
     - +0.622 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (top)
     - 0 (router violations)
     - 414,734 / 367,100
   * - :doc:`release_1_5`
     - 67dee8e
     - both (base grade)
     - make signoff, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_5`
     - 2963644
     - both (eight lanes)
     - make signoff-l8 with the release bars, SIGNOFF PASS at ste_track_l8 and ste_top_l8 with the outline goals and record; every own check and the frame rate pass; layouts equal the record run's
     - +0.622 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (top)
     - 0 (router violations)
     - 414,734 / 367,100
   * - :doc:`release_1_5`
     - 2963644
     - both (base grade)
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_6`
     - c1f83f4
     - ste_top_l8_eco2
     - ECO stage trials: no access at group 29's a21oi output; equivalence failed on two reset copies gated by a rare event; frozen check with the changed layers named; routes on every layer, Metal2 to Metal4 and Metal2 to Metal3
     - +0.213
     - 0
     - +0.068
     - n/a (ECO route of 35 nets)
     - 0 (router violations)
     - n/a
   * - :doc:`release_1_6`
     - c1f83f4
     - both (eight lanes)
     - make signoff-l8 without the record: PASS at the partition; the top failed on its missing patched copy, and the four-state run on the new assertion's first checked cycle
     - +0.622 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_6`
     - 277270d
     - both (eight lanes)
     - make signoff-l8 with the record, SIGNOFF PASS at ste_track_l8 and ste_top_l8_eco2 with the frozen check, the ECO's goals and the outline goals; every own check and the frame rate pass
     - +0.622 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_6`
     - 277270d
     - both (base grade)
     - make signoff, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_6`
     - b104f56
     - both (eight lanes)
     - make signoff-l8 with the record and then with the release bars, SIGNOFF PASS at ste_track_l8 and ste_top_l8_eco2 with the frozen check and the goals; every own check and the frame rate pass; layouts equal the record run's
     - +0.622 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_6`
     - b104f56
     - both (base grade)
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_7`
     - a2b25e2
     - both (eight lanes)
     - ECO 3 stages at both levels: routes clean, Metal1 to Metal3 and Via1 to Via2 changed, no untouched net moved; partial sign-off equiv, frozen, slack, electrical and clocks pass at both
     - +0.620 / +0.213
     - 0
     - +0.073 / +0.068
     - n/a (ECO routes of 9 and 15 nets)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_7`
     - 0617864
     - both (eight lanes)
     - make signoff-l8 without the record: layouts, equiv, frozen, slack, LVS and DRC pass at both; bench, coverage, gatesim, power and ir failed on the new ID without the bench patch, mutants on a keep entry for the level's top, rebuilt on release 1.6's views
     - +0.620 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_7`
     - 95a24b7
     - both (eight lanes)
     - make signoff-l8 with the record, SIGNOFF PASS at ste_track_l8_eco3 and ste_top_l8_eco3 with the frozen checks and the goals; every own check, planted case and the frame rate pass
     - +0.620 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_7`
     - 786fd1f
     - both (eight lanes)
     - make signoff-l8 with the release bars, SIGNOFF PASS at ste_track_l8_eco3 and ste_top_l8_eco3 with the frozen checks, the goals and the record; every own check, planted case and the frame rate pass; layouts equal the record run's
     - +0.620 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_7`
     - 786fd1f
     - both (base grade)
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.3's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)
   * - :doc:`release_1_8`
     - e579450
     - ste_track, ste_track_l8, ste_track_l8_eco3
     - rtl and equiv with the narrow retimed entry: PASS at all three, no queue register undecided
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release_1_8`
     - 67a41e7
     - both (eight lanes)
     - make signoff-l8 with the release bars, SIGNOFF PASS at ste_track_l8_eco3 and ste_top_l8_eco3 with the frozen checks, the goals and the record; every own check, planted case and the frame rate pass; layouts equal release 1.7's
     - +0.620 / +0.213
     - 0
     - +0.073 / +0.068
     - 65 gcell edges over after repair (release 1.5's top)
     - 0 (router violations)
     - 414,734 / 367,104
   * - :doc:`release_1_8`
     - 67a41e7
     - ste_track_l8
     - function and logic groups only: 10 checks pass, rtl among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release_1_8`
     - 67a41e7
     - both (base grade)
     - make signoff with the release bars, SIGNOFF PASS at ste_track and the ECO'd top; every own check passes; DEFs and GDS equal release 1.7's
     - +0.378 (top)
     - 0
     - +0.070 (top)
     - 163 gcell edges over, fresh global route (top)
     - 0 (router violations)
     - 337,393 (top)

Runs
====

Each run below was made from the commit that its record names, with the project's own flow at the slow corner (SS, 0.63 V, 100 C) and 5% OCV. Slack is in ps on ``clk_core`` unless a clock is named. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells)
   * - r01-synth-z32
     - synthesis
     - 116,599
     - -
     - -
     - -
     - -
     - -
     - -
   * - r02-synth-z24
     - synthesis, timed without wires
     - 101,181
     - -471
     - -13,510
     - -
     - -
     - -
     - -
   * - r03-synth-z24-split
     - synthesis, timed without wires
     - 101,722
     - +164
     - 0
     - -
     - -
     - -
     - -
   * - r04-place-timing-driven
     - global placement, stopped in the report step
     - 101,181
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05-place
     - detailed placement with repair_design
     - 101,722
     - -688
     - -603,333
     - -
     - -
     - -
     - 16,630 (54.4% with macros)

   * - r06-place
     - detailed placement with repair_design, scan stitched
     - 103,751
     - -464
     - -604,183
     - -
     - -
     - -
     - 16,943 (54.4% with macros)

   * - r07-place-timing-driven
     - detailed placement, timing-driven, scan stitched
     - 103,751
     - +31.7
     - 0
     - -
     - -
     - -
     - 16,943 (52.7% with macros)

   * - r08-clock-tree
     - clock tree with setup and hold repair
     - 129,114 instances
     - -18.1
     - -18
     - -30.3 at FF
     - -
     - -
     - 56.2% with macros

   * - r09-global-route
     - global route with setup repair
     - 130,082 instances
     - -12.8
     - -123
     - -96.1 at FF
     - 0
     - -
     - 56.4% with macros

   * - r10-first-full-run
     - detailed route, finish, GDS and sign-off
     - 119,835 cells
     - -68.3 (extracted)
     - -8,306
     - -84.2 at FF
     - 0
     - 0 (router and sign-off DRC)
     - 56.4% with macros after global route

   * - r11a-place-wirelength
     - stopped in setup repair after legalization, no progress in 25 minutes
     - 103,665
     - -794 before repair
     - -543,188
     - -
     - -
     - -
     - -

   * - r11b-place-fanout-trees
     - stopped in setup repair after legalization, synthesis buffers removed, fanout limit 24
     - 103,665
     - -714 before repair
     - -724,521
     - -
     - -
     - -
     - -

   * - r11-place
     - detailed placement, timing-driven, ports buffered, scan stitched
     - 106,168 instances
     - +56.0
     - 0
     - -
     - -
     - -
     - 53.1% with macros

   * - r11-clock-tree
     - balanced trees, setup and hold repair, shift hold repair
     - 11,285 hold cells (8,791 by the repair's count)
     - +6.9 (-9.8 after shift repair)
     - 0
     - -12.6 at FF
     - -
     - -
     - -

   * - r11-global-route
     - global route, density-scaled estimate, setup and hold repair, shift hold repair
     - 132,817 instances
     - -57.2
     - -85
     - -8.1 at FF
     - 0
     - -
     - 56.8% with macros

   * - r11-detail-route
     - stopped in the fourth detailed-routing pass, double-width clock trunks
     - -
     - -
     - -
     - -
     - 0
     - 16,081 after 3 passes (router)
     - -

   * - e10-eco
     - ECO on the r10 layout: 72 changes, 4 nets rerouted
     - 119,835 cells
     - -49.6 (extracted)
     - -237
     - -84.2 at FF
     - -
     - 0 (router)
     - -

   * - r12-global-route-overflow
     - global route stopped twice with one and then two congested edges (one track over) under the spill-map clock gates, 1,743 trunk nets on the spacing rule
     - 133,510 instances
     - -135.2 (density-scaled)
     - -231
     - -5.3 at FF
     - 1, then 2 edges
     - -
     - 56.9% with macros

   * - r12-clock-tree
     - as r11, trunk rule on the 305 clock nets that span 25 um or more
     - 11,285 hold cells
     - +6.9 (-9.8 after shift repair)
     - 0
     - -12.6 at FF
     - -
     - -
     - -

   * - r12-global-route
     - global route, setup repair in three rounds on fresh estimates, hold and shift hold repair
     - 133,510 instances
     - -135.2 (density-scaled), -136.4 (layer values)
     - -231
     - -5.3 at FF
     - 0
     - -
     - 56.9% with macros

   * - r12-detail-route
     - detailed route in six passes, 77.6 minutes, finish and GDS
     - 123,358 cells
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -

   * - r12-signoff
     - sign-off of the finished layout before the ECO, and the ECO plan
     - 123,358 cells
     - -115.8 (extracted), +5.6 in the ECO plan
     - -270
     - -4.1 at FF (func), -48.3 at SS (shift)
     - 0
     - 0 (router and sign-off DRC)
     - 56.9% with macros after global route

   * - r12-eco1
     - first ECO replayed (40.4 min, 0 router violations) and signed off
     - 123,447 cells
     - +5.7 (sign-off)
     - 0
     - met at every corner (func), -49.3 at SS (shift, scan inputs)
     - 0
     - 0 (router and sign-off DRC)
     - -
   * - r12-eco2
     - second ECO: scan-input hold, clock leaves and data net splits
     - 123,576 cells
     - +4.8 in sign-off (+5.7 in the ECO plan)
     - 0
     - -82.2 at FF on 357 endpoints (func, behind moved clock leaves); scan inputs met
     - -
     - 0 (router and sign-off DRC)
     - -
   * - r12-eco3
     - third ECO: leaf buffers and their input nets kept as routed, far sink groups buffered from the leaf, data splits by group
     - 123,629 cells
     - +7.4 in sign-off (+5.7 in the ECO plan)
     - 0
     - -8.2 at FF on 3 clk_rrb endpoints, -1.0 at TT on 1 (func and shift); met at SS
     - -
     - 0 (router and sign-off DRC)
     - -
   * - r12-eco4
     - fourth ECO: extraction read before the constraints, 26 ps more hold uncertainty behind new clock nets, hold repaired to 10 ps and slew to 5% under the limit; ``make signoff`` on a clean clone
     - 124,010 cells
     - +6.9 in sign-off (+5.7 in the ECO plan)
     - 0
     - -0.1 at FF on 1 clk_rrb scan path (func and shift); met at SS and TT
     - -
     - 0 (router and sign-off DRC)
     - -
   * - r12-eco5
     - fifth ECO: the plan's list repaired again and checked on fresh loads of ``6_final`` with only the changed nets estimated (clock nets too), a delay cell in front of each endpoint under 5 ps of hold, data splits and slew repair from 288 ps; ``make signoff`` on a clean clone
     - 124,234 cells
     - -0.88 at SS on 1 endpoint in sign-off, through a data-split buffer (+5.8 in the ECO plan)
     - -0.9
     - met at every corner in both modes (+4.0 at FF)
     - -
     - 0 (router and sign-off DRC)
     - -
   * - r12-eco6
     - sixth ECO: data nets on paths under 50 ps of setup slack kept whole, setup repaired to 10 ps by Vt swaps on a fresh load, extraction read again between repair rounds; ``make signoff`` on a clean clone of 42ac3e0 with a kept build folder: SIGNOFF PASS
     - 124,230 cells
     - +12.9 in sign-off and on the flow's own extraction (+11.4 in the ECO check)
     - 0
     - met at every corner in both modes (+6.1 at FF)
     - -
     - 0 (router and sign-off DRC)
     - 19,682
   * - r12-rebuild
     - ``make final`` from an empty build folder on a clean clone of 5f43c39: every database the same as r12-eco6's from the tree stage to ``7_eco`` (placement differs in one mirrored instance), in 3 hours 50 minutes; signed off by r12-release
     - -
     - +11.39 in the ECO check, the same as e6
     - 0
     - -
     - -
     - 0 (router)
     - -
   * - r12-release
     - release 1.0: ``make signoff`` on a clean clone of c63eb00 whose build folder only r12-rebuild had filled, so ``make final`` ran nothing; SIGNOFF PASS, with every figure and verdict of r12-eco6
     - 124,230 cells
     - +12.9 in sign-off
     - 0
     - met at every corner in both modes (+6.1 at FF)
     - -
     - 0 (sign-off DRC)
     - 19,682
   * - r13
     - third attempt at the margin table, from c63eb00 with ``runs/r13-margin-attempt.patch``: gate clock leads at placement, tree-stage setup repair on a trial global route, hold repair kept above the setup margin; to the finished layout and its extraction, no ECO and no sign-off; taken on main as the starting point of r14
     - 124,425 cells
     - +6.9 on the flow's extraction before any ECO (r12: -115.8); +15.1 after global route (r12: -135.2)
     - 0
     - -6.4 at SS, -1.1 at FF on the extraction
     - 0
     - 0 (router)
     - -
   * - r14a
     - tree stage of r14's first try: setup repair on live global routes with density-adjusted layer values, without the SRAM clock moves and scan order; rounds stuck at +4.4 on the check while repair read +35.2
     - -
     - +7.7 after the tree (margin 35)
     - 0
     - -138.2 at FF after the tree, 12,352 delay cells
     - -
     - -
     - -
   * - r14b
     - placement to the finished layout with every r14 change but the refitted density values: placement setup repair, SRAM clocks moved early, scan chains stitched along the tree, later repair rounds aimed above the check's gap, setup repaired after hold repair; margin check passes at every stage; extraction read directly, no ECO and no sign-off
     - 115,340 cells
     - +95.3 placement, +37.8 tree, +18.2 global route (margins 95, 35, 10); +4.9 on the flow's extraction
     - 0
     - -3.0 at SS (one endpoint), +3.8 at FF on the extraction; 5,195 delay cells, 1,864 on scan-only paths
     - 0
     - 0 (router)
     - -
   * - r14
     - r14b with the density values fitted on r12, from r14b's placement in a build folder of its own; margin check passes at every stage; routed in detail and extracted, then the ECO's plan, repair and check (``make build/zws_top/7_1_eco.checked``); its replay, with the release run's pin without access point rerouted, stopped on a second such pin in its third pass, and the second try routed with 0 violations in 31.0 minutes (``7_eco``, 116,154 cells: +9.4 setup at SS, hold +20.3 at SS and +10.3 at FF on its extraction, func mode, no sign-off)
     - 125,622 after global route, 115,394 finished
     - +95.3 placement, +47.9 tree, +20.9 global route (margins 95, 35, 10); -16.3 at SS on the extraction before the ECO; +10.8 in the ECO check
     - -16.3 before the ECO, 0 in the ECO check
     - -7.6 at FF after global route (one endpoint); -51.6 at SS on the extraction with the scan inputs; met in the ECO check
     - 0
     - 0 (router)
     - -
   * - r14-release-1
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of 5fec3fb with an empty build folder: every database equal to r14's through the ECO's change list; the ECO's replay stopped after 16.7 minutes on a pin without an access point (DRT-1231), 3 hours 23 minutes into the run; no sign-off
     - 115,394 finished
     - as r14
     - as r14
     - as r14
     - 0
     - 0 (router, before the ECO)
     - -
   * - r14b-timing
     - ``signoff run --only timing`` on r14b's finished layout before any ECO
     - 115,340
     - +4.9 at SS in sign-off
     - -
     - -3.0 at SS (func, one endpoint), -53.8 at SS (shift, from ``scan_in[0]``)
     - -
     - -
     - -
   * - r14-eco-signoff
     - ``signoff run`` on r14's ``7_eco``, killed for memory after 6,657 s with 24 checks reported; electrical (4 pins to 334.5 ps at SS on two untouched nets that the replay rerouted), slack (shift hold -4.5 ps at SS at ``reg_rdata[9]``, untimed by the ECO) and clocks (110.7 ps at TT on one leaf that the plan only rerouted) failed
     - 116,154
     - +9.4 at SS on the flow's extraction
     - -
     - -4.5 at SS in shift mode
     - -
     - 0 (sign-off DRC)
     - -
   * - r14-release-2
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of 6a22619 with an empty build folder, stopped by hand once ``6_final`` and its extraction were written (3 hours 9 minutes), so that the ECO of the later commit runs on that folder; every database equal to r14's by MD5 through ``6_final``; no ECO and no sign-off
     - 115,394 finished
     - as r14
     - as r14
     - as r14
     - 0
     - 0 (router)
     - -
   * - r15
     - clean clone of 6ca9fec with the first form of the spill repairs and an empty build folder, to global route, which stopped on one marked 2D edge (27 of 26 tracks) that no full route showed on any layer; started again from global route with a full route of every net, which cleared no edge and lost 150 ps; stopped there, before detailed routing, since the RTL changed again
     - 106,566 synthesized, 129,736 after global route
     - +20.4 after global route (first run), -129.5 after the full route
     - 0.0 (first run)
     - +8.4 at FF (first run), -79.0 at FF after the full route
     - 1 marked 2D edge, 0 per layer
     - -
     - 56.5% with macros after global route
   * - r16
     - clean clone of ff3cad6, brought to 9ce4a22 before its global route, with an empty build folder; stopped by hand in the tree stage, whose trial global route ran 2 hours 35 minutes without finishing; repeated with and without the trunks' spacing rule, it ran about one overflow iteration a minute in both
     - 106,889 synthesized, 123,242 after the tree
     - +95.5 after placement, +9.3 after the tree before its trial route
     - 0.0
     - -
     - -
     - -
     - 55.1% with macros after the tree
   * - r17
     - clean clone of ead8873 (10% held back on M6 in global routing), from r16's placement through the tree, global route, detailed route, finish and the ECO's plan and check; the ECO's replay stopped on a scan pin without an access point in each of its four tries; on a clone of d597d8c the replay routed every net again with 0 violations in 90.7 min and wrote ``7_eco`` (119,529 cells)
     - 118,648 finished
     - +52.7 after the tree, +11.4 after global route, -46.1 extracted before the ECO, +10.22 in the ECO's check
     - -3,351.9 extracted before the ECO
     - +3.5 at FF extracted before the ECO, met in the ECO's check
     - 0
     - 0 (router)
     - 56.1% with macros after global route
   * - r17-signoff
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of d597d8c with r17's build folder, 5,491 s: SIGNOFF FAIL; slack (setup and hold), clocks (clock slew 91.5 ps at TT, port skew 62.9 ps at SS) and electrical (59 pins to 457.0 ps of slew at SS, worst at ECO data buffers) failed, 24 checks passed; figures not committed to ``signoff.csv``
     - 119,529
     - -52.9 at SS (122 endpoints)
     - -1,661
     - -33.7 at FF (9 endpoints), -12.9 at TT
     - -
     - 0 (sign-off DRC)
     - 19,217.1
   * - r17-eco2
     - second ECO round on r17's ``7_eco`` (commits 1e9f678 to 17202dd): check +10.28 ps, hold met in both modes; replay with every net routed again, 0 violations in 74.3 min; ``make signoff`` on a clean clone of 17202dd stopped at 6,602 s before its verdict, with setup, one slew pin and clock slew open
     - 119,807
     - -0.3 at SS (1 endpoint)
     - -0.3
     - +8.3 at FF, met at every corner in sign-off
     - -
     - 0 (router), sign-off DRC passed
     - -
   * - r18
     - clean clone of d6a3db9 with an empty build folder (``make final THREADS=8``); synthesis, placement, tree, global route and ``6_final`` equal to r16 and r17 (0 router violations); stopped when the first ECO round's plan began
     - 118,648 finished
     - +95.5 after placement, +52.7 after the tree, +11.4 after global route, -46.1 extracted
     - -
     - +7.6 at FF after global route
     - 0
     - 0 (router)
     - 53.7% after placement
   * - r19
     - clean clone of 3425226 with an empty build folder (``make final THREADS=8``); placement, tree and global route equal to r17 and r18; ``make clock-slew`` on ``6_final`` with its TT extraction: 232 clock net pins over 60 ps on 41 nets, worst 160.7 ps at a leaf buffer input, 109 of them leaf buffer inputs; stopped in the first ECO round
     - 118,648 finished
     - +95.5 after placement, +52.7 after the tree, +11.4 after global route, -46.1 extracted
     - -
     - +7.6 at FF after global route
     - 0
     - 0 (router)
     - -

Records: :doc:`r01-r03-synthesis`, :doc:`r04-r05-placement`, :doc:`r06-placement`, :doc:`r07-placement`, :doc:`r08-clock-tree`, :doc:`r09-global-route`, :doc:`r10-first-full-run`, :doc:`rc11-density-estimate`, :doc:`e10-eco-on-r10`, :doc:`r11-closure-run`, :doc:`r12-closure-run`, :doc:`r13-margin-attempt`, :doc:`r14-margin-run`, :doc:`r15-r16-spill-repair`, :doc:`r17-spill-layout`, :doc:`r18-rebuild`, :doc:`r19-clock-slew`, :doc:`tb17-mutant-survivors`.

Runs
====

Each row is one flow run at the stage it reached. Slack is at the SS corner
in the func mode with ideal clocks and placement parasitics (an estimate
until the clock tree and routing exist), hold at the FF corner. Overflow is
the global router's. Area is the standard-cell area that the flow reports.
Each record named in the last column gives the tool's lines, the cause and
the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, stand-in, grid inserted twice
     - before 209245f
     - floorplan (stopped at 49 GB)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-23-lane-grid
   * - lane 66.1 x 202.8
     - 209245f
     - placement
     - +27.6 (flow view -96.1)
     - 0
     - +3.18
     - not run
     - not run
     - 7,170
     - 2026-12-23-lane-place
   * - lane 78.0 x 172.0
     - 27464de
     - placement
     - +20.1
     - 0
     - +3.09
     - not run
     - not run
     - 7,125
     - 2026-12-23-lane-place
   * - top on the 66.1 x 202.8 lane, die 406 x 271
     - 27464de
     - global route (three rounds)
     - -176.9 (-847.0 at global route)
     - -5,748
     - not measured
     - 134,799
     - not run
     - 66,825 with macros
     - 2026-12-23-top-floorplan
   * - top on the 78.0 x 172.0 lane, die 360 x 240
     - 27464de
     - global route (three rounds)
     - -2,708.8 (-2,882.5 at global route)
     - -960,268
     - not measured
     - 1,784,424
     - not run
     - 68,709 with macros
     - 2026-12-23-top-floorplan
   * - lane 78.0 x 172.0, scan stitched, to GDS
     - 7613f3b
     - final, whole sign-off run
     - -11.7 at SS (sign-off)
     - -107.5 (flow)
     - -19.8 at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 6,752
     - 2026-12-23-lane-route
   * - top, strips 60 and 56 um, die 432 x 288
     - before 8e03e5e
     - global route (three rounds)
     - -305.3 (+0.07 after a repair by hand)
     - not measured
     - not measured
     - 3,932
     - not run
     - not measured
     - 2026-12-23-top-strips, run 1
   * - top, strips 60 and 64 um, merge region, die 444 x 296
     - 8e03e5e
     - global route (three rounds)
     - +0.37
     - 0
     - not measured
     - 15,685
     - not run
     - not measured
     - 2026-12-23-top-strips, run 5
   * - top, the same with scan stitched and die-sized M7 bands
     - 810b663
     - clock tree; global route stopped after 30 extra rounds with overflow left
     - -2.5 at placement (after the tree, clock-gate enables miss by up to 300)
     - -3.2 at placement
     - not measured
     - not measured
     - not run
     - not measured
     - 2026-12-23-top-strips
   * - lane rebuilt: scan port buffers, SRAM clock buffers, 30 um clusters
     - 71ba2a8 (flow), 24ec023 (sign-off)
     - final, whole sign-off run
     - -13.8 at SS (sign-off)
     - -110.7 (flow)
     - -1.5 at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 6,710
     - 2026-12-24-lane-rebuild
   * - top, merge region members spread after global placement
     - not committed
     - global route (three rounds)
     - not measured
     - not measured
     - not measured
     - 24,819
     - not run
     - not measured
     - 2026-12-24-top-route, run 9
   * - top, merge and capture cone moved into a box, no region
     - ed9c465
     - placement, global route (three rounds)
     - -4.8 at placement
     - -78.5 at placement
     - not measured
     - 2,948
     - not run
     - 67,651 with macros
     - 2026-12-24-top-route, run 10
   * - top run 10 with its tree, M6 and M7 margin 10%, tree rules off
     - 24ec023
     - detailed route (not finished)
     - -260.2 after the tree, -491.7 at global route
     - -23,882 after the tree, -253,193 at global route
     - -155.5 after the tree, -281.5 at global route
     - 654 after ten rounds
     - 2010 router violations after round 11 (stopped at the session's end)
     - 67,982 with macros
     - 2026-12-24-top-route
   * - top run 10's detailed route again at ten threads (run 11)
     - 24ec023
     - detailed route (stopped after round 8)
     - as run 10
     - as run 10
     - as run 10
     - 654
     - 2882 after round 8, as run 10
     - as run 10
     - 2026-12-24-top-pin-band
   * - top, rows removed 8 um above the lanes, merge box 120 x 48 um (run 12)
     - 64d9276, 3af72ab
     - GDS and whole sign-off
     - -132.3 after the tree, -356.7 at global route, -466.2 at sign-off
     - -127,791 after the tree, -141,575 at global route
     - -118.0 after the tree, -143.1 at global route, -143.7 at sign-off (FF)
     - 94 after ten rounds
     - 1 router marker (M2 spacing); deck clean on 270 of 1,350 windows; 19 LVS shorts
     - 123,156 with macros and fill
     - 2026-12-24-top-pin-band
   * - top, full lane abstract, 36 M7 pairs, cloned gates and clock trunk, repair at global route (run 13)
     - 72b1810
     - global route (stopped in hold repair)
     - -67.5 after the tree, -366.2 at global route, -191.1 after setup repair
     - -127,677 after the tree, -154,127 at global route
     - +15 after the tree's repair, -101.7 at global route
     - 269 after ten rounds
     - not run
     - not measured
     - 2026-12-24-top-trunk
   * - top run 13 with the row-scale capture out of the merge box (run 14, build/top_b, tree-stage lane abstract)
     - 48cfe65
     - detailed route, 0 violations in 71 minutes at ten threads
     - -73.0 after the tree, -295.4 at global route, -104.6 after repair
     - -127,317 after the tree, -41,157 at global route, -14,645 after repair
     - +15 after the tree's repair, -20.2 at global route, +2.1 after repair
     - 0
     - 0 router violations; not signed off
     - not measured
     - 2026-12-24-top-trunk
   * - late revision's ECO round on a copy of top run 12
     - 2fe0e2c
     - ECO before detailed route (stopped at a 12 GB limit)
     - -553.7 (whole design, revision constraints)
     - n/a
     - not measured
     - n/a
     - not run
     - 315 of 67,815 cells changed (0.46%)
     - 2026-12-24-eco-revision
   * - lane, gate clones at the leaves, scan enable tree, leaf buffers sized (build/lane_b, second lane)
     - dfb013c
     - final, whole sign-off run
     - -0.3 at SS (sign-off; first lane +5.2)
     - 0 (flow)
     - +8.8 at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 6,271
     - 2026-12-24-lane-tree
   * - closure ECO round on the lane of record (slew repair first)
     - 7c6e0a3
     - ECO, full reroute after DRT-1231 (stopped at 141 violations)
     - +10.2 before routing, -25.5 after (flow)
     - 0 before routing
     - +7.9 (slow), +12.0 (fast)
     - n/a
     - 141 router violations
     - 286 cells added, 10 resized
     - 2026-12-24-closure-rounds
   * - lane of record, sign-off again with figures recorded (build/lane)
     - 7c6e0a3
     - whole sign-off run
     - -0.3 at SS (sign-off)
     - -0.3
     - +8.2 (sign-off)
     - 0
     - 0 (router and deck)
     - 6,271
     - 2026-12-24-lane-tree
   * - top run 15, first tree: RVT clock, ICGx1 clones per 12 (make's order on the lane of record)
     - a88743e
     - tree stage (stopped in the tree's repair)
     - -1,048.7 before the tree's repair
     - -498,737 before the tree's repair
     - not measured
     - not run
     - not run
     - not measured
     - 2026-12-24-top-clock-slvt
   * - top run 15, SLVT clock, ICGx4 clones per 16, placer keeping its timing rounds' changes (diverged)
     - before 7c6e0a3
     - tree stage
     - -992.6 before and -541.8 after the tree's repair
     - -432,747 before the tree's repair
     - +15 after the tree's repair (48 hold buffers)
     - not run
     - not run
     - not measured
     - 2026-12-24-top-clock-slvt
   * - top run 15, placer keeping no timing-round changes
     - 7c6e0a3
     - global route (stopped)
     - -319.9 after placement repair, -282.2 after the tree's repair, -376.6 at global route
     - -239,942 after the tree's repair
     - +15 after the tree's repair (5,028 hold buffers)
     - not measured
     - not run
     - not measured
     - 2026-12-24-top-clock-slvt
   * - top run 15, buffer trees on nets over 200 loads (run of record)
     - e9f7251, 4c63c07
     - GDS and partial sign-off (ten checks); detailed route 0 violations in 47 minutes at 14 threads (29.1 GB)
     - -26.3 after placement repair, -34.3 after the tree's repair, -181.4 at global route, -62.5 after setup repair, -127.7 at sign-off
     - -146 after the tree's repair, -36,945 at global route, -1,650 after repair
     - +15 after the tree's repair (4,923 hold buffers), -55.8 at global route, -50.7 at sign-off (FF)
     - 8 (M4 5, M5 3), cleared by the detailed router
     - 0 router violations; LVS passes; deck not run
     - not measured
     - 2026-12-24-top-clock-slvt
   * - lane with repair margins at global route, rebuilt from its tree (lane of record)
     - e852765
     - whole sign-off run, SIGNOFF PASS
     - +6.1 at SS (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 6,278
     - 2026-12-25-lane-route-margins
   * - top trial of run 16 on run 15's lane views (port registers, repair margins, buffered test_mode)
     - 97f2f25
     - global route (stopped on GRT-0232 in the first scan-hold pass)
     - -56.6 after placement repair, -38.0 after the tree's repair, -163.0 at global route, -142.4 after setup repair
     - -27,803 at global route, -6,973 after repair
     - +15 after the tree's repair (1,207 hold buffers), -58.9 at global route
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run16
   * - top run 16 on the signed-off lane, leaf balance added
     - 97f2f25
     - global route (hold repair stalled twice, stopped)
     - -158.7 after placement repair, -63.6 after the tree's repair, -184.5 at global route, -137.4 after setup repair
     - -30,679 at global route, -3,595 after repair
     - +15 after the tree's repair (151 hold buffers), -25.9 at global route, -38.7 after setup repair
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run16
   * - top placement with the bank writer's shifting FIFOs
     - e6d0847
     - placement
     - -90.8 after placement repair (2 endpoints, sb_data[52])
     - -100.3
     - not measured
     - not run
     - not run
     - not measured
     - 2026-12-25-top-run16
   * - the same trial through the tree and global route
     - 71569da
     - global route (stopped in setup repair)
     - -99.7 after the tree's repair, -221.2 at global route, -61.3 in setup repair (its own table, not finished)
     - -63,950 at global route
     - +15 after the tree's repair (1,789 hold buffers), -79.7 at global route
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run16
   * - top run 17, shifting FIFOs, resumed from the trial's tree
     - 1daf84c
     - global route (stopped in its hold step on an output port)
     - -99.7 after the tree's repair, -221.2 at global route, -118.1 after setup repair
     - -63,950 at global route, -13,774 after repair
     - +15 after the tree's repair, -112.1 after setup repair
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run18
   * - top run 18, enable register beside its loads, 16-sink clock leaves
     - 132a39d
     - GDS
     - -173.2 after placement, -38.9 after the tree's repair, -204.4 at global route, -65.4 after setup repair, -105.7 after the hold cells
     - -51,894 at global route, -886 after setup repair, -5,514 after the hold cells
     - +10.4 after the tree's repair, -56.6 at global route, -19.8 after the hold cells
     - 9 at global route (M4, M5), cleared by the detailed router
     - 2 (M5 shorts at lanes 1 and 2's north edges)
     - 10,722 (sign-off)
     - 2026-12-25-top-run18
   * - top run 19, repair on the legal placement
     - 8a54cef
     - global route (stopped in design repair for run 20)
     - -20.6 after placement, -20.7 after the tree's repair, -169.4 at global route
     - -311 after placement, -32,556 at global route
     - +15 after the tree's repair, -71.6 at global route
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run18
   * - top run 20, configuration-wanted register beside the distributor
     - 6082b86
     - global route
     - -12.3 after placement, -18.6 after the tree's repair (1 endpoint), -161.3 at global route, -97.3 after setup repair, -137.5 after the hold cells
     - -42 after placement, -39,620 at global route, -1,289 after setup repair, -19,184 after the hold cells
     - +15 after the tree's repair, -52.3 at global route, -34.3 after the hold cells
     - not measured
     - not run
     - not measured
     - 2026-12-25-top-run18
   * - top run 21, control registers beside their far loads
     - 47e89aa
     - GDS
     - -28.8 after placement, -7.3 after the tree's repair (1 endpoint), -189.0 at global route, -131.5 after setup repair, -124.2 after the hold cells, -155.6 routed (sign-off)
     - -1,089 after placement, -40,529 at global route, -3,254 after setup repair, -14,588 after the hold cells, -31,700 routed (sign-off, 814 endpoints)
     - +15 after the tree's repair, -39.0 at global route, -26.0 after the hold cells, -30.2 routed at FF and -91.0 at SS (sign-off)
     - 10 at global route after the hold cells, cleared by the detailed router
     - 2 (M5 shorts at lanes 0 and 1's north edges)
     - 10,668 (sign-off)
     - 2026-12-25-top-run18, 2026-12-25-top-run21
   * - ECO round on top run 18
     - 11b0b1a
     - detailed route (stopped unfinished)
     - -160.6 before, -14.2 after repair (sign-off's parasitics, before its route)
     - -18,352 before, -36.6 after repair
     - -39.3 before, +15.0 after repair
     - n/a
     - 15,725 at 90% of the route's first pass
     - 631 cells added, 638 resized
     - 2026-12-25-top-run18
   * - ECO round on top run 21, clock clone removed
     - 0b89f4c
     - detailed route (stopped for the round on run 18)
     - -155.5 before, -51.0 after repair (flow's parasitics, before its route)
     - -31,586 before, -1,564 after repair
     - -91.0 at SS and -31.1 at FF before, +15.4 at SS and -6.8 at FF after repair
     - n/a
     - not measured
     - 1,000 cells added, 974 resized
     - 2026-12-25-top-run21
   * - ECO round on top run 18, changed nets routed again
     - 0b89f4c
     - detailed route, 64 iterations (stopped before its report)
     - -160.6 before, -15.1 after repair, -844.7 after its route
     - -18,352 before, -38.6 after repair
     - -39.3 at FF before, +15.0 after repair
     - 333 gcells after repair (267 at the scale merge)
     - 13,672 after the 64th iteration
     - 624 cells added, 629 resized
     - 2026-12-25-top-run21
   * - ECO round on top run 18, every net routed again
     - 0c3465e
     - GDS (not the record)
     - -160.6 before, -15.1 after repair, -818.8 routed (flat, SS)
     - -408,182 routed (flat, 2,430 endpoints)
     - +5.5 at SS and -2.0 at FF routed (flat)
     - as the row above
     - 1 (run 18's M5 short at lane 1)
     - 624 cells added, 629 resized
     - 2026-12-25-top-run21
   * - ECO round on top run 18, every net globally routed again
     - 16b356c
     - detailed route (stopped before its report)
     - -160.6 before, -15.1 after repair, -272.5 routed (its own extraction)
     - -17,925 routed
     - +17.3 at SS after repair, -2.9 at FF routed
     - 11 at its full global route
     - 1
     - 624 cells added, 629 resized
     - 2026-12-25-top-run21
   * - top run 22, scale merge maximum one-hot, leaf balance off
     - 823dfa1
     - detailed route, stopped in its 18th iteration
     - -71.4 at global route after the hold passes (-28.2 after setup repair)
     - -1,508 at global route
     - -25.7 at SS, global route
     - 18 before repair, 34 after the hold passes
     - 712 after the 16th iteration, 4,384 after the 17th
     - 47,056 cells at synthesis
     - 2026-12-25-top-run22
   * - top run 23, M6 blocked over the lanes' north edges in the bands
     - db14d50
     - global route (not routed: 47 ps further from closure than run 22)
     - -117.8 at global route after the hold passes
     - -5,646 at global route
     - -22.2 at SS, global route
     - 10 before repair, 41 after the hold passes
     - n/a
     - 47,056 cells at synthesis
     - 2026-12-25-top-run22
   * - late revision on top run 18, ports repaired
     - 82b3238
     - detailed route, 151 nets (its own extraction)
     - ports: ing -12.4, feed -10.2, sb +11.8 (base's misses kept, -160.6)
     - -18,331
     - ports: +6.4 at FF (base's -39.3 kept)
     - n/a
     - 209 (the moved pins' nets at the south-east corner)
     - 30 cells added (0.05% against 4%)
     - 2026-12-25-revision-run18
   * - top run 22 routed again from its global route, 14 threads
     - 823dfa1
     - detailed route, stalled, stopped in its 18th iteration
     - -71.4 at global route (as above)
     - -1,508 at global route
     - -25.7 at SS, global route
     - 34 after the hold passes
     - 708 after the 16th iteration (all in two spots of the merge's box), 4,407 after the 17th
     - 47,056 cells at synthesis
     - 2026-12-26-top-run22-route
   * - top run 24, merge box 160 um wide
     - 4ee98ea
     - global route (not routed)
     - -147.7 after the hold passes (-30.9 after setup repair, -5.4 at placement)
     - -72,174 at global route
     - -50.2 at SS, global route
     - 6 before repair, 3 after the hold passes
     - n/a
     - 47,056 cells at synthesis
     - 2026-12-26-top-run22-route
   * - late revision on top run 18, pins over 8 tracks, the pins' box released
     - da8a05c with ``REV_RELEASE_MARGIN=4``
     - detailed route, 3,686 nets, stopped in its 24th iteration
     - ports after repair: ing +12.3, feed +12.9, sb +27.9 (base's misses kept)
     - -18,352 after repair
     - ports: +3.6 at FF after repair
     - n/a
     - 4,541 from the 4th iteration on
     - 37 cells added, 5 resized (0.06% against 4%)
     - 2026-12-26-revision-run18
   * - late revision on top run 18, violation nets routed again in rounds
     - da8a05c
     - detailed route, two rounds of violation nets, own extraction
     - ports routed: ing +5.4, feed +7.2, sb +5.5 (base's misses kept, -160.2)
     - -18,297 routed
     - ports: +2.2 at FF routed (base's -39.6 kept)
     - n/a
     - 227 after round 0, 228 after round 1, 229 after round 2 (119 nets each)
     - 37 cells added, 5 resized (0.06% against 4%)
     - 2026-12-26-revision-run18
   * - top run 25, setup repaired again after the hold passes (restart from run 24's database after them)
     - 0bd0c44
     - global route, then detailed route to its 18th iteration (not ended)
     - -124.5 after the late repair (-147.7 before it, -105.7 in the repair's own estimate)
     - -33,627 at global route
     - -50.2 at SS, global route
     - 3
     - 154 after the 16th iteration, 791 after the 17th, 268 after the 18th
     - 47,056 cells at synthesis
     - 2026-12-26-top-run25
   * - late revision on top run 18, every signal net routed again (clock nets kept, whole-design guides for the changed nets)
     - repair of da8a05c (``REV_REPAIR_SCOPE=ports``), route of e4541b3
     - routed to GDS, sign-off run
     - ports routed: ing +2.4, feed -15.8, sb +4.1 (whole top -148.7, own extraction and sign-off)
     - -17,721 routed
     - ports: +12.3 at FF; whole top -22.6 at SS, -36.5 at FF
     - n/a
     - 2 after the route (the base's M5 shorts), 11 after a further round on them; 1 LVS short
     - 37 cells added, 5 resized (0.06% against 4%)
     - 2026-12-26-revision-reroute
   * - late revision on top run 18, 30 ps setup margin, every path repaired
     - e4541b3 with ``REV_REPAIR_SCOPE=all``
     - detailed route, stopped after its first iteration
     - whole top +6.1 before the route (base's sign-off parasitics)
     - 0 before the route
     - -9.9 at FF before the route (ingress -9.2)
     - n/a
     - 34,157 after the first iteration
     - 321 added, 792 resized, 98 moved (1.70% against 4%)
     - 2026-12-26-revision-reroute
   * - lane built again on a new machine (eight threads)
     - 8e4e666
     - GDS, sign-off of the lane and of its revision
     - +6.1 (sign-off)
     - 0
     - +7.3 at FF (sign-off)
     - n/a
     - 0
     - 6,277.6
     - 2026-12-26-top-run26
   * - top run 26, the flow of run 25 from synthesis, placed on the lane's tree views
     - 8e4e666, lane abstract step of 94f4cb3
     - GDS, sign-off run
     - -39.5 at global route after the late repair (restarted after a crash); -98.7 routed (sign-off)
     - -11,394 at global route
     - -6.9 at FF routed (sign-off); -2.6 at SS at global route
     - 6 before repair, 9 after the hold passes
     - 0 after the 21st iteration
     - 47,076 cells at synthesis (the flow's count)
     - 2026-12-26-top-run26
   * - ECO round on run 26, routed (every signal net again, seven threads)
     - 3681acd (round and route)
     - GDS
     - -72.9 routed (own extraction; -14.0 before the route)
     - -1,862
     - +4.3 at FF
     - n/a
     - 0
     - 1,012 cells changed (1.48%)
     - 2026-12-27-top-run27
   * - top run 27, make's order on the final lane views, tree split
     - c3fa7ff
     - GDS, sign-off run
     - -17.8 at global route after the late repair; -60.9 routed (sign-off)
     - -482 at global route
     - -25.8 at FF routed (sign-off); -11.2 at global route
     - 8 after the last route
     - 0 after the 41st iteration
     - 66,646 cells placed
     - 2026-12-27-top-run27
   * - top run 28, lane views at a 100 ps input slew
     - b80ef95
     - global route (late repair stopped on GRT-0232)
     - -198.4 after the hold passes
     - -86,801
     - -11.2 at global route
     - n/a (the incremental route gave up)
     - n/a
     - 11,585 buffers at placement (run 27 8,934)
     - 2026-12-27-top-run27
   * - lane built again on a new machine (eight threads), signed off in make signoff with the shift mode timing scan_en
     - fd63c16
     - GDS, SIGNOFF PASS
     - +6.1 at SS (shift: +3,662.8)
     - 0
     - +7.3 at FF
     - n/a
     - 0
     - 6,277.6
     - 2026-12-27-signoff-gate
   * - top run 29, make signoff from synthesis (the flow of run 28, incremental starts with -allow_congestion)
     - fd63c16
     - global route (late repair stopped on GRT-0229)
     - -198.4 after the hold passes
     - -86,801
     - -11.2 at global route
     - 150 gcells after the hold passes
     - n/a
     - n/a
     - 2026-12-27-signoff-gate
   * - top run 30, channel mouths without rows, from run 29's synthesis (ten threads)
     - 4b3b27a (flow of 63e2741)
     - GDS, sign-off of the flow's database (before the closure round)
     - -67.8 at placement; -20.9 at global route after the late repair; -62.0 routed (sign-off)
     - -238 at global route
     - -16.6 at FF routed (sign-off); -8.1 at global route
     - 0 after every route
     - 0 after the 32nd iteration (1 h 35 min, peak 28,804,432 KB)
     - 11,217 (sign-off cell area)
     - 2026-12-27-top-run30
   * - top run 31, placement repair rounds, from run 30's resized placement (ten threads; a trial at four threads gave the same figures)
     - ad0149e (run at 5644e93; route at 0f5b20b)
     - detailed route (bounded at 40 iterations); its finish was lost with the machine
     - -7.5 at placement; -26.4 at global route after the late repair
     - -39 at global route
     - -24.5 at global route
     - 0 after every route
     - 1 after the 40th iteration (1 h 52 min, peak 28,720,832 KB); the unbounded route of 15b4585: 1 from the 35th to the 53rd, stopped
     - n/a
     - 2026-12-27-top-run30, 2026-12-28-top-run31
   * - lane built again from an empty build folder (run 32's lane, ten threads)
     - cd5b878
     - GDS, SIGNOFF PASS
     - +6.1 at SS
     - 0
     - +7.3 at FF
     - n/a
     - 0
     - 6,277.6
     - 2026-12-28-top-run32
   * - top run 32, make signoff from an empty build folder on a new machine (ten threads)
     - cd5b878
     - GDS (the flow's database, not signed off)
     - -7.5 at placement; -26.4 at global route after the late repair
     - -39 at global route
     - -24.5 at global route
     - 0 after every route
     - 1 after the 40th iteration (2 h 13 min, peak 28.3 GB)
     - n/a
     - 2026-12-28-top-run32
   * - closure round on run 32, the top of record (every signal net routed again, ten threads)
     - ce2b924
     - GDS, SIGNOFF OPEN
     - -8.3 before the route; -44.7 routed (sign-off)
     - -482 routed (sign-off)
     - -8.0 at FF routed (sign-off); +3.0 before the route
     - n/a
     - 0
     - 11,296 (sign-off cell area); 1,001 cells changed (1.45%)
     - 2026-12-28-top-run32, 2026-12-28-top-record
   * - late revision on the top of record (every signal net routed again, route at twelve threads)
     - b4f9836
     - detailed route, stopped in its 48th iteration at 3 violations
     - +3.7 before the route
     - 0 before the route
     - +3.0 at FF before the route
     - n/a
     - 3 from the 32nd to the 47th iteration (peak 29.7 GB)
     - 471 cells changed (0.68%)
     - 2026-12-28-top-record

The bench figures are recorded with their runs in the bench's own output:
``FIGURE cycles_per_tile`` 135.17 before and 128.00 after the arbitration
change (record 2026-12-23-bench-arbitration). The four-state check's fault
and fix are in 2026-12-23-xcheck-feed-tags.

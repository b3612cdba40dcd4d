Top runs 30 and 31: channel mouths cleared, the top routed on the current views
===============================================================================

Runs 28 and 29, the tops on the lane views that price a lane input's slew,
stopped at global route: the hold passes' full route left 150 gcells over,
and the late setup repair's incremental route then failed (GRT-0232, and
GRT-0229 with ``-allow_congestion``). This record finds the cause, removes
it (run 30), and takes run 30 through detailed route and sign-off.

Cause of the overflow
---------------------

The congestion reports of run 29 (``congestion.rpt`` after the first
route, 113 edges; ``congestion_hold.rpt`` after the hold passes, 125 edges)
were read by position. After the hold passes, 96 of the 125 edges lay at
x 120 to 140 um and 300 to 320 um, y 230 to 240 um: the north ends of the
channels between lanes 0 and 1 (x 126.36 to 138.24 um) and lanes 2 and 3
(x 306.07 to 317.95 um), at the lanes' north edge (y 235.98 um). Three more
lay lower in those channels or beside them, and 26 inside the merge box
(x 160 to 190 um and 260 to 270 um, y 250 to 260 um). The nets named there
were read in the database after the hold passes (``5_1_grt_hold.odb``):
many were driven or loaded by repair buffers standing in the channels' top
10 um (``wire38193`` at (130, 230) driving ``u_lane0/in_data[445]``,
``wire39742`` at (307, 232) driving ``u_lane3/scale_data[46]``, and so on),
by distributor registers there, and by the clock trunk, which runs down
those two channels. The rows within 8 um above the lanes are removed, so
for a lane's pins near its east or west corner the nearest free sites are
the channel's top rows, and the 100 ps input limit of the new views made
about 2,650 more buffers (11,585 at placement against 8,934 in run 27).
Standard cells covered 25% and 26% of the 20 by 10 um bins at those two
channels' tops, against 4 to 8% in the bins below.

Channel mouths (run 30, 63e2741)
--------------------------------

A hook after tap insertion (``flow/top/channel_rows.tcl``) removes the rows
and tap cells of the top 40 um of every channel between lanes (447 rows,
894 tap cells) and puts a placement blockage over the same area, so that
global placement keeps out and repair's buffers for lane pins land in the
north strip. A first version left the row that straddles the blockage's
edge, and legalization failed on its six end caps (DPL-0004); the blockage
now starts on the lowest removed row.

A trial from run 29's tree database, with the mouths cleared and the
design legalized again, routed with 9 gcells over at the first route
(run 29: 122). Run 30 is the flow of 63e2741 from run 29's synthesis
(``make top-grt NUM_CORES=10``, 48 minutes from the floorplan to the end of
global route):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Run 30 WNS / TNS (ps)
     - Run 29 WNS / TNS (ps)
   * - placement, after repair on the legal placement
     - +1.3 / 0 (before its legalization)
     - n/a
   * - placement, after legalization
     - -67.8 / -10,256
     - -6.8 / -107
   * - global route, first route
     - -89.3 / -18,295, 0 gcells over
     - -195.4 / -114,566, 122 gcells over
   * - after design and setup repair
     - -14.9 / -382
     - -106.1 / -56,243
   * - after the two hold passes
     - -90.7 / -18,444, 0 gcells over
     - -198.4 / -86,801, 150 gcells over
   * - after the late setup repair
     - -20.9 / -238, no congestion
     - stopped on GRT-0229

Hold at the end of global route was -8.1 ps. The placement figure misses
the bar of -45 ps: legalization after the repair on the legal placement
moved repeaters out of the mouths by up to 40 um. The worst path
(``u_scale_merge.column_slot[0]`` to
``u_scale_queue.g_slot[1].scales_q[88]``) runs from the north strip to the
south strip behind ``wire46914`` and ``wire46913``, which that repair had
added, with 243.9 ps of slew at the second one's input.

Routes kept while their inputs are unchanged (4b3b27a)
------------------------------------------------------

The flow's ``do-`` rules run whenever they are called, so ``make
top-final`` and every ``make signoff`` resumed after a stop routed the top
again. ``top-grt`` and ``top-route`` now keep a digest of their inputs'
content and of their flow call beside ``5_1_grt.odb`` and ``5_route.odb``
and skip while it matches. On scratch files the step ran, was skipped, ran
again after an input changed and after ``NUM_CORES`` changed, and failed on
a missing input. Run 30's global route was made before the rule; its
digest was written with ``make top-grt-digest NUM_CORES=10`` from the same
inputs, and ``make signoff`` then kept it:

.. code-block:: text

   top-grt: build/top/results/5_1_grt.odb kept, its inputs are unchanged

Placement repair rounds (run 31 trial, ad0149e)
-----------------------------------------------

``PLACE_REPAIR_ROUNDS = 2`` runs the repair on the legal placement and its
legalization twice. A trial from run 30's resized placement (``TRIAL=_b``,
four threads) gave run 30's -67.76 ps to the digit after round 0, and
-7.5 ps (TNS -15.6 ps) after round 1, inside the bar. Its global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Trial WNS / TNS (ps)
     - Run 30 WNS / TNS (ps)
   * - first route
     - -132.4 / -51,796, 0 gcells over
     - -89.3 / -18,295, 0 gcells over
   * - after design and setup repair
     - -10.6 / -63
     - -14.9 / -382
   * - after the two hold passes
     - -131.2 / -50,635, 0 gcells over
     - -90.7 / -18,444, 0 gcells over
   * - after the late setup repair
     - -26.4 / -39, no congestion
     - -20.9 / -238, no congestion
   * - hold at the end
     - -24.5
     - -8.1

Run 31 is that flow (ad0149e) built from run 30's resized placement, whose
stages the change does not touch, at ten threads (``make top-grt
NUM_CORES=10`` at 5644e93, 36 minutes to the end of global route). It gave
the trial's figures to the last digit at every point of the table above,
so the trial at four threads and the run at ten agree. Run 31 is not yet
routed.

Run 30: detailed route and finish
---------------------------------

``make signoff NUM_CORES=10 SIGNOFF_JOBS=3`` was started at 4b3b27a on the
build folder of run 30, with the stamps of the lane's steps kept from run
29 and the failed ones removed. Its ``top-final`` step kept the global
route by its digest, and the flow's detailed route ended on 0 violations
after its 32nd iteration, in 1 h 35 min at ten threads (peak 28,804,432 KB
in the flow's log). The lane abstract step found the routed top's lane
abstract equal to the lane's views and changed nothing. Design area after
the route is 69,762 um2 (54%), and wire length 1,351,277 um. The routed
picture is ``runs/top_routed.png`` and the placement picture
``runs/top_placed.png``, both of run 30; the latter shows the cleared
channel mouths.

Sign-off of run 30's flow database
----------------------------------

The chain's top sign-off reads the closure round's database. To see the
item-keyed pending rows and the shift mode's ``scan_en`` on a routed top
without waiting for the round, the sign-off command was run on the flow's
own database of run 30, beside the round (``signoff run
signoff/sculptor.toml -D record=build/top/results --out
build/signoff/sculptor_run30 -j 4``, 68 minutes, the pending list of
4b3b27a):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/shift/SS: 29 pins over; worst u_lane0/scale_data[342] 0.1929 ns (at most 0.1),
             _40635_/Y 0.4014 ns (at most 0.32)
           fail slew/func/SS: 29 pins over; ... [open: ...]
   FAIL  slack        31 of 36 items passed
           fail hold/shift/SS: -0.008578 ns (at least 0), scan_en to special_q[3]$_SDFF_PN0_/SE;
             4 of 48822 endpoints miss
           fail hold/shift/FF: -0.016551 ns (at least 0), u_distributor.head_beat_q[1]$_SDFFE_PN0P_/QN
             to u_distributor.head_beat_q[4]$_SDFFE_PN0P_/D; 24 of 48822 endpoints miss
           fail setup/func/SS: -0.062047 ns (at least 0), u_scale_merge.scale_data[268]$_DFF_P_/QN
             to u_lane0/scale_data[268]; 404 of 33736 endpoints miss [open: ...]
           fail hold/func/FF: -0.016551 ns ... 21 of 33758 endpoints miss [open: ...]
   FAIL  clocks       13 of 16 items passed
           fail slew/func/TT: 121.55 ps (at most 60), u_distributor.head_beat_q[5]$_SDFFE_PN0P_/CLK;
             15 of 13920 pins over
           fail port_skew/func/SS/clk: 0.06543 ns (at most 0.04545), ... 2 of 1655 port registers over [open: ...]
   OPEN  ir           0 of 2 items passed
   FAIL  record       10 of 18 items passed
           fail exceptions: 15, recorded as 14 (within 0.02)
           fail hold_slack_ns: -0.016551, recorded as -0.039269 (within 0.0182)
           fail timed_endpoints: 83890, recorded as 68805 (within 1.38e+03)
   SIGNOFF FAIL sculptor (not signed off): 25 passed; failed: slack, clocks, electrical, record;
     open: ir; not applicable: frozen, antenna, rebuilt, faults

The items named by a pending row were marked open; the rest failed the
run. Under the whole-check rows of run 27 (``sculptor:slack``,
``sculptor:clocks``, ``sculptor:electrical``) the shift mode's hold and slew
misses and the clock slew at TT would have been taken as open, which is
the case of the pending-key fix; this was read from the rows, not run.
The shift mode times ``scan_en`` on the routed top, and the misses it
shows are four SE pins (``special_q[0]`` to ``[3]``, -8.6 ps at SS),
whose clock comes at 546.3 ps on a split leaf of the north free branch
against the 378.5 ps at which the input's delay is set. Lane input slew
(``u_lane0/scale_data[342]`` at 192.9 ps against the views' 100 ps) and the
clock slew of 15 ``u_distributor.head_beat_q`` registers on two tree nets
of the north free branch (121.6 ps at TT) are new misses on this top; port
skew fell to 65.4 ps at SS on 2 registers (run 27: 87.1 ps on 194).
Placement, structure, grid, equivalence, crossings, parasitics, corners,
macros, power, LVS, bench, coverage, RTL, exceptions, constrained, SDC,
routing, gate-level runs (24 of 24), mutants and DRC (3 of 3, on 270 of
1,350 windows) pass. ``signoff/pending`` now carries rows for the new misses,
keyed by item, with these figures; the rows are the base's, since the
closure round's sign-off has not run.

The closure round on run 30
---------------------------

The chain's ``top-fix`` step timed run 30 on the flow's extraction
(``6_final.spef``) at both corners, and before its route read:

.. code-block:: text

   eco pins moved, slow: setup WNS -62.0 ps TNS -5150.9 ps, hold WNS -8.1 ps TNS -25.4 ps
   eco pins moved, fast: setup WNS 140.4 ps TNS 0.0 ps, hold WNS -16.6 ps TNS -96.9 ps
   eco repaired, slow: setup WNS -3.6 ps TNS -3.6 ps, hold WNS 21.9 ps TNS 0.0 ps
   eco repaired, fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
   eco: 239 added, 0 removed, 292 resized, 65 moved, 531 changed of 68971 standard cells (0.77%, budget 2758)

Its route (every signal net again, 71,999 nets) was running when this
record was written.

Not done
--------

The closure round's routed result, the top's sign-off on the database of
record (``signoff-top``) and the top's own checks (scan shift, flat timing,
flat clock, SLVT share, M7 tracks, floorplan), the revision, its sign-off
and the hand-off views, on a top of the current flow. Run 31, the flow of
ad0149e, has reached global route; run 30's placement differs from it, so
run 30 is not what the current flow makes.

Top run 27 in make's order, the ECO round routed, lane views at the top's slew
==============================================================================

Run 27 is the top built on the lane's final views in make's order, from
synthesis, with the flow of 8e4e666 and the tree split below (c3fa7ff). It
was run in ``build/top_m`` (``TRIAL=_m``) while run 26 stayed in
``build/top`` for the ECO round. The lane is the lane of record, unchanged.

Clock slew at sparse registers
------------------------------

Run 26's sign-off read 209.5 ps of clock slew at TT on 19 register pins
against 60 ps. The four worst (``u_feed.tile_out``,
``u_distributor.tile_in``, ``event_format``,
``u_core_control.special_seen``) sat on two nets of the south-west free
branch, ``net36039`` and ``net36040``, each driven by a repeater that the
tree's net repair had strung along a tree net (``wire36040``,
``wire36041``), 134.6 um and 132 um of half-perimeter for 16 and 10 pins.
The tree builder hangs a register with no neighbour within its 20 um
cluster diameter straight on the tree net above it. The same pins read
233 ps at SS on placement estimates at the tree stage, so the fault can be
seen and mended there.

``flow/top/clock_split.tcl`` runs in the tree step before the trunk
balance. Every clock net whose register or clock gate pins exceed 60 ps at
SS on placement estimates has its sinks split into clusters of at most 16
pins within 20 um, each behind a BUFx12 at its middle (named
``clkbuf_split_N``, held with the other clock buffers afterwards). A net
whose sinks form one cluster takes a buffer only when that cluster lies
beyond 20 um from the driver; run 27's first tree kept ten north free
registers (``u_distributor.credit_q``, ``head_beat_q``) 147 um from their
tree buffer at 199 ps, which the first version of the split passed over.
That tree was built again with the fix (c3fa7ff).

.. code-block:: text

   clock_split: round 0, 13 nets over 60 ps, 55 leaf buffers added
   clock_split: round 1, 2 nets over 60 ps, 0 leaf buffers added
   clock_split: 55 leaf buffers in all, 2 nets left over 60 ps:
     clknet_3_7_0_clk_trunk_south_east_free_net_split6 net35900_split31

The two nets left are clusters whose buffer sits at their middle; their
pins are ICG clock inputs, which the sign-off check does not count.

Run 27 by stage
---------------

SS, func mode, from the step logs, against run 26:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Run 27 WNS / TNS (ps)
     - Run 26 WNS / TNS (ps)
     - Run 27 hold (ps)
   * - placement, after legalization (ideal clocks)
     - -5.4 / -29
     - -6.0 / -28
     - n/a
   * - tree stage, after repair
     - -23.1 / -94
     - +0.6 / 0
     - 15 ps margin met
   * - global route, before repair
     - -153.3 / -35,692
     - -205.8 / -67,653
     - -31.1
   * - after design and setup repair
     - -14.1 / -28
     - -71.9 / -29,727
     - -24.1
   * - after the two hold passes
     - -67.8 / -11,980
     - -124.2 / -24,041
     - -11.2
   * - after the late setup repair
     - -17.8 / -482
     - -39.5 / -11,394 (restarted after a crash)
     - -11.2

The late setup repair ran to its end this time (no crash). Overflow after
the last route was 8 gcells (M4 5, M5 1, M6 2). The global-route step took
about 74 minutes at eight threads.

Detailed route
--------------

``make top-do-5_2_route TRIAL=_m NUM_CORES=9``: 0 violations after the
41st iteration, in 2 hours 24 minutes at nine threads and 28.2 GB at its
peak. The count went from 30,120 after the first pass to 1,528 after the
3rd iteration, 191 after the 10th, 33 after the 25th, where it stood for a
while, and 1 from about the 33rd. The lane abstract step found the routed
abstract equal to the final LEF and did nothing (``lane_abstract: the
routed top's lane abstract equals .../sculptor_lane.lef; nothing to do``).

Sign-off and own checks
-----------------------

``signoff run signoff/sculptor.toml -D top=build/top_m/results/ -j 10``:
SIGNOFF FAIL, 24 passed, among them drc, lvs, routing, equiv, rtl, gatesim
(24 of 24), mutants and placement. The rest:

.. code-block:: text

   FAIL  macros       nothing fails under the pending row sculptor:macros: remove the row
   FAIL  record       six recorded figures differ (run 18's), one pending row (hold) is stale
   OPEN  slack        setup/func/SS: -0.060901 ns, u_scale_merge.g_capture[0].pmax_lane_q[269]
                      to scale_data[272]; 1258 of 33729 endpoints miss
                      hold/func/SS: -0.013227 ns, scan_in[29] to u_distributor.g_lane[1].data_q[89]/SI
                      hold/func/FF: -0.025839 ns, ing_data[265] to u_distributor.head_data_q[265];
                      144 of 33751 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk 0.08714 ns (at most 0.04545),
                      u_distributor.head_data_q[270] at 0.5311, mean 0.444; 194 of 1655 over
   OPEN  electrical   slew/func/SS: 43 pins over; worst u_scale_merge.g_capture[3].pmax_lane_q[181]/D
                      0.4752 ns
   OPEN  ir           drop/VDD 3.3417 %, drop/VSS 3.3574 % (at u_lane1)

Against run 26:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 26 (placed on the tree views)
     - Run 27 (make's order, tree split)
   * - setup at SS
     - -98.7 ps, 646 endpoints
     - -60.9 ps, 1,258 endpoints
   * - hold at FF / SS
     - -6.9 ps / passes
     - -25.8 ps (144 endpoints) / -13.2 ps (1)
   * - clock slew at TT
     - 209.5 ps on 19 pins
     - 48.3 ps, passes
   * - port skew at SS
     - 49.8 ps
     - 87.1 ps
   * - slew pins over 320 ps at SS
     - 61
     - 43
   * - macros
     - fails (lane master holds both abstracts)
     - passes
   * - IR drop VDD / VSS
     - 3.76% / 3.36%
     - 3.34% / 3.36%
   * - power
     - 273.49 mW
     - 273.60 mW

The macros and record failures are pending rows: the macros row is
removed, and the record rows carry run 27's figures. The clock split
mended the clock slew, but port skew grew. The worst port register,
``u_distributor.head_data_q[270]``, is not behind a split buffer: it sits
on the north gated branch, which the trunk balance gave four delay buffers
in this run, and the branch spreads from its median once routed.

Read on the routed top with its SPEF at SS, the mean clock arrival of the
registers straight on each leaf buffer spreads from 423.8 to 490.7 ps in
the south-west free branch (49 leaves) and from 402.7 to 458.7 ps in the
south-east free branch (59 leaves). The 15 split buffers that drive
registers directly give them 423.7 to 552.2 ps (median 500.2 ps), so the
split, which mended the slew, put its registers late on their branch.
Both spreads want a leaf balance on routed estimates, which the flow does
not have yet.

Own checks on run 27 (``make -k check-flat-timing check-clock-flat
check-slvt check-m7-tracks TOP_RECORD=build/top_m/results/6_final``, the
floorplan check through ``make top-script``):

.. code-block:: text

   level        pins  min (ps)  max (ps) skew (ps)
   top         13835     401.6     571.3     169.8
   u_lane0      9406     476.9     516.0      39.2
   clock_flat: FAIL (skew 169.8 ps over 100 ps)
   func   slow   setup -263.7 (1485)   hold  -2.8 (1)
   func   fast   setup  131.5          hold -34.2 (186)
   shift  slow   setup  450.9          hold  42.2
   shift  fast   setup  669.7          hold   2.9
   flat_timing: FAIL
   all (top + 4 lanes)      14,302   215,986    6.6%   slvt_share: PASS
   M7 tracks over the die: 6942, taken 2318, free 4624 (66.6%)   m7_tracks: PASS
   check_floorplan top: 0 failed

``make top-scan-shift TOP_SCAN_ODB=build/top_m/results/6_final.odb`` ran in
74 minutes and passed: 32 chains, 51,517 flops, 74,723 scan_out checks and
51,517 flop checks with 0 mismatches. (Run 26's had been stopped unfinished
after 46 minutes.)

The flat worst path is of run 26's class: ``u_scale_merge.scale_data[303]``
through a BUFx16f loaded with 73.7 fF to lane 0's input hold cell
``hold6478`` (532.8 ps), with 125 ps of clock skew against it (launch
549.7 ps, capture 424.0 ps).

ECO round on run 26, routed
---------------------------

The round repaired on run 26's final SPEF last session (1,012 cells, 1.48%,
-14.0 ps and +3.1 ps before its route). Its route was run from the kept
database (``REV_RESUME_ROUTE=1``, guides of a whole-design global route,
every signal net routed again, clock nets kept) at seven threads: 0
violations, 116 minutes, 27.8 GB. On its own extraction (the flow's SPEF
of the round's database):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Setup WNS / TNS at SS (ps)
     - Failing endpoints
     - Hold WNS at FF (ps)
   * - run 26
     - -98.7 / -12,433
     - 657
     - -6.9
   * - ECO round, before its route
     - -14.0 / -23.6
     - n/a
     - +3.1
   * - ECO round, routed
     - -72.9 / -1,862
     - 169
     - +4.3

The route took back 59 ps. The worst path after it,
``u_scale_merge.g_capture[2].pmax_lane_q[264]`` to ``scale_data[272]``, was
-49.2 ps on run 26 (then from ``pmax_lane_q[270]``), and both carry about
30 to 70 ps of clock skew against them (launch 467.2 ps, capture 434.9 ps
after the route; 506.6 and 437.1 ps before). Its SDFHx1 drives 14.5 fF at
238 ps of slew, and the round may not size registers. The round is an
improvement on its base once routed, so the top's database of record is
now the round on the flow's final database (``make top-fix``, part of
``make signoff``, 941f9a6). It does not close setup.

ECO round on run 27, routed
---------------------------

``make top-fix TOP_BASE=build/top_m/results/6_final`` repaired on run 27's
final SPEF (1,330 cells, 2.00%: 429 added, 901 resized, 306 moved) to
-8.1 ps and +3.0 ps, and its route (guides again, 14 threads) ended on 0
violations in about an hour. On its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Hold WNS at SS (ps)
   * - run 27
     - -60.9 / -18,984
     - -20.5 / -856 (sign-off: -25.8)
     - -18.4 (sign-off: -13.2)
   * - ECO round, before its route
     - -8.1 / -55
     - +3.0 / 0
     - +17.6
   * - ECO round, routed
     - -68.9 / -1,621
     - -7.8 / -77
     - +10.3

The round takes the failing total down by a factor of twelve and most of
the hold misses, but its worst path is 8 ps worse than the base's:
``u_scale_merge.scale_data[304]`` into lane 0 through a BUFx16f loaded
with 71.6 fF, launched at 547.8 ps on the late north gated branch. The
route, which lays every signal net again, again took back about 60 ps of
the repair. The round stays the database of record (941f9a6), and its
sign-off has not been run.

Lane views at the top's input slew
----------------------------------

Run 26's flat timing read -254.9 ps at SS where the top alone, on the
lane's Liberty view, read -98.7 ps. The same path, from
``u_scale_merge.scale_data[60]`` to lane 3's ``u_scales.pending_cols_q[60]``,
reads -1.2 ps on the view and -254.9 ps flat, both from the routed top's
SPEF and, for the flat run, the lane's. Stage by stage (SS, func, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Top on the view
     - Flat
   * - ``wire28965`` (BUFx16f) output, 71.8 fF
     - 872.6
     - 872.5
   * - top net ``net28964`` to the lane pin or hold cell
     - 242.2, slew 726.8
     - 244.1, slew 732.4
   * - lane input hold cell ``hold7131`` (HB4xp67) and ``input832``
     - inside the view's setup arc
     - 375.0 and 42.8
   * - capture clock
     - 1089.0 at ``u_lane3/clk``
     - 1313.2 at the register
   * - setup
     - -43.3 (the view's arc)
     - 13.2
   * - slack
     - -1.2
     - -254.9

The view was written with an ideal edge at the lane's inputs (6 ps at the
hold cell), so its setup arc priced none of the 732 ps edge that the top's
wire delivered; at that edge the hold cell takes 375.0 ps against 140.0 ps,
235.0 ps of the gap. The view's pins carried no ``max_transition``, so
neither the top's repair nor its sign-off slew check looked at slew on lane
pins: 193 of 3,544 lane inputs see more than 320 ps from the top and 573
more than 200 ps. A further 20.2 ps is the lane's own 5% OCV, which
``write_timing_model`` does not put into the arcs (the same model comes
out with the derates at 1.0).

The views now write their setup and recovery arcs at a 100 ps input slew
and give every data input a ``max_transition`` of 100 ps; the hold and
removal arcs keep the ideal edge, whose requirement is the larger. On the
lane of record the arc of ``scale_data[60]`` moves from -43.3 to -10.4 ps
(fall) and its hold stays at 92.7 ps, and 890 inputs a lane are limited.
The top must then repair about 1,800 lane-pin nets (those over 100 ps on
run 26). The lane's OCV in the arcs is not yet written in.

Run 28: the top on the new views
--------------------------------

Run 28 is the top from synthesis on the new views of the lane of record
(b80ef95, ``build/top_v``, six threads), to judge them at global route.
The lane is unchanged, so these views are what ``make lane-final-views``
now writes. At placement the repair put 11,585 buffers on 3,909 nets,
against 8,934 on 2,805 in run 27: the lane-pin nets over 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Run 28 WNS / TNS (ps)
     - Run 27 WNS / TNS (ps)
   * - placement, after legalization
     - -6.8 / -107
     - -5.4 / -29
   * - tree stage, after repair
     - -38.1 / -38
     - -23.1 / -94
   * - global route, before repair
     - -195.4 / -114,566
     - -153.3 / -35,692
   * - after design and setup repair
     - -106.1 / -56,243
     - -14.1 / -28
   * - after the two hold passes
     - -198.4 / -86,801
     - -67.8 / -11,980
   * - after the late setup repair
     - stopped: GRT-0232, routing congestion too high, in the incremental route after the repair
     - -17.8 / -482

Read again on the database after the hold passes, with a global route of
its own, the worst path groups at SS are (slack in ps):

.. code-block:: text

   clk       u_bank_writer.bank_write_data[263]/D     -229.8
   to lanes  u_lane0/scale_data[304]                   -53.8
   from lanes u_scale_merge.pmax_done_q/D               -53.1

The worst path runs from the bank writer's FIFO head
(``g_fifo[1].u_fifo.head_data[264]``, clock at 436.4 ps) through 20
buffers and gates to ``bank_write_data[263]``, whose clock comes at
360.4 ps: 76 ps of skew against it. Paths into the lanes, which the new
views price at 100 ps of slew, are not the worst. The bank writer's
capture registers hang on early leaves of the south-west and south-east
free branches. In run 26 the leaves of the south-west free branch took
their clock from one tree net with 21 loads (13 leaf buffers and 8 SRAM
clock buffers) over about 100 by 30 um, and their inputs came from 359.7
to 454.6 ps once routed (``clkbuf_leaf_48`` against ``clkbuf_leaf_2``).
The leaf balance that would align them is off, since on placement
estimates it widened the branches (record 2026-12-25-top-run21). Run 28 is
not routed: it stands far outside the 5% bar. Its repair does not yet
carry the new views' cost, and the skew inside the free branches is the
next cause to remove.

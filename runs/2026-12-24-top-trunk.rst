Top: clock trunk, cloned gates, repair at global route, grid and lane abstract
==============================================================================

Run 13 of the top. It starts from run 12's synthesis (RTL frozen at
8e03e5e) and rebuilds floorplan, placement, tree and routing on the routed
lane's final views, with four changes, each at a cause that run 12's reports
showed.

Lane abstract
-------------

The lane's abstract writer stops its obstructions 0.283 um short of the
lane's west edge and 0.655 um short of its east edge. Run 12 was routed on
the tree-stage abstract (1.044 um strips), and the top's router ran M2 and M3
wires in those strips over the lanes' own shapes: 19 LVS shorts and one M2
spacing marker. ``flow/lane/views.tcl`` now obstructs M1 to M5 over the
whole outline (the pins lie inside it on the north and south edges, as
before). The Liberty views did not change (byte for byte).

Runs 13 and 14 did not get it. They were started with the flow's single
steps from run 12's synthesis database, and ``1_synth.odb`` carries the lane
master that synthesis read, the tree-stage abstract with its 1.044 um strips.
The flow's floorplan step reads the masters from that database and not from
the LEF. This was found only after run 14's detailed route, when the abstract
step (``make top-lane-abstract``) reported the difference and began to route
again the 6,199 nets that reach the lanes; it was stopped. A build in make's
order (``make signoff``, or ``top-synth`` after ``lane-final-views``) reads
the final abstract; single steps on an older synthesis database do not.

Grid
----

Run 12's drop of 9.73% sat at bank 10. The sixteen banks take 97 of the
top's 156 mW at TT (6.1 mW each, from the typical-only SRAM view), so each
bank's 8.7 mA leaves it over the six M6 pairs that cross it (0.288 um at
0.38 ohm a square, 1.32 ohm/um) and ran up to 40 um to the nearest of the
six M7 pairs, about 1.45 mA x 1.32 ohm/um x 30 um = 57 mV. Every free section
between the reserved bands now holds M7 pairs at 10.8 um or less, with the
first and last pair at the section's edges, 36 pairs in all, every one a
pin. Power then takes 10.2% of the M7 tracks (floorplan database, 708 of
6,942 tracks). A bank under a free section then has a strap within 5.4 um,
about 2 mV of M6 drop; the five banks under a band (3, 6, 9, 12 and partly
15) reach a strap 6 to 12 um from their edge, estimated at 1.5 to 1.8%.

Clock trunk and cloned gates
----------------------------

Run 12 hung the lanes on taps chosen by a 0.75 ps/um wire estimate, and
lanes 0 and 3 came 150 ps after lanes 1 and 2. Its 38 clock gates sat on the
tree builder's macro tree about 220 ps after ``clk``, with their 12,332
registers up to 370 ps later, so enables from free registers missed at the
gates.

``flow/common/clone_clock_gates.tcl`` clones every gate per cluster of at
most 12 registers within 30 um, 1,410 clones for the 37 ``clk`` and ``pclk``
gates, each placed among its registers and driving them without a tree.
``flow/top/clock_trunk.tcl`` builds the trunk described in the plan (Clock
distribution), and the tree builder builds only below its six register
leaves (gates and free registers of the north strip and of each half of the
south strip) and ``pclk``. ``flow/top/post_cts.tcl`` then balances the
branches with BUFx4 delay buffers in front of their trunk buffers.

A first balance round overshot (one buffer is 33 to 34 ps, and each overshoot
raised the level all other branches had to reach, up to 670 ps). A branch
now takes a buffer only if it then lies at most 5 ps after the latest. After
the tree's repair had swapped the west trunk's buffers to SLVT (lanes 0 and
1 then came 24 ps before lanes 2 and 3), the trunk and the tree's buffers
are set dont_touch before repair.

.. code-block:: text

   post_cts: round 0, lane pins 251.0 251.1 250.9 250.0 ps, view 297.7 ps, register medians lanes 548.5
     north,free 270.4 south_east,free 516.4 south_west,free 522.7 south_west,gated 601.2 south_east,gated 587.9 north,gated 422.1
   post_cts: round 5, lane pins 284.0 284.2 284.0 283.0 ps, view 297.7 ps, register medians lanes 581.5
     north,free 570.1 south_east,free 581.0 south_west,free 587.2 south_west,gated 597.2 south_east,gated 583.8 north,gated 589.2

Clock arrivals at SS after the tree's repair, placement parasitics and the
tree's wires on M5 (an estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Lane pins
     - 659.6 to 851.0 ps flat at the lane registers (routed); lanes 0 and 3 about 150 ps late
     - 282.7 to 283.8 ps at the pins (lane registers 526 to 635 ps with the view's 243 to 352 ps)
   * - Top registers, min / 1% / median / 99% / max
     - 480.6 to 756.9 ps (routed)
     - 223.8 / 538.3 / 588.9 / 658.3 / 686.0 ps
   * - Hold buffers from the tree's repair
     - 7,160
     - 3,173
   * - Setup after the tree's repair
     - -132.3 ps
     - -67.5 ps (376 endpoints, clock-gate enables in the scale queue)

Repair after global route
-------------------------

Run 12 skipped timing repair after global route (1,969 slew misses up to
1,574 ps and -466 ps at sign-off). The top's own global route step now runs
design repair and timing repair on the global route's parasitics, each
followed by an incremental route.

Run 13 at global route
----------------------

.. code-block:: text

   Total         12366512       2735536           22.12%             8 /  8 / 269
   worst slack max -366.15
   worst slack min -101.69
   repair_design: 18 minutes, then setup repair over every violating endpoint (TNS_END_PERCENT 100)
       final |  55 |  1575 |  216 |  17 |  34 |  +0.0% | -191.059 | -136005.7 | -46507.4 | 1327 | u_scale_merge.g_capture\[2\].rs_lane_q\[83\]$_DFF_P_/D

Setup at global route read -366.2 ps before repair (run 12: -356.7 ps) and
-191.1 ps after 38 minutes of setup repair, with overflow 269 (run 12: 94).
The worst path ended at the row-scale capture registers of the scale merge
(``g_capture[j].rs_lane_q``). Their inputs come from the lanes' south-edge
pins (``rs_*``), and they feed the scale queue in the south strip, but the
merge placement step had moved every ``u_scale_merge`` cell into the box in
the north strip, so each path ran over the whole height of a lane. The plan
keeps the row scales at the south (Floorplan). Run 13 was stopped in its
hold repair, after 48 minutes of repair at global route, and was not routed.

Run 14: row-scale capture left to the placer
--------------------------------------------

``MERGE_REGION_EXCLUDE`` keeps the row-scale capture (its registers, gates
and seen bits) out of the box, and the placer puts it where it likes. Setup
repair at global route works on the worst 20% of the violating endpoints
(``GLOBAL_ROUTE_TNS_END_PERCENT``), since in run 13 it gained little after
the first few hundred. Run 14 started from run 13's floorplan, in
``build/top_b`` (``TRIAL=_b``), at six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
     - Run 14
   * - Cells moved into the merge box
     - not recorded
     - 10,288
     - 9,928
   * - Legalization, average / largest move
     - 1.5 / 41.4 um
     - 1.5 / 41.4 um
     - 1.0 / 40.6 um
   * - Lane pins after the tree (estimate)
     - taps by estimate
     - 282.7 to 283.8 ps
     - 283.2 to 284.2 ps
   * - Setup after the tree's repair
     - -132.3 ps
     - -67.5 ps (376 endpoints)
     - -73.0 ps (275 endpoints)
   * - Hold buffers after the tree
     - 7,160
     - 3,173
     - 3,723
   * - Global-route overflow
     - 94
     - 269
     - 0
   * - Setup at global route, before repair
     - -356.7 ps
     - -366.2 ps
     - -295.4 ps
   * - Hold at global route, before repair
     - -143.1 ps
     - -101.7 ps
     - -20.2 ps
   * - Design repair at global route
     - not run
     - 18 minutes
     - 5 minutes
   * - Setup after setup repair at global route
     - not run
     - -191.1 ps (1,327 endpoints)
     - -73.0 ps (163 endpoints, TNS -2.4 ns)
   * - After hold repair and the last incremental route
     - not run
     - stopped
     - setup -104.6 ps (TNS -14.6 ns), hold +2.1 ps, 44 hold buffers

The worst path of run 14 after repair ends at the enable of a clone of the
scale queue's beat gate (``u_scale_queue.u_beat_gate.u_icg_clone17/ENA``).
A gate's clock pin is reached one gate delay before its registers, and its
enable comes from a free register clocked with those registers, so every
enable path starts about one gate delay short. This is the next class to
read.

Run 14 was then routed in detail at ten threads, although its setup was
still 11% of the period short (-104.6 ps after the last incremental route),
so that the routed database would be there for the sign-off figures. It is
routed on the tree-stage lane abstract (see Lane abstract), so its LVS can
show the same kind of shorts as run 12's. The router reached 0 violations after 18 rounds in 71 minutes, at a peak of
28.4 GB:

.. code-block:: text

   27397, 5228, 4108, 419, 166, 135, 103, 55, ... 0 (round 17)

Not run in this record: run 13's detailed route, and run 14's sign-off runs,
so the grid's drop, LVS, the routed clock and the sign-off figures are not
measured on the new flow. The flat targets cannot
be met with this lane: its own tree spans 243 to 352 ps, 109 ps, more than
the whole 100 ps skew budget, and lane registers reach 636 ps against 595 ps.

Runs 13 and 14 were built on the views of the lane before its new tree
(record 2026-12-24-lane-tree), whose registers the view gives 243 to 352 ps
after the lane pin. The new lane's registers lie at 268.6 to 304.5 ps
(mean 284.7 ps, routed), so the top's branches must be balanced again on its
views, and the flat insertion would then be about 284 + 305 = 589 ps at the
latest lane register against 595 ps, with the top's own tail (680.5 ps at
most in run 14) the part left to bring down.

Known weaknesses: the top's gate cloning (``flow/common/clone_clock_gates.tcl``,
ICGx1, clusters of 12) and the lane's (``flow/lane/clusters.tcl`` and
``clock_leaves.tcl``, ICGx4, clusters of 14) are two pieces of code for one
job, and the bank and SRAM clock buffers are hung by two copies of the same
procedure (``flow/top/post_cts.tcl`` and ``flow/common/post_cts.tcl``), which
have since drifted apart (the lane's hangs an SRAM beside a gate leaf too).

Top placement and global route: the north strip
===============================================

The top was synthesized with the lane as a black box (43,889 cells, 13,579
flops, 36 clock gates, 16 banks, 4 lanes), swapped to scan flops (13,568 SDFH,
11 synchronizer stages kept), placed and routed globally on two outlines. The
outline is computed from the lane abstract at 1.5:1. Both placed databases
pass the early sign-off run (SIGNOFF PARTIAL, nothing failed), the floorplan
check (six M7 bands holding 33.3% of the width, no supply shape inside them)
and the lane-row check (channels 10.08 and 10.15 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 66.1 x 202.8, die 406 x 271
     - Lane 78.0 x 172.0, die 360 x 240
   * - Design area at placement, macros included
     - 66,825 um2, 62%
     - 68,709 um2, 81%
   * - WNS / TNS, func, SS, placement RC
     - -176.9 ps / -5,748 ps (161 endpoints)
     - -2,708.8 ps / -960,268 ps (2,713 endpoints)
   * - WNS / TNS with global-route RC
     - -847.0 ps / -2,251 ns
     - -2,882.5 ps / -9,825 ns
   * - Global-route overflow (three rounds)
     - 134,799 (M6 54,580, M4 44,233, M2 29,345)
     - 1,784,424 (M2 512,597, M4 415,775, M6 309,357)

.. code-block:: text

   g_capture[0].pmax_lane_q[170] -> column_scales[167]
     arrival 3,552.94 ps   required 844.13 ps
     through repeater chains wire28491..wire28493 (BUFx16f), wire28228..wire28232

The worst endpoints in both runs are the scale merge's column scales: the
four-way maximum from the capture registers has one cycle, and its cells are
spread along the north strip and down the lane channels. The 24 um north
strip of the plan cannot hold the merge, the scale queue and the ingress and
distributor registers together. Overflow covers the whole north strip, the
north third of every lane (about 1,240 pins on each lane's north edge, with
only M6 horizontal over the lanes) and the bank columns
(``runs/top_congestion.png``, red for overflow, drawn from the router's
report). This is the plan's wiring risk of finding R6, and the floorplan as
drawn fails it.

An exclusive fence for the merge and its fan-in (9,043 cells, 1,475 um2)
stopped global placement (GPL-0305, RePlAce diverged) and was taken out. The
router's default 50 rounds ran 30 minutes without converging and were capped
at three. Not done: a taller north strip judged at global
route, fewer or narrower north-edge buses, hold at FF, the clock tree. All
timing figures use ideal clocks and lane views from a placed lane, so they are
estimates.

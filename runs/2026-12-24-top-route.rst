Top: merge placement, clock tree and routing
============================================

The top was placed again on the lane views from the rebuilt lane's tree,
with the lanes' clock pins off the tree builder's macro tree. Slack at
placement is the project's own report (``make top-timing``, sign-off's case
analysis, ideal clocks, placement parasitics). Overflow is the global
router's, after three rounds unless marked.

Merge placement
---------------

In the first routed attempt (record 2026-12-23-top-strips, run 5) the
overflow sat in two columns at the merge region's walls. Spreading the
region's members over its width after global placement (run 9) made it
worse, and cell area by 10 um column over the north strip showed why: the
placer had kept every other cell out of the region, so the distributor's
head and skid registers piled against its walls.

.. code-block:: text

   x 160-170 um: util 0.47  u_distributor.skid_data_q=18 u_distributor.head_data_q=17 u_distributor.g_lane=12
   x 170-180 um: util 0.22  u_scale_merge.g_capture=62
   x 200-210 um: util 0.15  u_scale_merge.g_capture=56 u_scale_merge.scale_data=4
   x 270-280 um: util 0.43  u_scale_merge.g_capture=15 u_distributor.skid_data_q=9 u_distributor.g_lane=7

Run 10 places without a region. After global placement the merge's
registers and clock gates (2,492 cells by name) and the cone that the
capture registers drive up to the next register (7,782 cells) are moved into
a 100 x 56 um box at the middle of the north strip, each keeping its rank
in x and in y (``flow/top/post_global_place.tcl``). Legalization then moved
cells by 1.2 um on average and 42.3 um at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Merge placement
     - WNS / TNS at placement (ps)
     - Overflow (M2 / M4 / M6)
   * - 5
     - region, removed after global placement
     - +0.37 (flow) / 0
     - 15,685 (7,748 / 5,120 / 2,046)
   * - 9
     - region, members spread over it
     - not measured
     - 24,819 (11,967 / 8,701 / 3,441)
   * - 10
     - no region, merge and capture cone moved into the box
     - -4.8 / -78.5
     - 2,948 (646 / 673 / 674)

Clock tree
----------

The tree builder now works in clusters of 30 um, and each bank clock pin
gets its own buffer beside it. The lanes' clock pins join taps 83 to 187 um
away, chosen for 268 to 295 ps against a target of 276 ps (register median
589.6 ps less the lane's mean view latency of 313.8 ps).

.. code-block:: text

   post_cts: register median 589.6 ps, block latency 313.8 ps, tap target 275.7 ps
    756.31 source latency u_distributor.head_valid_q$_SDFFE_PN0P_/CLK ^
   -218.62 target latency u_distributor.g_lane[1].u_lane_gate.u_icg/CLK ^
    554.60 setup skew

The clock gates sit on the macro tree about 220 ps after ``clk``, and the
registers behind them about 370 ps later. The free registers are delayed to match
and reach 756 ps. Enables launched from those registers then miss at the
clock gates. After the tree's repair:

.. code-block:: text

       final |      31 |    1417 |      100 |     23 |    23 |    +0.0% | -260.165 |  -131997.8 |   -23881.7 |   1405 | u_distributor.g_lane\[1\].u_lane_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 6197 hold buffers.
       final |     127 |    6197 |            0 |    +1.9% | -155.459 | -38284.297 | u_scale_merge.column_fill$_SDFF_PN0_/SI

Setup misses by 260 ps over 1,405 endpoints, and hold by 155 ps on shift
paths. The registers' insertion is over the 595 ps flat limit. Sizing can't
recover a clock-gate enable that loses 500 ps to skew. A shallower gated
tree, for example with each gate cloned beside its registers, has not been
tried.

Global route
------------

On the tree's database the flow's global route, with the platform's 25%
margin on every layer, left 2,176 overflow after five rounds and 1,745 after
ten, and was stopped. Over the lanes only M6 and M7 are free, and the spots
sat where the buses to the outer lanes cross the inner lanes' north ends,
with three M6 tracks a gcell. M6 and M7 carry no cell pins, so their margin
was cut to 10% (``flow/top/pre_global_route.tcl``): three rounds left 1,002.

The flow's route then took the tree's non-default rules off one clock net
at a time and began ten more rounds each time, over 91 nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scale_merge.g_capture\[0\].rs_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scale_merge.g_capture\[3\].rs_clk

The rules are now taken off every net before global route. Ten rounds then
left 654 overflow (M2 195, M4 223, M6 137), and the flow's later incremental
route, which runs without ``-allow_congestion``, stopped on it (GRT-0116).
The top's global route is therefore the project's own step
(``flow/top/global_route.tcl``), which keeps the last overflow for the
detailed router.

Detailed route
--------------

The detailed router started from the 654 gcells of overflow at eight
threads, peaking at 28 GB. Violations after each round:

.. code-block:: text

   35310, 11546, 10716, 5139, 4378, 3765, 3387, 3194, 2882, 2755, 2270, 2010

It was still running, 11 rounds in with 2010 violations, when this revision
was written, and the router saves nothing before its end, so the top has no
routed database, GDS or sign-off run yet. The last rounds each removed about
a tenth of the violations. Where they lie was not read, since the router
writes its violation report only at the end. The global route's spots sat at
the inner lanes' north ends and in the bank row's middle channels, so those
are the first places to give the router room in the next run.

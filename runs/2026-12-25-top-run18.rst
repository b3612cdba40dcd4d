Top runs 17 to 19: the core's enable, smaller clock leaves, repair on the legal placement
=========================================================================================

Run 17 is the top on the RTL of e6d0847 (the bank writer's shifting FIFOs)
and the flow of 71569da, resumed from the tree of the trial in record
2026-12-25-top-run16. Runs 18 and 19 change the flow at the causes that run
17's tree and placement showed. Figures at placement use ideal clocks and
placement parasitics; after the tree they use propagated clocks and the
flow's estimates, so they are estimates until routing.

Run 17: global route
--------------------

Run 17's global route read -221.2 ps before repair (TNS -63,950 ps, hold
-79.7 ps at FF). Setup repair over the worst 20% ran 2,149 iterations in
about 25 minutes and ended at -56.3 ps in its own table, but -118.1 ps
(TNS -13,774 ps, hold -112.1 ps) after the incremental route that follows
it, the same gap as run 16's (-63.5 ps against -137.4 ps). The hold step
then stopped on its first query:

.. code-block:: text

   [WARNING STA-0363] pin 'feed_data[280]' not found.
   [ERROR STA-2200] get_property object is null.
   Error: global_route.tcl, 73 STA-2200

An output port was among the hold endpoints, and the step asked for its
setup slack as a pin. Ports are now counted and left to hold repair
(``flow/common/scan_hold.tcl``), and the step writes its database after
setup repair, so that a later failure keeps that work. Run 17 left no
database past the tree.

Causes read on run 17's tree
----------------------------

Setup endpoints after the tree's repair, grouped by start and end (the
project's own reading of ``4_cts.odb`` with the platform's wire estimates,
-203.8 ps worst, TNS -38,771 ps):

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - Start to end
     - Paths
     - TNS (ps)
     - Worst (ps)
   * - ``u_core_control.cfg_enable`` to the distributor's lane gates
     - 156
     - -22,037
     - -203.7
   * - scale merge capture registers to ``scale_data``
     - 187
     - -6,549
     - -121.4
   * - ``cfg_enable`` to the distributor's head and skid gates
     - 54
     - -5,386
     - -164.2
   * - bank writer ``buffer_full`` to ``bank_write_data``
     - 61
     - -990
     - -34.4

The core's enable register stood at (6.8, 70.2) um, at the west edge beside
the configuration capture, and its one wire to the distributor's start logic
ran 222 um: 267 ps in one inverter stage. Its paths carried about 30,000 of
the 38,771 ps. The merge path's logic fits the cycle; it failed on 170 ps of
clock skew inside one tree (launch 538.6 ps, capture 368.3 ps). The tree
builder's leaves took 30 sinks within 30 um, and one leaf drove 84.6 fF with
219 ps of slew at its input, so the gated registers of one unit came far
apart:

.. list-table::
   :header-rows: 1

   * - Gated registers at SS (min to max, ps)
     - 30 sinks within 30 um (run 17)
     - 16 sinks within 20 um (trial)
   * - bank writer
     - 529.3 to 601.4
     - 508.1 to 575.1
   * - distributor
     - 415.0 to 547.0
     - 441.8 to 528.6
   * - feed
     - 527.6 to 606.7
     - 481.2 to 584.7
   * - scale merge
     - 408.5 to 598.6
     - 451.9 to 568.8
   * - scale queue
     - 496.2 to 613.0
     - 501.3 to 602.7

The trial with 16 sinks within 20 um read -93.2 ps on 223 endpoints after
the tree's repair against run 17's -99.7 ps on 257.

A second trial split each strip's two trunk leaves into one pair per lane
column (16 register leaves), fed from new trunk buffers, and balanced every
branch in one round against a fixed target. The lanes' pins then met within
1.5 ps, but the delay buffers in front of the small north leaves and the
south ones added 34 to 54 ps a step, the branch medians ended 402 to 453 ps,
and the units' registers spread wider than before (scale merge 435.2 to
647.8 ps, scale queue 524.6 to 649.7 ps). It was not kept.

Runs 18 and 19
--------------

Run 18 (132a39d) adds two changes to run 17:

- The core's enable register is moved after global placement to the middle
  of its loads outside its unit (``flow/top/load_registers.tcl``). It moved
  164.9 um, between the distributor and the scale queue. Its D input
  changes only on a configuration capture and carries the long wire.
- The tree builder's leaves take at most 16 sinks within 20 um.

Run 19 (8a54cef) adds design repair and setup repair without buffer removal
on the legal placement (``flow/top/post_detail_place.tcl``). Run 18's
placement read -90.8 ps in the repair's own table before legalization, and
-173.2 ps after it: the sideband data register's D wire at 844 ps of slew,
where the setup repair had taken out the repeaters, then the scale merge at
-116.7 ps. Both runs start from run 17's synthesis and floorplan, and run 19
from run 18's global placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 17
     - Run 18
     - Run 19
   * - Placement
     - -90.8 ps before legalization (repair table), not read after it
     - -90.8 ps before legalization, -173.2 ps (TNS -2,703 ps) after it
     - -20.6 ps, TNS -311 ps, after legalization
   * - After the tree, before repair
     - -171.6 ps on 1,190 endpoints
     - -183.0 ps on 1,025 endpoints
     - -160.7 ps on 938 endpoints
   * - After the tree's repair
     - -99.7 ps on 257 endpoints
     - -38.9 ps on 16 endpoints, TNS -148 ps
     - -20.7 ps on 11 endpoints, TNS -67 ps
   * - Hold after the tree's repair (margin 15 ps)
     - +15.0 ps (1,789 cells)
     - +10.4 ps (48 cells)
     - +15.0 ps (2,111 cells)
   * - Global route, before repair
     - -221.2 ps, TNS -63,950 ps, hold -79.7 ps
     - -204.4 ps, TNS -51,894 ps, hold -56.6 ps
     - -169.4 ps, TNS -32,556 ps, hold -71.6 ps
   * - After design repair
     - 465 slew misses, 751 buffers
     - 476 slew and 5 capacitance misses, 755 buffers
     - stopped (below)
   * - After setup repair (worst 20%), repair table
     - -56.3 ps (2,149 iterations)
     - -16.1 ps on 2 endpoints (909 iterations, 10.5 minutes)
     -
   * - After setup repair, after the incremental route
     - -118.1 ps, TNS -13,774 ps, hold -112.1 ps
     - -65.4 ps, TNS -886 ps, hold -56.6 ps
     -
   * - After two passes of hold cells
     - stopped on ``feed_data[280]``
     - -105.7 ps, TNS -5,514 ps, hold -19.8 ps
     -

The README's earlier placement figure for this RTL (-90.8 ps) was the
repair table's, read before legalization.

Run 18's hold step put delay cells on 506 SI pins and 998 data pins in its
first pass and on 135 and 1,060 in its second (2,071 HB1 and 4,496 HB4 cells
in the database). Of the 240 setup endpoints that fail on placement
estimates after it, 8 run through one of these cells, so the loss from
-65.4 to -105.7 ps comes mostly from the two full routes that the passes
make. Read on placement estimates (-158.8 ps, TNS -18,465 ps), the paths
from the core's configuration-wanted register carry about 18,000 ps of the
TNS:

.. code-block:: text

    154   -13691.4   -147.8  u_core_control.cfg_wanted -> u_distributor.g_lane[*].u_lane_gate.u_icg_clone*/ENA
     27    -1471.2   -115.5  u_core_control.cfg_wanted -> u_distributor.u_head_gate.u_icg_clone*/ENA
     16     -947.0   -106.9  u_core_control.cfg_wanted -> u_distributor.u_skid_gate.u_icg_clone*/ENA
      2       -4.4     -2.5  u_scale_merge.g_capture[*].pmax_lane_q -> u_scale_merge.scale_data[*]

It stands beside the enable register's old place at the west edge, with the
same kind of wire to the distributor (three repeaters, 180 ps). The merge's
paths, -121.4 ps after run 17's tree, are nearly met. The register also
feeds a synchronizer in the APB unit, which the crossing bounds, so run 20
(6082b86) moves it to the middle of its other loads, beside the
distributor. Run 19 was stopped at its global route for run 20, and run 18
went on to the detailed route.

Run 18 routed
-------------

Run 18 went through the detailed route at 14 threads in 73 minutes (29.1 GB
at its peak), from 27,849 violations after the first pass to 2, both M5
shorts where a top net meets a lane's north edge (``in_data[771]`` at lane
2, ``net31445`` at lane 1, y = 235.94 um). The lane abstract step found the
routed top's abstract equal to the lane's final one. Its sign-off run
(``signoff run signoff/sculptor.toml``, four jobs) gave:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Run 18
   * - slack
     - setup -160.6 ps at SS (665 of 33,726 endpoints, 18.49 ns in all),
       worst ``u_scale_merge.g_capture[0].pmax_lane_q[315]`` to
       ``scale_data[311]``; hold -25.5 ps at SS, -20.0 ps at TT and
       -39.3 ps at FF (81 endpoints, worst ``u_distributor.head_beat_q[4]``
       to ``g_lane[2].row_q[0]``); shift hold -39.3 ps at FF
   * - clocks
     - port skew 75.9 ps at SS and 49.9 ps at TT against 45.45 ps (32 of
       1,655 port registers, ``u_distributor.skid_data_q``); clock slew
       217.4 ps at TT against 60 ps on 32 pins (``u_distributor.accept_last_q``)
   * - electrical
     - slew over 320 ps on 49 pins at SS (worst ``hold37213/Y`` 394.9 ps,
       ``u_scale_merge.u_column_gate.u_icg/ENA`` 381.2 ps)
   * - ir
     - 3.29% on VDD and 3.36% on VSS (23.5 mV at lane 1) against 1.5%
   * - routing
     - the two M5 shorts above
   * - grid
     - passes; its pending row (supply pins on no net, run 15) no longer
       applies
   * - lvs, gatesim, equiv, rtl, structure, crossings, power, bench, coverage
     - pass (gate-level runs 24 of 24)

The run failed three checks outright. ``grid`` failed only on its pending
row from run 15, which no longer applies and is removed. ``levels`` failed
because the lane's sign-off report predated the RTL change of e6d0847:

.. code-block:: text

   fail sculptor_lane: build/signoff/sculptor_lane/report.json says PASS, but changed since: rtl/sculptor_gated_fifo.sv, rtl/sculptor_bank_writer.sv

The lane's sign-off was run again on the same lane (b01a3a0) and gives
SIGNOFF PASS on 29 checks. ``record`` failed since the recorded figures
are run 12's (see the pending list).

The project's own checks on it: SLVT share 6.8% of all cells (passes),
free M7 tracks 66.9% (passes), the top floorplan check passes, and the
flat clock check fails at 365.5 ps of skew: the core reset synchronizer's
three stages come at 196.8 ps and the other registers from 366.8 ps (scale
queue slot 3) to 562.3 ps (the distributor's lane 2 registers). Without
the synchronizer the spread is 195.5 ps, against 117.7 ps in run 15. That
synchronizer hangs on ``clone_1_clk_trunk_north_free``, a copy of the north
free leaf buffer that setup repair made after the tree although the buffer
was dont_touch; the clock nets are held too since 11b0b1a. Flat timing with
the four lanes (``make check-flat-timing``) fails on the func mode at SS,
setup -270.6 ps on 971 endpoints (worst ``u_scale_merge.scale_data[303]``
to ``u_lane0/u_scales.pending_cols_q[303]``), hold -25.5 ps at SS and
-39.3 ps at FF; the shift mode passes (hold +30.9 ps at SS, +0.1 ps at FF).
The scan shift simulation of the routed top with its lanes (``make
top-scan-shift``) passes: 32 chains, 51,515 flops, 74,661 scan_out checks
and 51,515 flop checks without a mismatch.

ECO round on run 18
-------------------

``make top-eco`` (``flow/common/eco.tcl``) ran on run 18's final database
with the flow's extracted SPEF. Its first attempt stopped in setup repair:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_scale_merge.u_scale_gate.u_icg_clone19

The round held the clock gates as dont_touch after slew repair, and setup
repair then rebuffered a gate's enable. The gates are now left free (every
ICG master is barred from use) and compared after the repairs. The second
attempt repaired on sign-off's parasitics:

.. code-block:: text

   eco before, slow: setup WNS -160.6 ps TNS -18352.4 ps, hold WNS -25.5 ps TNS -231.8 ps
   eco before, fast: setup WNS 145.1 ps TNS 0.0 ps, hold WNS -39.3 ps TNS -1157.6 ps
   eco repaired, slow: setup WNS -14.2 ps TNS -36.6 ps, hold WNS 17.3 ps TNS 0.0 ps
   eco repaired, fast: setup WNS 150.6 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
   eco: 631 cells added, 638 resized, 91 moved, 0 removed, 875 rewired
   eco: wires removed from 4405 nets

Its detailed route stopped on a pin without an access point
(``u_scale_merge.g_capture[3].pmax_lane_q[96]$_DFF_P_/SE``, DRT-1231). The
retry then failed to find the instance, since the router prints names as
the database holds them, with escaped brackets; it now looks them up that
way. In the third attempt the retry released the pin's four nets and the
route went on, but its first pass read 15,725 violations at 90% after
18 minutes at eight threads, and the round was stopped so that the
sign-off runs of this stop could finish. The round has no routed database,
so its figures are the repair's own, before routing.

Runs 20 and 21
--------------

Run 20 (6082b86) moves the configuration-wanted register too. Run 21
(47e89aa) counts only loads farther than 50 um, since synthesis flattens
the logic and a register's own hold mux, counted as a load outside its
unit, had held the enable register half way to the distributor; it then
moved 330.0 um, and the configuration-wanted register 388.1 um.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 18
     - Run 20
     - Run 21
   * - Placement
     - -173.2 ps
     - -12.3 ps, TNS -42 ps
     - -28.8 ps, TNS -1,089 ps
   * - After the tree's repair
     - -38.9 ps on 16 endpoints
     - -18.6 ps on 1 endpoint
     - -7.3 ps on 1 endpoint
   * - Global route, before repair
     - -204.4 ps, TNS -51,894 ps
     - -161.3 ps, TNS -39,620 ps
     - -189.0 ps, TNS -40,529 ps
   * - After setup repair
     - -65.4 ps, TNS -886 ps
     - -97.3 ps, TNS -1,289 ps
     - -131.5 ps, TNS -3,254 ps
   * - After the hold cells
     - -105.7 ps, TNS -5,514 ps, hold -19.8 ps
     - -137.5 ps, TNS -19,184 ps, hold -34.3 ps
     - -124.2 ps, TNS -14,588 ps, hold -26.0 ps

The moves improve every figure up to the tree, but not those at global
route, where runs 20 and 21 read worse than run 18. On placement estimates
run 20's global route reads -90.3 ps (TNS -4,125 ps) against run 18's
-158.8 ps (TNS -18,465 ps), with the enable register's paths, then at half
way, as its largest group, and run 21's reads -38.8 ps (TNS -1,453 ps),
worst on the enable register's paths to the lane gates (-759 ps of TNS) and
the bank writer's FIFO heads to their gates' enables. For run 18 that
reading (-158.8 ps) came within 2 ps of its routed sign-off (-160.6 ps),
while the global route's own parasitics read -105.7 ps. Why the global
route's parasitics rank the runs the other way has not been traced.
Neither run was routed; run 21 is the next to route.

Not checked
-----------

The sideband data register's D wire and the scale merge are judged here at
placement and after the tree only. The gap between setup repair's own table
and the slack after the incremental route at global route (62 ps in run 17)
has not been traced.

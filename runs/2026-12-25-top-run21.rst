Top run 21 routed, and the ECO round on run 18 routed
=====================================================

Run 21 (47e89aa, record 2026-12-25-top-run18 up to its global route) is
routed, finished to GDS and run through the whole sign-off. Then the
scripted ECO round (``make top-eco``) is run with two additions on run 21
and on run 18. Every figure is at the SS corner in the func mode unless it
says otherwise.

Run 21: detailed route and sign-off
-----------------------------------

The detailed route took 57 minutes at 14 threads (27,399 violations after
the first pass, 6,393 after the second) and ended on two M5 shorts, the
class that run 18 ended on:

.. code-block:: text

   violation type: Short
           srcs: net:in_data\[1999\] inst:u_lane0
           bbox = (113.1360, 235.8930) - (113.1600, 235.9800) on Layer M5
   violation type: Short
           srcs: net:in_data\[1365\] inst:u_lane1
           bbox = (181.2960, 235.7010) - (181.3200, 235.9800) on Layer M5

Both lie on free M5 tracks between two of the lane's north-edge pins
(lane 0 at 64.752 um from its west edge, between the M5 pins of
``pmax_data[292]`` and ``in_data[428]``), within the 0.3 um of pin depth,
where the lane abstract obstructs M5 over the whole outline. The lane
abstract step found the routed top's abstract equal to the final one.

Sign-off of run 21 (``signoff run signoff/sculptor.toml -D
top=build/top_k/results -D synthesis=build/top_k/results``, 4 cores):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 21
     - Run 18 (same checks)
   * - Setup, SS
     - -155.6 ps, 814 of 33,729 endpoints
     - -160.6 ps, 665 endpoints
   * - Hold, SS / TT / FF
     - -91.0 / -54.9 / -30.2 ps (298 endpoints at FF)
     - -25.5 / -20.0 / -39.3 ps
   * - Hold, shift, SS / TT / FF
     - -15.8 / -23.0 / -29.7 ps
     - -39.3 ps at FF
   * - Port skew, SS / TT / FF
     - 118.5 / 72.5 / 53.1 ps (405 of 1,655 registers at SS)
     - 75.9 / 49.9 ps
   * - Clock slew, TT
     - 174.4 ps on 33 pins (``u_distributor.accept_last_q``)
     - 217.4 ps on 32 pins
   * - Slew, SS
     - 36 pins, worst ``wire32732/A`` 460.8 ps; 1 capacitance miss (24.2 fF)
     - 49 pins
   * - IR drop
     - 3.65% VDD, 3.36% VSS
     - 3.29% VDD, 3.36% VSS
   * - Routing
     - 2 M5 shorts
     - 2 M5 shorts
   * - Other checks
     - size, placement, structure, design, grid, equiv, crossings, bench,
       coverage, macros, parasitics, power, corners, rtl, lvs, exceptions,
       constrained, sdc, gatesim pass
     - the same

Own checks on run 21: SLVT 6.8% of all cells (top 8.9%) passes, free M7
tracks 67.1% pass, and the flat clock fails at 604.0 ps of insertion (over
595 ps) and 400.1 ps of skew: the core reset synchronizer at 203.9 ps, every
other register from 364.1 to 604.0 ps (239.9 ps).

Run 21 did not carry its placement figures into the routed top. On
placement estimates its global route had read -38.8 ps, and run 18's
reading of that kind had matched its routed sign-off within 2 ps; run 21
reads -155.6 ps routed. The register moves removed the configuration
registers' wires from the worst paths, as intended, but the worst path is
again the scale merge's capture register to ``scale_data``.

Causes read on run 21's sign-off
--------------------------------

Setup. The worst path (``timing/func/SS/setup.rpt``) has 850 ps of data
path, within the period, and 197 ps of clock skew against it. Its launch
register ``u_scale_merge.g_capture[3].pmax_lane_q[106]`` is clocked at
597.9 ps, its capture register ``scale_data[108]`` at 401.5 ps (1,310.5 ps
less one period). The difference lies in the leaf balance of the tree
step (``flow/top/post_cts.tcl``):

.. code-block:: text

   10   55.4493   0.0273   0.0232   0.3717 ^ clkbuf_2_3__f_clk_trunk_north_gated_net/Y (BUFx16f_ASAP7_75t_SL)
    1    2.3853   0.0273   0.1540   0.5257 ^ clkbuf_leaf_16_clk_trunk_north_gated_net_delayleaf1/Y (BUFx4_ASAP7_75t_R)
   16   46.1404   0.0432   0.0304   0.5560 ^ clkbuf_leaf_16_clk_trunk_north_gated_net/Y (BUFx16f_ASAP7_75t_SL)

The delay buffer that the leaf balance put in front of leaf 16, judged
early on the tree's wire estimate (``set_wire_rc -clock -layer M5``),
takes 154.0 ps with the wire to it once routed, so the capture registers
of the merge launch late. The leaf balance reads arrivals on estimates
that the routed clock wires do not keep.

Hold. The 56 hold misses at SS, to -91.0 ps, start at the core reset
synchronizer, which setup repair had moved onto a clone of the north free
trunk leaf (``clone_1_clk_trunk_north_free``), fed from the trunk root by
two repair buffers (``wire36634``, ``wire36633``), at 178.3 ps against
528.2 ps at the distributor's ``credit_q``. Run 21 was built before the
clock nets were held dont_touch after the tree (11b0b1a), and has the same
clone as run 18.

ECO round changes
-----------------

``flow/common/clock_clones.tcl`` (sourced by ``flow/common/eco.tcl``
before the clock is frozen) moves the loads of every clock buffer that
setup repair cloned (``clone_N_NAME`` on a clock net) back to the buffer
NAME and removes the clone and the repair buffers that fed only it. On
run 21's global-route database it found the one clone and its feed
buffer:

.. code-block:: text

   clock clones: clone_1_clk_trunk_north_free removed, 3 loads back on clk_trunk_north_free_net
   clock clones: wire36633 fed only the clone and is removed
   clock clones: 1 removed

The round also removes the wires of the nets that the base's detailed
route left with violations (``ECO_BASE_DRC``, the base's
``5_route_drc.rpt``), so that its own route takes them again.

ECO round on run 21 (stopped)
-----------------------------

On the flow's parasitics of run 21 the round read -155.5 ps setup (TNS
-31,586 ps) and -91.0 ps hold at SS, -31.1 ps at FF, and repaired to
-51.0 ps setup (TNS -1,564 ps) and +15.4 ps hold at SS, -6.8 ps at FF (1
endpoint, ``u_scale_merge.scale_data[300]``, left as its setup slack was
51.4 ps), with 1,000 cells added, 974 resized and 6,352 nets to route
again. The worst left are the merge's ``scale_data`` and the scale gate's
clones' enables, with the launch skew above. It was stopped 15 minutes into
its detailed route, since the same round on run 18 repairs further from a
better clock (flat skew 195.5 ps against 239.9 ps, port skew 75.9 ps
against 118.5 ps), and the two routes do not fit in memory side by side.

ECO round on run 18, changed nets routed again (stopped)
--------------------------------------------------------

The round on run 18 (0b89f4c) read -160.6 ps setup (TNS -18,352 ps) and
-25.5 ps hold at SS, -39.3 ps at FF, on the flow's parasitics. It removed
the clock clone (``clone_1_clk_trunk_north_free`` and its feed buffer
``wire36559``), gave 163 scan inputs a delay cell, and repaired to
-15.1 ps setup (TNS -38.6 ps) and +17.3 ps hold at SS, +15.0 ps at FF,
with 624 cells added, 629 resized, 92 moved and 873 rewired; the wires of
4,398 nets, and of the two nets with shorts in the base's route, were
removed for the route.

The detailed route stopped twice on a pin without access point, each time
about 15 minutes in, and was run again with that cell's nets released:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scale_merge.g_capture\[3\].pmax_lane_q\[96\]$_DFF_P_/SE does not have access point
   eco: route attempt 0 stopped on 1 pins without access, 4 nets released
   [ERROR DRT-1231] Pin u_feed.u_fifo.g_entry\[2\].entry_q\[511\]$_DFF_P_/SI does not have access point
   eco: route attempt 1 stopped on 1 pins without access, 3 nets released

The third attempt ran all 64 iterations: 31,430 violations after the first
pass, 15,361 after the second, 13,800 after the fourth, and 13,672 from
the 19th to the 64th, spread over M2 to M7 (shorts 1,885 on M2, 1,884 on
M3, 1,169 on M4, 574 on M5; end-of-line keep-out 1,539 on M2). 1,316 of
them were against clock nets, which the round held dont_touch through the
route, and 494 against the supply nets. On its own extraction the result
read -844.7 ps setup, so the round was stopped before its report. The
router did not resolve the violations between the nets it routed again and
the wires that the round kept; the cause inside the router was not traced.

Two changes follow for the top: the round routes every net again from its
guides (``TOP_ECO_REROUTE_ALL`` = 1, as the lane's round had done in record
2026-12-24-closure-rounds), and it takes dont_touch off every net and cell
before the route, since the clock is frozen for the repairs only. A route
attempt that can release no net now stops at once, since it would repeat.

ECO round on run 18, every net routed again
-------------------------------------------

The same round (code of 0c3465e) repaired to the same figures (-15.1 ps
setup, +17.3 ps hold at SS, +15.0 ps at FF, 624 cells added, 629
resized), took dont_touch off 1,600 nets, removed the wires of all 65,462
signal nets and routed them from its global route's guides at 14 threads:
29,006 violations after the first pass, 175 after the fifth, one from the
29th on (40 minutes, 32.2 GB peak). The one left is run 18's short, laid
again at the same place:

.. code-block:: text

   violation type: Short
           srcs: inst:u_lane1 net:net31445
           bbox = (186.8640, 235.8930) - (186.8880, 235.9800) on Layer M5

On its own extraction, and in the project's flat timing with the four
lanes, it reads:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ECO round, routed
     - Run 18, routed (base)
   * - Setup, func SS (flat)
     - -818.8 ps, 2,430 endpoints
     - -270.6 ps, 971 endpoints
   * - Setup, func FF (flat)
     - -181.4 ps, 74 endpoints
     - met
   * - Hold, func SS / FF (flat)
     - +5.5 / -2.0 ps (2 endpoints)
     - -25.5 / -39.3 ps
   * - Hold, shift SS / FF (flat)
     - +8.4 / +1.7 ps
     - +30.9 / +0.1 ps
   * - Flat clock, insertion / skew
     - 566.5 / 205.2 ps (lanes 39.2 ps each)
     - 562.3 / 365.5 ps
   * - SLVT share / free M7 tracks
     - 7.1% / 66.8%
     - 6.8% / 66.9%

Hold is met at SS and the reset synchronizer no longer sets the skew, but
setup is five times worse than the base. The worst path runs inside the
scale merge, from ``g_capture[2].pmax_lane_q[225]`` to ``scale_data[224]``,
and its nets are as short as in the base but carry far more wire:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Net
     - Pins
     - Wire, run 18 (fF)
     - Wire, ECO round (fF)
   * - ``_07544_`` (the capture register's QN)
     - 3, within 10 um
     - 1.77
     - 42.59
   * - ``_25921_``
     - 2
     - 12.60
     - 31.57
   * - ``_25922_``
     - 2
     - 2.95
     - 27.41
   * - ``_25928_``
     - 2
     - 4.19
     - 31.43

The round's global route after its repair reported 333 overflowing gcells,
267 of them in the 20 um square at x 260 to 280 um, y 240 to 260 um, the
scale merge's capture registers, against 3 in the base's global route and
6 in the round's own global route before its repair. The repair resized 62
of the 1,593 cells in that square and added 8 there (624 in all), and the
nets there were routed round the full gcells. The round's global route
also used the platform's layer margins, not the 10% on M6 and M7 that the
flow's global route sets (``flow/top/pre_global_route.tcl``); whether that
adds to the overflow was not tried. The round's database is not the
record, and ``make signoff`` leaves the round out (8f21764).

ECO round on run 18, globally routed again from no wires
--------------------------------------------------------

Two tries on the overflow above. With the flow's own global-route settings
in the round (3249c21; 10% on M6 and M7), the incremental route after the
repair again reported 333 overflowing gcells, 267 at the scale merge, so
the margins are not the cause, and that round was stopped there. With every
net's wires removed after the repair and a full global route of every net
(16b356c, ``-allow_congestion -congestion_iterations 10``), the global
route ended on 11 overflowing gcells (1,476,483 um), against 333. The
detailed route took 42 minutes at 14 threads (27,894 violations after the
first pass, 182 after the sixth) and ended on one violation. On its own
extraction the round read:

.. code-block:: text

   eco repaired, slow: setup WNS -15.1 ps TNS -38.6 ps, hold WNS 17.3 ps TNS 0.0 ps
   eco after, slow: setup WNS -272.5 ps TNS -17925.4 ps, hold WNS -5.4 ps TNS -5.4 ps
   eco after, fast: setup WNS 68.2 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -9.3 ps

The worst endpoints moved from the merge to ``u_distributor.event_format``
(-272.5 ps) and ``u_feed.tile_out`` (-220.3 ps), then the scale gate's
clones' enables (-130 ps). Routing every net again gives every net new
wires, and the repair, made on the base's wires, does not hold on them: the
setup TNS (-17,925 ps) is the base's (-18,352 ps) again. The round was
stopped before its report; there is no sign-off run of it. A round that
keeps the base's wires and routes only what it changed, without the
overflow of the incremental global route, has not been found: the router
held 13,672 violations with the kept wires, and the incremental global
route gave the changed nets detours.

What this says about the merge path
-----------------------------------

Read after the clock and repair changes of the closure work, the merge's
capture-to-``scale_data`` path is the worst path of routed runs 18 and 21.
In run 21 it has 850 ps of data path in the 909 ps period, and the routed
clock adds 197 ps of skew against it (the leaf balance below). Sizing on
the routed top repaired it to -15.1 ps on the base's wires, but the
resized cells then overflowed the region's routing. Placement, the tree
and sizing have not recovered it in runs 18 and 21 and the ECO rounds on
them; the path is the reason for an RTL change in the merge, inside the
six-cycle scale round trip, which has not been made.

Leaf delays on the routed top
-----------------------------

A reading of run 21's routed database (the leaf buffers' output arrivals
at SS on its own extraction, with and without the delay buffers that the
leaf balance put in front of them) shows where the balance helps and
where it hurts:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Branch
     - Leaves
     - Delayed
     - Spread with (ps)
     - Spread without (ps)
   * - north gated
     - 33
     - 11
     - 138.3
     - 93.0
   * - south-west gated
     - 32
     - 12
     - 51.0
     - 44.5
   * - south-west free
     - 46
     - 32
     - 77.3
     - 83.8
   * - south-east gated
     - 35
     - 18
     - 103.7
     - 64.0
   * - south-east free
     - 59
     - 18
     - 39.1
     - 53.3

The balance is judged on the tree step's wire estimate, and on three of
the five branches the routed leaves spread wider with its delays than
without them. It belongs after the global route, on that route's
parasitics; this has not been built.

Open after these runs
---------------------

Run 18 stays the top's database of record. Open, each with its figure in
``signoff/pending``: setup (the merge path), hold, port skew and clock
slew, signal slew, IR drop, the M5 short class at the lanes' north edges
(three runs, three routes, always on free M5 tracks between the lane's
pins), flat skew and flat timing, and the revision, which needs a closed
base.

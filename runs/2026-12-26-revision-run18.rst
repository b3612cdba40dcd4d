Late revision on top run 18, second round
=========================================

The revision's round (``make top-rev``, ``eco/sculptor_eco.tcl``) was run
again on routed top run 18 with sign-off's extraction of run 18 and
``REV_REPAIR_SCOPE=ports``, after the first round's route had ended on 209
violations with 8 nets unrouted (record 2026-12-25-revision-run18). Run 18
is not a closed base (setup -160.6 ps), so only the failing paths through
the revision's ports are repaired, and the base's own misses stay.

Changes
-------

- Pins: each moved pin is given ``REV_PIN_TRACKS`` = 8 tracks of the
  coarser pin layer (three before), so the 90 ``sb_*`` pins stand from
  y 2.00 to 25.04 um on the east edge instead of 2.09 to 10.73 um.
- Nets at the pins: the router does not rip up wires that it is not asked
  to route, so the signal nets whose base guides cross the box of the new
  pins and the cells that they reach, grown by ``REV_RELEASE_MARGIN`` =
  4 um, are routed again with them. On run 18 the box is x 339.06 to
  444.31 um, y 0 to 59.89 um, and 3,516 nets were released. Clock nets are
  kept.
- Released nets keep a guide: every net's guides are written before the
  routed nets' guides are cleared, and read back when a route attempt
  releases nets on a pin without access point. The first try ran a global
  route in the router's session instead; it took the session past 23 GB
  from the router's 19 GB at two threads, beside the top's route, and the
  kernel stopped it.
- Hold repair is run again when it stops (``REV_HOLD_PASSES`` = 3). On run
  18 it stopped twice on its own new buffer, then ran to its end:

  .. code-block:: text

     [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'data_hold_1_3243676/Y'.
     eco: hold repair pass 1 stopped: RSZ-3009
     eco: hold repair pass 2 stopped: RSZ-3009

- Hold is repaired to 3 ps (``REV_HOLD_MARGIN``, 10 ps before). On the
  ingress paths a hold buffer costs about three times at SS what it gains
  at FF (HB1: 46 ps against 13 ps, placement estimate), and at 10 ps two
  went on each path.
- Hold repair took the ingress setup from +54 to -4.4 ps in spite of its
  setup margin, so setup is repaired once more after it (round 3).

Repair
------

Worst slack through the revision's ports, with the revision's constraints
(ingress input delay 500 ps, array-feed output delay 455 ps), on run 18's
extraction for the kept nets and placement estimates for the changed ones:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base, setup SS / hold FF (ps)
     - After hold repair (ps)
     - After setup round 3 (ps)
   * - from ``ing_*``
     - +54.0 / -9.2
     - -4.4 / +15.8
     - +12.3 / +3.6
   * - from ``feed_*`` (``feed_ready``)
     - -22.2 / +26.5
     - +12.9 / +25.4
     - +12.9 / +25.4
   * - from ``sb_*`` (``sb_ready``)
     - +27.9 / +22.0
     - +27.9 / +22.0
     - +27.9 / +22.0
   * - to ``ing_*``, ``feed_*``, ``sb_*``
     - +212.6, +215.8, +218.6 (setup)
     - the same
     - the same

The round added 37 cells and resized 5 (42 of 65,541, 0.06%, against a
budget of 2,621), moved and removed none, and held 13,942 cells on clock
nets. 3,686 nets were left to route.

Route with the pins' box released
---------------------------------

The route of the 3,686 nets (``REV_RESUME_ROUTE=1``, 12 threads) stopped
twice on pins without access point, on the same two pins as before, and
each time the released nets got their guides back from the written file
(3,690 nets to route after the first release). Its third attempt went from
10,747 violations after the first iteration to 4,769 after the second, and
held between 4,541 and 4,561 from the 4th iteration to the 24th. It was
stopped there after 55 minutes. The router does not rip up the wires that
it keeps, and the released nets leave the box through them, so releasing
the box gave it more nets to fit among the same kept wires, not more room.

The box release is off again (``REV_RELEASE_MARGIN`` empty). Instead, the
nets that the route's violations name, kept or new, are released and
routed again with their guides, for up to ``REV_VIOLATION_ROUNDS`` = 2
rounds, each of at most ``REV_ROUTE_END_ITER`` = 20 iterations (the first
round's route held at 230 violations from its 18th iteration to its 64th).
The first round's report names 106 nets.

Route with violation rounds
---------------------------

The round was run again from its start with the box release off
(``make top-rev REV_REPAIR_SCOPE=ports REV_ROUTE_THREADS=12``, da8a05c):
the same repair (42 cells), 170 nets to route. The route stopped on the
same two pins without access in its first and second attempts, and each
time the four nets on the pin's flop were released and got their guides
back (174, then 178 nets to route). The third attempt, round 0, went 528,
232, 209, then held at 207 from the 3rd iteration to the 16th and ended its
20 iterations on 227:

.. code-block:: text

   Short 114, Lef58EolKeepOut 69, Metal Spacing 15, Lef58CutSpacingTable 14, Lef58SpacingEndOfLine 7
   M2 92, M3 64, M4 44, M5 11, V3 7, V4 7
   x 260 to 290, y 235 to 285 um (the scale merge, over lane 2's north edge): pmax_data[96] 19,
     fanout_tree_37_l0_30_net 20, _00307_ 22, the nets released on the pins without access
   y 0 to 10 um, x 320 to 440 um (south edge): sb_data[3] 19, sb_data[44] 16, sb_data[4] 10

So the nets that the access retries release, in the densest part of the
merge's box, fail as much as the moved pins' nets at the south edge. Round
1 released the 119 nets that the report names and routed them again from
their guides: 2,119, 291, 254, then 232 from its 4th iteration and 228 from
its 14th, ending on 228. Its report holds the same nets in the same places
(113 violations over the merge, 115 at the south edge; ``_00307_`` 22,
``fanout_tree_37_l0_30_net`` 20, ``pmax_data[96]`` 19, ``sb_data[3]`` 19),
among them shorts with nets that it names too:

.. code-block:: text

   7  Short M4  net:pmax_data\[96\] net:net41474
   5  Short M4  net:sb_data[3] net:net29347
   5  Lef58CutSpacingTable V4  net:sb_data[3]

Routing the same nets again along the same guides gives the same result:
the guides come from the round's global route, in which the kept wires
count only as used capacity of each gcell, and the released nets go back
into the same gcells among the same kept shapes. Wider guides for the
released nets, or releasing the kept nets that share those gcells with
them, are the next attempts, with the pins without access found before the
route, so that their nets are not released into the merge's box during it.

Round 2 released the same 119 nets and ended on 229 violations (2,120
after its first iteration). The round then filled, extracted its own
parasitics and timed the revision with its constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold FF (ps)
   * - from ``ing_*``
     - +5.4
     - +2.2
   * - from ``feed_*``
     - +7.2
     - +25.5
   * - from ``sb_*``
     - +5.5
     - +31.2
   * - to ``ing_*``, ``feed_*``, ``sb_*``
     - +212.6, +215.5, +210.3
     - +86.1, +42.4, +55.0
   * - whole design
     - -160.2 (the base's -160.6)
     - -39.6 (the base's -39.3)

Every path through the revision's ports passes on the routed revision's
own extraction, and the base's misses stay as they were. The 229 routing
violations stay, so the revision is not clean. The round then wrote its
final report and GDS, and two of the own checks ran on it:

- ``make check-eco-changes-top``: PASS. 37 cells added and 5 resized (hold
  buffers of the base), 42 of 65,541 (0.06% against 4%), none removed or
  moved, no clock cell, no clock net rewired (of 1,602), no macro, the 90
  ``sb_*`` pins on the east edge, no other pin moved.
- ``make check-m7-tracks`` on the revision: PASS. 69,922 signal nets routed
  and none unrouted, so the released nets kept their guides; 66.9% of the
  M7 tracks free, none taken in the bands.

Not run on it: flat timing, flat clock and scan shift (the rest of ``make
checks-rev``), the top revision's sign-off and its hand-off views.

Late revision on top run 18, routed
===================================

The revision's round (``make top-rev``, ``eco/sculptor_eco.tcl``) was run
on routed top run 18, the top's database of record, with sign-off's own
extraction of run 18 (``signoff run ... --only parasitics``, SS and FF
SPEF) and ``REV_REPAIR_SCOPE=ports``, at four threads. Run 18 is not a
closed base (setup -160.6 ps, record 2026-12-25-top-run18), so only the
failing paths through the revision's ports are repaired, and the base's
own misses stay as they are.

Pins and repair
---------------

The 90 ``sb_*`` pins went to the east edge from y 2.09 to 10.73 um, beside
the 95 cells that they reach (mean y 6.41 um). 13,942 cells on clock nets
were held. Worst slack through the revision's ports, with the revision's
constraints (ingress input delay 500 ps, array-feed output delay 455 ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base, setup SS / hold FF (ps)
     - After repair (ps)
   * - from ``ing_*``
     - +54.0 / -9.2
     - -4.4 / -3.5
   * - from ``feed_*`` (``feed_ready``)
     - -22.2 / +26.5
     - +12.9 / +25.4
   * - from ``sb_*`` (``sb_ready``)
     - +27.9 / +22.0
     - +27.9 / +22.0
   * - to ``ing_*``, ``feed_*``, ``sb_*``
     - +212.6, +215.8, +218.6 (setup)
     - the same

The first attempt held the clock gates too, and setup repair stopped in
both rounds on the array feed's FIFO gates:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_feed.u_fifo.g_entry\[2\].u_gate.u_icg_clone13
   eco: setup repair round 1 stopped: ODB-0370

The gates are now left free, as in the ECO round, and the count fails the
round if one is resized or moved; a gate whose enable alone is rewired is
no clock change (``eco/cell_changes.tcl``). Hold repair stops with
RSZ-3009 on a hold buffer of its own (``data_hold_1_3243676``) and what it
did by then stands, so the ingress paths keep -3.5 ps of hold and lose
58 ps of setup to the buffers that it placed. The second attempt added 30
cells (0.05% of 65,541 against a budget of 2,621), resized, moved or
removed none, and left 31 nets to route again.

Detailed route
--------------

The first attempt released every net of each rewired cell, among them
flops' scan-enable and scan-in nets, 191 nets in all. Its route stopped
twice on pins without access point, on the same pins as the ECO round on
run 18:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scale_merge.g_capture\[3\].pmax_lane_q\[96\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_feed.u_fifo.g_entry\[2\].entry_q\[511\]$_DFF_P_/SI does not have access point

It reached 377 violations after its first iteration at 26.6 GB and was
stopped, since the top's own route needed the memory. A cell that keeps
its master and place now has only the nets of its rewired pins routed
again, which gives the 31 nets above. The second attempt ended before its
detailed route (``REV_STOP_BEFORE_ROUTE=1``), and the route was run alone
from its kept database (``REV_RESUME_ROUTE=1``, 12 threads) once the top's
route of run 22 had been stopped. It had 151 nets to route, with the
moved pins' nets and the new cells' nets. It stopped on the same two pins
without access and ran a third time to its 64th iteration, 57 minutes in
all, held at 230 violations from the 18th iteration and ended on 209:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M7
   Short               38      1     19      0     43      0      8      1
   eolKeepOut          27      0     12      0     21      0      0      0

Most lie on the moved pins' nets, 28 on ``sb_data[15]`` alone, and on the
south-east gated clock branch and fanout trees beside them, along y 3.4 um
on M4 from x 367 um to the east edge. The 90 pins stand within 8.6 um of
the east edge's south end, so their nets leave the corner in a bundle
through wires that the round kept. The router does not rip up kept wires
that it is not asked to route, so those violations stay. Spreading the
pins further and routing again the nets that cross the corner are the next
attempts.

The route also left eight nets without wires: the nets released on the
two pins without access (``pmax_data[96]``, ``u_feed.read_word_data[511]``,
two scan-enable fanout nets and four others). The round clears the guides
of every net that keeps its wires before the route, so that the router
takes only the changed nets, and a net released after that has no guide
and is not routed. The free-M7 check fails on it (``8 signal nets are not
routed``). A released net needs its guide back, or a global route of its
own, before the next attempt.

On its own extraction the routed revision reads, with the revision's
constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold FF (ps)
   * - from ``ing_*``
     - -12.4
     - +6.4
   * - from ``feed_*``
     - -10.2
     - +36.3
   * - from ``sb_*``
     - +11.8
     - +35.0
   * - to ``ing_*``, ``feed_*``, ``sb_*``
     - +222.8, +226.0, +225.2
     - +75.4, +31.3, +39.2
   * - whole design
     - -160.6 (the base's)
     - -39.3 (the base's)

Checks
------

- ``make check-eco-changes-bad`` on run 18: the counter fails on the
  planted case (3,148 cells, 4.80% over the 4% budget, one clock cell, one
  clock net, one macro, 90 ``sb_*`` pins off the east edge, one other pin)
  and names each fault. The planting script now clears the clock buffer's
  dont_touch first, since run 18 holds its clock cells.
- ``signoff run signoff/sculptor_lane_eco.toml --record``: SIGNOFF PASS on
  29 checks; the lane revision is the base lane (setup +6.1 ps, hold
  +7.3 ps).
- ``make check-eco-changes-top`` on the routed revision: PASS (30 cells
  added, none removed, resized or moved, no clock cell, no clock net
  rewired, no macro, the 90 ``sb_*`` pins on the east edge, no other pin
  moved).
- ``make check-m7-tracks`` on the routed revision: FAIL, eight signal nets
  not routed (66.9% of the M7 tracks free, none taken in the bands).
- ``make check-flat-timing`` on the routed revision with its constraints
  (``FLAT_SDC_DIR=eco``): FAIL in every mode and corner before any slack is
  read, since seven drivers of the unrouted nets have no parasitics and one
  is partly annotated.
- Not run: the top revision's sign-off, its flat clock and scan shift, and
  its hand-off views.

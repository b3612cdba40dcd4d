ECO stage on a routed database
==============================

The timing ECO is a scripted stage on a level's final database
(``flow/common/eco.tcl``, ``make lane-eco`` and ``make top-eco``). It reads
the base revision's 6_final database, SPEF and SDC, repairs setup and then
hold with the clock tree held, legalizes the new and resized cells with
every other cell locked, takes the wires off the nets that changed and off
the cells beside the changed ones, routes again, fills and extracts. The
revision is written under ``build/LEVEL_eco``, and the flow's final report
and GDS steps finish it there.

It was tried on the first routed lane (commit 7613f3b, record
2026-12-23-lane-route), not on the rebuilt lane, at four threads. Slack is
the script's own report at each corner from the extracted wires:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - base revision
     - -11.7 (TNS -107.5)
     - -19.8 (TNS -36.0)
   * - after repair, before routing
     - +10.1
     - +0.9
   * - after routing and extraction
     - +2.5
     - +3.1

.. code-block:: text

   eco: 430 cells added, 58 resized, 15 moved, 0 removed, 386 rewired
   eco: wires removed from 598 nets
   eco: wires removed from every net, 41842 in all
   eco: 0 routing violations left

The first attempt stopped in the resizer, whose routes rebuilt from the
stored guides missed a pin (RSZ-0074), so the script now runs a fresh global
route for its estimates. The run above was made with ``ECO_REROUTE_ALL=1``,
which routes every net again from its guides, and that took most of its
95 minutes. By default only the changed nets and their neighbours' nets are
routed again, with the full route as the fallback on DRT-1231; that default
has not completed a run yet. No sign-off run has read this revision, and the
stage has not run on the rebuilt lane or on the top.

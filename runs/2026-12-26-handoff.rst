Hand-off views of the base from top run 18
==========================================

``make handoff HANDOFF_REVISIONS=base HANDOFF_THREADS=2`` built the base's
views from the database of record, top run 18 (132a39d), and the lane of
e852765, in place of those of run 12 (record 2026-12-24-handoff). It took
10.3 minutes.

- Every view of both levels was written: GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF per corner, SDC per mode, clock tables and manifest.
- The top's SPEF of each corner equals the flow's ``6_final.spef`` but for
  the date line, and its netlist equals ``6_final.v``.
- Mean register arrival of ``clk`` in the views sessions: top 405.7 ps at
  SS, 325.1 ps at TT, 282.5 ps at FF; lane 232.4, 170.7 and 135.8 ps.
- The top's model arcs now lie inside the measured latency at every corner
  (SS rise 151.0 to 503.0 ps against 143.5 to 528.1 ps measured; TT 129.8
  to 393.8 ps against 123.3 to 413.5 ps; FF 118.6 to 340.5 ps against 112.7
  to 357.6 ps). Run 12's views had the top's latest arc below its earliest
  at TT and FF; the script is the same, and the cause was not traced.
- The top's abstract obstructs seven routing layers over the outline, M7 in
  seven pieces around the six reserved bands (the views session's log).

The read-back checks of record 2026-12-24-handoff (OpenROAD and the
standalone ``sta`` on the views) were not repeated on these views.

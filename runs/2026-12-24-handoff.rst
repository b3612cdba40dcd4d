Hand-off views of the base: first build
=======================================

``make handoff HANDOFF_REVISIONS=base`` was run on copies of the routed
databases of top run 12 and of the rebuilt lane (``HANDOFF_BASE_TOP`` and
``HANDOFF_BASE_LANE`` pointed at the copies), at two threads. It took
12.0 minutes, with a peak of 2.1 GB in one session. The lane's views and SDC
take about 3 minutes of it.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Lane
   * - GDS
     - 193.6 MB
     - 57.4 MB
   * - SPEF, each corner
     - 160.5 MB
     - 70.9 MB
   * - Netlist
     - 8.6 MB
     - 5.5 MB
   * - Liberty, each corner
     - 1.06 MB
     - 1.28 MB
   * - LEF
     - 0.20 MB
     - 0.25 MB
   * - SDC, func / shift
     - 0.48 / 0.47 MB
     - 0.57 / 0.54 MB

The SPEF and netlists equal the flow's ``6_final`` files apart from their
headers. The kit has one OpenRCX rule set, so the three corners' SPEF are one
extraction, as sign-off's are. The top's database read back with the
hand-off SDC gives setup -466.16 ps at SS, equal to sign-off's, and hold
-148.47 ps at SS on ``feed_ready``, 5.1 ps worse than sign-off's, because the
hand-off SDC leaves the port driver out. Both LEFs and all six Liberty files
were read back without error.

``write_timing_model`` wrote clock insertion figures into the top's TT and FF
views that the database does not give: at TT the ``max_clock_tree_path`` rise
(284.3 ps) lies below the ``min_clock_tree_path`` rise (299.3 ps), and at FF
the maximum (278.2 ps) lies far below the measured latest rise. The measured
latest rises are 567.5 ps (TT) and 440.9 ps (FF), and the integration
chapter gives those.

Not run: the revision's views (its routed database does not exist yet; the
target stops with the missing files named), a check of the GDS beyond the
flow's own file, and flat timing on the hand-off SPEF. The views of this run
come from run 12, which is not the current flow's database.

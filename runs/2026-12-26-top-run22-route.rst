Top run 22, detailed route at 14 threads: stalled in the merge box
===================================================================

Run 22's global-route database (823dfa1, ``build/top_m``, -71.4 ps after
its hold passes, overflow 34; record 2026-12-25-top-run22) was routed
again from it, at 14 threads (``make top-do-5_2_route TRIAL=_m
NUM_CORES=14``). The first attempt, at eight threads, had been stopped in
its 18th iteration.

Route
-----

Violations after each iteration, from the router's log, against run 18's
route of its own global-route database at 14 threads (132a39d):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Iteration
     - Run 22 (viol.)
     - Run 22 (min)
     - Run 18 (viol.)
     - Run 18 (min)
   * - 0
     - 33,807
     - 11.6
     - 27,849
     - 16.5
   * - 1
     - 10,601
     - 13.6
     - 6,108
     - 20.1
   * - 3
     - 4,441
     - 8.2
     - 570
     - 4.6
   * - 5
     - 3,007
     - 6.3
     - 121
     - 2.1
   * - 10
     - 1,787
     - 5.7
     - 21
     - 0.5
   * - 15
     - 718
     - 7.1
     - 6
     - under 1
   * - 16
     - 708
     - 13.9
     - 6
     - under 1
   * - 17
     - 4,407
     - 11.4
     - 6
     - under 1

After the 17th iteration the router again rips up whole regions, as it did
at eight threads (712, then 4,384). From the 4th iteration on it kept 1.2 to
2.3 cores busy of 14, since the remaining violations sit in few regions. It
was stopped in its 18th iteration after 144 minutes, at 29.5 GB peak, so
that the revision's route could run; at its rate of the last iterations it
would not have converged within the session.

Where
-----

The router's report after the 15th iteration (``5_route_drc.rpt-15.rpt``)
holds 718 violations, all inside two boxes of the north strip:

.. code-block:: text

   x 179.6 to 195, y 249 to 259.5 um: 300    x 240 to 266.1, y 245 to 259.5 um: 418
   Lef58EolKeepOut 337, Short 155, Metal Spacing 81, Lef58SpacingEndOfLine 77, Lef58CutSpacingTable 59
   M3 216, M2 204, M4 176, M5 53, V3 42, V4 14

Both lie in the lowest 10 um of the scale merge's box (120.0 x 48.1 um at
the middle of the north strip, ``flow/top/post_global_place.tcl``), just
above the rows removed over the lanes' pin band, and the violations are on
the lower layers, where the cells' pins are reached. The cells in them, read
from the global-route database:

.. code-block:: text

   west (178-197, 247-261 um): 1,313 cells, 229.2 of 266 um2 (86%)
     repair wire buffers 287, merge capture cone 101, rebuffer 68, distributor lane registers 56,
     column_scales 50, slew buffers 50, hold cells 49 + 22 scan hold, scale_data 31
   east (243-268, 247-261 um): 1,725 cells, 290.0 of 350 um2 (83%)
     repair wire buffers 342, merge capture cone 110, distributor lane registers 107, hold cells 103
     + 49 scan hold, slew buffers 67, column_scales 44, scale_data 34, rebuffer 28

Run 22 moved 9,797 cells into the box (2,134 merge cells by name and 7,663
in the capture registers' cone), against 8,815 in run 18, since the
one-hot merge of review row S8 compares six pairs at once. The box kept its
size, and repair's buffers for the wires to the lanes and the hold cells
filled what was left over the lanes' pins.

Change
------

The box is widened to 160 um (``MERGE_REGION_WIDTH``), about 1.3 times its
area, which would take the two spots from about 85% to about 65% if the
cells spread evenly. Run 24 is built with it from run 23's synthesis (the
same RTL) and keeps the M6 blockage of db14d50.

Run 24: the box at 160 um
-------------------------

Run 24 (4ee98ea, ``build/top_p``, three threads) was built from run 23's
synthesis (the same RTL as run 22) with the box at 160 um and the M6
blockage of db14d50, to its global route:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Run 24
     - Run 22
     - Run 23
   * - After placement repair
     - -5.4 ps (TNS -29 ps)
     - -32.1 ps
     - -4.8 ps
   * - Global route, before repair
     - -117.3 ps, hold -32.0 ps, overflow 6
     - -164.3 ps, overflow 18
     - -169.4 ps, overflow 10
   * - After setup repair
     - -30.9 ps (TNS -1,968 ps), hold -32.5 ps
     - -28.2 ps (TNS -1,109 ps)
     - -109.8 ps (TNS -1,783 ps)
   * - After the two hold passes
     - -147.7 ps (TNS -72,174 ps), hold -50.2 ps, overflow 3
     - -71.4 ps (TNS -1,508 ps), hold -25.7 ps, overflow 34
     - -117.8 ps (TNS -5,646 ps), hold -22.2 ps, overflow 41

The wider box takes the overflow from 34 to 3 after the hold passes, so the
congestion that stalled run 22's route is relieved at the global route. But
after the two hold passes, which put 1,328 and then 975 delay cells in
front of pins short of hold and route the whole design again, setup read
-147.7 ps instead of -30.9 ps and hold -50.2 ps instead of -32.5 ps.

Each database was globally routed again from no routes, with the flow's
arguments, and timed on that route's parasitics (``make top-script
TRIAL=_p``):

.. code-block:: text

   5_1_grt_setup.odb (after setup repair, before the hold passes): worst slack max -135.69, min -45.58, tns -41,888
   5_1_grt.odb (after the hold passes):                            worst slack max -147.65, min -50.22, tns -72,174

So the full route itself takes setup from -30.9 to -135.7 ps: setup repair
works on the incremental route that it updates as it goes, and a fresh route
of the same netlist lays other wires. The hold cells add 12 ps more. The
worst path of the fresh route runs from the bank writer's FIFO head in the
south-west to ``bank_write_data[270]`` in the south-east, launched 95 ps
later than it is captured, through an ``AOI21x1`` that drives 13.75 fF at
229 ps of slew (101 ps) and a wire buffer of 153 ps. The guides that the
detailed router follows are those of the last full route, so the routed
design takes the fresh route's wires, not those that the repair timed. The hold passes route in full because an incremental route
over the new cells' nets crashed (``flow/top/global_route.tcl``). The next
step is a setup repair after the hold passes, on the route whose guides are
written, with only incremental routes after it. Run 24 was not routed.

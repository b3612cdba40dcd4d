Top runs 22 and 23: scale merge change, leaf balance off, M6 at the lane edges
=============================================================================

Top run 22 (823dfa1) is the first top built on the scale merge change of
review row S8, with the tree step's leaf balance off. Top run 23 (db14d50)
adds M6 blockages over the lanes' north edges inside the reserved M7 bands.
Both were built from synthesis at eight and four threads. Every figure is
at the SS corner in the func mode.

Causes and changes
------------------

The worst setup path of routed runs 18 and 21 ran from the merge's capture
registers to ``scale_data`` (record 2026-12-25-top-run21): 850 ps of data
path in about twenty cells (two rounds of an 11-bit compare and a 2:1
select), so any skew against it failed. Next to it, the scale gate's enable
ran from ``pmax_slot_q`` through the four seen bits and the slot's kind to
32 gate clones, 820 ps. The merge now compares the six lane pairs at once
and selects the winner one-hot, and the enable is the AND of two
registers (plan, Floorplan; review row S8, reviewed outside the change). The
bench passes (16 items, 128 cycles a tile), and so do coverage and mutants
on the new RTL (survivors 25, 28, 95 and 108, each argued in the review
table). Synthesis gives 47,056 cells (run 18: 45,526).

The leaf balance of ``flow/top/post_cts.tcl`` put its delay buffers by
placement estimates, and on routed run 21 it widened three of five branches
(north gated 138.3 ps against 93.0 ps without its delays). One of its
buffers, 154 ps once routed, launched the capture registers late.
``CLOCK_LEAF_MAX_STEPS`` is 0 from run 22.

The M5 shorts that ended the routes of runs 18 and 21 were read shape by
shape on both databases. In all four, a top net runs east on a free M6
track just inside a lane's north edge, in a reserved band where it cannot
rise to M7, and drops to M4 through a VIA56 whose M5 enclosure lies inside
the lane's M5 obstruction:

.. code-block:: text

   run 21, in_data[1999], lane 0: VIA56 at (113.148, 235.920), M6 from 113.132 to 123.680,
     VIA67 at 123.664, band 98.736 to 123.548

Of 216 VIA56 in the strip over the lanes, 214 sit on a lane pin, and the
two others are the two shorts of each run. The detailed router charges a
fixed cost for a blocked edge and does not forbid it, so a short drop wins
over a detour in the congested strip. The lane's own M5 has no shape there,
and LVS passed. The top's floorplan (``flow/top/pdn.tcl``) now blocks M6
over each lane's north edge inside a band, from the pins' 0.3 um depth up
over the first two M6 tracks outside the lane, in six rectangles.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Run 22
     - Run 23
     - Run 18
   * - After placement repair
     - -32.1 ps (TNS -187 ps)
     - -4.8 ps (TNS -17 ps)
     - -173.2 ps
   * - After the tree's repair
     - -42.0 ps, 1 endpoint (``u_distributor.tile_in``)
     - +0.5 ps
     - not recorded
   * - Global route, before repair
     - -164.3 ps, overflow 18
     - -169.4 ps, overflow 10
     - overflow 9
   * - After setup repair
     - -28.2 ps (TNS -1,109 ps)
     - -109.8 ps (TNS -1,783 ps)
     - not recorded
   * - After the hold passes
     - -71.4 ps (TNS -1,508 ps), hold -25.7 ps, overflow 34
     - -117.8 ps (TNS -5,646 ps), hold -22.2 ps, overflow 41
     - not recorded
   * - Routed, sign-off
     - not routed (stopped)
     - not routed
     - -160.6 ps, hold -39.3 ps at FF

The merge is no longer among the worst paths. At run 22's global route,
on placement estimates with the built tree, the worst are
``u_distributor.tile_in`` (-64.3 ps), a lane gate's enable in the
distributor (-23.4 ps), ``ing_ready`` (-20.7 ps), the head gate's enable
(-20.6 ps), ``sb_data[70]`` (-19.3 ps) and ``pmax_slot_q[1]`` (-18.5 ps),
TNS -625 ps. Run 23 on the same estimates reads -40.4 ps (TNS -752 ps),
worst ``ing_ready``, the bank writer's FIFO gate enables and
``pmax_done_q``. The global router's parasitics read both much worse than
the estimates, run 23 most.

Run 22's detailed route ran at eight threads for 160 minutes and was
stopped in its 18th iteration, so that the revision's route could run
before the session's end. It had 26,521 violations after the first pass,
9,900 after the second, 2,318 after the 9th, 712 after the 16th and 4,384
after the 17th. Run 18 had gone from 27,849 to 2 in 73 minutes at 14
threads. Run 23 was not routed: it reached its global route 47 ps further
from closure than run 22, which is outside the bar for starting a route.

Not done: run 22's route, its sign-off and its own checks. The routed
figures of the merge change are therefore not known. The next run routes
run 22's global-route database at 14 threads.

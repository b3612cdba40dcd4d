Run 32: make signoff from an empty build folder, and nets changed outside repair
================================================================================

The machine was replaced, and its build folder with every database of
runs 30 and 31 was lost (record 2026-12-28-top-run31). ``make signoff
NUM_CORES=10 SIGNOFF_JOBS=3`` was started at cd5b878 from an empty build
folder at 05:54 UTC. Run 32 is its top.

Lane
----

``lane-final`` took 41 minutes from synthesis to the final report and GDS.
The lane's sign-off gives SIGNOFF PASS with 29 checks and the figures of
the lane of record to the last digit (setup +6.079 ps at SS, hold +7.345
ps at FF, 31,662 cells after synthesis), so the lane is the same on three
machines. The lane's scan shift simulation passes.

Three steps became ready together when the lane's views were written:
``top-final``, the lane's sign-off and the lane revision's sign-off. With
three slots the top waited for a slot, although it is the longest chain of
steps, so the lane revision's sign-off was stopped once (its stamp read
``fail``), the top started at 06:42 UTC in its slot, and the lane
revision's sign-off was run again on its own stamp once the lane's
sign-off had ended.

Nets changed outside repair
---------------------------

The closure round and the late revision time the design on the base's
extraction and change some nets before repair: the revision moves the 90
``sb_*`` pins, and the closure round splits clock nets behind leaf
buffers. Until now the script moved the cells of those nets one site and
back, on the assumption that repair then estimates the nets again. A probe
on the lane's routed database (``make eco-estimates-probe-bad``: the 88
``rs_data`` pins moved to the east edge and their nets routed globally, as
the revision does with its pins, the cells moved one site and back, then
slew repair) shows that it does not:

.. code-block:: text

   probe: 88 of 88 moved nets keep their extracted wire capacitance; control net pmax_data[0] 0.8516 fF, extracted 0.8516 fF
   probe: FAIL stale: {rs_data[87]} {rs_data[86]} {rs_data[85]} {rs_data[84]} {rs_data[83]}

In an earlier form of the probe, the worst setup slack to those ports read
56.2 ps on the base, after the move and after slew repair; the first
moved net read 0.1787 fF of wire throughout, and 0.8484 fF only after a
setup repair with a 150 ps margin, which worked on those paths. An estimate of the whole design put the same ports
at 5.7 ps. So slew repair, which runs first to catch the moved pins' long
nets, never saw them, and setup repair read them new only where it worked on
their paths.
This matches the revision trial on run 30, where the ``sb_*`` slacks read
the same before and after repair (record 2026-12-28-top-run31). A net made
outside repair, such as a split buffer's output, has no parasitics until
repair changes it.

The estimator of this OpenROAD crashes on a single net
(``est::estimate_parasitic_net``) unless a whole estimate has run before.
``eco/estimates.tcl`` therefore estimates the whole design once, reads the
base's SPEF again at each corner, which brings every net back to its
extraction (the probe read the same slack and clock arrival as before),
and then estimates the named nets alone. The round now calls it for the
moved pins' nets, the split nets and the split buffers' nets, ahead of its
report after the move. With it (``make eco-estimates-probe``):

.. code-block:: text

   probe: 88 moved nets estimated
   probe: 0 of 88 moved nets keep their extracted wire capacitance; control net pmax_data[0] 0.8516 fF, extracted 0.8516 fF
   probe: PASS

Top, flow
---------

Run 32 is the flow of cd5b878 from synthesis at ten threads. It read
run 31's figures to the last digit at placement (-7.49 ps, TNS -15.62 ps
after the second legalization) and at the end of global route (-26.35 ps,
TNS -38.64 ps, hold -24.54 ps). Its detailed route ended after its 40th
iteration with 1 violation, in 2 h 13 min (peak 28,341,196 KB), and
``top-final`` passed at 10:26 UTC.

Closure round on run 32, routed
-------------------------------

``make top-fix`` (in ``make signoff``) read the base as on run 31 (slow
setup -66.8 ps, TNS -10,158.9 ps; fast hold -28.8 ps) and split the same 4
clock nets behind 9 buffers. With the split nets and the buffers' nets now
estimated, its log reads:

.. code-block:: text

   eco: 13 nets changed outside repair estimated from placement
   eco pins moved, slow: setup WNS -66.8 ps TNS -9872.1 ps, hold WNS -1.9 ps TNS -1.9 ps
   eco repaired, slow: setup WNS -8.3 ps TNS -12.6 ps, hold WNS 39.3 ps TNS 0.0 ps
   eco repaired, fast: setup WNS 178.6 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   eco: 502 added, 0 removed, 499 resized, 101 moved, 1001 changed of 69114 standard cells (1.45%, budget 2764)
   eco: 0 routing violations left
   eco revision, slow: setup WNS -44.7 ps TNS -1970.7 ps, hold WNS 18.0 ps TNS 0.0 ps
   eco revision, fast: setup WNS 112.8 ps TNS 0.0 ps, hold WNS -18.5 ps TNS -2002.7 ps

The slow hold miss after the split (-1.9 ps) did not show on run 31, where
the split nets had no estimate. The route of every signal net ended on 0
violations; on the round's own extraction it took back 36 ps of setup at
SS and 21.5 ps of hold at FF. So the routed round is better than its base
on setup (-44.7 against -66.8 ps) and on FF hold (-18.5 against -28.8 ps),
and misses both. Its finish was running at this stop.

Not done
--------

The sign-off of the closure round on run 32 (the top of record) at both
levels, the top's own checks and scan shift on it, the revision and its
sign-off, and the hand-off views. The cause of the route's loss of setup
and hold against the repair's estimates is not found.

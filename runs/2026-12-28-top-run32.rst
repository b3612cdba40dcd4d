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

Not done
--------

Recorded below as they come.

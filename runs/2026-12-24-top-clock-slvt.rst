Top run 15: built on the lane of record, SLVT clock, placement that converges
=============================================================================

Run 15 is the first top built in make's order on the lane of record (record
2026-12-24-lane-tree): ``lane-final-views`` wrote the views from the routed
lane, and ``make top-final NUM_CORES=10`` synthesized the top on them (the
netlist is byte for byte run 12's, since the RTL is frozen and the lane
enters as a black box) and carried the final abstract, with M1 to M5
obstructed over the whole lane, through every stage. Three causes were found
on the way and fixed before the run went on; the stopped attempts are
recorded here with their figures.

Gated branches late at the tree
-------------------------------

The first tree (RVT buffers, the gates as synthesis maps them, ICGx1, one
clone per 12 registers) gave these medians before balance, at SS with
placement parasitics:

.. code-block:: text

   post_cts: round 0, lane pins 249.2 249.5 249.1 249.3 ps, view 232.6 ps, register medians lanes 481.9
     north,free 437.5 south_west,free 549.4 south_east,free 539.0 south_west,gated 658.3 north,gated 576.5
     south_east,gated 640.9

The gated registers came 80 to 150 ps after the free ones of their region,
and the balance then put five delay buffers ahead of the lanes (lane pins at
416 ps) to meet the south-west gated branch: about 650 ps of insertion
against a flat budget of 595 ps. The new lane reaches its registers about
65 ps sooner than the old one (view 232.6 against 297.7 ps), so the lanes no
longer hid the top's gated branches.

An ICGx1 drives its 12 registers slowly, and ICGx1 to ICGx5 have the same
clock and enable pin loads (2.06 and 0.40 fF at SS, RVT), so the clones are
now ICGx4 with clusters of 16. That alone moved the gated medians only 17 to
24 ps (641.0, 552.0 and 619.2 ps). The rest is the trunk and the local trees:
every clock buffer, the trunk, the gates and the banks' clock buffers are now
SLVT (``CTS_BUF_LIST``, ``CLOCK_TRUNK_BUFFER``, ``CLOCK_LEAF_BUFFER``,
``CLOCK_GATE_MASTER``, ``SRAM_CLOCK_BUFFER``). The same placement then gave:

.. code-block:: text

   post_cts: round 0, lane pins 174.3 174.6 174.2 174.5 ps, view 232.6 ps, register medians lanes 407.0
     north,free 312.6 south_west,free 381.0 south_east,free 372.6 south_west,gated 438.9 north,gated 382.0
     south_east,gated 420.2

Placement spread
----------------

On that placement, setup before the tree's repair read -992.6 ps on 4,833
endpoints and -541.8 ps after it, at the enables of gate clones
(``u_distributor.g_lane[0].u_lane_gate``, 124 clones, from
``u_core_control.cfg_wanted`` through 1,300 ps of buffered wire to the
south-east). The gates had 2,164 clones, against 1,448 in run 14 with
smaller clusters, because their registers were spread: the distributor's 518
registers for lane 0 lay in the north strip in run 14 and over the west end,
the channels and the south strip here (``3_3_place_gp.odb``, counts per
50 um square).

The global placement had not converged. The placer's second timing round
kept its repair's changes (6,412 buffers inserted at 19% overflow), and the
half-perimeter wire length then rose from 0.95 to 2.64 mm in the last 63
iterations with no divergence caught. The same step with the previous lane
views diverged too, was caught and reverted to its best snapshot, which is
why run 14 looked compact: the difference in the views (setup arcs 20 to 40
ps tighter at the lane's inputs) only changed where the divergence showed.
The placement is deterministic across thread counts here (the same counts at
five and ten threads).

``GPL_KEEP_OVERFLOW = 0`` keeps none of the timing rounds' changes; the
placement converged at 0.86 mm with the distributor beside the lanes' north
pins and 1,094 gate clones. Repair after placement then read -319.9 ps
(2,452 endpoints, ideal clocks): the flow's repair buffered the scale
queue's slot select (1,327 loads over 330 x 60 um) as a chain of about 60
BUFx12f, two loads each. ``flow/top/fanout_trees.tcl`` now builds a tree on
every net over 200 loads before that repair (clusters of at most 24 loads
within 40 um, each driven by a BUFx6f at its middle, clustered again until
the driver has at most 24): -26.3 ps on 186 endpoints after placement repair.

Tree stage of the run
---------------------

.. code-block:: text

   post_cts: round 0, lane pins 174.3 174.6 172.0 173.0 ps, view 232.6 ps, register medians lanes 406.1
     north,free 180.6 south_east,free 358.7 south_west,free 367.0 south_west,gated 399.1 south_east,gated 383.7
     north,gated 268.1
   post_cts: round 6, lane pins 173.7 174.0 171.3 172.4 ps, view 232.6 ps, register medians lanes 405.5
     north,free 418.7 south_east,free 396.4 south_west,free 411.0 south_west,gated 397.3 south_east,gated 421.2
     north,gated 406.6

After the tree's repair: setup -34.3 ps on 6 endpoints (run 14: -73.0 ps on
275), worst at a clone enable of ``u_scale_queue.u_beat_gate``; hold repair
put in 4,923 buffers (run 14: 3,723).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - run 14, before and after repair
     - -295.4 / -104.6
     - -41,157 / -14,645
     - -20.2 / +2.1
     - 0
   * - run 15, before repair
     - -181.4
     - -36,945
     - -55.8
     - 8 (M4 5, M5 3)
   * - run 15, after design and setup repair (worst 20%)
     - -62.5
     - -1,650
     - -55.8 (not repaired here)
     - congestion left to the detailed router (GRT-0115)

Hold repair at this step stopped gaining at -40.2 ps on a scan input of the
bank writer (``bank_write_address[42]``) and went on for 1,760 iterations
(27 minutes) while the total crept from -232 to -194 ps; a second attempt
with ``-max_iterations 400`` passed 660 iterations without stopping. Both
were stopped. Hold is now repaired after the tree only, with its 15 ps
margin, and what routing leaves goes to the ECO round on the routed
database. The run went on to the detailed route at 14 threads, with the
last few gcells of overflow left to the detailed router as in run 12.

Detailed route and finish
-------------------------

The detailed route ended on 0 violations after 46 minutes 50 seconds at 14
threads (29.1 GB peak), with the overflow of global route cleared. The
lane abstract step found nothing to change, as it should on a top built on
the final abstract. The flow's own drop analysis at the final report read
2.41% (15.2 mV worst, with the flow's own sources, not sign-off's bumps).

Flat clock (``make check-clock-flat``, routed, func, SS):

.. code-block:: text

   level        pins  min (ps)  max (ps) skew (ps)
   top         13849     375.0     492.7     117.7
   u_lane0      9406     425.4     463.7      38.3
   u_lane1      9406     434.9     473.2      38.3
   u_lane2      9406     437.5     475.8      38.3
   u_lane3      9406     429.6     467.9      38.3
   all         51473     375.0     492.7     117.7
   clock_flat: FAIL (skew 117.7 ps over 100 ps)

Insertion is 492.7 ps against 595 ps, and the skew 117.7 ps against 100 ps
(run 12: 851.0 and 370.4 ps). The latest pins are bank 8's clock pins
(492.7 ps, hung on the register tree after it was built) and the bank
writer's registers (482 ps); the earliest are one bank-writer register
(375.0 ps) and the merge's capture registers for lane 3 (about 382 ps). The
lanes' registers lie at 425 to 476 ps. Free M7 tracks 69.7%
(``make check-m7-tracks``, PASS) and SLVT 6.8% of all cells
(``make check-slvt``, PASS).

Partial sign-off of run 15
--------------------------

``signoff run signoff/sculptor.toml --only
slack,clocks,ir,electrical,macros,grid,parasitics,placement,power`` and a
second run with ``--only lvs``, on the final database of run 15 (4c63c07).
Routing, drc, the function checks and the rest were not run in the time
left; the function checks' inputs have not changed since the last whole
run.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  grid         6 of 7 items passed
   PASS  macros       (fails only on its pending row, now removed)
   OPEN  electrical   1 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        30 of 36 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 1 items passed
   OPEN  clocks       15 of 16 items passed
   PASS  lvs          (fails only on its pending row, now removed)

- LVS and macros pass: the final abstract removed run 12's 19 shorts and the
  abstract difference.
- Grid: 28 supply pins on no net, those of the 14 delay buffers that the
  tree balance puts in after the last ``global_connect``; with them
  unconnected, ``ir`` cannot count the drop. ``flow/top/post_cts.tcl`` now
  connects them; run 15's database predates that.
- Slack: setup -127.7 ps at SS on 462 endpoints (bank writer FIFO read index
  to ``bank_write_data``), output -8.9 ps at ``sb_data[53]``, hold -23.1 ps
  at TT and -50.7 ps at FF on 159 endpoints (bank writer to the banks'
  ``wdata_in`` and to scan inputs), with no hold repair after the tree.
- Clocks: port skew at FF 53.9 ps against 45.45 ps (103 of 1,655 port
  registers); at SS and TT and clock slew they pass.
- Electrical: slew over 320 ps on 229 pins at SS, worst 1,382 ps on the
  ``rst_n`` net (``_57336_/A``), and one pin at 23.7 fF against 23.04 fF.

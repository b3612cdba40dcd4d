The top of record: sign-off, own checks and the late revision
=============================================================

The top of record is the closure round on run 32 (``make top-fix``, at
ce2b924), routed with 0 violations (record 2026-12-28-top-run32). The
build folder of run 32 was kept, so ``make signoff NUM_CORES=10
SIGNOFF_JOBS=3`` went on from its stamps.

First pass of the chain
-----------------------

The chain started at cd5b878 ran every step after ``top-fix`` on the top of
record (13:47 to 14:20 UTC):

.. code-block:: text

   signoff: failed steps: signoff-top top-scan-shift check-flat-timing check-clock-flat top-rev signoff-top-rev checks-rev handoff
   signoff: 12 passed, 0 open, 8 failed

- ``signoff-top`` gave SIGNOFF FAIL with 25 checks passing. ``clocks``
  failed only on its pending row for clock slew, with nothing failing under
  it (``nothing fails under the pending row sculptor:clocks:slew/*: remove
  the row``): the clock slew at TT is 40.1 ps against 60 ps, where run 30
  read 121.6 ps. The round's split of clock sinks behind long tree wires
  (4 nets, 9 leaf buffers) cured the miss. Every other miss was on its row.
- ``top-scan-shift`` failed before it simulated: ``scan_chains: [Errno 2]
  No such file or directory: 'build/top_fix/reports/scan_chains.txt'``.
  The script took the chain report from the reports folder beside the
  database, and the ECO rounds write none.
- ``top-rev`` and the steps after it did not run, since ``signoff-top``
  failed.

Changes (b4f9836)
-----------------

- ``top-scan-shift`` reads the chain report named by ``TOP_SCAN_REPORT``,
  by default the flow's (``build/top/reports/scan_chains.txt``). Neither ECO
  round restitches a chain, so the round's and the revision's databases are
  checked against the chains that the flow stitched.
- The clock slew row is removed. The slack rows are keyed by the corner
  that fails (``setup/func/SS``, ``hold/func/FF``, ``hold/shift/FF``), so a
  miss at any other corner fails the run. Every row now gives the top of
  record's figures.
- The revision's sign-off runs take ``-j $(NUM_CORES)``, as the base's do.

Sign-off of the top of record
-----------------------------

The chain was started again at b4f9836 with the failed steps' stamps
removed (15:05 UTC). ``signoff-top`` took 37 minutes at ten jobs:

.. code-block:: text

   SIGNOFF OPEN sculptor (not signed off): 25 passed; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff verdict: OPEN in build/signoff/sculptor
   signoff: signoff-top open 2026-12-28T15:42:15Z

The failing items and the recorded figures read as in the first pass, to
the last digit:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup, func, SS
     - -44.7 ps, 41 of 33,736 endpoints
     - 0
   * - setup, func, TT and FF
     - +115.4 ps, +165.4 ps
     - 0
   * - hold, func, FF (and shift, FF)
     - -8.0 ps, 83 endpoints
     - 0
   * - hold, SS and TT, both modes
     - +29.1 ps, +13.4 ps
     - 0
   * - setup, shift, SS
     - +358.4 ps
     - 0
   * - clock slew, TT
     - 40.1 ps
     - 60 ps
   * - port-register skew, clk
     - 71.8 ps at SS, 50.5 ps at TT, 51.9 ps at FF
     - 45.45 ps
   * - slew pins
     - 2 at SS (``wire46506/A`` 332.5 ps), 1 at TT and FF
     - 320 ps
   * - capacitance
     - 20.9 fF at most
     - 23.04 fF
   * - static IR drop
     - 3.97% on VDD, 3.36% on VSS
     - 1.5%

LVS, DRC, routing, macros, equivalence, the 24 gate-level runs and the
mutants pass. Against run 30's sign-off of the flow's database, setup went
from -62.0 to -44.7 ps, FF hold from -16.6 to -8.0 ps, clock slew from
121.6 to 40.1 ps, the slew pins from 29 to 2 and the shift mode's hold at SS
from -8.6 ps (``scan_en`` into four SE pins) to +29.1 ps. Port skew at SS
went from 65.4 to 71.8 ps, and TT and FF now miss too.

The worst setup path, read in the run's ``setup.rpt`` (func, SS), runs from
``u_scale_merge.row_slot[1]``, launched at 521.9 ps behind the flow's split
leaf buffer ``clkbuf_split_19`` (60.0 ps) on the north free branch, to the
enable of ``u_scale_queue.g_slot[1].u_slot_gate.u_icg_clone41``, captured
at 1,234.6 ps on the south-west gated branch. Of its 703 ps of data path,
237 ps lie in a wire chain from the register to an AO33 and 292 ps in the
buffer tree from the AO33 to the slot's clock gate clones.

Own checks on the top of record
-------------------------------

From the first pass; the database has not changed since.

.. code-block:: text

   mode   corner   setup WNS     setup TNS  failing    hold WNS      hold TNS  failing
   func   slow        -44.7        -604.5       57        29.1           0.0        0
   func   fast        182.0           0.0        0       -15.5       -4327.8      699
   shift  slow        358.4           0.0        0        29.1           0.0        0
   shift  fast        584.5           0.0        0       -15.5       -4327.8      699
   flat_timing: FAIL (func slow setup WNS -44.7 ps; func fast hold WNS -15.5 ps; shift fast hold WNS -15.5 ps)

   level        pins  min (ps)  max (ps) skew (ps)
   top         13835     371.9     575.9     204.0
   all         51459     371.9     575.9     204.0
   clock_flat: FAIL (skew 204.0 ps over 100 ps)

Flat setup equals the abstract sign-off's. Flat FF hold reads -15.5 ps on
lane 3's ``u_stager.pr_data[80]`` to the bank writer's FIFO entry
``g_fifo[3].u_fifo.g_entry[2].entry_q[80]``, the lane register's clock at
248.5 ps against 329.4 ps at the top register, a path that the abstract
run, on the lane's FF view, does not rank worst. ``check-slvt``,
``check-m7-tracks`` and ``top-check-floorplan`` pass.

Scan shift of the top of record
-------------------------------

``top-scan-shift`` on the round's database against the flow's chain report
(``make signoff`` at b4f9836, 61 minutes):

.. code-block:: text

   SCAN 32 chains, longest 1972 flops, 51517 flops, 3944 edges at 100 MHz
   SCAN 74723 scan_out checks with 0 mismatches, 51517 flop checks with 0 mismatches
   scan_shift top: PASS

Record figures
--------------

The top's recorded figures in ``runs/signoff.csv`` were those of run 18
(132a39d), which predates review row S8, and wire length that of run 12.
They were renewed from the top of record with ``signoff run
signoff/sculptor.toml -D record=build/top_fix/results --only
lock,bench,size,placement,routing,power,slack,constrained,exceptions,sdc,record
--record`` (at b4f9836, after the chain's sign-off run), which wrote 16
figures:

.. code-block:: text

   cell_area_um2 11296.1 (was 10722), excepted_endpoints 46371 (1172), exceptions 15 (14),
   hold_slack_ns -0.007984 (-0.039269), power_mw 274.235 (273.381), setup_slack_ns -0.044665 (-0.160567),
   synth_cells 47056 (45526), timed_endpoints 83890 (68805), wire_length_um 1.35113e+06 (1.563e+06)

That run failed only on the eight record rows of ``signoff/pending``, with
nothing failing under them once the figures were written, and the rows were
then removed. The chain's own sign-off run read the old figures, so its
``record`` check is open on those rows; the next sign-off of this database
compares with the renewed file.

What the closure round's route takes back
-----------------------------------------

The round's repair reached -8.3 ps at SS before its route, and the routed
round reads -44.7 ps. The round routes every signal net again, on the
guides of a new global route of the whole design. The wire capacitance of
each net in the flow's SPEF (``build/top/results/6_final.spef``) was
compared with that in the round's (``build/top_fix/results/6_final.spef``),
over the 71,912 signal nets in both (a script run here, not committed):

.. code-block:: text

   common nets 71912 base cap 250.9 pF round cap 249.4 pF (-0.58%)
   nets over 10 fF in base: 7461 median ratio 0.998, mean 0.992
   ratio q0.10 0.937
   ratio q0.90 1.053
   ratio q0.99 1.192
   net45519 23.2 -> 33.2 fF

The route leaves the total as it was but moves each net's capacitance: a
tenth of the nets over 10 fF grow by more than 5% and a hundredth by more
than 19%. ``net45519`` is the long net from ``u_scale_merge.row_slot[1]``
on the worst routed path (its resistance from 1.97 to 2.56 kOhm). The
repair sizes the paths that miss on the base's wires, and the nets that the
new route lengthens set the routed worst path. Keeping the unchanged nets'
wires would keep their extraction, but on run 18 routing the changed nets
among kept wires ended with 207 to 229 violations (record
2026-12-26-revision-reroute).

Late revision on the top of record
----------------------------------

``top-rev`` started in the chain once the top's sign-off run was stamped
open (15:42 UTC), on ``build/top_fix/results/6_final`` with the sign-off
run's extraction of it, with the revision's settings (``sb_*`` pins to the
east edge, the revision SDC, every path in scope, a 30 ps setup margin, a
3 ps hold margin, every signal net routed again, the route at 12 threads):

.. code-block:: text

   eco: 69616 standard cells, budget 2784 cells (4%)
   eco: 90 pins of {sb_*} to the east edge from 2.00 to 25.04 um, beside 95 cells at y 6.60 um on average
   eco: 90 nets changed outside repair estimated from placement
   eco pins moved, slow: setup WNS -44.7 ps TNS -481.9 ps, hold WNS 29.1 ps TNS 0.0 ps
   eco pins moved, fast: setup WNS 140.3 ps TNS 0.0 ps, hold WNS -8.0 ps TNS -131.5 ps
   eco repaired, slow: setup WNS 3.7 ps TNS 0.0 ps, hold WNS 29.1 ps TNS 0.0 ps
   eco repaired, fast: setup WNS 158.3 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   eco: 297 added, 0 removed, 174 resized, 28 moved, 471 changed of 69616 standard cells (0.68%, budget 2784)

With the pins moved, the script's timing on the sign-off extraction reads
the sign-off run's setup to the digit (-44.7 ps, TNS -481.9 ps against
sign-off's 482 ps in all). The repair then meets setup and hold before the
route. The worst port paths after repair are ing +46.3 ps setup and +11.0
ps hold, feed +28.0 and +4.3 ps, sb +38.1 and +21.8 ps.

The detailed route of the 72,693 nets went much as the closure round's
(37,754 violations after the first iteration, 22 after the 20th, 0 after
the 43rd) up to its 20th iteration (36), then held 3 violations from the 32nd iteration on (the router counts from
0):

.. code-block:: text

   violations after each iteration, 0 to 47:
   37554 4988 3248 1217 991 882 756 665 558 541 407 239 188 167 167 165 90 90
   52 36 36 16 16 14 11 10 10 4 4 4 4 4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
   after the 47th: Metal Spacing M3 1, Short M2 1, Short M3 1

Iterations past the 40th took up to 8 minutes each, and the router's count
would have run to its 64th, past the end of the session, so the route was
stopped at 19:24 UTC in the 48th, 3 h 30 min after it started. The
route kept its memory under 29.7 GB at peak. With ``top-rev`` failed, the
chain ended:

.. code-block:: text

   signoff: open steps: signoff-top
   signoff: failed steps: check-flat-timing check-clock-flat top-rev signoff-top-rev checks-rev handoff
   signoff: 13 passed, 1 open, 6 failed

Not done
--------

- The revision's route did not end, so the revision has no GDS, no sign-off
  run (``signoff-top-rev``), no own checks (``checks-rev``: flat timing,
  flat clock, M7 tracks, scan shift, changed-cell count) and no hand-off
  views (``make handoff``, which builds both revisions). The route of
  every signal net runs to the router's own iteration count, where the
  flow's top route is bounded at 40; whether the revision's route should be
  bounded, with its violations routed again, has not been tried.
- The top's misses at sign-off stay open, each on its row of
  ``signoff/pending``: setup -44.7 ps at SS, hold -8.0 ps at FF in both
  modes, port skew 71.8 ps at SS (TT and FF also over), two slew pins and
  IR drop 3.97%. Flat FF hold (-15.5 ps) and flat clock skew (204.0 ps)
  fail the own checks.
- The closure round's route spreads the nets' wire capacitance and so
  takes back the repair's margin on the worst paths; no round that keeps
  the unchanged nets' wires was tried on this top.

Sign-off gate, open items by item, one database of record, scan_en timed
========================================================================

Four faults in how ``make signoff`` and the sign-off configurations judged
the design were fixed, and ``make signoff`` was started from an empty build
folder on a new machine to sign off both levels again on the result.

Verdict of a sign-off step
--------------------------

``signoff run`` exits 0 on SIGNOFF OPEN, and the stamp rule of
``make signoff`` wrote ``pass`` on any exit 0. A level whose every miss had
a row in ``signoff/pending`` was therefore counted as passed, and
``make signoff`` could end in success on it. ``signoff-lane``,
``signoff-top``, ``signoff-lane-rev`` and ``signoff-top-rev`` now read the
verdict from the run's ``report.json`` and fail unless it is PASS. The
stamp rule writes ``open`` for a step whose log shows an OPEN verdict. An
open step lets the steps after it run on its database, but the summary
counts it apart and ``make signoff`` ends in failure. ``signoff-rev`` was
split into its two runs, so that each stamp holds one verdict.
``make signoff-verdict-bad``, now in CI, gives the verdict an OPEN report
(``tests/cases/signoff_open``), which it must reject:

.. code-block:: text

   signoff verdict: OPEN in tests/cases/signoff_open

A step that ran the verdict on the same report through the stamp rule (a
target added for the trial from a makefile outside the tree) was stamped
``open``, not ``pass``.

Open items by item
------------------

The rows ``sculptor:ir``, ``:slack``, ``:clocks`` and ``:electrical``
excused whole checks, so a new recovery, gating, clock-slew, capacitance or
port-buffer miss would have ended as SIGNOFF OPEN with nothing new flagged.
The rows now name the items that failed on run 27: ``setup/func/*``,
``hold/func/*``, ``port_skew/func/*/clk``, ``slew/func/*``, ``drop/VDD`` and
``drop/VSS``. No top sign-off has yet run under the new keys (see below).

One database of record
----------------------

``signoff/sculptor_eco.toml`` held the revision's ``[frozen]`` start to
``build/top/results``, the flow's database before the closure round, while
the revision is made from ``build/top_fix`` and its cell count compares
with that. ``sculptor.toml`` also defaulted to the pre-closure database.
Both configurations now include ``signoff/sculptor.record.toml``, which
names the record's folder, and the Makefile reads ``TOP_RECORD`` from it.
``signoff run signoff/sculptor_eco.toml --only frozen`` on the empty build
folder, before and after the change:

.. code-block:: text

   error run: frozen.start: there is no file build/top/results/6_final.odb
   error run: frozen.start: there is no file build/top_fix/results/6_final.odb

scan_en in the shift mode
-------------------------

Both modes held ``scan_en`` by case analysis, 0 in the functional mode and
1 in the shift mode, so its net to every scan flop's SE and every clock
gate's test enable was never timed at sign-off. The shift constraints of
both levels now hold ``test_mode`` alone. At the top ``scan_en`` takes the
shift budget on both clocks, since it enters both domains. The first
version cut the pairings of one clock's delay with the other clock's
registers by false paths, and CI's early run of the top failed on it:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 41 s
           fail crossings/shift: pclk to clk: no bound on the paths to
           u_bank_writer.g_fifo[0].u_fifo.g_entry[0].u_gate.u_icg/SE, ... and 39 more
   FAIL  exceptions   2 of 3 items passed, 42 s
           fail paths: 1 of 15 exceptions match no path in any mode:
           set_false_path at constraints/sculptor.shift.sdc:45

A crossing must keep a bound, so those pairings are now bounded by one
shift period (``set_max_delay -ignore_clock_latency``), which overrides the
crossing bound of one core period for ``scan_en`` alone. The pclk pairing
reaches only the scan flops' SE pins, which the synthesized netlist does
not have, so the early run now reads the top's floorplan database, after
the scan swap (the floorplan takes 91 s). There exceptions, constrained
(19 of 19 items) and sdc pass, with 43,010 excepted endpoints against
1,283 on the synthesized netlist.

The lane's own sign-off on this run times ``scan_en`` at SS with +3.95 ns
of setup slack into ``u_stager.g_buffer[1].g_position[22].u_position_gate.u_icg/SE``.
The lane's views for the top carry ``scan_en`` setup and hold arcs
(260.1 and 37.1 ps at SS), so the top's shift mode times the pin into the
lanes too.

Flow faults met on the way
--------------------------

- ``make signoff`` runs its steps side by side, and on an empty build folder
  its ``top-final`` step stopped within a second on
  ``No rule to make target .../2_1_floorplan.sdc``, because the flow's rules
  are serial (the floorplan writes its SDC beside its database, with no rule
  of its own). Every flow call now runs with ``-j1``.
- ``global_route -start_incremental`` without ``-allow_congestion`` sets the
  router's congestion rule to strict, and run 28's late setup repair
  stopped there with GRT-0232. The incremental starts of the top's global
  route, its late setup repair and the ECO round now carry the flag.

The run
-------

The lane was built first on its own (``make lane-final NUM_CORES=8``, 74
minutes with CI beside it), then ``make signoff NUM_CORES=10
SIGNOFF_JOBS=3`` was started at fd63c16 on that build folder. Its
summary:

.. code-block:: text

   signoff: failed steps: top-final top-fix signoff-top top-scan-shift check-flat-timing
     check-clock-flat check-slvt check-m7-tracks top-check-floorplan top-rev signoff-lane-rev
     signoff-top-rev checks-rev handoff
   signoff: 6 passed, 0 open, 14 failed

The lane's sign-off and the lane revision's first failed on their record
check alone, because timing ``scan_en`` moves two recorded figures:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)
           fail timed_endpoints: 51053, recorded as 40976 (within 820)

The figures were recorded again (``--only constrained,exceptions
--record``, 426eab1), the two stamps removed and the two steps run again.
The lane then gives SIGNOFF PASS with 29 checks, with the same figures to
the last digit as the lane of record built on the previous machine (setup
+6.079 ps at SS, hold +7.345 ps at FF). The lane's shift mode reads
+3.66 ns of setup at SS (the worst is the output ``pmax_valid``),
+3.95 ns on ``scan_en``, and +16.4 ps of hold.

The top (run 29) is the flow of run 28 with ``-allow_congestion`` at the
start of each incremental route. Its global route read the same figures as
run 28 to the last digit up to the hold passes: -195.4 ps after the first
route, -106.1 ps after setup repair and -198.4 ps (TNS -86,801 ps) after
the two hold passes, whose full route left 150 gcells over (M3 58, M5 37,
M7 32, against 8 after the last route of run 27). The late setup repair,
now allowed to run over them, stopped after 192 iterations on a router
fault:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (355, 53) usage=65535 limit=3400

An edge usage of 65535 is an underflow of the router's count, so the flag
does not route this top either, and it was taken off again (16c43dc). The
worst paths of the repair were ``u_bank_writer.bank_write_address[65]``
and ``bank_write_data[725]``. The top is therefore not routed on the
current views, no top sign-off ran under the new gate and the new pending
keys, and the steps after ``top-final`` did not run.

The congestion report of the hold passes' route
(``reports/congestion_hold.rpt``) lists 125 overflowed gcell edges, every
one in the north strip between y 200 and 280 um: 54 at x 280 to 320 um and
44 at x 120 to 160 um, the two ends of the 160 um merge box, 21 at x 160 to
200 um above its west end, and 6 elsewhere. The nets named there are lane inputs (``in_data``, ``in_row``),
the distributor's lane registers and buffers of the repair. That is where
the next attempt on the top must free tracks.

The lane revision's second sign-off gives SIGNOFF PASS with 30 checks.

Not done: the top's route, closure round and sign-off, the top's own
checks, the revision and the hand-off views, all of which follow
``top-final``. The new pending keys and the top's ``scan_en`` timing have
not yet met a top sign-off.

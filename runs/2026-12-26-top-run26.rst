Rebuild on a new machine, top run 26
====================================

The build folder of the earlier runs did not survive a change of machine,
so every database was made again from the committed files at 8e4e666: the
lane to GDS, its views, then the top (run 26). Nothing in the flow was
changed. This record gives what the rebuild showed about repeatability and
the figures of run 26, the first top of the current RTL (after review row
S8) whose global route met the 5% bar for a detailed route.

Lane
----

``make lane-final NUM_CORES=8`` took 43 minutes (2,591 s, the flow's own
table), the detailed route 22.8 minutes at eight threads with 0
violations, 15.2 GB at its peak. The views were written from the final
database and its SPEF, one corner a session (``flow/lane/views.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Lane of record (``runs/signoff.csv``, e852765, db14d50)
     - Rebuilt at 8e4e666
   * - ``signoff run signoff/sculptor_lane.toml``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup / hold slack (ns)
     - 0.006079 / 0.007345
     - 0.006079 / 0.007345
   * - wire length (um), power (mW)
     - 2.5213e+05, 27.328
     - 2.5213e+05, 27.328
   * - ``signoff run signoff/sculptor_lane_eco.toml``
     - SIGNOFF PASS, 30 checks (a7d7c79)
     - SIGNOFF PASS, 30 checks
   * - ``make lane-scan-shift``
     - 9,408 scan_out and 9,402 flop checks, no mismatch
     - the same
   * - ``make lane-check-floorplan``, ``scripts/xcheck.sh``
     - PASS, PASS
     - PASS, PASS

At a fixed thread count the lane repeats to the last digit of every figure
that sign-off records.

Top, run 26
-----------

Order of the build. To start the top while the lane routed, the top was
synthesized and placed on views of the lane's tree database (the same
abstract and pins, ``make lane-views LANE_VIEW_ODB=build/lane/results/4_cts.odb
LANE_VIEW_TREE=1``), and the final views were put in place before the top's
global route. ``make top-final`` builds the top on the final views only, so
run 26 is not what ``make signoff`` builds; its placement and tree differ
from such a build by the lane's boundary timing. (The flow placed the top a
second time when the view files changed under it; the figures are of that
second placement.) Eight threads up to the global route, 14 for the
detailed route.

Figures at SS, func mode, from the step logs:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - placement (ideal clocks)
     - -5.97
     - -27.7
     - n/a
     - n/a
   * - after the tree and its repair (placement parasitics)
     - +0.58
     - 0
     - +15 margin met (1,033 hold buffers)
     - n/a
   * - global route, before repair
     - -205.8
     - -67,653
     - -48.8
     - 6
   * - after design and setup repair (957 s and 1,101 s)
     - -71.9
     - -29,727
     - -48.8
     - n/a
   * - after the two hold passes (2,999 and 679 pins)
     - -124.2
     - -24,041
     - -2.6
     - 9
   * - after the late setup repair, restarted (see below)
     - -39.5 (-32.9 in the repair's own estimate)
     - -11,394
     - -2.6
     - n/a

The late setup repair in the global-route step crashed the first time:
``Signal 11 received`` at move 312 of ``repair_timing``, with the
incremental global route open, at -64.5 ps in its own estimate (worst
endpoint ``u_bank_writer.bank_write_data[713]``). The step's restart from
the database written after the hold passes (``make top-script
SCRIPT=flow/top/global_route_resume.tcl LOG=5_1_grt_resume``) routed the
design again in full, gave the hold passes' figures again (-124.19 ps), and
its repair ended in 148 s on -32.9 ps (449 cells resized, 66 buffers in,
25 out); legalization and the incremental route cost 6.6 ps. Run 25, the
same restart on run 24's database, had ended on -124.5 ps: the setup
repair at global route depends on the routes it is given, and a different
placement gave a different end.

-39.5 ps is 4.3% of the 909 ps period, inside the 5% at which a detailed
route is started.

Detailed route
--------------

``make top-do-5_2_route NUM_CORES=14``: 0 violations after the 21st
iteration, in 81.7 minutes (4,901 s) and 29.5 GB at its peak. Violations
after each iteration (iteration numbers from 0; the router's log), against
run 25 and run 18:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Iteration
     - Run 26
     - Run 25 (0bd0c44)
     - Run 18 (132a39d)
   * - 0
     - 29,619
     - 30,070
     - 27,849
   * - 1
     - 6,794
     - 7,561
     - 6,108
   * - 3
     - 1,393
     - 1,765
     - 570
   * - 5
     - 626
     - 1,091
     - 121
   * - 10
     - 216
     - 604
     - 21
   * - 15
     - 20
     - 188
     - 6
   * - 21
     - 0
     - about 124 (not ended)
     - n/a (2 at the end)

From the 5th iteration on, every violation lay in the scale merge's box
in the north strip (x 160 to 280 um, y 240 to 280 um in the 5th
iteration's report: 311 end-of-line keep-outs, 159 shorts, 57 spacing);
the last four, after the 20th, at y 253 to 255 um, three of them against
the supply rails on M2 to M4.

Lane abstract step
------------------

Since run 26 was placed on the tree database's abstract, whose M6 and M7
obstructions and threshold-voltage layers end 0.005 um west and 0.107 um
east of the final abstract's, ``flow/top/lane_abstract.tcl`` did not find
the two equal. It gave the placed lanes the final obstructions and took off
the wires of every net that reached into them: 5,887 nets, among them every
net on a lane pin, since the pins lie inside the full-outline M1 to M5
obstruction of both abstracts. Routing those again left 10,504 violations
at 80% of the first iteration (stopped).

The step now counts a shape only where it reaches into a final obstruction
outside every obstruction that the route had already kept it from (the
intersection with the final box must not lie inside one of the routed
abstract's boxes on that layer). Run again on the same routed database it
found 0 nets, and wrote the database with the final obstructions. A top
built on the final views (make's order) has equal abstracts, and the step
does nothing there, as before.

That database did not carry the final abstract all the same: sign-off's
macros check found the lane master different from the final LEF on six
threshold-voltage obstruction layers, holding both the routed abstract's
boxes and the final ones. ``odb::dbBox_destroy`` leaves a library master's
boxes in place (tried alone on the tree-database LEF: 11 obstructions
before and 11 after). The step now compares the master with the final LEF
once the nets are routed and stops if they differ. On a copy of run 26's
routed database (``make top-lane-abstract TRIAL=_abs``) it found 0 nets
and stopped with ``lane_abstract: the routed top's lane master keeps
obstructions that .../sculptor_lane.lef does not have; build the top on the
final lane views``.

Sign-off and own checks
-----------------------

``make signoff-top NUM_CORES=12`` (``signoff run signoff/sculptor.toml -D
top=build/top/results/ -j 12``), the first sign-off run of a top of the
current RTL. Passed: lock, size, structure, design, placement, bench,
crossings, coverage, equiv, grid, parasitics, corners, gatesim (24 of 24),
power, lvs, exceptions, constrained, sdc, mutants. The rest:

.. code-block:: text

   FAIL  rtl          nothing fails under the pending row sculptor:rtl: remove the row
   FAIL  routing      nothing fails under the pending row sculptor:routing: remove the row
   FAIL  macros       lef/sculptor_lane: 6 differences from the LEF that the layout was made with
   OPEN  slack        setup/func/SS: -0.098739 ns, u_scale_queue.next_beat_q[0] to sb_data[0];
                      646 of 33736 endpoints miss; hold/func/FF: -0.006916 ns,
                      u_lane2/pr_data[57] to u_bank_writer.g_fifo[2].u_fifo.g_entry[2].entry_q[57]
   OPEN  electrical   slew/func/SS: 61 pins over; worst u_scale_merge.u_column_gate.u_icg_clone28/ENA
                      0.4446 ns; capacitance: 1 pin, _40208_/Y 24.57 fF (at most 23.04)
   OPEN  clocks       port_skew/func/SS/clk 0.049849 ns (at most 0.04545), 41 of 1655 port registers;
                      TT 0.050975, FF 0.053243; clock slew/func/TT 209.45 ps on 19 pins (u_feed.tile_out)
   OPEN  ir           drop/VDD 3.7554 % (26.3 mV at clkbuf_2_1__f_clk_trunk_south_west_gated_net),
                      drop/VSS 3.3573 % (at u_lane1)

So the rtl and routing rows were removed from ``signoff/pending``: run 26
matches the RTL, and its routing has no short, where runs 18 and 21 ended
on M5 shorts at the lanes' north edges. The macros failure is the abstract
fault above.

Own checks on the final databases (``make check-slvt check-m7-tracks
check-clock-flat check-flat-timing``, ``make top-check-floorplan``):

.. code-block:: text

   all (top + 4 lanes)      14,062   217,869    6.5%        slvt_share: PASS
   M7 tracks over the die: 6942, taken 2414, free 4528 (65.2%)   m7_tracks: PASS
   check_floorplan top: 0 failed
   top 13835 pins 383.9 to 532.1 ps, skew 148.2; lanes 39.2 each
   clock_flat: FAIL (skew 148.2 ps over 100 ps)
   func   slow   setup -254.9 (859)   hold  20.9
   func   fast   setup  109.5         hold -22.5 (482)
   shift  slow   setup  436.2         hold  19.1
   shift  fast   setup  661.0         hold  -4.6 (8)
   flat_timing: FAIL

The flat worst path runs from ``u_scale_merge.scale_data[60]`` through two
BUFx16f (the second loaded with 71.8 fF) to lane 3's input hold cell
``hold7131`` (HB4xp67), and 619 ps of it lie between the second buffer's
output and the hold cell's output: the top's wire to the lane pin, the
lane's input wire and the hold cell. The lane's own sign-off times that
input against its port budget. This path was not analysed further in the
session. The top alone, on the lane's Liberty view, reads -98.7 ps.

ECO round on run 26
-------------------

``make top-fix TOP_REV_BASE=build/top/results/6_final REV_THREADS=3
REV_STOP_BEFORE_ROUTE=1`` (every path in scope, 30 ps setup margin,
the base's constraints, no pin moved), on the final SPEF, which gives the
sign-off run's figures to the tenth (-98.7 ps, -6.9 ps). Two faults of the
round's script came out and were fixed on the way:

- The slew repair added last session stopped the round at once:
  ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net40480``
  after ``Load pin 'u_scale_queue.sb_data[7]$_DFF_P_/D' is dont_touch``.
  It is now caught like the setup rounds' stops.
- Every setup round then stopped at its first move on the same error,
  since every cell with a pin on a clock net was held, registers and macros
  among them (11 cells changed, -79.0 ps). Registers, macros and lanes are
  now left free, as the clock gates were; the register masters are barred
  from use, so that no register is resized, and the round's count of
  clock cells still fails it if one is changed.

With both, before the route:

.. code-block:: text

   eco base, slow: setup WNS -98.7 ps TNS -12181.6 ps, hold WNS 27.3 ps
   eco base, fast: setup WNS 144.9 ps, hold WNS -6.9 ps TNS -73.2 ps
   eco repaired, slow: setup WNS -14.0 ps TNS -23.6 ps, hold WNS 27.3 ps
   eco repaired, fast: setup WNS 151.6 ps, hold WNS 3.1 ps
   eco: 309 added, 0 removed, 703 resized, 126 moved, 1012 changed of 68529 standard cells (1.48%, budget 2741)
   eco: wires removed from 1675 nets

The slew repair alone took setup from -98.7 ps to -57.3 ps (the first
line of the setup round's table). The round's detailed route, which routes
every signal net again, was not run in this session, so whether the repair
holds once routed is not known; on run 18 the route took back up to
28.7 ps of a repair at a 10 ps margin (record 2026-12-26-revision-reroute).

The sign-off run's verdict, after drc (pass, 270 of 1,350 windows) and
record:

.. code-block:: text

   FAIL  record       12 of 18 items passed
           fail setup_slack_ns: -0.098739, recorded as -0.16057 (within 0.0182)
           fail hold_slack_ns: -0.006916, recorded as -0.039269 (within 0.0182)
           fail synth_cells: 47056, recorded as 45526 (within 911)
   SIGNOFF FAIL sculptor (not signed off): 22 passed; failed: rtl, macros, routing, record;
     open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The recorded figures are run 18's; each differing one now has a pending
row until the top of record is built in make's order and recorded again.

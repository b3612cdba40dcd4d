Top run 16: port registers, repair margins and hold at global route
====================================================================

Run 16 is the top built on the lane of record of 2026-12-25 (record
2026-12-25-lane-route-margins), with these changes against run 15, each
from a report of run 15's routed database:

- Port registers beside their pins (``flow/top/port_registers.tcl``, after
  global placement). Run 15's sideband registers stood up to 373 um from
  their pins, and the port buffer ``output2217`` drove ``sb_data[6]`` over
  260 um: 281 ps of slew estimated at global route, 480 ps after routing.
  The step moved 2,447 cells of 1,180 ports, 633 of them registers.
- Design repair at every stage works to margins of 25% on slew and 10% on
  capacitance. Run 15's repair at global route cleared 232 slew misses, and
  229 came back after routing.
- ``test_mode`` is held at 0 by the flow's constraints, and design repair
  leaves a constant net alone: its port net kept 1,382 ps of slew at
  sign-off (run 15's record put that on the ``rst_n`` net; the pins
  ``_57336_/A``, ``_57337_/A2`` and ``_61351_/B`` are on ``test_mode``). The
  case is lifted for design repair after the tree and at global route.
- Leaf balance after the tree (``flow/top/post_cts.tcl``): a leaf buffer
  whose registers arrive more than half a delay step ahead of the 90th
  percentile of its branch gets up to two delay buffers. Run 15's routed
  leaves spread 30 to 75 ps within one branch (south-east free 402.2 to
  477.1 ps), which set its worst setup path. Tried first on the finished
  tree of a trial, the step moved every leaf later by about 25 ps and left
  the spreads as they were (south-west free 381.9 to 434.2 ps before, 413.6
  to 461.2 ps after); run 16's routed figures below decide whether it stays.
- Hold at global route. Run 15 left hold to the ECO round because hold
  repair stalled there. Each SI pin short of the margin now gets delay cells
  of its own first (``flow/common/scan_hold.tcl``), and hold repair may
  trade setup for hold, since it stalled again on a data pin (below).

Trial and run
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Trial (run 15's views, no leaf balance)
     - Run 16
   * - After placement repair, ideal clocks
     - -56.6 ps on 123 endpoints (``u_scale_queue.sb_data[53]``)
     - -158.7 ps on 621 endpoints (``u_distributor.credit_q[0][1]``)
   * - After the tree's repair
     - -38.0 ps on 318 endpoints, 1,207 hold buffers
     - -63.6 ps on 17 endpoints (``sb_data[53]``), 151 hold buffers
   * - Global route, before repair
     - -163.0 ps, TNS -27,803 ps, hold -58.9 ps
     - -184.5 ps, TNS -30,679 ps, hold -25.9 ps
   * - After design repair
     - 507 slew misses, 761 buffers (13 minutes)
     - 513 slew misses, 801 buffers (15 minutes)
   * - After setup repair (worst 20%)
     - -142.4 ps, TNS -6,973 ps
     - -137.4 ps, TNS -3,595 ps

The sideband data registers now stand at their pins, so the 373 um from the
scale queue's slot select falls inside their own cycle, and
``sb_data[53]`` is now the register's D path instead of the output. The
bank writer's path from its FIFOs' read index to ``bank_write_data`` stays
the worst at global route (-141 ps in the trial).

Setup repair's own table ended at -63.5 ps on 31 endpoints in run 16, and
the same database read -137.4 ps once legalized and routed again
incrementally; the difference has not been traced yet.

The trial's first pass of scan-hold cells stopped on GRT-0232 ("Routing
congestion too high") inside the parasitics update: the incremental route
was started ahead of the edit, which took the router out of the congestion
allowance of the step. It now starts after the edit, as after each repair.
In run 16 the passes gave delay cells to 778, 66 and 1 SI pins. Hold repair
then held at -11.1 ps on ``u_scale_merge.g_capture[2].rs_lane_q[13]/D`` for
280 iterations (total -25.0 ps, 66 buffers) and was stopped. Run again
from the tree's database with ``-allow_setup_violations``, it held on the
same endpoint at -11.1 ps for 360 iterations (total -13.4 ps) and was
stopped again, so setup was not what held it.

Hold repair is therefore no longer called at global route. Each pass of
the step puts a delay cell in front of every SI pin short of the margin
(HB4xp67) and of every other such pin with at least 60 ps of setup slack
(HB1xp67), for two passes; the pins with less slack go to the ECO round.
On run 16's state the first pass found 778 SI pins and 589 other pins. Its
first form inserted the cells on placement estimates and then routed
incrementally, and the placer's legalization crashed in the router's
callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``); the pass now
legalizes without the incremental route and routes again in full.

Bank writer: RTL change
-----------------------

The bank writer's worst path runs from ``g_fifo[j].u_fifo.read_index_q``
through the FIFO's head select (1,300 loads) and the bank's A/B select to
``bank_write_data`` up to 300 um away. Sizing and placement have not
recovered it in runs 13 to 16 (-127.7 ps at sign-off in run 15, -141 ps at
global route in the trial).

A first change kept the head in a register of its own (a FIFO parameter).
The bench (16 items) and coverage passed with it, but it added 1,064 flops:
the clk domain then held 14,876 scan flops, over the seven top chains of at
most 2,000 (``scan stitch: 14876 flops on clk do not fit 7 chains``), and
its mutant draw caught 25 of 30 (83.3%, bar 85%). It was not kept.

The change kept (``SHIFT_HEAD`` of ``sculptor_gated_fifo``, set by the bank
writer only) holds the head in entry 0. A pop moves every entry one place
toward it and a push lands behind the last entry that stays, so head_data
leaves a flop, the read and write indices go, and no flop is added. The
next-value select of each entry depends on the count alone, and push and
pop reach only the entries' clock gates. The FIFO's ports behave cycle for
cycle as before, so the credit loop (R = 4) is unchanged.

.. code-block:: text

   signoff run signoff/sculptor.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl_shift -j 3
   PASS  bench        16 of 16 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 129 s      lines 100%, branches 99.4%
   PASS  mutants      2 of 2 items passed, 836 s      26 of 30 (86.7%), control 18 of 20 (90%)

The RTL change redraws the mutants. The survivors are 17, 25, 28, 95 and 108
(the old 17, 25, 28, 96 and 109 of record 2026-12-24-bench-mutants) and a
new one, 20: the read clock of bank 2 inverted (``rclk`` of
``g_bank[2].u_bank.u_regfile``, which the mutated netlist drives with
``clk`` XOR the mutant's select bit).

Bank 2 then reads on the falling edge, half a cycle before the rising edge
on which it reads without the fault, from the same enable, address and
memory word. The bank model held its output until the next read, and the
feed never reads a bank in two consecutive cycles, so the word was still
on the output when the feed took it one edge after the read. The mutant was
invisible at the ports with that model. The model
(``tb/models/fakeregfile_128x64.sv``) now leaves ``rdata_out`` unknown after
an ``rclk`` edge without ``ren_in``. The Liberty view allows this, since its
arc from ``rclk`` to ``rdata_out`` has no condition on ``ren_in``. With the
fault the word is gone at the edge on which the feed takes it, and every
even feed word fails in bytes 16 to 23, which are sub-word 2 of line 0 and
come from bank 2. The RTL and the draw are unchanged (the two runs'
``mutants.csv`` list the same numbers and changes).

.. code-block:: text

   signoff run signoff/sculptor.toml --only lock,design,bench,coverage,mutants --out build/signoff/h_mut -j 3
   PASS  bench        16 of 16 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 848 s
   20,all,caught,test=workload,rtl/sculptor_bank_sram.sv:18: ... inverted at pin rclk of g_bank[2].u_bank.u_regfile
   BENCH FAIL at 428.593 ns, clk cycle 472: tile 3 word 0: got kind 1 plane 0 word 0 last 0,
     want kind 1 plane 0 word 0 last 0, first data byte difference 16 (got 3c want 00)

.. list-table::
   :header-rows: 1

   * - Figure
     - Holding bank model (``build/signoff/rtl_shift``)
     - Unknown output after an idle edge (``build/signoff/h_mut``)
   * - Bench
     - 16 of 16, ``cycles_per_tile`` 128.00
     - 16 of 16, ``cycles_per_tile`` 128.00
   * - Coverage, lines and branches
     - 100%, 99.44%
     - 100%, 99.44%
   * - Mutants, whole draw
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Mutant 20
     - survived
     - caught by ``test=workload``

Both runs are on the RTL of e6d0847. Before the full run, a bench built from
the mutated netlist of ``build/signoff/rtl_shift`` ran ``test=all_a`` with
mutant 20 on and off under each model. With the holding model both runs
passed. With the new model the run without the mutant passed and the mutant
failed at clock cycle 472. The four-state check's compile and
simulation, run into ``build/h_mut/xcheck`` with the new model, gave XCHECK
PASS (336 feed words, no unknown output). The gate-level runs (``gatesim``)
were not made with the new model. The lane's SRAM model
(``fakeram7_128x64``) was not changed.

A placement of the top with the change (``make top-place TRIAL=_r``, three
threads, lane of record's views) reads -90.8 ps on 2 endpoints after
placement repair (TNS -100.3 ps, worst ``u_scale_queue.sb_data[52]``), with
no bank writer path among them; run 16 read -158.7 ps on 621 endpoints at
the same step. The sideband data registers now stand at their pins, so the
373 um from the queue's slot select lies on their D paths. At placement the
last stage of that wire (a BUFx16f driving 63.6 fF) read 843.7 ps of slew
and 279.6 ps of wire delay: the setup repair after placement runs with
buffer removal first, so the repeaters that design repair had put on the
wire may have been taken out. The tree's design repair buffers it again;
this has not been traced further. No tree, route or sign-off has been run with the change.

The same trial went on through the tree and into global route at 71569da
(``build/top_r``). After the tree's repair it read -99.7 ps on 257
endpoints (worst ``u_distributor.g_lane[1].u_lane_gate.u_icg_clone8/ENA``),
with 1,789 hold buffers and 77 leaf delay buffers. Global route before
repair read -221.2 ps, TNS -63,950 ps and hold -79.7 ps; design repair
cleared 465 slew misses with 751 buffers in 15 minutes. Setup repair was
still running when this record was written, at -61.3 ps by its own table
on 1,242 endpoints, worst ``u_feed.u_fifo.g_entry[0].u_gate.u_icg/ENA``
(the feed's FIFO, which keeps its ring form); no bank writer path was
among the worst. The run was stopped there, so the hold passes of the new
step, the detailed route and the sign-off of the new RTL have not run.

Not run this time on any run 16 database: detailed route, sign-off, flat
timing, flat clock, IR, scan shift and the ECO round (whose new access-point
retries and scan-hold cells are therefore untried).


Top run 31 routed, and clock sinks behind long tree wires
=========================================================

Run 31 is the flow of ad0149e (the repair on the legal placement run
twice) from run 30's resized placement, at ten threads; its placement and
global route are in record 2026-12-27-top-run30. This record takes it
through detailed route, and adds a step to the closure round against the
clock slew miss that sign-off found on run 30.

Build folder after a new checkout
---------------------------------

The build folder was kept from the earlier session, but the checkout was
new, so every source file was newer than every result. ``make signoff``
then started the top's flow again from synthesis, because the flow's stages
are judged by file dates. It was stopped at global placement (3 min). Its
new synthesis, floorplan and I/O placement were compared with run 31's
global placement, which they feed: the same 45,256 instance names and
masters apart from buffers and ties, and the same 1,282 pin positions. The
results were then dated in stage order again, so that the flow's make
takes run 31's later stages as current, and ``make signoff`` was started
again on them.

Detailed route
--------------

``make signoff NUM_CORES=10 SIGNOFF_JOBS=3`` at 15b4585 kept run 31's global
route by its digest and ran the flow's detailed route at ten threads, from
21:47 UTC. Violations by iteration, from the log of the bounded route
below, which gave each count that was read from the first route's log
while it ran (30,484, 7,172, 1,696, 1,035, 384 and 214); the 1 from the
35th iteration on is from the first route's log:

.. code-block:: text

   0th 30,484   1st 7,172   2nd 6,383   3rd 1,696   4th 1,035   5th 866   9th 384   10th 214
   15th 107   16th 33   18th 11   21st 3   (35th to 53rd: 1)

From the 35th iteration on one violation stayed, an M3 spacing between
``_07200_`` and VSS at (298.43, 254.32) um. The 46th iteration (stubborn
tiles) took about 8 minutes, and the 53rd had not ended after more than
70 minutes, three hours and forty minutes into the route. The route was
stopped there. Since the closure round routes every signal net again, the
flow's detailed route now ends after ``TOP_ROUTE_END_ITER`` (40) iterations
(0f5b20b), and the route's digest includes that argument. Run 31's route
was started again on that rule at 01:30 UTC, at ten threads, from the same
global route (its digest was unchanged). It ended after its 40th iteration
with the same one violation, in 1 h 52 min (peak 28,720,832 KB in the
flow's log), and ``5_route.odb`` was written with its digest at 03:22 UTC.
The flow's finish (final report and GDS) was running at this stop.

Clock sinks behind long tree wires (9ff3f6e)
--------------------------------------------

Run 30's sign-off read 121.55 ps of clock slew at TT on
``u_distributor.head_beat_q[5]/CLK`` against 60 ps, 15 of 13,920 clock
pins over. They are the registers of two north free tree nets,
``clknet_3_3_0`` and ``clknet_3_2_0``, which the tree builder hung on the
tree 62.1 and 42.7 um from their driver. On the flow's SPEF at SS the
worst of them read 121.6 and 95.2 ps while their drivers' outputs read 16.0
and 16.3 ps, so the slew is the wire's, and the wire's share does not shrink at TT: sign-off
read 121.55 ps at TT on ``clknet_3_3_0``, where the round's session read
121.6 ps at SS on the same net. The clock
gates of the gated branches read up to 66 ps at SS on that SPEF and passed
at TT, since their slew is mostly their drivers' own.

The closure round (``make top-fix``) now takes every clock gate or register
pin over 45 ps at SS whose slew exceeds its driver's by more than 20 ps
and which lies more than 20 um from the driver, and splits its net's clock
gate and register pins behind leaf buffers (``BUFx12_ASAP7_75t_SL``) at
their middle, with the flow's own split (``flow/top/clock_split.tcl``,
register pins only). The net's buffers, and the tree below them, stay.

The trials ran the round on run 30's database at four threads, stopped
before its detailed route. The first split every net with a pin over 45 ps
(80 nets behind 231 buffers, most of them clock gates' own nets) and was
stopped. Tests of distance alone, and of nets that drive tree buffers, did
not separate the long tree wires from the clock gates' nets, and one of
them stopped on the round's check of changed clock cells, which now
excepts the split's buffers and the cells of the pins it moved. With the
wire test the round split 4 nets, and then read setup +135.3 ps and hold
-65.3 ps at SS against the base's -62.0 and -8.1 ps, and ended at -72.0
ps after repair. Timing the round step by step in a scratch copy of the script
located the jump at the round's global route:

.. code-block:: text

   eco dbg split, slow: setup WNS -67.0 ps TNS -5354.7 ps, hold WNS -8.1 ps TNS -28.3 ps
   eco dbg before grt, slow: setup WNS -67.0 ps TNS -5354.7 ps, hold WNS -8.1 ps TNS -28.3 ps
   eco dbg after grt, slow: setup WNS 135.3 ps TNS 0.0 ps, hold WNS -80.3 ps TNS -5923.6 ps

After that route every net of the worst paths read no wire delay (the
path from ``clk`` read 8.99 ps at the input against 28.60 ps before), so
once the route has new nets to lay, the nets that it skips lose their
extraction. Without new nets, as in the closure round until now, it
routes nothing and the figures stay. The split now comes after that route,
and its cells are moved one site and back so that the split nets are
estimated from placement. The trial on run 30's database (four threads,
stopped before the detailed route):

.. code-block:: text

   eco: 80 clock nets with clock gate or register pins over 45 ps, 4 of them with such a pin behind a long wire
   eco: clock sinks split off 4 nets behind 9 BUFx12_ASAP7_75t_SL: clknet_3_1_0_clk_trunk_north_free_net
     clknet_3_2_0_clk_trunk_north_free_net clknet_3_3_0_clk_trunk_north_free_net
     clknet_leaf_12_clk_trunk_south_east_gated_net
   eco pins moved, slow: setup WNS -62.0 ps TNS -5064.2 ps, hold WNS -8.1 ps TNS -24.3 ps
   eco pins moved, fast: setup WNS 140.4 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -55.6 ps
   eco repaired, slow: setup WNS -3.6 ps TNS -3.6 ps, hold WNS 21.9 ps TNS 0.0 ps
   eco repaired, fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
   eco: 237 added, 0 removed, 293 resized, 63 moved, 530 changed of 68971 standard cells (0.77%, budget 2758)

These are the round's figures without the split (record
2026-12-27-top-run30), with FF hold at the split's first report 8 ps
better. The routed effect on clock slew has not been measured.

The same route is run in the late revision for the moved pins' nets, so
the revision's repair may also have read the other nets without wires.
This was not checked.

Interface: CONFIG_BUSY in the first cycles of a reset
-----------------------------------------------------

The register table's ``STATUS`` row said that ``CONFIG_BUSY`` is 1 from
either reset until the handshake that follows has ended. Read against the
RTL (``u_core_control``, ``u_apb_regs``, ``sculptor_sync``): after
``rst_n``, ``cfg_wanted`` is set at ``clk`` edge k+3 and reaches the read
data register through the two-stage ``pclk`` synchronizer, which samples
it at the third ``pclk`` edge after that edge, or the fourth when the first
stage resolves late, and the master samples the read data one edge after
the register (``apb_prdata`` and ``apb_pready`` are set together). After
``presetn``, ``apb_pready`` falls at edge k+2, and a read can still end at
that edge. The row now states those cycles (d9236ca, 8ef426c). No
simulation was run for this; the testbench does not check these cycles
(``signoff/pending``, ``interface_reset_bounds``).

Finish and closure round on run 31
----------------------------------

The finish of run 31 (final report and GDS) ended at 03:52 UTC. The flow's
own drop analysis in its final report read 6.58% on VDD and 2.48% on VSS at
the slow corner; sign-off's figure is the one that the limit judges, and it
has not been read for run 31. ``make top-fix`` (the closure round) then
started on it at 03:52 UTC, at two threads for its repair. From its log:

.. code-block:: text

   eco base, slow: setup WNS -66.8 ps TNS -10158.9 ps, hold WNS 19.1 ps
   eco base, fast: setup WNS 148.8 ps, hold WNS -28.8 ps TNS -1564.8 ps
   eco: 76 clock nets with clock gate or register pins over 45 ps, 4 of them with such a pin behind a long wire
   eco: clock net clknet_3_3_0_clk_trunk_north_free_net: _72015_ at 115.7 ps against 17.1 ps at its driver, 62.1 um away
   eco: clock net clknet_3_2_0_clk_trunk_north_free_net: 53.5 ps against 21.0 ps, 42.7 um away
   eco: clock net clknet_3_1_0_clk_trunk_north_free_net: 46.6 ps against 24.7 ps, 53.8 um away
   eco: clock net clknet_leaf_6_clk_trunk_south_west_gated_net: a clock gate of u_scale_queue at 56.2 ps
     against 35.9 ps, 36.8 um away
   eco: clock sinks split off 4 nets behind 9 BUFx12_ASAP7_75t_SL
   eco pins moved, slow: setup WNS -66.8 ps TNS -9910.8 ps
   eco repaired, slow: setup WNS -8.3 ps TNS -12.6 ps, hold WNS 20.2 ps
   eco repaired, fast: hold WNS 3.0 ps
   eco: 495 added, 591 resized, 102 moved, 1086 changed of 69114 standard cells (1.57%, budget 2764)
   eco: wires removed from 1653 nets

The guides of the whole design were written by 03:59 UTC, and the detailed
route of every signal net started at about 04:00 UTC at ten threads, with
the router's own iteration count. Violations by iteration, read from its
log while it ran:

.. code-block:: text

   0th 37,500 (17 min)   4th 965   7th 688   15th 85   17th 77 (05:31 UTC)

The machine was replaced while the route ran, and its build folder with
every database and log of runs 30 and 31 was lost. The figures above were
read from those logs while they existed; none can be read again.

Late revision on run 30, before its detailed route
--------------------------------------------------

The question left open above (whether the revision's repair reads the
unchanged nets without their extraction after the global route of the moved
pins' nets) was tried on run 30's flow database with its sign-off
parasitics, with the revision's settings and ``REV_STOP_BEFORE_ROUTE=1``,
at two threads. The global route laid the 90 moved ``sb_*`` nets
(5,408 um) and nothing else. Its report after the pins' move equals the
base's to the last digit at both corners (slow setup -62.0 ps, TNS
-5,150.9 ps, hold -8.1 ps; fast hold -16.6 ps), so the unchanged nets kept
their extraction there. The worst slacks of paths from and to the
``sb_*`` ports, though, read the same before and after repair (setup 61.6
and 205.1 ps, hold 20.2 and 42.0 ps), which suggests that the repair timed
the moved pins' nets on the base's extraction, not on estimates for their
new pins; this was not proven. The round repaired the rest to -3.6 ps and
+21.9 ps at SS and +3.1 ps hold at FF with 532 cells changed (0.77%). The
run was stopped in its guide step.

Run 32: ``make signoff`` from an empty build folder
---------------------------------------------------

On the new machine ``make signoff NUM_CORES=10 SIGNOFF_JOBS=3`` was started
at cd5b878 from an empty build folder (run 32). Its lane and top are the
flow of that commit from synthesis; its results are in record
2026-12-28-top-run32.

Not done
--------

The detailed route of the closure round on run 31, and so its sign-off,
its own checks, the revision on it and the hand-off views: run 31 was lost
with the machine. The split's routed effect on clock slew and port skew is
not measured. Whether the late revision's repair times the moved pins'
nets on the base's extraction is not settled.

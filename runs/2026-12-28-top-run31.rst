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

Not done
--------

The closure round on run 31 with the clock sink split, its route, and the
top's sign-off on that database of record with the top's own checks; the
revision, its sign-off and the hand-off views. The split's routed effect
on clock slew and port skew is not measured. Whether the late revision's
repair reads the unchanged nets without their extraction after its global
route of the moved pins' nets was not checked.

Lane clock tree: gate clones at the leaves and a scan enable tree
=================================================================

The lane's clock tree was built again from the rebuilt lane's ``3_place.odb``
(record 2026-12-24-lane-rebuild) in ``build/lane_b``, so that clock-gated and
free registers come out of one balanced tree, and the scan enable was rebuilt
in the same step. Two lanes were routed from it: the first without the sizing
of the tree's leaf buffers and the scan input buffers described below, the
second with them.

Cause
-----

The tree builder takes the 91 clock gates as macro sinks and puts them on a
tree of their own, builds a second tree below each gate for its registers,
and puts the 299 free registers on a third tree behind a chain of delay
buffers (record 2026-12-23-lane-clock-tree):

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 91 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 299 sinks.
   [INFO CTS-0010]  Clock net "u_staging.g_entry\[4\].u_gate.gated_clk" has 518 sinks.
   [INFO CTS-0010]  Clock net "u_stager.g_buffer\[1\].g_position\[9\].position_clk" has 56 sinks.

The subtrees below the gates are one to three buffers deep, with 40 to 529
registers, and the builder balances them coarsely. On the rebuilt lane's tree
(late arrivals at SS, placement parasitics) the gates' clock pins arrive
between 230 and 360 ps and the gated groups' median arrivals lie between
399 ps (``u_stager.u_output_gate``, 266 registers) and 477 ps
(``u_pass_one.g_column_group[0].u_gate``), while the free registers sit at
460 to 479 ps. Sign-off found this spread on the routed lane:

.. code-block:: text

   slack setup/func/SS fail -0.013797 ns (at least 0), u_store.lookup_buf$_SDFFE_PN0P_/QN to u_store.unit_scale[6]$_DFF_P_/D; 17 of 19187 endpoints miss
   clocks port_skew/func/SS/clk fail 0.045879 ns (at most 0.04545), u_stager.pr_data[170]$_DFF_P_/CLK at 0.3194, mean 0.3653; 3 of 1742 port registers over
   slack hold/func/FF fail -0.001457 ns (at least 0), u_staging.g_entry[0].data_q[73]$_DFF_P_/QN to u_store.g_sram[0].u_sram.u_ram/wd_in[9]; 2 of 19187 endpoints miss

``u_store.lookup_buf`` is a free register and ``u_store.unit_scale`` hangs on
``u_store.u_pipe_gate``. ``u_stager.pr_data`` hangs on the stager's output
gate, the earliest group. The SRAMs came 45 ps after the mean, so the staging
registers' data reached ``wd_in`` early at FF.

The scan enable had been buffered by timing-driven placement like any other
net. Its leaf net ``net6090``, a BUFx10 with 92 SE pins, gave 222.8 ps of slew
at SS on placement parasitics and 379.3 ps on the extracted wires.

Fix
---

Before the tree is built (``flow/common/pre_cts.tcl``):

- The scan enable's buffers below its port buffer are taken out, and its
  9,493 SE pins are regrouped in leaves of at most 24 pins, each driven by a
  BUFx6f at its middle, with two levels of BUFx12f above
  (``flow/lane/scan_enable.tcl``, 432 buffers for 230).
- Each clock gate is cloned once per cluster of at most 14 of its registers
  within 30 um, and every gate and clone is an ICGx4 placed at the middle of
  its cluster, with the original's clock and enable and the test enable of
  the nearest scan enable leaf. The free registers get BUFx4f leaves on the
  same clusters (``flow/lane/clock_leaves.tcl``, 584 clones and 25 leaf
  buffers). The leaf nets are kept from the tree builder, so every register
  is one leaf cell below one tree, and the builder sees 700 sinks of about
  the same delay.
- The builder clusters the leaves by 12 within 20 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``), which keeps the clock pin slew of the gates under
  36 ps at TT on placement parasitics, against the limit of 60 ps.
- Each scan input that reaches its first flop without a buffer gets a BUFx2
  beside its pin (second lane only).

After the tree (``flow/common/post_cts.tcl``) each SRAM clock buffer is fed
from the clock input of the leaf nearest to the SRAM. In the second lane, each
of the builder's 61 leaf buffers (all BUFx16f) whose registers arrive more
than 4 ps from the 75th percentile of them is resized between BUFx8 and
BUFx16f toward it, keeping the slew at the gates' clock pins under 60 ps at
SS (``flow/lane/tree_balance.tcl``, 37 resized). ``repair_design`` then runs
ahead of timing repair, because each gate's enable now reaches its clones.
The hardened-block code was taken out of both scripts, since only the lane
uses them.

Clustering by span alone left leaves of one to three registers, 20 to 50 ps
ahead of the others, and a clustering that never cut small groups left a leaf
of 7 registers 66 um tall with 59 ps of clock slew at TT, so a group of half
the size or less is cut only beyond twice the span. A pass that resized each
leaf itself toward the median (ICGx3 to ICGx8DC, BUFx3 to BUFx12f) was tried
and dropped: the larger gates load the builder's leaf buffers, the spread
grew from 39 to 50 ps and 36 gate clock pins passed 60 ps at TT. Gates of
ICGx3 to ICGx5, whose clock pins load alike, differ by only 3 ps at a leaf's
12 fF.

Results
-------

Clock arrivals at SS are the mean of early and late arrival, as sign-off counts
them, read by ``make -f Makefile -f mk/lane_tree.mk lane-clock-arrivals``
(``flow/lane/clock_arrivals.tcl``) on the SS views with the func constraints,
the tree's wires on M5 and the rest on placement parasitics, or on extracted
wires where named. Skew is over all 9,402 register and 4 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Database
     - Registers, min / median / max (ps)
     - Skew (ps)
     - Free / gated median (ps)
     - SRAM clock pins (ps)
     - Mean (ps)
   * - rebuilt lane, after the tree
     - 365.0 / 407.8 / 446.3
     - 92.8
     - 432.6 / 407.5
     - 455.3 to 457.8
     - 409.5
   * - rebuilt lane, routed, sign-off's extraction
     - 319.4 / 364.3 / 401.4
     - 96.9
     - 391.4 / 363.8
     - 409.5 to 416.3
     - 365.3
   * - first lane, after the tree
     - 307.2 / 326.1 / 341.8
     - 34.6
     - 324.1 / 326.2
     - 318.7 to 336.5
     - 326.5
   * - first lane, routed, sign-off's extraction
     - 265.3 / 285.8 / 309.2
     - 43.9
     - 279.6 / 285.9
     - 276.1 to 298.9
     - 286.5
   * - second lane, after the tree
     - 316.2 / 329.6 / 341.5
     - 25.2
     - 323.2 / 329.7
     - 332.1 to 341.0
     - 329.7
   * - second lane, routed, the flow's extraction
     - 268.6 / 284.9 / 304.5
     - 35.9
     - 274.0 / 285.0
     - 283.0 to 297.0
     - 284.7

Sign-off of the first lane (``signoff run`` on a copy of
``signoff/sculptor_lane.toml`` that reads ``build/lane_b``, into
``build/signoff/lane_b``) and of the second (into ``build/signoff/lane_b2``):

.. list-table::
   :header-rows: 1

   * - Item
     - Rebuilt lane
     - First lane
     - Second lane
   * - setup, SS
     - -13.8 ps, 17 endpoints
     - +5.2 ps
     - -0.3 ps, 1 endpoint (``in_data[381]`` to ``beat_floor_q[5]``)
   * - hold, FF
     - -1.5 ps, 2 endpoints (SRAM ``wd_in``)
     - +7.6 ps (SRAM ``addr_in``)
     - +8.8 ps
   * - clock skew / mean arrival, SS
     - 82.0 / 365.3 ps
     - 43.9 / 286.5 ps
     - 35.9 / 284.7 ps
   * - port skew, SS (limit 45.45 ps)
     - 45.9 ps on 3 registers
     - 22.7 ps
     - 19.8 ps
   * - clock slew, TT (limit 60 ps)
     - within 60 ps (46.5 ps)
     - 46.1 ps
     - 45.0 ps
   * - signal slew, SS (limit 320 ps)
     - 93 SE pins, up to 379 ps
     - 34 pins on ``net5656``, up to 334 ps
     - 12 enable pins of ``u_scales.g_set[0].u_high_gate`` clones, up to 350 ps
   * - port buffers
     - pass
     - ``scan_in[1]`` unbuffered
     - pass
   * - cell area
     - 6,709.7 um2
     - 6,272.2 um2
     - 6,270.9 um2

.. code-block:: text

   clocks port_skew/func/SS/clk pass 0.022717 ns (at most 0.04545), beat_data_q[63]$_DFF_P_/CLK at 0.3092, mean 0.2865; 0 of 1742 port registers over
   slack setup/func/SS pass 0.00516 ns (at least 0), in_data[506] to beat_floor_q[7]$_DFF_P_/D
   slack hold/func/FF pass 0.007577 ns (at least 0), u_store.plan_address_q[0][0]$_SDFFCE_PN0P_/QN to u_store.g_sram[0].u_sram.u_ram/addr_in[0]
   electrical slew/func/SS fail 34 pins over; worst _33879_/C 0.3344 ns (at most 0.32), _32786_/C 0.3343 ns (at most 0.32)

The scan enable's worst SE pin has 86.7 ps of slew at SS on placement
parasitics (222.8 ps before), and no SE pin is over the limit in either
lane's sign-off. ``net5656`` is another of placement's buffer trees, a BUFx10
with 108 loads, at 132 ps on placement parasitics and 334 ps extracted. In
the first lane no buffer stood between ``scan_in[1]`` and its flop: the
stitch connects scan inputs after the ports were buffered, and the rebuilt
lane had only passed because hold repair put a buffer there.

In the second lane ``net5656`` and ``scan_in[1]`` pass. Its setup miss is an
input path held to the port budget, and its slew misses are the enable net of
one gate, which reaches 18 clones across the scale sets and was within its
limit on placement parasitics. Both whole runs end SIGNOFF FAIL only because the pending rows for slack
(first lane) and clocks (both) now cover nothing, and because no run was
written with ``--record``. Every other check passed or stands open as above.

Global route had no overflow in either lane. After its repair, setup was
+0.146 ps and hold +14.4 ps in the first lane, and setup -2.84 ps (TNS
-10.8 ps) and hold +14.4 ps in the second (both corners). Both lanes routed
with no violation, in 49 and 48 minutes at four threads, 13.8 and 14.3 GB at
the peak. The flow's final report gave setup +2.6 ps and hold +5.5 ps for the
first lane, and setup +0.3 ps and hold +6.4 ps for the second (both corners,
TNS 0, cell area 6,331 and 6,330 um2). The flow's extraction of the first lane
gave the same arrivals as sign-off's.
The clone netlist was proved equal to the synthesised one on the first lane's
tree (``signoff run --only equiv``) and again in each whole run.

Not run
-------

The scan shift simulation passed on the first lane's final database (9,408
scan_out and 9,402 flop checks, no mismatch) and was not run on the second.
Neither lane's views were written, the top was not built on either, and the
flat clock and timing checks were not run, so the flat insertion and skew
with the top's tree are not measured. No whole run was written with
``--record``, so the record check fails on the changed figures (setup,
cell area, timed endpoints). Fanout-driven buffering of ``net5656`` and
placement's other buffer trees over 64 loads (37 nets) was not tried. Clock
arrivals were read at SS only.

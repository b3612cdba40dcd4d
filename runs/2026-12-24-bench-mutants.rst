Bench and mutants: the seven survivors
======================================

The sign-off mutant runs at RTL freeze left seven mutants alive, six in the
top's draw and one in the lane's:

.. code-block:: text

   17,all,survived      rtl/sculptor_scale_merge.sv:74: u_scale_merge.pmax_done stuck at 0 in '~pmax_done'
   20,all,survived      rtl/sculptor_bank_sram.sv:18: ... inverted at pin rclk of g_bank[2].u_bank.u_regfile
   25,all,survived      ... 'buffer_pending[entry_buf_q[e]] = 1'b1;' inverted in 'or', in the logic of u_lane1.u_staging.buffer_pending
   28,all,survived      rtl/sculptor_bank_writer.sv:82: ... stuck at 0 ..., in the logic of u_bank_writer.older_b
   96,control,survived  rtl/sculptor_bank_writer.sv:81: u_bank_writer.older[1] stuck at 0
   109,control,survived rtl/sculptor_lane_staging.sv:136: bit 0 of a constant inverted in 'older_q[e][f] <= entry_valid_q[f];'
   108,control,survived rtl/sculptor_pass_one.sv:183: g_unit[0].u_extract.rst_n stuck at 1 in 'rs_valid_q <= 1'b0;'   (lane)

Each was traced in the mutated netlist that the sign-off command writes, to
find the one instance that carries it (lane 1's seen bit for 17, bank 2 for
20, entry 3 of lane 1's chain for 25, the lane 3 stage of the ``older_b``
chain for 28, lane 0's ``older_q[1][3]`` for 109). A copy of the bench was
then compiled with Verilator against the RTL, with a monitor for each mutant
that computes the mutated signal beside the real one and counts the cycles in
which they differ. The copy is not committed, because the bench may not reach
inside the design. It ran the twelve bench runs and 3,981 more: ``test=stress``
with seeds 10 to 120, ``test=kinds`` with seeds 10 to 150, ``test=r1`` with
seeds 10 to 40, and a test of the copy alone that sends 40 tiles with pauses
of 1 to 60 cycles inside the last eight rows, gaps between tiles, feed holds
of up to 400 cycles and, in some modes, random ingress gaps, with seeds from
1 to 3,900.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Cycles in which the mutated signal differs
   * - 17, lane 1 reports after lanes 0, 2 and 3
     - 0
   * - 25, ``buffer_pending[1]`` with the tile's last beat in
     - 0
   * - 28, served lanes with ``older_b`` from lane 3 alone
     - 0
   * - 96, served lanes with lane 1 never older
     - 0
   * - 109, write choice of entry 1 in any SRAM
     - 0
   * - S1, pending scales waiting for their set
     - 0

No run of the copy failed. The bank writer's conflicts were counted by the
older-tile lanes holding a plane row in each blocked cycle: lane 3 alone 4,714
times, lanes 2 and 3 together 227 times, and never any other set. Mutant 28
needs a cycle with lane 2 and without lane 3. A trace of 80 runs put the
latest such cycle 7 cycles after lane 0's last plane row of a B tile, one
cycle before lane 0's first plane row of the next A tile can arrive. Over the
1,520 B-to-A changes in those traces lane 2 trailed lane 0 by at most 8
cycles, and in the 19 changes where it did, lane 3 trailed by 11 or 12. For 109,
entries 1 and 3 waited in one SRAM after entry 1 was filled beside entry 3 99
to 990 times a run in ``test=r1``, ``test=stress`` and the pause test, and
entry 0 waited in that SRAM every time.

For review row S1 the copy recorded, in each lane, the cycles from the release
of a scale set to the arrival of the next tile's row maxima or column scales
for it. The smallest was 4 cycles, in ``test=r1`` (cycle 14,510) and in both
``test=stress`` runs (cycle 6,537), always in the state that the S1 sweep
builds, with pass two two tiles behind the ingress. The window stays closed
by the staging credit loop, so no test can reach it, and the bench cannot
assert on the pending registers.

Mutants 17, 20 and 108 are equivalent at the ports, 108 for resets of the
specified length only. Mutants 25, 28, 96 and 109 are not reachable from the
ports at these sizes. The arguments are rows M17 to M109 and L108 of the
review table. No bench change would catch any of them, so the bench is
unchanged and the runs below repeat the draw at freeze. Mutant 20 was later
caught by a stricter bank model, which leaves its output unknown after a read
clock edge without a read (record 2026-12-25-top-run16).

.. code-block:: text

   signoff run signoff/sculptor.toml --only bench,mutants --out build/signoff/tb_top -j 3
   PASS  bench        16 of 16 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 829 s
   signoff run signoff/sculptor_lane.toml --only bench,mutants --out build/signoff/tb_lane -j 3
   PASS  bench        15 of 15 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 223 s

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before (last whole sign-off runs, ``build/signoff/sculptor``, ``build/signoff/sculptor_lane``)
     - After (``build/signoff/tb_top``, ``build/signoff/tb_lane``)
   * - top, all
     - 26 of 30 (86.7%), 1 equivalent, 1 set aside
     - 26 of 30 (86.7%), 1 equivalent, 1 set aside
   * - top, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - lane, all
     - 30 of 30 (100%), 1 equivalent, 1 set aside
     - 30 of 30 (100%), 1 equivalent, 1 set aside
   * - lane, control
     - 19 of 20 (95%), 1 equivalent
     - 19 of 20 (95%), 1 equivalent

The top's bench took 107 s with its build and 12.4 s of simulation for the
twelve runs (``r1`` 3.0 s, ``apb`` 2.5 s, the others 0.3 to 1.4 s of wall
time), and its mutants 829 s, all at three jobs on a machine shared with
placement runs. The lane's bench took 78 s (11.1 s of simulation) and its
mutants 223 s.

Coverage still passes at both levels with the unchanged bench:

.. code-block:: text

   signoff run signoff/sculptor.toml --only coverage --out build/signoff/tb_cov_top -j 3
   PASS  coverage     3 of 3 items passed, 76 s
         lines 100 % (822 of 822), branches 99.433 % (351 of 353; not rtl/sculptor_reset_sync.sv:21, :22)
   signoff run signoff/sculptor_lane.toml --only coverage --out build/signoff/tb_cov_lane -j 3
   PASS  coverage     3 of 3 items passed, 63 s
         lines 100 % (406 of 406), branches 100 % (158 of 158)

Not checked: no mutant was proved equivalent, and the arguments for 25, 28,
96 and 109 rest on the monitors and on reasoning about the lane order, not on
a proof. The monitors ran on the RTL only, not on the mutated netlist, and
the other checks of the sign-off command were not run.

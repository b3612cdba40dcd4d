Lane rebuild: scan port buffers, SRAM clock buffers and tighter clusters
========================================================================

The lane was taken again from global placement, so that its routed database
has the port buffers that the stitch now puts on every ``scan_out``
(record 2026-12-23-lane-route). Two changes to the tree came from the first
routed lane's sign-off reports.

- ``u_pass_one.stat_special`` sat 61 um from its leaf buffer, in a cluster of
  60 um, and had 250 ps of clock slew at TT and 99.8 ps of port skew at SS.
  Clusters are now 30 um across (``CTS_CLUSTER_DIAMETER``).
- Each SRAM clock pin hung on the leaf nearest it, up to 60 um away, and came
  74 ps after that leaf's registers at SS with 190 ps of slew. Hold repair then
  put HB4 delay cells on the staging paths into the SRAM data inputs, which
  made those paths miss setup. Each SRAM clock pin now has a BUFx12 of its own
  beside it, fed from the net that feeds the nearest leaf
  (``flow/common/post_cts.tcl``).

The tree builder was also asked for half its delay buffers
(``-delay_buffer_derate 0.5``), since the seven at the register tree's root
made the free registers 100 ps later than the clock-gated ones at SS. The
rebuilt root still has the same seven, so that setting changed nothing that
was measured.

Clock arrivals at SS were read with placement parasitics and the tree's wires
on M5 (an estimate, the same on both databases):

.. list-table::
   :header-rows: 1

   * - Database
     - Registers, min / median / max (ps)
     - SRAM clock pins (ps)
   * - first routed lane (clusters of 60 um, SRAMs on leaves)
     - 414 / 445 / 554
     - 483 to 548
   * - rebuilt lane after the tree
     - 396 / 443 / 479
     - 487 to 490

The rebuilt lane routed clean in 48 minutes at eight threads (0 violations
after the last round, 16.1 GB peak). Its views from the extracted wires give a
clock tree path of 243.2 to 352.2 ps at SS and 140.5 to 203.1 ps at FF,
against 261.5 to 407.0 and 150.7 to 258.0 before.

Whole sign-off run on the rebuilt lane (``signoff run
signoff/sculptor_lane.toml``), 24 checks pass:

.. list-table::
   :header-rows: 1

   * - Item
     - First routed lane
     - Rebuilt lane
   * - setup, SS
     - -11.7 ps, 23 endpoints (staging into SRAM data inputs)
     - -13.8 ps, 17 endpoints (``u_store.lookup_buf`` into ``u_store.unit_scale``)
   * - hold, FF
     - -19.8 ps, 2 endpoints
     - -1.5 ps, 2 endpoints (SRAM ``wd_in``)
   * - clock port skew, SS
     - 99.8 ps on 2 registers
     - 45.9 ps on 3 registers (limit 45.45 ps)
   * - clock slew, TT
     - 249.6 ps on 11 pins
     - within 60 ps
   * - electrical
     - 3 scan outputs without a port buffer
     - scan outputs buffered; 93 scan-enable pins of the staging registers at
       up to 379 ps of slew at SS (limit 320 ps)

.. code-block:: text

   slack setup/func/SS fail -0.013797 ns (at least 0), u_store.lookup_buf$_SDFFE_PN0P_/QN to u_store.unit_scale[6]$_DFF_P_/D; 17 of 19187 endpoints miss
   slack hold/func/FF fail -0.001457 ns (at least 0), u_staging.g_entry[0].data_q[73]$_DFF_P_/QN to u_store.g_sram[0].u_sram.u_ram/wd_in[9]; 2 of 19187 endpoints miss
   clocks port_skew/func/SS/clk fail 0.045879 ns (at most 0.04545), u_stager.pr_data[170]$_DFF_P_/CLK at 0.3194, mean 0.3653; 3 of 1742 port registers over
   electrical slew/func/SS fail 93 pins over; worst u_staging.g_entry[0].data_q[25]$_DFF_P_/SE 0.3793 ns (at most 0.32)

The setup miss is launched from the free register tree, 100 ps after the
clock-gated pipeline registers it feeds. The scan-enable slew is new in this
build. Both are left to the ECO
stage on the routed database. The record check fails until a whole run is
written with ``--record``.

The scan shift simulation of the rebuilt lane's final database passed
(``SCAN_ODB=build/lane/results/6_final.odb scripts/scan_shift.sh lane``:
9,408 scan_out and 9,402 flop checks, no mismatch).

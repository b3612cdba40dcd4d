Mutant survivors
================

``make ci`` runs the sign-off command's mutants at both levels. At 45a2d02
the top caught 26 of 30 in the whole draw (86.7%, one proved equivalent, one
set aside) and 18 of 20 in control logic; the lane caught 30 of 30 and 19 of
20. The draw follows the synthesized netlist, so it changed with the scale
merge's new register. The survivors stand here, each with what was tried.

.. list-table::
   :header-rows: 1

   * - Mutant (top's draw)
     - Change
     - Status
   * - 17
     - ``rtl/sculptor_scale_merge.sv:74``, ``~pmax_done`` stuck at 0 in the
       seen bits, so they never clear after the first tile
     - argued equivalent, not proved: in the mutated netlist the fault sits
       on lane 1's seen bit alone, and lane 1 reports eight cycles before
       lane 3 in every tile, so ``pmax_done`` still rises on lane 3's
       report, and a core reset clears all four bits. A shadow of the
       mutated bit, compared with ``pmax_done`` in every cycle of an RTL
       simulation of the 12 runs and stress seeds 3 to 6, never differed
       (scratch copy, not committed); the same shadow on lane 3 differed in
       the first B tile of ``test=all_b``
   * - 20
     - ``rtl/sculptor_bank_sram.sv:18``, bank read clock inverted
     - equivalent at the ports with the holding bank model, because the feed
       never reads a bank in two consecutive cycles and takes the word one
       edge after the read. Caught since the bank model leaves its output
       unknown after an ``rclk`` edge without ``ren_in`` (``test=workload``
       on the RTL of e6d0847, where it is bank 2, record
       2026-12-25-top-run16)
   * - 25
     - ``rtl/sculptor_lane_staging.sv:171``, lane 1's pending bit of entry 3
       inverted
     - reachable in principle; about 2,300 random stimulus variants did not
       reach it
   * - 28, 96
     - ``rtl/sculptor_bank_writer.sv:82`` and ``:81``, the older-tile-first
       choice stuck
     - reachable in principle; rows reach the lanes in order 0 to 3, so lane
       3 never leaves a tile first and the stuck choice was never exercised
   * - 109
     - ``rtl/sculptor_lane_staging.sv:136``, lane 0's age order of entries 1
       and 3
     - argued unreachable, not simulated: when entry 1 is filled again,
       entry 0 is still valid, older than entry 1, and waits for entry 3 in
       every SRAM, so entry 1 never writes beside entry 3

The lane's draw lost its last survivor of the whole draw (the staging
pending bit at line 171 in lane 0) to a phase of ``test=stress`` with
ingress gap bursts and feed holds of up to 300 cycles. Mutant 5 of the top's
draw (lane 1's staging pending bits without reset) survived a run before the
bench held its ready signals low until the first reset, and is caught at
45a2d02; what in that change catches it was not traced.

Sculptor-OSU design review
==========================

The plan was reviewed before design work against the requirements alone. Each
case was worked by hand through the plan step by step, covering area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that a concrete case shows are listed. Rows R1 to R11 come
from that review. Rows S1 to S4 were found afterwards by reading the corrected
plan, and nothing was run for them. Row S6 came from a placement run of the
top and was not reviewed separately. The plan and the interface chapter were
changed for every row, and the section that now holds each fix is named in
parentheses. Rows M17 to M108 and L108 are mutants of the sign-off draws (the
top's and the lane's, by draw number) that no run catches. Nothing was changed
for them, and each row gives the reason from the RTL.

The last column names the testbench run (by its ``+test`` plusarg) or the flow
run in which the case is exercised. It is not a result. Results are kept with
the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each lane kept one set of row maxima and column scales. With two B
       tiles at full rate, the scales of tile n+1 are registered at cycle 132
       while column 31 of tile n is still being aligned. When pass two trails
       by a tile (B then A), row m of tile n+1 overwrites the maximum that
       tile n is using. With
       ``feed_ready`` low, the rest of a tile is aligned to the next tile's
       scales.
     - serious
     - Two scale sets per lane, one per store buffer and selected by the
       buffer bit, which ``scale_buf`` carries (plan, Pass one and scale
       sets).
     - ``test=r1``, a B,B,A,A,B stream with maxima that differ from tile to
       tile, at full rate and with ``feed_ready`` held low
   * - R2
     - Four ingress staging entries. A lane drains a row at exactly two
       elements a cycle, so a credit loop of 5 or 6 cycles stretches every
       row to 17 or 18 cycles and a tile to as much as 144 cycles.
     - serious
     - Five entries, elements taken from any pending beat and buffers
       released row by row. The rule 4N >= 12 + s + c is stated with s = 3
       and c = 3 (plan, Credit loops and throughput).
     - ``test=workload`` (``FIGURE cycles_per_tile`` at most 136),
       ``test=all_a``, ``test=all_b``
   * - R3
     - Two plane-row FIFO entries per lane. With a 5-cycle credit loop a lane
       can send 0.4 plane rows a cycle against the 7 in 16 it needs, so a tile
       takes at least 140 cycles.
     - serious
     - Three entries. The rule F/R >= 7/16 is stated with R = 5 (plan, Credit
       loops and throughput).
     - ``test=workload``, ``test=all_a``, ``test=all_b``, and ``test=kinds``
       for lanes meeting on banks
   * - R4
     - Asynchronous reset assertion. If ``rst_n`` falls 200 ps before an edge
       with ``ing_valid`` and ``ing_ready`` high, the source counts the beat
       as taken while the input register resets at that edge. ``presetn``
       during an APB access fails the same way.
     - serious
     - Three-stage synchronizers that take both edges synchronously. Port
       ready and credit registers are cleared from stage 2 and the logic from
       stage 3 (plan, Clocks and resets).
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - R5
     - Toggle handshake for configuration. The outcome of a reset depended on
       the parity of earlier ``CTRL`` writes. ``rst_n`` alone after an even
       number left the core on its reset values with nothing resent, and
       ``presetn`` alone after an odd number made the core take the reset
       values as an unrequested transfer in mid-traffic.
     - serious
     - Four-phase level handshake in which the core captures on a rising
       request only. A core reset raises a configuration-wanted level, and
       the APB side then resends every register (plan, Configuration
       handshake).
     - ``test=reset_core`` and ``test=reset_apb``, after odd and even numbers
       of writes and in each cycle of a handshake
   * - R6
     - About 1,240 lane pins on the 66 um north edge against about 1,280 free
       M5 tracks, and about 1,570 nets crossing the north strip beside the
       merge against about 1,830 horizontal tracks.
     - serious
     - North-edge pins alternate between M3 and M5, and the merge's buses
       take M6 over lanes 1 and 2 (plan, Floorplan).
     - Top global route on the first floorplan, with its overflow and
       congestion picture
   * - R7
     - The top grid had only M6 and M7 straps, so neither the banks (supply
       pins on M4) nor the cells of the strips could reach it.
     - serious
     - M1 and M2 rails with M5 straps over both strips, and an M4 to M5 grid
       over the banks (plan, Floorplan).
     - Top placement, with ``signoff run --early``
   * - R8
     - About 7,500 scan flops at 0.3645 um2 leave too little of the planned
       3,400 um2 for the lane's other 12,000 cells. A 66 x 136 um lane would
       start near 58% instead of 54%.
     - serious
     - Lane sized from its flop count to about 66 x 151 um and the die to
       about 310 x 220 um, to be corrected at the first synthesis (plan,
       Floorplan).
     - Lane placement and the utilization check (54% at start)
   * - R9
     - The digit range was given as abs(T) < 2^55, but seven digits in -128
       to 127 only span -0x80808080808080 to 0x7F7F7F7F7F7F7F. No input
       fails, because abs(T) < 2^53.
     - minor
     - Range corrected. The bound abs(T) < 2^53 gives abs(d0) <= 32 (plan,
       Tile format and arithmetic).
     - ``test=special`` (shift of 0, abs(d0) = 32)
   * - R10
     - The top estimate of 15,000 cells leaves out hold buffers on the banks'
       1,300 inputs (50 ps hold), which can add several thousand cells.
     - minor
     - Stated in the estimate, and the bank pin channels keep room for the
       buffers (plan, Floorplan and Estimates).
     - Top placement, with cell counts after synthesis and after routing
   * - R11
     - With whole-buffer release, lane 0 cannot write the first row of B tile
       n+1 until the last read of tile n-1, which costs a few cycles a tile.
     - minor
     - Buffers released row by row, together with R2 (plan, Lane store).
     - ``test=all_b``
   * - S1
     - Pass one of tile n+2 overwrote the scales that pass two of tile n
       still used. With ``feed_ready`` held low, tiles 0 and 1 fill both bank
       buffers and tile 2 stops in pass two. Rows of tile 4 then enter
       staging and pass one updates scale set 0.
     - serious
     - Pending registers. A set is loaded only after the last element of its
       previous tile has passed extraction stage 1 (plan, Pass one and scale
       sets).
     - ``test=r1`` sweeps the drop of ``feed_ready`` over the end of tile
       n's pass two, which is the closest approach. No test reaches the
       window and no bench assertion covers it, because the window cannot
       open at these sizes. Tile n+2's last beat enters a lane only after
       three of the lane's row-6 beats have been written, row 6 is free only
       once tile n has read element (6, 31), and the row maxima then arrive
       at least 4 cycles after tile n's last element has left extraction
       stage 1 (record 2026-12-24-bench-mutants). With the load guard
       removed every run still passed. Only the pending registers show the
       window, and the bench may not read them. The guard is kept.
   * - S2
     - A stalled sideband lost scales, because nothing held back later tiles.
       The case is ``sb_ready`` low for 1,000 cycles with the feed running.
     - serious
     - Scale queue of four tiles. The distributor reserves a slot before a
       tile's first beat, and the slot is freed when the tile's fourth
       sideband beat is taken (plan, Scale queue and sideband).
     - ``test=stress``, with its 1,000-cycle stretch of ``sb_ready`` low
   * - S3
     - After ``presetn`` alone the core kept running on its old
       configuration while APB read the reset values.
     - serious
     - After ``presetn`` is released the APB side sends its values, the reset
       values, to the core once (plan, Configuration handshake).
     - ``test=reset_apb``
   * - S4
     - A core reset could change the status data while the ``pclk`` side was
       capturing it.
     - serious
     - The status data register has no reset and loads only while the
       acknowledge is low. The core's acknowledge synchronizer has no reset,
       and ``rst_n`` lasts at least 4 ``pclk`` periods (plan, Status
       handshake, and interface, Resets).
     - ``test=reset_core`` during status transfers, ``test=reset_both``
   * - S5
     - Bank conflicts served lower lane first. Near a kind change lanes 0
       and 1 start the newer tile and win every conflict, so lanes 2 and 3
       finish the older tile late and the feed waits for its buffer. The
       mixed workload took 135.17 cycles a tile against the target of 136.
     - serious
     - The plane row of the older tile writes first (plan, Plane rows, K
       order and bank map). The workload then takes 128 cycles a tile.
     - ``test=workload``, ``test=kinds``
   * - S6
     - The scale merge's scale register fed both the lanes' north pins and
       the scale queue's 1,408 slot registers in the south strip. Placement
       put it, and the four-way maximum in front of it, in the lane channels,
       and the top read -2,697.8 ps at placement.
     - serious
     - The queue takes the column scales through a register of its own, one
       cycle later. The scale round trip to the lanes stays at six cycles
       (plan, Floorplan).
     - ``test=workload``, ``test=r1`` (sideband scales against the model);
       top placement, record 2026-12-23-top-strips
   * - S7
     - The bank writer's FIFO head select (1,300 loads on the read index) and
       the bank's A/B select lay on one cycle to ``bank_write_data`` up to
       300 um away. Sizing and placement did not recover it in four top
       runs (-127.7 ps at sign-off in run 15).
     - serious
     - The bank writer's FIFOs keep the head in entry 0 and shift the others
       toward it on a pop, so the head leaves a flop. The FIFO's behaviour at
       its ports and the credit loop are unchanged (plan, Data flow). Each
       FIFO loses its two 2-bit indices, so the bank writer holds 16 flops
       fewer.
     - the bench (16 items) against the model; top placement, record
       2026-12-25-top-run16; reviewed outside the change, no failing case
       (below).
   * - S8
     - The cycle from the merge's capture registers to ``scale_data`` held
       two rounds of compare and select (850 ps of data path at SS, routed
       run 21), and the scale gate's enable went from ``pmax_seen_q`` and
       the slot's kind through an AND of four and a select to 32 gate
       clones. Both were the worst setup paths of routed runs 18 and 21
       (-160.6 and -155.6 ps), and placement, the tree and sizing did not
       recover them.
     - serious
     - The maximum compares the six lane pairs at once and selects the
       winner one-hot, the lowest-numbered lane among equal values. The
       enable is the AND of two registers, the next ``pmax_done`` and the
       kind of the slot that the next cycle merges, read one cycle early.
       A slot's kind is written at its reservation, before the tile's first
       beat, and stays until its release after the merge, so the early read
       gives the same kind; RTL assertions check both registers against the
       old terms. The round trip stays at six cycles (plan, Scale round
       trip).
     - the bench (16 items) against the model, with the assertions; top
       run 22; reviewed outside the change, no failing case (below)
   * - M17
     - Mutant 17 of the top's draw. Lane 1's seen bit in the scale merge
       never clears once set (``~pmax_done`` stuck at 0,
       ``sculptor_scale_merge.sv`` line 70), so after lane 1's first report
       ``pmax_done`` waits only for lanes 0, 2 and 3.
     - none
     - Equivalent at the ports. The distributor deals beats strictly in
       order and pass one never stalls, so in every tile lane 1 reports at
       least eight cycles before lane 3 (its last beat is beat 119, lane 3's
       is beat 127), and lane 3 reports last. The seen bits are complete in
       the same cycle with or without the fault. A core reset clears the bit,
       and the lanes leave reset one cycle after the merge.
     - Argued from the RTL. A scratch monitor never saw lane 1 report after
       the other three lanes (record 2026-12-24-bench-mutants).
   * - M25
     - Mutant 25 of the top's draw. In lane 1's staging the buffer-1 bit of
       ``buffer_pending`` is inverted where entry 3 joins it
       (``sculptor_lane_staging.sv`` line 171). While entry 3 holds a pending
       element the bit then reads as set when entries 0 to 2 hold no
       buffer-1 element, and as clear when they hold one and entries 3 and 4
       do not.
     - none
     - Not reachable from the ports. The fault can end a buffer-1 tile early
       (and clear that buffer's row-free bits while its elements still
       wait, which the bench would see) only when the tile's last beat has
       arrived, its last beats wait in entries 0 to 2, entry 3 holds a beat
       of the next tile and entry 4 holds none of the tile. Entries empty in
       the order they were filled and the lowest free entry takes a beat, so
       entry 3 gets lane 1's first beat of the next tile only while lane 1's
       last row waits for its row to be freed, after lane 0 has written its
       own last row and taken four beats of the next tile. Lane 0 would have
       to read the tile two back about 18 cycles ahead of lane 1, and the
       lanes stay within 4 cycles of each other in a tile that starts on
       data already held. Argued, not proved.
     - A scratch monitor of the condition stayed silent in 3,981 runs
       (record 2026-12-24-bench-mutants).
   * - M28, M95
     - Mutants 28 and 95 of the top's draw (95 was 96 before the scale
       merge change of row S8 moved the draw's sites). In the bank writer
       (``sculptor_bank_writer.sv`` lines 82 and 83) mutant 95 never counts
       lane 1 as a lane on the older tile, and mutant 28 forms ``older_b``
       from lane 3 alone.
     - none
     - Not reachable from the ports. Either fault changes the choice only in
       a cycle in which a newer plane row of the other kind waits beside
       older-tile plane rows from lane 1 alone (95), or from lanes 0 to 2
       without lane 3 (28, B tile older). Lanes leave every tile in lane
       order, because lane j's rows arrive four beats after lane j-1's and
       the arbitration only ever holds back a newer tile. A lane's first
       plane row of a tile comes at least 8 cycles after its last one of the
       tile before, lane 1 trails lane 0 by at most 4 cycles in a B tile and
       lane 2 by at most 8. When lane 2 trails by 8, lane 3 trails by 11 or
       12 and holds a plane row in the cycle of lane 2's last one, because
       both send on the four-cycle plane-row credit loop. Argued, not
       proved.
     - ``test=kinds``, ``test=workload``. In the blocked cycles of 3,981
       scratch runs lane 3 always held an older plane row, 4,714 times
       alone and 227 times with lane 2, and the best case came within one
       cycle of lane 2 alone (record 2026-12-24-bench-mutants).
   * - M108
     - Mutant 108 of the top's draw (109 before row S8). Lane 0's staging
       records entry 3 as newer whenever entry 1 is filled (``sculptor_lane_staging.sv`` line
       136), so entries 1 and 3 could both be chosen for one SRAM.
     - none
     - Not reachable from the ports. Entries empty in the order they were
       filled and every SRAM writes its oldest waiting element, so entry 0,
       which is valid whenever entry 1 is filled, waits in every SRAM in
       which entry 3 waits if it was filled after entry 3. If it was filled
       before, the older entries must have finished one SRAM while still
       waiting in another, which needs one SRAM three writes ahead of
       another. Two extraction units read the SRAMs in alternating pairs,
       which keeps any two SRAMs within two reads of each other. Argued, not
       proved.
     - In the scratch runs entries 1 and 3 waited in one SRAM after such a
       fill 99 to 990 times a run, and entry 0 waited there too every time
       (record 2026-12-24-bench-mutants).
   * - L108
     - Mutant 108 of the lane's draw. ``rs_valid_q`` in pass one loses its
       reset (``sculptor_pass_one.sv`` line 183).
     - none
     - Equivalent for resets of the specified length. In reset the register
       still takes the completion of a tile's last row, which is low from
       the lane's second reset cycle on, so the fault can raise ``rs_valid``
       only once, in the lane's first reset cycle. The lanes' reset is the
       top's logic reset one register later, so the scale merge sees that
       pulse in its own third reset cycle and drops it. Only an ``rst_n``
       pulse of at most two ``clk`` cycles, against the 8 specified, would
       show it.
     - Argued from the RTL.

Cases that were worked and showed no fault include the lane store and bank
maps, the K order shared by A and B tiles, the six-cycle scale round trip, the
feed's overwrite margin, the lane-boundary and port budgets (with room for the
91 ps of the late revision), the IR split, the SLVT share and the depth of the
extraction unit at SS.

A later change to the architecture is reviewed the same way, and its rows are
added to this table.

Rows S5 and S6 changed the architecture after the review. They were then
reviewed against the requirements, the plan and the interface chapter in a
review made apart from either change, with the RTL of the bank writer,
the scale merge and the scale queue read to confirm cases. No fault with a
failing case was found. The cases worked were these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Cases worked, none failing
   * - S5
     - Starvation of newer rows (an older tile is wholly in its lanes' stores
       before its pass two, so newer rows wait a bounded time); all four lanes
       meeting at once across groups 2 and 3; a row of tile n+2 reaching a
       FIFO head while tile n still fills, which the single buffer bit would
       take for tile n (not reachable, about 70 cycles of margin, with
       ``feed_ready`` low too); buffer availability of the older tile; read
       order of the feed, which stays in tile order.
   * - S6
     - The six-cycle scale round trip cycle by cycle; a slot filled one cycle
       later against its release and against the reservation of tile n+4;
       row and column fills in the same cycle; reset of the queue's register
       at the edge at which ``sb_valid`` must be low; queue occupancy at full
       rate.

The review also noted that plan, Clock gating and scan, does not list the
queue's column-scale register among the gated registers, although the RTL
gates it (``column_clk``).

Row S7 was reviewed the same way, apart from the change, with the
requirements, the plan and the RTL of the FIFO and the bank writer. No fault
with a failing case was found. The review's own directed testbenches, not
kept in the repository, ran the shifting FIFO beside the ring FIFO and a
queue model through every legal push and pop at every count, resets with the
FIFO full and 200,000 random cycles, and the bank writer against a copy on
the ring FIFO for 100,000 random cycles (869,447 bank writes compared). A
bounded equivalence check in Yosys compared the two FIFOs for 30 cycles from
reset with an ideal clock gate. Each of these failed on a copy whose push
landed at the count instead of the count less the pop. Not checked: hold on
the new entry-to-entry paths between gate clones (a static timing check),
scan shift through the FIFOs, and the feed's FIFO, which keeps the ring form.

Row S8 was reviewed the same way, apart from the change, with the
requirements, the plan and the RTL of the scale merge, the scale queue and the
distributor. No fault with a failing case was found in the top. The
review's own checks, not kept in the repository, were these.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Failed on
   * - Yosys miter and SAT proof of the new column maximum against the old
       one and against a plain maximum, all inputs
     - proved
     - ``>=`` turned into ``>`` in three pairs, a winner term flipped
   * - Yosys induction of the old scale gate enable against the new one from
       reset, reset and ``scan_en`` free, a slot's kind held over the cycle
       before its merge assumed
     - proved
     - the next ``pmax_done`` replaced by the present one, the slot read
       at ``pmax_slot_q``
   * - Old and new merge side by side in Icarus, every output compared each
       cycle, four seeds of 40,000 cycles with ties, back-to-back merges,
       reservations in the merge cycle, resets and ``scan_en``
     - no difference, no assertion fired
     - each of the faults above
   * - The top's bench (14 tests) on a scratch copy with the old merge beside
       the new one
     - 14 pass, no difference in 918 B merges; a slot's kind was written at
       least 131 cycles before its merge and reserved again at least 381
       cycles after
     - a flipped pair (13 of 14 tests fail), the present ``pmax_done``

The merge alone is not equivalent at its own ports: when a slot's kind changes
in the cycle before its merge, the new merge gives a different
``scale_valid`` (the review's stimulus reserved slot 0 again in the cycle
in which the fourth lane reported). In the top the slot of tile n is reserved
again only after tiles n+1 to n+3 have passed the ingress, and the RTL
assertion fires on that stimulus. After a scan load without a reset,
``pmax_done_q`` can differ from the seen bits, so the scale gate can open in
the first functional cycle, and functional use starts from reset. Turning
``>=`` into ``>`` in pairs 0-1, 1-2 or 2-3 is equivalent (a consistent
tie-break), as with the old pair tree, so such a mutant cannot be caught. Not
checked in the review: synthesis, timing and netlists of the change, the
sign-off checks, and the tightest reservation case (queue full and the
sideband stalled), which rests on the argument above.

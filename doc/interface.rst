Sculptor-OSU interface
======================

This chapter defines what is seen at the ports of ``sculptor`` and of its lane
partition ``sculptor_lane``, and at the APB registers. The arithmetic that
relates input elements to slices and scales is defined in the plan
(Tile format and arithmetic). Every rule needed to verify the block from its
ports is given here.

All ``clk`` ports are sampled on the rising edge of ``clk``, and all ``apb_``
ports on the rising edge of ``pclk``. A transfer on a valid/ready port takes
place at a rising edge where both valid and ready are high. A source must not
withdraw valid or change its data while valid is high and ready is low, except
that a source may withdraw ``ing_valid`` or change its beat once ``rst_n`` is
low. Figures in ``pclk`` cycles hold at the nominal clocks, at any phase
between them.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronized inside the block
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronized inside the block
   * - ``ing_valid``
     - in
     - 1
     - Ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - Ingress beat accepted when high with ``ing_valid``
   * - ``ing_data``
     - in
     - 512
     - Eight FP64 elements, element j in bits 64j+63 to 64j
   * - ``ing_kind``
     - in
     - 1
     - Tile kind, 0 for A, 1 for B
   * - ``ing_last``
     - in
     - 1
     - High on the 128th beat of a tile
   * - ``feed_valid``
     - out
     - 1
     - Array word valid
   * - ``feed_ready``
     - in
     - 1
     - Array word taken when high with ``feed_valid``
   * - ``feed_data``
     - out
     - 512
     - Two 32-byte lines of one slice plane
   * - ``feed_kind``
     - out
     - 1
     - Kind of the tile that the word belongs to
   * - ``feed_plane``
     - out
     - 3
     - Plane number p, 0 (most significant digit) to 6
   * - ``feed_word``
     - out
     - 4
     - Word number w within the plane, 0 to 15
   * - ``feed_last``
     - out
     - 1
     - High on the last word of a tile (plane 6, word 15)
   * - ``sb_valid``
     - out
     - 1
     - Scale beat valid
   * - ``sb_ready``
     - in
     - 1
     - Scale beat taken when high with ``sb_valid``
   * - ``sb_data``
     - out
     - 88
     - Eight 11-bit scales
   * - ``apb_psel``
     - in
     - 1
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - APB enable (access phase)
   * - ``apb_pwrite``
     - in
     - 1
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - APB transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - APB error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs (see Scan ports)
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs

Every output leaves from a register, and every input except the clocks, the
resets and the test ports is registered before it is used.

Ingress
-------

A tile is 128 beats in row-major order. Beat b (0 to 127) holds row b/4 and
columns 8(b mod 4) to 8(b mod 4)+7 of the tile, element j of the beat being
column 8(b mod 4)+j.

The block counts beats. The 128th accepted beat after reset, and every 128th
beat after it, ends a tile, whatever ``ing_last`` says. The kind of a tile is
``ing_kind`` of its first beat. A beat whose ``ing_kind`` differs from that,
and a tile in which ``ing_last`` is high on any beat but its 128th, or low on
its 128th, set the format event (``STATUS.FORMAT``); the tile is processed as
its first beat's kind and as 128 beats.

``ing_ready`` is driven from a register. It is low:

* while the core logic is in reset, and from two ``clk`` cycles after ``rst_n`` is sampled low (see Resets),
* after a core reset, until the configuration has arrived from the APB side,
* when the input register and its skid buffer are full.

The input register and skid buffer hold two beats. Beats move on from there
when the receiving lane has a free staging entry and, for the first beat of a
tile, when ``CTRL.ENABLE`` is 1 and the scale queue has a free slot.
With ``CTRL.ENABLE`` at 0 a tile already started is always completed, at most
two beats of the next tile are accepted and held, and that tile starts when
``CTRL.ENABLE`` returns to 1.

Array feed
----------

Each tile yields 112 words: planes 0 to 6 in order, and in each plane words 0
to 15 in order. Tiles leave in the order in which they arrived.
``feed_kind``, ``feed_plane``, ``feed_word`` and ``feed_last`` qualify the
word on ``feed_data``. They read 0 after a core reset until the first word
and hold the last word's values while ``feed_valid`` is low. ``feed_data`` is
undefined until the first word.

Word w of plane p holds line 2w in bits 255 to 0 and line 2w+1 in bits 511 to
256. A line is 32 bytes, byte n in bits 8n+7 to 8n of the line. For an A tile
line L is row L of the plane, and for a B tile it is column L. Byte 8j+m of a
line holds K index 4m+j (j = 0 to 3, m = 0 to 7), where K is the column of an
A tile and the row of a B tile. Each byte is one signed INT8 slice digit in
two's complement.

Once a tile's bank buffer is complete, its 112 words leave on consecutive
cycles while ``feed_ready`` is high. ``feed_ready`` may be low for any number
of cycles; nothing is lost, and ingress slows down once the internal buffers
are full.

Sideband
--------

Each tile yields four beats on ``sb_``, in tile order. Beat k carries scales
8k to 8k+7, scale i of the beat in bits 11i+10 to 11i. For an A tile scale r
is the scale of row r, and for a B tile scale c is the scale of column c. A
scale is an 11-bit biased exponent as defined in the plan. The sideband waits
only for a tile's beats to reach the lanes, never for feed words, so with
``sb_ready`` high a tile's last scale beat leaves before its first feed word.
``sb_ready`` may be low for any number of cycles; no scale is lost, because
ingress admits a tile only when the scale queue has a slot for it (four
tiles).

APB
---

The APB port is an APB3 completer with no wait states outside reset. In the
access phase ``apb_pready`` is high in the first cycle, and ``apb_prdata`` and
``apb_pslverr`` are valid with it. ``apb_pready`` is low at all other times.
Addresses are byte addresses of 32-bit registers. An address that is not in
the table below, or has ``apb_paddr[1:0]`` other than 0, completes with
``apb_pslverr`` high, reads as 0 and writes nothing. A write to a read-only
register completes with ``apb_pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Register
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - 0x3
     - Bit 0 ``ENABLE`` (RW): admit new tiles. Bit 1 ``COUNT_ENABLE`` (RW):
       the tile counters count. Other bits read 0 and ignore writes.
   * - 0x004
     - ``STATUS``
     - 0x4
     - Bit 0 ``SPECIAL`` (W1C): an element with exponent field 2047 was
       seen. Bit 1 ``FORMAT`` (W1C): a tile broke the ingress format. Bit 2
       ``CONFIG_BUSY`` (RO): 1 from a ``CTRL`` write until the
       configuration handshake that follows has ended, and during either
       reset until the handshake that follows its release has ended. A read
       that ends in the first cycles of a reset (Resets) can return the value
       from before it: for ``presetn`` one that ends at ``pclk`` edge k+2 or
       earlier, and for ``rst_n`` one that ends before the fifth ``pclk``
       edge after ``clk`` edge k+3, by which the core's request for its
       configuration has passed the ``pclk`` synchronizer and the read
       data register. Outside those cycles, once it reads 0 the core acts
       on ``CTRL``. Other bits read 0.
   * - 0x008
     - ``TILES_IN``
     - 0x0
     - RO. Tiles whose 128th beat was accepted, modulo 2^32.
   * - 0x00C
     - ``TILES_OUT``
     - 0x0
     - RO. Tiles whose last feed word was taken, modulo 2^32.

``CTRL`` lives in the ``pclk`` domain and is copied to the core by the
configuration handshake (plan, Clocks and resets). ``STATUS.CONFIG_BUSY``
reads 0 within 16 ``pclk`` cycles of the last ``CTRL`` write or reset release,
whichever is later. ``ENABLE`` is sampled by the core before the first beat of
each tile, and ``COUNT_ENABLE`` takes effect in the cycle in which the core
receives it.

``STATUS.SPECIAL``, ``STATUS.FORMAT``, ``TILES_IN`` and ``TILES_OUT`` are
copies of the core's events and counters, carried by the status handshake. A
core event or count is visible on APB within 16 ``pclk`` cycles, counted to
the end of a read's access phase from the ``clk`` edge that accepts the beat
(``TILES_IN``, ``FORMAT``) or takes the word (``TILES_OUT``). For ``SPECIAL``
the cycles count from the first scale beat or feed word of its tile that is
offered, and across a ``presetn`` from its release. Writing 1 to a W1C bit
clears it. When an event arrives in the same ``pclk`` cycle as the write that
clears its bit, the bit stays set.

Resets
------

Each domain has its own reset. Both reset pins are sampled as data by a
three-stage synchronizer in their own clock, so assertion and release are
both synchronous. Let rst_n be sampled low first at ``clk`` edge k. The port
ready and credit registers of the core (``ing_ready``, the top's credit
counters for the lanes) are cleared at edge k+2, and the rest of the core logic is reset from edge
k+3. A beat accepted up to edge k+2 is discarded with the rest of the core's
contents. On release, with rst_n sampled high first at edge r, the core logic
runs from edge r+3. ``ing_ready`` cannot rise before edge r+3, and it rises
within 16 ``pclk`` cycles of the release unless the APB side is in reset. The
lanes are reset by a register of the top and follow the top's logic one cycle
late.
``feed_valid`` and ``sb_valid`` are low from edge k+3. A word or beat taken
up to edge k+3 belongs to the discarded tiles and is the word or beat that the
block would have sent without the reset. The block counts ingress beats
from the end of reset, so a source restarts at a tile boundary after a core
reset.
``presetn`` acts the same way on the ``pclk`` side and ``apb_pready``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - All core state: tiles in flight, scale queue, bank and feed control,
       counters, core events, and the core's configuration copy, which
       returns to the reset values and is then loaded again from ``CTRL``.
       ``feed_valid`` and ``sb_valid`` go low. ``ing_ready`` stays low until
       the configuration has arrived. ``TILES_IN`` and ``TILES_OUT`` read 0
       from the next status transfer on.
     - ``CTRL`` and the APB-side ``STATUS`` bits. SRAM contents, which are
       never read before they are written again.
   * - ``presetn`` alone
     - ``CTRL`` (to 0x3), ``STATUS`` bits, the APB copies of the counters
       (read 0 until the next status transfer). After the release the
       register file sends its values to the core once.
     - All core state. The core runs on its previous configuration until
       that transfer arrives, then on the reset values.
   * - both
     - Everything above.
     - SRAM contents.

Minimum reset length: ``rst_n`` must stay low for at least 4 ``pclk``
periods and at least 8 ``clk`` periods (45 ``clk`` cycles at the nominal
clocks); ``presetn`` for at least 4 ``pclk`` periods. Both clocks must run
during a reset. No port accepts a transfer while the logic behind it is in
reset. An APB access in progress during ``presetn`` completes only after the
release, on the reset register values: a read returns the reset values and a
write takes effect on them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two lanes' plane rows need the same bank in one cycle
     - Only lanes on tiles of different kinds, and so on adjacent tiles, can
       meet. The plane row of the older tile writes first; the other waits in
       its lane FIFO.
   * - A bank read and a bank write to the same address in one cycle
     - Cannot happen: the feed reads a bank buffer only after the bank
       writer has finished it, and the writer does not write a buffer again
       until the feed has issued its last read of it. Were it to happen, the
       bank returns the old word.
   * - A lane store read and write on one SRAM in one cycle
     - The scheduler gives each SRAM one access a cycle; reads first.
   * - ``CTRL`` written during traffic
     - ``ENABLE`` acts between tiles, never inside one. ``COUNT_ENABLE``
       acts from the cycle it arrives. The order between a write and tiles
       already admitted is free.
   * - ``CTRL`` written while a transfer to the core is in progress
     - The new value is sent after the current transfer completes. The core
       always ends up with the last value written.
   * - ``CTRL`` written during a core reset
     - The core takes the value when it leaves reset.
   * - W1C write and a new event in the same ``pclk`` cycle
     - The event wins and the bit stays set.
   * - ``rst_n`` during an ingress, feed or sideband transfer
     - The transfer completes or not by the rule above; the tile it belongs
       to is discarded and produces no further feed word or scale beat.
   * - ``presetn`` during a configuration or status transfer
     - The APB side restarts both after the release; the core keeps its
       configuration until the new transfer, and its counters.
   * - ``rst_n`` during a configuration or status transfer
     - The core requests the configuration again. Status data already
       offered stays stable until the APB side has taken it.

Scan ports
----------

``scan_in[n]`` and ``scan_out[n]`` are chain n. Chains 6j to 6j+5 run through
lane j, chains 24 to 30 through the top's ``clk`` registers and chain 31
through the ``pclk`` registers. In functional mode ``scan_en`` and
``test_mode`` are 0. In shift mode both are 1 and ``clk`` and ``pclk`` run at
100 MHz. Every scan flop inverts (SDFH has only QN), so a bit that enters a
chain of L flops leaves it L cycles later, inverted when L is odd. The chain
lengths are in the integration notes.

Lane partition ports
--------------------

``sculptor_lane`` is placed four times, lane j holding tile rows 4m+j
(m = 0 to 7, the local rows). Every signal that crosses its boundary leaves
a register on one side and enters a register on the other. All pulses are
one ``clk`` cycle long.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; synchronous reset, active low, from a register of the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - The lane's scan chains
   * - ``in_valid``
     - in
     - 1
     - A beat for this lane; may be high only when the lane has a staging credit
   * - ``in_data``
     - in
     - 512
     - The beat
   * - ``in_kind``
     - in
     - 1
     - The tile's kind
   * - ``in_row``
     - in
     - 3
     - Local row m
   * - ``in_col``
     - in
     - 2
     - Beat within the row q; the beat holds columns 8q to 8q+7
   * - ``in_credit``
     - out
     - 1
     - Pulse: one staging entry freed. The top starts with 5 credits.
   * - ``pmax_valid``
     - out
     - 1
     - Pulse, one cycle after the lane's last beat of a tile is registered
   * - ``pmax_data``
     - out
     - 352
     - Column partial maxima of the lane's rows, column c in bits 11c+10 to 11c
   * - ``rs_valid``
     - out
     - 1
     - Pulse, at most three cycles after the lane's last beat of a tile
   * - ``rs_data``
     - out
     - 88
     - Row scales of the local rows, row m in bits 11m+10 to 11m
   * - ``scale_valid``
     - in
     - 1
     - Pulse: column scales of the lane's next B tile
   * - ``scale_data``
     - in
     - 352
     - Column scale c in bits 11c+10 to 11c
   * - ``scale_buf``
     - in
     - 1
     - Store buffer (tile number modulo 2) of the tile the scales belong to
   * - ``pr_valid``
     - out
     - 1
     - A plane row; may be high only when the lane has a plane-row credit
   * - ``pr_data``
     - out
     - 256
     - Four 64-bit sub-words (see below)
   * - ``pr_plane``
     - out
     - 3
     - Plane p
   * - ``pr_line``
     - out
     - 5
     - A tile: the local row m. B tile: the first of four columns (a multiple of 4)
   * - ``pr_kind``
     - out
     - 1
     - The tile's kind
   * - ``pr_buf``
     - out
     - 1
     - Tile number modulo 2, which selects the bank buffer
   * - ``pr_credit``
     - in
     - 1
     - Pulse: one bank-writer FIFO entry freed. The lane starts with 3 credits.
   * - ``stat_special``
     - out
     - 1
     - Pulse: an element with exponent field 2047 arrived

Both ends count tiles from reset, and tile n uses store buffer, scale set and
bank buffer n mod 2 everywhere. Beats arrive at a lane in tile order and,
within a tile, in row order, four beats a row.

For an A tile, the plane row of lane j, local row m and plane p is line
L = 4m+j of that plane, and the top adds the lane number to the local row:
``pr_data`` holds the whole line, byte 8(c mod 4) + c/4 being column c. For a B tile the plane row covers columns L to L+3
(``pr_line`` = L): sub-word i (bits 64i+63 to 64i) is sub-word j of line L+i,
byte m of it being local row m of column L+i. A lane sends the seven planes
of a group in plane order, and 56 plane rows a tile.

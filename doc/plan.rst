Sculptor-OSU plan
=================

Sculptor-OSU is the operand slicer of one cluster of an FP64-emulating matrix
accelerator. It takes 32x32 FP64 tiles, gives every row of an A tile and
every column of a B tile a power-of-two scale, aligns each element to its
scale, truncates it and splits it exactly into seven signed INT8 digits. The
digits are stored as slice planes in sixteen banks, from which the matrix
array reads one 512-bit word a cycle, and the scales leave on an 88-bit
sideband. The block is built in ASAP7 for 1.1 GHz at the SS corner (0.63 V,
100 C). Port and register behaviour is defined in the interface chapter.

Tile format and arithmetic
--------------------------

An element has sign s (bit 63), exponent field e (bits 62 to 52) and fraction
f (bits 51 to 0). Its effective exponent is E = e for 1 <= e <= 2046 and
E = 1 for e = 0. Its significand is m = 2^52 + f for 1 <= e <= 2046 and m = f
for e = 0, so zeros and subnormals share the scale rules of normal numbers.
An element with e = 2047 (infinity or NaN) is special.

The scale S of an A row or a B column is the largest E of its non-special
elements, and 1 when there are none (an all-zero row or column has scale 1).
Special elements are left out of the maximum, slice to zero and raise the
special event.

The aligned value of a non-special element is

    T = (-1)^s * floor(m / 2^(S-E)),

truncation toward zero of the magnitude. S - E is at least 0. A shift of 53
or more gives T = 0, so the shifter clamps the shift at 63. Because m < 2^53,
``|T| < 2^53``.

T is written as seven signed digits d0 to d6 with

    T = d0 * 2^48 + d1 * 2^40 + ... + d5 * 2^8 + d6,

every digit in -128 to 127. The digits come from balanced recoding of the
56-bit two's complement form U of T, least significant byte first. With
carry c6 = 0, byte k of U (u6 the lowest, u0 the highest) and
v = uk + ck (uk unsigned for k >= 1), the digit is dk = v - 256 and the carry
into the next byte is 1 when v >= 128, else dk = v and the carry is 0. The top
digit is d0 = u0 + c0 with u0 read as a signed byte. Seven such digits span
-0x80808080808080 to 0x7F7F7F7F7F7F7F, and since ``|T| < 2^53`` the top digit
lies in -32 to 32. A special element gives seven zero digits, and so does any
element whose T is 0. Digit dk forms plane k, so plane 0 is the most
significant.

Data flow
---------

A tile enters on the 512-bit ingress in 128 beats. The distributor in the
top deals each row's four beats to lane (row mod 4), so lane j receives the
local rows m = 0 to 7 (tile rows 4m+j). Each lane buffers a beat in its
ingress staging, runs pass one on it (maximum-exponent scan) and writes its
eight elements into the lane store. When a tile is complete in the store and
its scales are known, pass two reads it back, row by row for an A tile and
column by column for a B tile, through the extraction units, and the
plane-row stager gathers the digits into 32-byte plane rows. The top's bank
writer puts the plane rows into the sixteen banks, the feed reads them as
array words, and the sideband sends the scales.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - distributor
     - top
     - Input register and skid buffer, beat counting and kind check, one
       output register per lane, credit counters (5 per lane), scale queue
       reservation
   * - ingress staging
     - lane
     - Five 512-bit entries with eight pending-element bits each
   * - pass one
     - lane
     - Row maxima and 32 column partial maxima of each tile, pending
       registers, two scale sets
   * - lane store
     - lane
     - Four single-port 128x64 SRAMs holding two tiles, and the access
       scheduler
   * - extraction units
     - lane
     - ``EXTRACT_UNITS`` copies, each aligning, truncating and slicing one
       element a cycle in a four-stage pipeline
   * - plane-row stager
     - lane
     - Two buffers of seven 32-byte plane rows, sent on ``pr_`` with
       three credits
   * - scale merge
     - top
     - Captures the lanes' partials, four-way maximum, drives ``scale_``
   * - scale queue and sideband
     - top
     - Four tile slots of 32 scales, four beats a tile on ``sb_``
   * - bank writer
     - top
     - Three-entry plane-row FIFO per lane whose entries shift toward a
       fixed head entry, bank map, arbitration
   * - banks
     - top
     - Sixteen two-port 128x64 SRAMs with byte write masks
   * - feed
     - top
     - Read scheduler, sub-word select, output register and a three-entry
       FIFO (four words of storage for a four-cycle issue loop)
   * - APB and crossings
     - top
     - Register file in the ``pclk`` domain, configuration and status
       handshakes, reset synchronizers

Pass one and scale sets
-----------------------

Pass one works on each beat in the cycle after it is registered at the lane
input. It keeps the running maximum of the current row and one running
partial maximum per column, all starting at 1 with each tile. These working
registers are separate from the pending registers and the scale sets. A row's maximum
is final with its fourth beat; the lane's eight row maxima are final with its
last beat and are sent on ``rs_`` for the sideband. The column partials are
final one cycle after the last beat and are sent on ``pmax_``.

Each store buffer b has a scale set: eight row scales and 32 column scales.
Pass two of the tile in buffer b reads only set b. Pass one never writes a
set directly. A tile's row maxima, and for a B tile the column scales
returned on ``scale_``, first go to pending registers, and are loaded into
set b only when the tile that used set b before (two tiles earlier) has had
its last element pass the first extraction stage. A set is therefore never
changed while any element of its previous tile can still read it, however
long the feed stalls. At most one tile can be pending, because pass one of
tile n+3 needs the staging entries that only tile n+1's reads free, and
those reads follow the end of tile n.

Lane store
----------

Element (local row r, column c) of the tile in buffer b lies in lane SRAM
(r + c) mod 4 at address 64b + 8r + c/4. Four consecutive elements of a row
or of a column fall in four different SRAMs. Each SRAM takes one access a
cycle. The scheduler gives pass two the SRAMs of its next reads first, up to
``EXTRACT_UNITS`` a cycle, and in each other SRAM writes one pending element
from the staging, oldest entry first. With no read pending, four elements a
cycle are written. A staging entry is freed, and a credit returned, when its
eighth element is written.

An element of buffer b may be written once the element that it replaces has
been read. Buffers are released row by row: row r of buffer b is free once
element (r, 31) of the previous tile has been read, which in column order
happens only in the last column.

Pass two of a tile starts when all 32 of its beats are written, its scale set
is loaded (or loads in the same cycle), pass two of the previous tile has
issued its last read, and the stager has room. It reads the local rows in
order, columns 0 to 31 (A), or the columns in order, rows 0 to 7 (B), and
keeps that order through the extraction units and the stager.

Extraction unit
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - Decode the element, form m and E, compute S - E and clamp the shift to 63
   * - 2
     - Six-level right shift of the 53-bit significand
   * - 3
     - Conditional negation into 56-bit two's complement
   * - 4
     - Balanced recoding: carry chain over the seven bytes and the digit increments

The scale is read from set b in stage 1. Each stage is a register boundary,
which leaves the 909 ps period for a 64-bit shift or a 56-bit adder with
margin at SS.

Plane rows, K order and bank map
--------------------------------

An array word is two 32-byte lines. For an A tile line L is row L of a plane,
and for a B tile it is column L, so each line runs along K. Inside a line,
byte 8j+m holds K index 4m+j, so the eight bytes of each 64-bit sub-word come
from one lane. A and B tiles use the same K order, so every dot product that
the array forms is unchanged. Every plane row that a lane sends is four whole
64-bit sub-words, and a plane row is written into the banks as four 64-bit
writes in one cycle. The byte masks of the banks are all set on every write.

Sub-word j of line L of plane p of the tile in bank buffer t goes to bank
4(L mod 4) + ((j + L) mod 4) at address 64t + 8p + L/4. Of each bank's 128
words, 112 are used. An A plane row of lane j (line L, L mod 4 = j) fills the
four banks of group j. A B plane row of lane j (lines L to L+3) writes bank
4i + ((j+i) mod 4) for i = 0 to 3, one in each group. Lanes working on tiles
of one kind therefore never meet on a bank. An A and a B plane row always
meet on one bank. Two lanes then hold plane rows of adjacent tiles, and the
bank writer serves the plane row of the older tile first, because the feed
waits for the older bank buffer. The other plane row waits in its lane FIFO.

Feed word w of plane p reads lines 2w and 2w+1, which lie in eight distinct
banks at address 64t + 8p + w/2, and rotates the sub-words into place. A tile
is 112 reads. The feed starts a bank buffer when all 224 plane rows of its
tile are written, and the bank writer starts writing a buffer again when the
feed has issued the last read of its previous tile.

Scale round trip
----------------

A B tile's column scales need all four lanes' partials, and lane 3 takes the
tile's last beat. The round trip from that beat to the first pass-two read of
the tile is six cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Last beat registered at the lane input
   * - 1
     - Column partials updated; ``pmax_valid`` and ``pmax_data`` driven
   * - 2
     - Partials captured at the scale merge (lanes 0 to 2 were captured earlier and held)
   * - 3
     - Four-way maximum registered; ``scale_valid`` and ``scale_data`` driven
   * - 4
     - Scales registered in every lane (pending register)
   * - 5
     - Scale set loaded; first pass-two read issued

The merge holds one capture register per lane. Lanes report tiles in order
and lane 3 always reports last, because its last row is the tile's last.
An A tile uses the lane's own row maxima and has no round trip.

Scale queue and sideband
------------------------

The scale queue holds four tiles of 32 scales. The distributor reserves a
slot before it lets a tile's first beat on to the lanes, and the slot is
freed when the sideband's fourth beat of that tile is taken. A slot is filled
from the four lanes' ``rs_`` (A, row 4m+j from lane j's local row m) or from
the merge (B). The sideband sends the oldest slot once it is filled. Because
every admitted tile owns a slot, no scale is overwritten however long
``sb_ready`` stays low; ingress stops after the fourth unsent tile.

Credit loops and throughput
---------------------------

A lane takes a four-beat row every 16 cycles and drains it at two elements a
cycle. With s the cycles from the distributor's launch of a beat to its
first SRAM write, and c those from the last write of an entry to the next
launch into it, N staging entries need 4N >= 12 + s + c. Five entries cover
s + c up to 8; the design has s = 3 (lane input register, staging entry,
SRAM write) and c = 3 (credit register, counter, launch register).

A lane sends seven plane rows every 16 cycles, so a FIFO of F entries with a
credit loop of R cycles needs F/R >= 7/16. Three entries cover R up to 6; the
design has R = 4 (``pr_`` register, FIFO entry, bank write with the credit
register, lane counter).

The stager's two group buffers form a third loop. A group of 32 elements
takes 16 cycles to read, 6 cycles to pass the read and the extraction
pipeline, and 11 cycles to leave on ``pr_`` with three credits and R = 4.
Its release returns the group credit in the cycle it arrives, 32 cycles after
the group started, which is exactly two groups. Any added cycle in this loop
costs about 4 cycles a tile, so the SRAM read data goes into extraction stage
1 without a register.

The steady state is one tile per 128 cycles, set by the ingress (128 beats)
and by the lane store alike (256 writes and 256 reads on four single-port
SRAMs). A B tile can lose up to its six-cycle round trip in the lane that
finishes last, so a mixed A/B stream is expected between 128 and 134 cycles a
tile. The target is 136, measured by the bench over at least 32 tiles in
steady state. Near a kind change the lanes still on the older tile win every
bank conflict, so the feed's buffer completes on time and the FIFOs absorb
the delay of the newer tile's plane rows. With the lower lane first instead,
the older tile's lanes 2 and 3 were held back and the mixed bench workload
took 135.17 cycles a tile. ``EXTRACT_UNITS`` sets the read rate: one unit
halves it (256 cycles a tile) and misses the target. A third unit adds no
steady-state rate because the store delivers two reads a cycle on average,
and with reads served first it leaves one SRAM for writes while three reads
run, so the staging fills and the rate drops to about 131 cycles a tile.
``EXTRACT_UNITS`` is therefore 2, which is also the count nearest the
20,000-cell lane estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Name
     - Use
   * - ``clk``
     - Core clock, 909 ps; every register of the lanes and the top except the register file
   * - ``pclk``
     - APB clock, 10 ns, asynchronous; register file and the APB halves of the crossings
   * - ``func``
     - Functional mode: ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Scan shift: ``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and ``pclk`` at 100 MHz

``rst_n`` and ``presetn`` each pass a three-stage synchronizer in their own
domain that samples the pin as data, so both edges are synchronous. The port
ready and credit registers are cleared while stage 2 or stage 3 shows reset,
and the other registers while stage 3 does, so a port stops accepting one
cycle before the logic behind it enters reset and accepts again only after it
has left. Every register other than the synchronizers is a scan flop with a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
lanes take the top's logic reset through one register each. In
``test_mode`` the synchronizers are bypassed by the reset pins.

The reset lengths of the interface chapter follow from what each reset must
clear. ``rst_n`` needs three ``clk`` cycles for its synchronizer, one for the
lane reset register and one for the logic, which 8 cycles cover. It also
needs 4 ``pclk`` periods, so that a status request that the APB side has
started capturing is finished before the core leaves reset (see below).
``presetn`` needs three ``pclk`` cycles for its synchronizer and one for the
logic.

Clock distribution
^^^^^^^^^^^^^^^^^^

``clk`` enters at the middle of the north edge. A trunk of placed buffers
carries it to the four lane clock pins, which sit at the same spot on every
lane, through the same buffers and the same wire lengths: the root buffer
beside the pin drives a buffer at the middle of each outer lane pair, 90 um
to the west and east, and each of those drives one buffer above each of its
two lane pins. The same two buffers run down the channels between lanes 0
and 1 and between lanes 2 and 3 to the south strip. Each region of the top
(the north strip and the two halves of the south strip) gets one trunk leaf
for its clock gates and one for its free registers, and the tree builder
builds only the local trees below those leaves, with leaf buffers of at
most 16 sinks within 20 um. With 30 sinks within 30 um a leaf drove up to
85 fF, and the gated registers of the scale merge came up to 190 ps apart at
SS at the tree stage (run 17); with 16 within 20 um they came 117 ps apart.
Every clock gate is cloned
per cluster of at most 16 registers within 30 um, as an ICGx4, and placed
among them, so that a gated register comes one gate delay after the local
tree, and the gate's enable is timed against nearly the same clock as its
registers. ICGx4 has the clock and enable pin loads of the ICGx1 that
synthesis maps, and drives its cluster within the clock slew limit. The
trunk's buffers (BUFx16f, and BUFx12 at its leaves), the local trees' buffers
(BUFx8, BUFx12 and BUFx16f), the gate clones and the banks' clock buffers
(BUFx12) are SLVT, because with RVT the south strip's gated registers came
641 ps after ``clk`` at the tree stage (run 15's first tree), over the budget
below.

The top's registers are balanced to the lanes' registers, not to the lane
pin. A lane register is reached at the lane pin's arrival plus the lane's
internal latency, taken from the lane's timing view. The leaf buffers of one
branch get no delay buffers and stay as the tree builder leaves them, 30 to
60 ps apart at SS, because delay buffers chosen on placement estimates
widened the branches once routed. After the tree is built, delay buffers
(BUFx4, about 34 ps each) are put in front of the trunk buffers of the
earliest branch, in up to 24 rounds, until the median of every branch lies
within 29 ps of the latest one. A branch takes a buffer only where it then
ends at most 5 ps after the latest branch.

The budget splits the flat targets of 595 ps of insertion and 100 ps of
skew as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion (ps)
     - Skew (ps)
   * - ``clk`` pin to lane pin (three SLVT trunk stages of 80 to 90 um)
     - 175
     - 5
   * - Lane internal, mean and spread
     - 285
     - 36
   * - Top local trees and gates, spread
     - 
     - 40
   * - Balance between branches
     - 
     - 15
   * - Margin
     - 135
     - 4
   * - Total
     - 595
     - 100

The trunk's 175 ps is the estimate at the tree stage of run 15 (lane pins at
174 to 177 ps before balance). The lane's figures are its routed sign-off
at SS (registers 268.6 to 304.5 ps, mean 284.7 ps, with the constraints'
driver at its clock pin). The lane's internal spread is the larger part, so
the lane's own tree must keep its registers within 40 ps of each other.

Configuration handshake
^^^^^^^^^^^^^^^^^^^^^^^

``CTRL`` reaches the core by a four-phase level handshake. The APB side loads
its configuration data register from ``CTRL`` and raises a request level. The
core synchronizes the request (two stages), captures the data on the rising
edge of the synchronized request only, and raises its acknowledge. The APB
side drops the request on the synchronized acknowledge, and the core drops
the acknowledge when it sees the request low. The data register is held
stable from the load until the acknowledge falls. It has no reset, so a
``pclk`` reset cannot change it while the core captures it, and it is loaded
before every rise of the request. A ``pclk`` reset drops the
request but never starts a transfer, because the core only captures on a
rising request.

The APB side starts a transfer when the handshake is idle (request and
synchronized acknowledge low) and one of these holds: ``CTRL`` was written
since the last transfer started, the core's configuration-wanted level is
high, or ``presetn`` has just been released. A core reset sets the
configuration-wanted level, which crosses to the APB side and is cleared when
the core captures a transfer. While it is set the core admits no tile. A reset
of either domain alone therefore leaves the core with the register file's
values: after ``rst_n`` alone the register file resends them, and after
``presetn`` alone it sends its reset values once.

Status handshake
^^^^^^^^^^^^^^^^

Status returns by the same handshake in the other direction. When idle, the
core loads its status data register with the counters and the events seen
since the last load, clears those events and raises its request. The APB side
captures on the rising edge of the synchronized request, ORs the events into
the sticky ``STATUS`` bits, copies the counters and acknowledges. The status
data register has no reset and is loaded only when the core sees the
acknowledge low, so a core reset never changes it while the APB side may be
capturing it. The acknowledge synchronizer in the core has no reset either,
and ``rst_n`` lasts at least 4 ``pclk`` periods, so when the core leaves reset
it sees the true acknowledge of any transfer in progress and waits for it to
fall.

Clock gating and scan
---------------------

Clock gates sit behind a wrapper that holds an ASAP7 ICG cell with its test
enable on ``scan_en``. They gate the lane's input register and staging
entries (each written only when it receives a beat), the pass-two pipeline,
the plane-row stager, and in the top the ingress register and skid buffer,
the lane output registers, the merge capture and scale registers, the scale
queue slots and its column-scale register, the sideband register, the
bank-writer FIFOs and the feed output stages. All of these hold their value in most cycles, and the gates
replace the hold multiplexers of their bits. In the layout every gate is
cloned per cluster of its registers (see Clock distribution).

Scan chains stay inside one clock domain, so no lockup latch is needed, and
hold at most 2,000 flops each. Each lane has six chains, the top's ``clk``
registers seven and the ``pclk`` registers one, 32 in all. No chain ends on a
synchronizer's first stage, because synchronizer stages are not scan flops.
The scan ports are declared in the RTL of both levels with their outputs
tied low, and the chains are stitched by location after global placement,
replacing the ties. A lane's chains go straight to top-level scan ports.

Floorplan
---------

The die is a rectangle of about 1.5:1, long side east-west. The four lanes
stand in one row across its middle, lane 0 at the west, with channels of at
most 12 um. A north strip holds the ingress register, the distributor and, at
its centre, the scale merge. A south strip holds the bank writer, the sixteen
banks in four groups with group g below lane g, the feed, the scale queue and
the sideband, whose registers sit at the south-east corner. The queue takes
the row scales from the lanes' south edges and the column scales from the
merge, through a register of its own, so that the merge's scale register
stays beside the maximum and the lane pins. The APB and reset logic sit at
the west end. Pins are ``ing_*`` and ``clk`` on the north edge, ``feed_*`` on
the south edge, ``sb_*`` at the east end of the south edge, and ``apb_*``,
``pclk``, ``presetn``, ``rst_n``, ``scan_*`` and ``test_mode`` on the west
edge.

The first synthesis sets the sizes. A lane holds about 9,400 scan flops and
31,700 cells, about 5,500 um2 of cells after the scan swap beside 1,376 um2
of SRAM (four 16.72 x 21.6 um macros, pins on their west edge). At 54%
utilization it needs about 12,800 um2 of core, and is 78 x 172 um. The top
holds about 13,900 flops and 44,600 cells. The strips are sized from the
wires that run along them. About 1,570 nets cross the north strip beside the
merge (the 512-bit ingress broadcast, two lanes' 352-bit partials and the
352-bit scale return), and the 60 um strip carries them on M4 and M6 with
room for the merge, while a 24 um strip overflowed over its whole length and
the north third of every lane. The south strip carries about 1,500 nets along
the bank row (the B-tile plane rows to every group and the feed's reads from
two groups), and is 64 um tall so that rows above and below the 33.6 um banks
hold them. With 11.88 um channels the die is 296 um tall, and 1.5:1 makes it
444 um wide, which leaves bands of about 48 um at both ends. The 8 um above
the lanes and the top 40 um of each channel between them have no rows, so
that no cell stands where a lane's north pins meet the channels and the
clock trunk, and repair's buffers for lane pins stand in the north strip.
After global placement the merge's registers and the logic that its capture registers
drive are moved into a box 160 um wide at the middle of the north strip,
keeping their order in x and in y, so that the four-way maximum is short and
the cycle before capture carries the wire from the lanes. The maximum compares
the six lane pairs at once and selects the winner one-hot, so that the cycle
after capture holds one comparator and one select. A placement region
was not used, because the placer kept the distributor's registers out of it
and they piled against its walls. In the same step every port buffer, and
every register that drives an output port or takes an input port through
repeaters alone, is moved beside its pin. Left to the placer, the sideband
registers stood up to 373 um from their pins (run 15), and the wire to the
pin then fell inside the port budget. The core's enable register is moved
the same way, to the middle of its loads in the distributor and the scale
queue. The placer had left it at the west edge beside the configuration
capture, 222 um from the distributor's start logic, and its paths to the
lane gates' enables carried most of the setup TNS after the tree (run 17).
Its D input, which changes only on a configuration capture, then carries the
long wire. The lane's SRAMs
stand in a column on its east side, pins facing west toward the logic, with
the staging and pass one to the north and the extraction units and stager
between the SRAMs and the south edge. The lane's pins are ``in_*``,
``pmax_*`` and ``scale_*`` on its north edge, about 1,240 of them on 78 um,
alternating between M3 and M5, and ``pr_*`` and ``rs_*`` on its south edge.
Clock, reset, scan and ``stat_`` pins
sit near the middle of the north edge. Lanes route on M1 to M5 and expose
their power pins on M5.

The banks are 8.4 x 33.6 um with pins on their west edge, each with a pin
channel on that side that keeps room for hold buffers on the banks' 1,300
inputs. The top routes to M7, with a
third of the M7 tracks left free in evenly spaced vertical bands for the
chip's operand buses. The buses between the strips and the lanes run on M6
and M7 over the lanes, and the merge's buses take M6 over lanes 1 and 2.

The lane's grid is M1 and M2 rails with M5 straps. The top's grid has M6 and
M7 straps that reach the lanes' M5 pins, M1 and M2 rails with M5 straps over
both strips, and an M4 to M5 grid over the banks, whose supply pins are on M4.
The static drop budget is 3% a rail, 1.5% inside the lane and 1.5% in the
top, with 1.2 mW per lane SRAM and 2.0 mW per bank.

Boundaries and budgets
----------------------

Every signal that crosses a lane boundary is launched by a register and
captured by a register, with one wire between them and no logic in the top.
The lane's constraints give the outside 55% of the period at its inputs and
60% at its outputs. Lanes return credits for staging entries and take credits
for the bank writer's FIFO, so no ready signal crosses a lane boundary
combinationally, and every top-level output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Value
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs, which have typical views only
   * - Ingress ``ing_*``
     - 409 ps in and out
   * - Array feed ``feed_*``
     - 364 ps in and out
   * - Sideband ``sb_*``
     - 409 ps in and out
   * - APB ``apb_*``
     - 4 ns
   * - Clock tree
     - Insertion at most 595 ps and skew at most 100 ps, flat from ``clk`` to every register and macro clock pin
   * - Static IR drop
     - 3% a rail in all, 1.5% inside the lane and 1.5% in the top
   * - SLVT cells
     - At most 35% of the cells
   * - Scan shift
     - 100 MHz, scan ports 40% of the period

Flops are RVT as synthesized and scan-swapped. The top's clock buffers and
gates are SLVT and its clock delay buffers RVT (see Clock distribution), and
the lane's clock cells are RVT. Other LVT and SLVT cells, flops included,
come only from timing repair.
The late revision raises the ingress input delay to 500 ps and the feed output
delay to 455 ps and moves the sideband to the east edge. The base is built for
it: the ingress and feed registers sit at their pins with at least 100 ps of
setup slack, the sideband registers sit at the south-east corner, and the east
end of the south strip keeps room for buffers.

Late revision
-------------

The revised floorplan of the top level raises the ingress input delay
(``ing_*``) from 409 to 500 ps and the array-feed output delay (``feed_*``)
from 364 to 455 ps. It also moves the sideband pins (``sb_*``) to the east
edge, beside the relocated accumulator, and their delays stay at 409 ps. Both
budgets lose 91 ps. The revision is a timing ECO on the routed base with the
clock tree frozen, so those 91 ps must already be there in the base, at the
port registers.

Every top-level port is registered next to its pin, and no top-level port
reaches a lane without a top register in between. The ingress reaches the
lanes through the distributor's input register and its lane output
registers, and the feed leaves from the feed's output register, which the
banks feed. The lane's own budgets are shares of the period (55% at its
inputs, 60% at its outputs), and the period stays at 909 ps. The revision
therefore changes nothing inside the lane, and all of the 91 ps is taken from
the paths between the top's pins and its port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Ports
     - Register at the pin
     - Logic between pin and register
   * - ``ing_data``, ``ing_kind``, ``ing_last``
     - Distributor head register and skid register
     - None into the skid register. One 2:1 select into the head register,
       which takes the pin or the skid register
   * - ``ing_valid``
     - ``head_valid_q``, ``skid_valid_q``, ``ing_ready``
     - Three gate levels: the accept term ``ing_valid & ing_ready`` and the
       skid and ready logic behind it
   * - ``ing_ready``
     - ``ing_ready`` register
     - Output buffer only (409 ps, unchanged)
   * - ``feed_*`` outputs
     - Feed output register
     - The inverter that restores the polarity (the scan flop has only QN)
       and the output buffer
   * - ``feed_ready``
     - Feed skid logic and output clock gate
     - Unchanged at 364 ps
   * - ``sb_*``
     - Scale queue's sideband register at the south-east corner
     - Unchanged at 409 ps

With period T, external delay d and setup uncertainty u, a registered port
has T - d - u for everything inside the block, clock skew included:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Budget
     - Base
     - Revision
   * - Ingress input, inside
     - 909 - 409 - 27 = 473 ps
     - 909 - 500 - 27 = 382 ps
   * - Array-feed output, inside
     - 909 - 364 - 27 = 518 ps
     - 909 - 455 - 27 = 427 ps

At the SS corner with the 5% derate (cell delays from the worst port paths
of the routed top of run 12), an ingress data input needs its input buffer
(about 33 ps for BUFx2), at most the head register's select (54 ps for
OA21x2) and the scan flop's setup time (16 to 22 ps). The sign-off rule for
port registers lets a register be clocked up to 5% of the period (45 ps)
away from the mean clock arrival, from which the budgets count, and an early
register costs an input that much. The sum is about 155 ps, which leaves
about 225 ps of the revision's 382 ps for the wire from the pin and for hold
padding. An array-feed output needs the clock-to-QN of SDFHx1 (100 to 112
ps), the polarity inverter (20 to 100 ps with its load), the output buffer
(about 65 ps for BUFx2) and up to 45 ps of late clock, about 320 ps at most,
within the revision's 427 ps. The base rule that the ingress and feed
registers sit at their pins with at least 100 ps of setup slack is what
keeps the 91 ps: a path that meets it in the base still meets the revision
with 9 ps to spare, and the ECO then has nothing to repair on it.

The 91 ps may not be there in these places:

- ``ing_valid`` is the one ingress input with logic ahead of its registers.
  Its three gate levels take about 140 ps at SS, so with a hold delay cell
  in front it can use up the 382 ps.
- Inputs have a minimum delay of 0, so an input register clocked t after the
  mean needs t + 8 ps of uncertainty and its hold time as path delay at the
  fast corner. A delay cell (HB4xp67) gives about 40 ps there and costs 100
  to 130 ps at SS, so each 40 ps of late clock at an input register can cost
  it up to three times that in setup. Port registers clocked outside the 45
  ps window break the rule from both sides.
- A long wire between a pin and its register, where the placer pulls the
  register toward its loads (the head register drives all four lanes' output
  registers), adds repeaters to the path.
- ``feed_ready`` keeps its 364 ps, but its path into the feed's output clock
  gate is the tightest port path of the block when the gate is clocked well
  before its registers. The revision does not change it, and neither may the
  ECO.
- The sideband pins move from the east end of the south edge to the east
  edge. The sideband registers sit at the south-east corner, so the new pins
  are placed on the east edge beside them and the wires stay short, but the
  pins' nets are routed again and their paths must be timed again.

On the routed top of run 12, which breaks these rules (port skew 183 ps
against 45 ps), the revision's constraints give these worst setup slacks at
SS before repair (``make top-rev`` on that database): -153.6 ps from the
ingress inputs, on ``ing_valid``, whose path carries two delay cells for
hold, +68.4 ps at the array-feed outputs, and, from the base itself,
-157.0 ps on ``feed_ready`` into the output clock gate.

The ECO (``eco/sculptor_eco.tcl``, ``make top-rev``) reads the base's final
database and sign-off's parasitics of each corner, places the sideband pins
on the east edge beside the cells that they reach, reads the revision's SDC,
holds every cell and net of the clock tree, repairs setup and then hold
within 4% of the top's standard cells, legalizes with every unchanged cell
locked, routes again the nets whose cells or pins changed, fills and writes
the revision under ``build/top_rev``. ``make check-eco-changes`` compares
the revision with the base at both levels: cells added, removed, resized and
moved against 4% of the standard cells, clock cells and macros unchanged,
the sideband pins on the east edge and every other pin where it was. The
lane's revision is the base lane, signed off again with the revision set.

Estimates
---------

The plan's first estimates were 20,000 cells a lane and 15,000 at the top.
They left out the scale sets, the pending registers, the extraction
pipelines, the merge capture registers, the scale queue and the bank write
registers, and the top figure was taken before hold buffering of the bank
inputs. The estimates are now the measured sizes of the frozen RTL, as the
sign-off command counts them after synthesis (whole sign-off runs of both
levels at 3d10cdc):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Cells after synthesis
     - Flops
   * - ``sculptor_lane``
     - 31,662
     - about 9,400
   * - ``sculptor`` (lanes and SRAMs as black boxes)
     - 44,577
     - about 13,900

With four lanes the block holds about 171,000 cells before the tree and
repair. ``EXTRACT_UNITS`` = 2 is the only setting that meets the throughput
target, so the top's size follows from the architecture and was not reduced.
The figures of each flow run are kept in the run records.

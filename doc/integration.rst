Sculptor-OSU integration notes
==============================

Sculptor-OSU (``sculptor``) is the FP64 operand slicer that feeds INT8 slice
planes to a cluster's matrix array. It is placed as one hard block in each of
the chip's sixteen clusters. The block is built in ASAP7 for 1.1 GHz at the SS
corner (0.63 V, 100 C) and routes on M1 to M7. It contains four placed copies
of the hardened lane ``sculptor_lane`` and 32 SRAM macros, none of which the
chip sees separately. Port behaviour is defined in the interface chapter.

The design is not signed off. The figures below are those of the databases
named with them, and the open items are listed in the README and in
``signoff/pending``.

Revisions
---------

Two revisions of the block ship, and the chip trial integrates the base. The
late revision follows the chip's revised floorplan. It is made as a timing ECO
on the base's routed database with the clock tree frozen, so both revisions
have the same RTL, ports, outline, macro placement, clock tree and grid, and
at most 4% of the top's standard cells differ. The revision leaves the lane
master as it is, so both revisions contain the same lane.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Revision
     - Routed databases
     - Constraints
     - Differs from the base in
   * - base
     - ``build/top``, ``build/lane``
     - ``constraints/sculptor.func.sdc``, ``constraints/sculptor.shift.sdc``
     - (none)
   * - rev
     - ``build/top_rev``, and the base's ``build/lane``
     - ``eco/sculptor.func.sdc``, ``eco/sculptor.shift.sdc``
     - Ingress input delay, array-feed output delay, sideband pin positions,
       repair cells of the top

No view of the revision has been built yet, because its routed database does
not exist yet. Every figure of this chapter is the base's unless it says
otherwise.

Outline and pins
----------------

The outline is a rectangle of 444.312 x 296.190 um, long side east-west
(1.5:1). The four lanes of 77.976 x 171.990 um stand in one row across the
middle, lane 0 at the west, with three channels of 11.88 um. A north strip of
60 um holds the ingress register, the distributor and the scale merge, and a
south strip of 64 um holds the bank writer, the sixteen banks, the feed, the
scale queue and the sideband. The APB and reset logic sit at the west end.
These sizes are those of the top floorplan (commit 810b663) and the lane
floorplan (commit 7613f3b).

Pins are placed by ``flow/top/pins.tcl`` and ``flow/lane/pins.tcl``. Each
pin sits on a routing track with at least one free track beside it, as a
0.3 um long shape at the outline. The tables at the end of this chapter give
every bus with its edge, layers and the span of its pin centres, read from
the hand-off abstracts, and the pin counts here are those of the base's
abstracts from the database of top run 18.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Edge
     - Ports (base)
     - Layers
     - Pins
   * - North
     - ``clk`` at the middle, ``ing_valid``, ``ing_ready``,
       ``ing_data[511:0]``, ``ing_kind``, ``ing_last`` on both sides of it
     - M5
     - 517
   * - South
     - ``feed_valid``, ``feed_ready``, ``feed_data[511:0]``, ``feed_kind``,
       ``feed_plane[2:0]``, ``feed_word[3:0]``, ``feed_last``
     - M5
     - 523
   * - South, east end
     - ``sb_valid``, ``sb_ready``, ``sb_data[87:0]``
     - M5
     - 90
   * - West
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - M4, M6
     - 81
   * - West
     - ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[31:0]``, ``scan_out[31:0]``
     - M4, M6
     - 69

In the revision the 90 ``sb_*`` pins leave the south edge and stand on the
east edge, on M4 and M6, level with the sideband registers at the south-east
corner that they reach. ``eco/sculptor_eco.tcl`` places them from the timing
paths of those registers, so their exact span is known only from the
revision's database. Every other pin keeps its place, which the revision's
change count checks (``make check-eco-changes``).

The lane's 1,227 ``in_*``, ``pmax_*`` and ``scale_*`` pins share its north
edge on M3 and M5, and its 357 ``pr_*`` and ``rs_*`` pins its south edge.
Its 17 clock, reset, scan and status pins stand in a 4 um window at the
middle of the north edge. The lane's pins are internal to the block and are
given for the lane's own views.

Port budgets
------------

Every output leaves a register, and every input other than the clocks,
resets and test ports is registered near its pin. No combinational path runs
from port to port. The budgets below are the input and output delays of the
functional mode, which are the part of the period that the chip uses outside
the block. Every minimum delay is 0. The sign-off constraints drive each
input by a ``BUFx2_ASAP7_75t_R`` and load each output with 5 fF. The
hand-off SDC keeps the load and leaves the driver to the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Base (ps)
     - Revision (ps)
     - Direction
   * - ``ing_valid``, ``ing_data``, ``ing_kind``, ``ing_last``
     - ``clk``
     - 409
     - 500
     - input
   * - ``ing_ready``
     - ``clk``
     - 409
     - 409
     - output
   * - ``feed_ready``
     - ``clk``
     - 364
     - 364
     - input
   * - ``feed_valid``, ``feed_data``, ``feed_kind``, ``feed_plane``,
       ``feed_word``, ``feed_last``
     - ``clk``
     - 364
     - 455
     - output
   * - ``sb_ready``
     - ``clk``
     - 409
     - 409
     - input
   * - ``sb_valid``, ``sb_data``
     - ``clk``
     - 409
     - 409
     - output
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
     - both
   * - ``test_mode``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``clk``
     - 363.6 (40%)
     - 363.6
     - both
   * - ``scan_en``
     - ``clk``, ``pclk``
     - 4,000 (40% of shift)
     - 4,000
     - input
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``pclk``
     - 4,000 (40%)
     - 4,000
     - both

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and
``scan_in`` and ``scan_out`` are timed for hold only, since no flop takes
its scan input there. ``scan_en`` is timed in the shift mode, where only
``test_mode`` is held. It gets 4 ns on each clock into the scan flops and
clock gates of that clock's domain, at both levels, so the switch between
shift and capture is checked at the 10 ns shift period. ``rst_n`` and
``presetn`` have an input delay of 0 on their own clock and a maximum delay
of one period of that clock, without a hold check. In the shift mode every
port gets 4 ns, 40% of the 10 ns shift period, on the clock of its own
domain. The crossings between ``clk`` and ``pclk`` are bounded to one core
period (909 ps) for setup and have no hold check.

The port delays count from the clock edge at a register near the mean
clock arrival of its domain, not from the clock pin. The constraints choose
that register with ``at_mean_arrival``, and the hand-off SDC names it as the
``-reference_pin`` of every port delay (for the base's ``clk``,
``u_distributor.g_lane[0].data_q[155]$_DFF_P_/CLK``; for ``pclk``,
``u_apb_regs.tiles_in[7]$_SDFFE_PN0P_/CLK``). Ingress data must therefore
reach its pin at most 409 ps after the clock edge reaches the block's
registers, which is the edge at the ``clk`` pin plus the mean register
arrival of the clock table at the end of this chapter.

Timing is closed at SS with 5% OCV on cells and nets and 10% on the SRAMs,
with 27 ps of setup and 8 ps of hold uncertainty. Hold is also checked at FF.
The base misses both at the top (setup -160.6 ps at SS, hold -39.3 ps at FF,
top sign-off of run 18, commit 132a39d).

Clocks and latency
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 909 ps (1.1 GHz)
     - Lanes and top, except the APB register file
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB register file and the APB side of the crossings

``pclk`` is asynchronous to ``clk``. Every crossing between them passes a
two-stage synchronizer inside the block, and the chip needs no phase relation
between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.1 GHz, ``pclk`` at 100 MHz
   * - ``shift``
     - 1, 0 for a capture cycle
     - 1
     - ``clk`` and ``pclk`` at 100 MHz

``scan_en`` is also the test enable of every clock gate in the block.

The block builds its own ``clk`` and ``pclk`` trees. Its constraints put no
source latency on either clock, so every figure counts from the edge at the
clock pin. The specification's limits are an insertion delay of 595 ps and a skew of 100 ps from the ``clk``
pin to every register and macro clock pin, flat through the lanes. The base
does not meet them. Flat through both levels the routed base has 562.3 ps of
insertion and 365.5 ps of skew at SS (``make check-clock-flat``, run 18,
commit 132a39d). The core reset synchronizer's three stages hang at
196.8 ps on a clock buffer that setup repair cloned; the other registers lie
between 366.8 and 562.3 ps, 195.5 ps of skew.

The Liberty views carry the insertion as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The clock table of
each level at the end of this chapter gives them beside the latency that the
same session measured from the clock pin to every register and macro clock
pin, and the mean arrival at the registers, which is where the port budgets
count from. All of them come from the extracted wires without an input
driver, in the sessions that wrote the base's views (``make handoff`` on the
databases of top run 18 and the lane of e852765, record
2026-12-26-handoff). Sign-off drives the clock pin through a ``BUFx2``, so
its arrivals are later than these.

At every corner the model's arcs of both levels lie inside the measured
range, earliest below latest (top at SS: 151.0 to 503.0 ps on the rising
edge against 143.5 to 528.1 ps measured). Each corner's view is written in
a session of its own, with that corner's libraries alone. The views of run
12, written by the same script, had the top's latest arc below its earliest
at TT and FF; those of run 18 do not, and the cause of the difference was
not traced. The run 12 views are replaced.

The revision keeps the tree, so its latency will differ from the base's only
by the wires that the ECO routes again.

Resets
------

Each clock domain has its own reset, and either can be asserted alone while
the other domain keeps running. Each pin is sampled as data by a three-stage
synchronizer in its own clock, so the chip may assert and release it at any
time. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Reset
     - Domain
     - Minimum low time
     - After release
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` periods and 4 ``pclk`` periods (45 ``clk`` cycles at the
       nominal clocks)
     - ``ing_ready`` stays low until the core has received ``CTRL`` again
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` periods
     - The registers hold their reset values, which are sent to the core once

What each reset clears, and how transfers in progress end, is defined in the
interface chapter (Resets). In ``test_mode`` the reset pins bypass the
synchronizers, which leaves reset to the tester. The lanes take the top's
synchronized core reset through a register each, so the chip never drives a
lane's reset.

Scan
----

Every register of the block other than the synchronizer stages is an SDFH
scan flop, 51,531 in all. They form 32 chains, each inside one clock domain,
so no lockup latch is needed. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and a lane's chains are wired straight to the top-level
ports. Within a domain the flops are ordered by location in horizontal bands,
and the domain is cut into chains of equal length. ASAP7's SDFH has only a
QN output, so each stage inverts, and a chain of odd length returns the
inverse of the bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 32

   * - ``scan_in``, ``scan_out`` bits
     - Registers
     - Clock
     - Chains
     - Flops a chain
   * - 6j to 6j+5
     - Lane j (j = 0 to 3)
     - ``clk``
     - 6 a lane
     - 1,567
   * - 24 to 30
     - Top
     - ``clk``
     - 7
     - 1,973 or 1,974
   * - 31
     - Top
     - ``pclk``
     - 1
     - 111

In shift mode ``test_mode`` is 1, ``scan_en`` is 1 while the chains shift
and 0 for a capture cycle, and ``clk`` and ``pclk`` both run at 100 MHz.
``scan_en`` also holds every clock gate open. The longest chain takes 1,974
shift cycles, 19.7 us at 100 MHz. The limit is 2,000 flops a chain. The
chain lengths follow from the flop count of each domain (placed-design
check, commit 810b663), while the order within a chain follows the
placement, and each level's chain report is ``reports/scan_chains.txt`` in
its build folder. The scan shift simulation of the routed top with its four
lanes (``make top-scan-shift``, run 18, commit 132a39d) shifted through all
32 chains and checked 74,661 ``scan_out`` bits and 51,515 flops without a
mismatch. The revision changes no flop and no chain.

Power and grid
--------------

The block has one supply pair, ``VDD`` and ``VSS``, and the chip connects to
it on M7 only. The grid is written by ``flow/top/pdn.tcl`` and
``flow/lane/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - Lane
     - M1 and M2 rails on every row (0.018 um) and M5 straps of 0.12 um in
       VDD and VSS pairs at a pitch of 5.4 um, which are also the lane's
       supply pins. The M5 straps cross the SRAMs and meet their M4 supply
       bars by vias.
   * - Top, strips
     - M1 and M2 rails and M5 straps as in the lane, with M6 straps of
       0.288 um in pairs at a pitch of 5.4 um over the whole block, which
       meet the lanes' M5 pins by vias.
   * - Top, banks
     - An M5 grid at a pitch of 2.7 um over each bank, on its M4 supply bars,
       joined to the M6 straps.
   * - Top, M7
     - VDD and VSS pairs of 0.544 um straps with 0.096 um between them, in
       every free section between the core's edges and the reserved bands,
       and none inside a band. Each section is filled at a pitch of at most
       10.8 um, the first and last pair 0.5 um from the section's edges, so
       that the banks under a band are fed over the shortest M6. M6 joins M7
       by vias at a cut pitch of 0.34 by 0.08 um. Every M7 strap is a supply
       pin.

The chip's grid must land on the M7 pins, over their whole height, outside
the reserved bands. A chip M8 strap that crosses the block must meet every
M7 pair it passes, since the block has no M8 of its own. The static drop
limit is 3% of the supply on each rail, counted from the block's M7 pins,
and is shared between the levels: 1.5% inside the lane and 1.5% in the top.
Drop in the chip's own grid is outside this budget.

The M7 pairs in every free section are the grid of ``flow/top/pdn.tcl``
(commit 0e3bd0b). For the 444.312 um die it places six pairs at 9.408 um in
each of the five sections between bands and three at 10.708 and 10.644 um
in the west and east end sections, 36 pairs in all, which the flow's
floorplan log prints as its ``pdn:`` line. Run 18, from which the views and
tables of this chapter were made, has this grid, and reads a drop of 3.29%
on VDD and 3.36% on VSS (23.5 mV at lane 1) with the supplies at its M7
pins (top sign-off, run 18, commit 132a39d), against 9.73% at bank 10 on
the earlier grid of six pairs (run 12). The limit of 1.5% is not met.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Level
     - Drop limit
     - Power assumed or measured
   * - Lane
     - 1.5%
     - Four single-port SRAMs at 1.2 mW each; 27.2 mW in all at TT (lane
       sign-off, commit 3d10cdc)
   * - Top
     - 1.5%
     - Sixteen two-port banks at 2.0 mW each; 273.4 mW for the whole block
       at TT, lanes included at 27.33 mW each (top sign-off, run 18, commit
       132a39d)
   * - Block
     - 3%
     - (sum of both)

The power of the standard cells comes from the activity of the testbench's
sustained workload.

Reserved routing
----------------

Nothing of the block lies above M7, so M8 and above are free for the chip. A
third of the M7 tracks over the block is also left to the chip's operand
buses, as six evenly spaced vertical bands that hold no shape of the block,
power included. The bands are sized from the die. Each of the six sixths of
the width (74.052 um) holds one band of a third of it plus two M7 tracks
(24.812 um), starting a third of the way in. They are M7 routing blockages
in the top's database, and the hand-off LEF leaves exactly these bands open
on M7 while it obstructs M1 to M6 over the whole outline and the rest of M7.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - West edge (um)
     - East edge (um)
   * - 0
     - 24.684
     - 49.496
   * - 1
     - 98.736
     - 123.548
   * - 2
     - 172.788
     - 197.600
   * - 3
     - 246.840
     - 271.652
   * - 4
     - 320.892
     - 345.704
   * - 5
     - 394.944
     - 419.756

The bands take 148.9 um of the 444.312 um width (33.5%). Of the M7 tracks
over the die, 66.9% stay free on the routed base, and none inside a band is
used (``make check-m7-tracks``, run 18, commit 132a39d). The band
edges are the ones that the base's view session read from the database, and
the revision has the same bands.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed
databases into ``build/handoff/REVISION/LEVEL`` (``base`` and ``rev``,
``top`` and ``lane``), with the flow's logs under ``build/handoff/work``.
``HANDOFF_REVISIONS=base`` builds the base alone. The inputs are
``HANDOFF_BASE_TOP``, ``HANDOFF_BASE_LANE``, ``HANDOFF_REV_TOP`` and
``HANDOFF_REV_LANE`` (the stem of each ``6_final`` database), and each
level's modes and SDC files are read from its sign-off configuration. All
inputs of the revisions asked for are checked before anything is built, and
a missing one stops the target with its name. The revision's lane views are
the base's (``HANDOFF_REV_LANE_FROM_BASE=0`` builds them from
``HANDOFF_REV_LANE`` instead). The views are never committed. In the file
names below, ``LEVEL`` stands for the design, ``sculptor`` or
``sculptor_lane``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content and source
   * - ``LEVEL.gds``
     - The flow's GDS of the routed database. The top's merges the lane's
       layout. The kit has no layout for the SRAMs, so the 16 banks and the
       16 lane SRAMs are empty cells of their abstract's size.
   * - ``LEVEL.lef``
     - Abstract with outline, pins and obstructions, written from the routed
       database (``write_abstract_lef``). The top's obstructs M1 to M6 over
       the outline and M7 outside the reserved bands. The lane's is written
       by ``flow/lane/views.tcl``, as for the top's own flow, and obstructs
       M1 to M5 over the outline (commit 9682f39).
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the functional mode (``write_timing_model``), each
       corner in an OpenROAD session of its own with only that corner's
       libraries, because with several corners loaded the fast view got the
       slow delays and hid hold misses. The constraints are read without
       ``set_driving_cell``, which ``write_timing_model`` would count into
       every arc. The top's model is written over the lanes' models of the
       same corner. ``scan_en`` and ``test_mode`` have no arcs, since the
       functional mode holds them at 0. The shift mode is timed from the
       netlist, the SPEF and the shift SDC.
   * - ``LEVEL.v``
     - Netlist of the routed database without fill, taps and decaps.
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Parasitics extracted by OpenRCX with the kit's rules
       (``rcx_patterns.rules``) in each corner's session.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints of each mode as sign-off reads them, written
       back by ``write_sdc`` with the reference registers of the port
       delays chosen from the extracted clock at SS, and without the input
       driver. The revision's come from ``eco/``.
   * - ``LEVEL_clocks_SS.txt``, ``_TT``, ``_FF``
     - Latency of each clock edge from the pin to the registers and macros
       (earliest and latest) and the mean register arrival, from the session
       that wrote the corner's model.
   * - ``manifest.txt``
     - The database, configuration and commit that the views came from, and
       the size of each file.

``make handoff-tables`` writes the tables at the end of this chapter
(``doc/integration_tables.rst``) from the views of the revisions in
``HANDOFF_REVISIONS`` with ``scripts/handoff_tables.py``. They hold the base
only, since the revision has no database yet. The revision's recipe has been
run once with the base's top database in place of the revision's, which
showed that it reads the revision's constraints from ``eco/`` and takes the
base's lane views. Those stand-in views were removed.

The kit gives one OpenRCX rule set with a single model, so the SS, TT and FF
SPEF files of a level hold the same parasitics, and only the cells differ
between the corners. ``HANDOFF_RCX_RULES_SS``, ``_TT`` and ``_FF`` take
rules of a corner's own where a kit has them. The extraction equals the
flow's and sign-off's, which use the same rules: the SPEF files of both
levels differ from the flow's ``6_final.spef`` only in their date line, and
sign-off's SS, TT and FF files of run 12 are copies of one extraction too.
On run 18 the top's SS and FF files are the same but for the date line, and
its hand-off netlist is the flow's ``6_final.v``.

The base's views were built by ``make handoff HANDOFF_REVISIONS=base`` from
the databases of top run 18 and the lane of e852765, at two threads
(``HANDOFF_THREADS``) in 10.3 minutes (record 2026-12-26-handoff).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - View
     - Top (MB)
     - Lane (MB)
     - Notes
   * - GDS
     - 187.0
     - 55.4
     - lanes merged into the top's
   * - LEF
     - 0.20
     - 0.25
     -
   * - Liberty, each corner
     - 1.06
     - 1.28
     -
   * - Netlist
     - 9.2
     - 5.2
     -
   * - SPEF, each corner
     - 147.3
     - 68.0
     -
   * - SDC, func and shift
     - 0.48, 0.47
     - 0.57, 0.54
     -

On run 12's views, read back in OpenROAD, the top's database with these SS
parasitics, the hand-off func SDC and the lanes' SS model gave the views
session's slack (setup -466.16 ps, hold -148.47 ps at SS), and setup equalled
sign-off's. The worst hold path ran from ``feed_ready`` into
``u_feed.ready_q`` and read 5.1 ps worse than sign-off's -143.4 ps at SS
(run 12, commit 3af72ab), because the input's driver is left out. The
standalone ``sta`` 3.1.0, which reads the hand-off netlist in place of the
database, gave 2.0 ps more of setup miss and 2.7 ps more of hold miss. Both
abstracts read back into OpenROAD with the kit's technology LEF, and all six
Liberty views into ``sta``, without an error or a warning. These read-backs
were not repeated on run 18's views.

Estimates
---------

The SRAMs have typical-only views (``fakeram7_128x64`` in the lanes,
``fakeregfile_128x64`` for the banks), which every corner reads, with 10% of
derate in place of a slow or fast view. The following figures pass through
them and are estimates:

- every arc of the Liberty views at SS and FF whose path starts or ends at
  an SRAM pin;
- the latest clock latency of both levels in the clock tables, which ends at
  an SRAM clock pin at SS and TT;
- the setup and hold slack of any path through an SRAM, at every corner;
- the macro power (1.2 mW a lane SRAM, 2.0 mW a bank) and so the static drop
  and the power figures above;
- the SRAMs' outlines, pins and obstructions in the abstracts, which come
  from the kit's abstract models, since the kit has no layout for them.

Pin, supply and clock tables
----------------------------

.. include:: integration_tables.rst

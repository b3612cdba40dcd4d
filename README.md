# Sculptor-OSU

Sculptor-OSU is the FP64 operand slicer of one cluster of an FP64-emulating
matrix accelerator, built in ASAP7 for 1.1 GHz at the SS corner. It takes
32x32 FP64 tiles on a 512-bit stream, scales every row of an A tile and every
column of a B tile by a power of two, splits each aligned element exactly into
seven signed INT8 digits and stores them as slice planes in sixteen banks,
from which the matrix array reads one 512-bit word a cycle. The scales leave
on an 88-bit sideband and control sits behind APB. The block is one top level
(`sculptor`) with four copies of a hardened lane partition (`sculptor_lane`),
32 SRAMs in all. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![Routed top of run 26, 444 x 296 um, from the flow's final report](runs/top_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The
lane partition signs off: `sculptor_lane` gives SIGNOFF PASS (setup
+6.1 ps, hold +7.3 ps, record 2026-12-25-lane-route-margins, e852765), and
again on 29 checks when built anew at 8e4e666 on another machine, with
every recorded figure the same, as does the lane's revision configuration
(`sculptor_lane_eco`, 30 checks; record 2026-12-26-top-run26). The top does
not.

Top run 26 (8e4e666, with the lane abstract step of 94f4cb3; record
2026-12-26-top-run26) is the first top of the current RTL routed to GDS.
Its late setup repair at global route ended on -39.5 ps, and its detailed
route on 0 violations after the 21st iteration (82 minutes at 14 threads).
On sign-off's parasitics it reads setup -98.7 ps at SS (646 endpoints) and
hold -6.9 ps at FF (33 endpoints), against run 18's -160.6 ps and -39.3 ps;
flat with its four lanes -254.9 ps and -22.5 ps, the worst path spending
619 ps between a top buffer and the output of a lane's input hold cell. Its flat clock reads 532.1 ps insertion and 148.2 ps skew (run 18:
365.5 ps). It was placed on the lane's tree-database views to start while
the lane routed, so it is not what `make signoff` builds, and its lane
master keeps the old abstract's obstructions beside the final ones, which
fails sign-off's macros check. Run 18 (132a39d), the last top through a
whole sign-off before run 26, predates the scale merge's one-hot maximum
(review row S8, 823dfa1) and no longer matches the RTL.

The ECO round on run 26 (`make top-fix`, every path in scope, 30 ps setup
margin) repairs setup from -98.7 ps to -14.0 ps and FF hold from -6.9 ps to
+3.1 ps on the final parasitics, with 1,012 cells changed (1.48%), once the
round no longer holds registers and macros, which had stopped every repair
at its first move. Its route, which lays every signal net again, was not
run, so whether the repair holds once routed is not known.

The late revision's script now routes every signal net again, with the
clock nets kept, the base's guides for unchanged nets and guides from a
whole-design global route for the changed ones. On run 18 its route ends
on the base's two M5 shorts, where routing the changed nets among kept wires
held 207 to 229 violations (the global router, skipping nets with wires,
had guided them as if the die were empty); the changed-cell count passes
(42 cells, 0.06%). With a 30 ps setup margin and every path in scope the
round repaired the whole top's setup from -160.6 ps to +6.1 ps on the base's
sign-off parasitics (1,113 cells, 1.70%), but its route was stopped in its
first iteration, so whether that holds once routed is not known (record
2026-12-26-revision-reroute). The open items, with their figures, are
listed in `signoff/pending`.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, mixed A/B bench | at most 136 cycles a tile | 128.00 | bench `test=workload`, 5aa2bd2 |
| Throughput, all A / all B | (same) | 128.00 / 128.00 | bench `test=all_a`, `test=all_b`, 5aa2bd2 |
| Lane placed, func, SS | 909 ps, WNS >= -45 ps at placement | WNS +18.2 ps, TNS 0 (flow, ideal clocks, estimate) | lane placement, 7613f3b |
| Top placed, func, SS | 909 ps, WNS >= -45 ps at placement | run 26: -6.0 ps (TNS -28 ps); run 24: -5.4 ps (TNS -29 ps); run 20: -12.3 ps (TNS -42 ps) after legalization; run 19: -20.6 ps; run 18: -173.2 ps after legalization (-90.8 ps in the repair table before it) (ideal clocks, estimates) | top run 26, 8e4e666; top run 24, 4ee98ea; run 20, 6082b86; run 19, 8a54cef; run 18, 132a39d |
| Lane routed, func | setup and hold >= 0 at SS and FF | setup +6.1 ps at SS, hold +7.3 ps at FF; SIGNOFF PASS; the same to the last digit when built again at eight threads | lane sign-off, e852765; lane rebuilt, 8e4e666 (record 2026-12-26-top-run26) |
| Lane gate-level runs | pass from every start | 24 of 24 from zeros, two random starts and ones | lane sign-off, e852765 |
| Top gate-level runs | pass from every start | 24 of 24 on the final netlist of run 26 (and of run 18) | top sign-off, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d |
| Top global route | no overflow | run 26: 6 before repair, 9 after the hold passes, and the detailed router ended on 0 violations after its 21st iteration; run 18: 9 before repair (M4, M5), and the detailed router ended on 2 M5 shorts at the lanes' north edges; run 22: 18 before repair, 34 after the hold passes, and its detailed route stalled near 710 violations in the merge's box; run 23 (M6 blocked at the lane edges): 10 and 41; run 24 (merge box 160 um wide): 6 and 3; run 25 (setup repaired again after the hold passes): 3 | top run 18, 132a39d; run 22, 823dfa1; run 23, db14d50; run 24, 4ee98ea; run 25, 0bd0c44; run 26, 8e4e666 and 94f4cb3 |
| Top routed, func | setup and hold >= 0 at SS and FF | routed run 26, the first top of the current RTL routed: setup -98.7 ps at SS (646 of 33,736 endpoints, u_scale_queue.next_beat_q[0] to sb_data[0]), hold -6.9 ps at FF (33 endpoints, u_lane2/pr_data[57] to the bank writer's FIFO); the ECO round on run 26, 30 ps margin: -14.0 ps and +3.1 ps before its route (1,012 cells, 1.48%), route not run; routed run 18: setup -160.6 ps at SS (665 endpoints), hold -25.5 ps at SS, -20.0 ps at TT, -39.3 ps at FF (81 endpoints); run 21: -155.6 ps, hold -91.0 ps at SS, -30.2 ps at FF; the ECO round on run 18: -15.1 ps and +15.0 ps after repair, -818.8 ps and -2.0 ps once routed again (flat timing), -272.5 ps and -2.9 ps globally routed again (its own extraction) ; run 25: route not ended (268 violations after its 18th iteration), no figure | top sign-off, run 26, 8e4e666 and 94f4cb3; ECO round on run 26, 6481e19; top sign-off, run 18, 132a39d; run 25, 0bd0c44; top sign-off, run 21, 47e89aa; ECO rounds, 0c3465e and 16b356c |
| Top LVS | no short, no open | run 26: LVS passes and the routing check passes (no short; the M5 class at the lanes' north edges of runs 18 and 21 does not appear, and run 26 is the first routed top with the M6 blockage there of db14d50); run 18: LVS passes, the routing check lists 2 M5 shorts | top sign-off, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d |
| Lane utilization at start | 54% | 54.6% (63.8% final) | lane floorplan 7613f3b, lane sign-off 24ec023 |
| Channels between lanes | at most 12 um | 11.88 um | top floorplan, 810b663 |
| Free M7 tracks at the top | at least a third | 65.2% of M7 tracks free, no shape inside the 6 bands (routed run 26; run 18 66.9%) | `make check-m7-tracks`, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d |
| Outline | near 1.5:1; top at most 132,900 um2, lane 13,270 to 13,550 um2 | top 444.312 x 296.190 um (1.500, 131,601 um2); lane 77.976 x 171.990 um (13,411 um2) | top floorplan, 810b663; lane floorplan, 7613f3b |
| SLVT cells | at most 35% | 6.5% of all cells (top 7.8%, final netlists of run 26; run 18 6.8%) | `make check-slvt`, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d |
| Cells, lane | 40,000 planned (1.5x allowed at synthesis) | 31,662 | lane synthesis, 7613f3b |
| Late revision | ECO within 4% of the cells, clock frozen, sideband on the east edge | on run 18 (which predates review row S8): 90 `sb_*` pins on the east edge (y 2.0 to 25.0 um), 37 cells added and 5 resized (0.06% of 65,541, changed-cell count PASS); every signal net routed again: the base's 2 M5 shorts after the route, 11 violations after a further round on them; own extraction ing +2.4 ps setup and +12.3 ps hold, feed -15.8 ps, sb +4.1 ps, whole top -148.7 ps; sign-off fails as the base does, and on 1 LVS short, 28 slew pins (a moved pin's net at 405.6 ps) and rtl (stale base); frozen and equiv pass; with a 30 ps margin and every path in scope, setup +6.1 ps on the base's sign-off parasitics before routing (1,113 cells, 1.70%), route stopped in its first iteration; lane revision SIGNOFF PASS (29 checks) | revision rounds on run 18, e4541b3 (record 2026-12-26-revision-reroute); lane revision sign-off, a7d7c79 |
| Cells, top | 60,000 (the corrected estimate of about 45,000 doubled) | 47,056 at synthesis on the current RTL (run 26 and run 22; 45,526 in run 18) | top sign-off, run 26, 8e4e666; `signoff run --only size`, run 22, 823dfa1; top sign-off, run 18, 132a39d |
| Scan chains | at most 2,000 flops | lane 6 x 1,567; top 6 x 1,973 and 1 x 1,974 on clk, 1 x 111 on pclk | placed-design check, 810b663 |
| Scan shift simulation | every chain shifts | routed lane: 9,408 scan_out and 9,402 flop checks, no mismatch (lane of e852765); routed top of run 18 with its lanes: 32 chains, 51,515 flops, 74,661 scan_out and 51,515 flop checks, no mismatch | `make lane-scan-shift`, e852765; `make top-scan-shift`, run 18, 132a39d |
| Clock insertion / skew | 595 ps / 100 ps flat | routed run 26: 532.1 ps insertion, 148.2 ps skew (top registers 383.9 to 532.1 ps, the earliest the bank writer's bank_write_data; lanes 39.2 ps each); routed run 18: 562.3 ps insertion, 365.5 ps skew (195.5 ps without the core reset synchronizer, which a cloned clock buffer drives at 196.8 ps); run 21: 604.0 and 400.1 ps; the ECO round on run 18, with the clone removed: 566.5 and 205.2 ps (lanes 39.2 ps each); run 15: 492.7 and 117.7 ps | `make check-clock-flat`, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d; run 21, 47e89aa; ECO round, 0c3465e; run 15, 4c63c07 |
| Static IR drop | 1.5% a level, 3% in all | lane 0.39% (2.7 mV); top 3.76% on VDD (26.3 mV at a south-west clock buffer) and 3.36% on VSS in run 26 (run 18: 3.36%); 4.15% in sum | lane sign-off e852765; top sign-off, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d |
| Coverage, top / lane | 90% lines and branches | 100% / 99.4%, 100% / 100% | top coverage on the RTL of 823dfa1, lane sign-off db14d50 |
| Mutants, top / lane | 85% of 30 and 70% of 20 | top 28 of 30 (93.3%) and 18 of 20; lane 30 of 30 and 19 of 20 | top mutants on the RTL of 823dfa1; lane sign-off e852765 |
| Flat timing, both levels | setup and hold >= 0, every mode and corner | routed run 26 with four lanes: func SS setup -254.9 ps (859 endpoints, u_scale_merge.scale_data[60] to u_lane3's pending_cols_q[60], 619 ps through the lane's input hold cell), func FF hold -22.5 ps (482 endpoints), shift FF hold -4.6 ps (8 endpoints), shift SS hold +19.1 ps; routed run 18 with four lanes: func SS setup -270.6 ps (971 endpoints, scale merge to lane 0's column scales), func hold -25.5 ps (SS) and -39.3 ps (FF); shift mode passes (hold +30.9 ps SS, +0.1 ps FF); run 21: func SS setup -228.9 ps, hold -91.0 ps (SS) and -44.0 ps (FF), shift hold -35.1 ps (SS) | `make check-flat-timing`, run 26, 8e4e666 and 94f4cb3; run 18, 132a39d; run 21, 47e89aa |
| Four-state outputs after reset | none unknown | none unknown (336 words) | `scripts/xcheck.sh`, 2652476 |

Figures at placement use ideal clocks and placement parasitics, and the SRAMs
have typical-only views, so they are estimates. `runs/README.rst` holds the
run table and the record of each run that decided something.

## Status

Closed: the specification and review table (rows S5 to S8 reviewed
by a reviewer outside the changes, no failing case), the RTL of both levels
at full size (`EXTRACT_UNITS` = 2), the reference model and the
self-checking bench (12 runs), coverage and mutants, constraints for the
func and shift modes and the revision's, both levels placed at 909 ps
within the placement bar of -45 ps (lane +18.2 ps, top -5.4 ps in run 24),
scan chains stitched by location at both levels with a shift simulation of
each, the lane's sign-off (SIGNOFF PASS) with its views, scan shift,
floorplan check and four-state check, the top's crossing list, the
floorplan, placement, chain, four-state and changed-cell checks with their
failing cases, and the revision's route method (every signal net routed
again).

Open: a top on the current RTL that signs off (run 26 is routed on it,
with setup -98.7 ps, FF hold -6.9 ps and its lane master's obstructions
against it); the top's setup, hold, slew, flat skew, flat timing and the
other checks that run 26's sign-off fails (`signoff/pending`); an ECO round
that improves on its base once routed; the surviving mutants (argued
equivalent or unreachable in the review table); the late revision on a top
of the current RTL, with its sign-off, own checks and views; and a clean
`make signoff` run, which has not been made.

## Release

Release 1.0 has not been made. No clean `make signoff` run has been made.
The base's hand-off views were last built from top run 18 (record
2026-12-26-handoff, 5cf8149), which predates review row S8, so they are not
views of the current RTL.

## RTL freeze

The RTL was frozen at commit 8e03e5e and changed twice since. The bank
writer's FIFOs now hold their head in a fixed entry (review row S7), for
the top's worst setup path from the FIFOs' read index to
`bank_write_data`, which sizing and placement did not recover in runs 13 to
16 (record 2026-12-25-top-run16). The scale merge's four-way maximum
selects its winner one-hot, and its scale gate's enable comes from two
registers (review row S8, 823dfa1), for the worst setup path of routed runs
18 and 21 (record 2026-12-25-top-run21). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3.

## Test

```
make ci
```

runs what CI runs (`.ci/run` calls it): the function checks, coverage and
mutants of both levels, the lane through global placement with its placement
and chain checks and its early sign-off run, the top's synthesis and its early
run, the floorplan and chain checks' failing case. `scripts/xcheck.sh` runs
the four-state check. `make signoff` builds both levels to GDS and runs the
sign-off command at each level and the project's own checks (scan shift,
four-state, flat timing, flat clock, SLVT share, free M7 tracks, floorplan),
then the late revision's ECO, its sign-off runs and changed-cell count, and
the hand-off views of both revisions; it runs outside CI. Each step leaves
a stamp with its result and log in `build/signoff_steps`, a step runs once
the steps it reads have stamps, `SIGNOFF_JOBS` (2) run side by side, and a
run started again on the same build folder goes on from the steps without
a stamp (remove a stamp to run that step again).

## Build

| Target | Result |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place` | lane partition stages in `build/lane` |
| `make lane-views` | lane LEF and Liberty (SS, TT, FF) in `build/lane/views` |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute` | top level stages in `build/top` |
| `make lane-cts`, `lane-route`, `lane-final`, `lane-final-views` | lane tree, routing, GDS and its views from the extracted wires |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | top tree, global route (the project's own step), detailed routing with the lane abstract step, and GDS |
| `make top-lane-abstract` | gives the routed top the lane's final abstract and routes again the nets that reach into it |
| `make top-congestion-picture`, `top-picture`, `routed-pictures` | congestion, placement and routed pictures under `runs/` |
| `make top-rev`, `check-eco-changes`, `signoff-rev` | the late revision by ECO on the routed base in `build/top_rev`, its changed-cell count and its sign-off runs |
| `make eco-sdc` | the revision's SDC, generated from the base's into `eco/` |
| `make handoff` (`HANDOFF_REVISIONS=base`) | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF per corner and SDC per mode of each revision and level in `build/handoff` |
| `TRIAL=_x` | runs a level's flow in `build/LEVEL_x`, from results copied there |
| `make lane-do-STEP`, `top-do-STEP` | one flow step (for example `top-do-4_1_cts`) without remaking its inputs |
| `make lane-scan-shift`, `top-scan-shift` | scan shift simulation of each level's final netlist (`LANE_SCAN_ODB`, `TOP_SCAN_ODB` for others) |
| `make checks`, `checks-bad` | flat timing, flat clock, SLVT share and free M7 tracks, and their failing cases |
| `make lane-eco`, `top-eco` | timing ECO round on the level's final database, written as a revision under `build/LEVEL_eco` |
| `make signoff` | every level to GDS, then the sign-off command and the own checks |

`build/` is a link to a cache folder and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state bench, behavioural SRAM models |
| `model/` | reference model and vector generator |
| `tests/cases/` | generated vectors and the checks' failing inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `scripts/` | floorplan and chain check, four-state check, scan shift simulation, flat timing, clock, SLVT and M7 checks, pictures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, integration notes, review table |
| `runs/` | run table, run records, pictures |

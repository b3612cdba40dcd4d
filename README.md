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

![Routed top of record (run 32's closure round), 444 x 296 um, from the round's final report](runs/top_routed.png)

The design is **not signed off**, and release 1.0 has not been made.

| Level | State | Record |
|---|---|---|
| `sculptor_lane` | SIGNOFF PASS, 29 checks, setup +6.1 ps at SS, hold +7.3 ps at FF, built again on a new machine to the same figures; the shift mode times `scan_en` (+3.95 ns); the lane revision configuration gives SIGNOFF PASS (30 checks) | 2026-12-27-signoff-gate (426eab1) |
| `sculptor`, run 27 | built in make's order on the lane's final views and routed with 0 violations; sign-off fails on setup -60.9 ps at SS (1,258 endpoints), hold -25.8 ps at FF, port skew 87.1 ps, 43 slew pins and IR 3.36%; macros, clock slew, LVS, DRC, routing, equivalence and gate-level runs pass | 2026-12-27-top-run27 (c3fa7ff) |
| `sculptor`, ECO round | the closure round (`make top-fix`) on run 26, routed: setup -72.9 ps and FF hold +4.3 ps against the base's -98.7 and -6.9 ps (1,012 cells, 1.48%); on run 27, routed: setup -68.9 ps (TNS -1,621 ps) and FF hold -7.8 ps against the base's -60.9 ps (TNS -18,984 ps) and -25.8 ps (1,330 cells, 2.00%), so worse on the worst path and better on the rest | 2026-12-27-top-run27 (941f9a6) |
| `sculptor`, run 30 | on the current lane views, with the channel mouths cleared: 0 gcells over after every global route, routed with 0 violations; the sign-off run on the flow's database (before the closure round) gives SIGNOFF FAIL: setup -62.0 ps at SS (404 endpoints), hold -16.6 ps at FF, the shift mode's hold -8.6 ps at SS (`scan_en` into 4 SE pins), clock slew 121.6 ps at TT (15 pins), port skew 65.4 ps, 29 slew pins, IR 4.00%, and three record figures that no row names; 25 checks pass, DRC, LVS and gate-level runs among them | 2026-12-27-top-run30 (4b3b27a) |
| `sculptor`, run 31 | the flow of ad0149e from run 30's resized placement: -7.5 ps at placement, 0 gcells over after every global route, -26.4 ps at its end; its detailed route, bounded at 40 iterations (0f5b20b), ended with 1 violation (an M3 spacing to VSS) in 1 h 52 min at ten threads (an earlier unbounded route of the same global route kept that violation from the 35th iteration and had not ended after 3 h 40 min); its databases were lost with the machine, and run 32 repeats it | 2026-12-28-top-run31 (0f5b20b) |
| `sculptor`, top of record | run 32's closure round (ce2b924), routed with 0 violations; its sign-off run in `make signoff` gives SIGNOFF OPEN: setup -44.7 ps at SS (41 endpoints), hold -8.0 ps at FF in both modes (83 endpoints), port skew 71.8 ps at SS, 2 slew pins, IR 3.97% (VDD) and 3.36% (VSS), each on its row of `signoff/pending`, and the record figures of run 18, renewed since from this database; clock slew (40.1 ps at TT), `scan_en` in the shift mode, LVS, DRC, routing, macros, equivalence and gate-level runs pass | 2026-12-28-top-record (b4f9836) |
| `sculptor`, run 29 | `make signoff` from synthesis: stopped in the late setup repair at global route (-198.4 ps after the hold passes, 150 gcells over, GRT-0229) | 2026-12-27-signoff-gate (fd63c16) |
| late revision | made by `make top-rev` on the top of record up to its detailed route: 90 `sb_*` pins on the east edge, +3.7 ps setup at SS and +3.0 ps hold at FF before the route, 471 cells changed (0.68%); the route held 3 violations from its 32nd iteration (counted from 0) and was stopped in its 48th, after 3 h 30 min, for the end of the session; no sign-off run | 2026-12-28-top-record (b4f9836) |

A sign-off step passes on SIGNOFF PASS alone, and each pending row names
the items that fail. The top of record is the closure round on run 32
(`make top-fix`). The sign-off run on it in `make signoff` gives SIGNOFF
OPEN, with every miss on its row of `signoff/pending`, so it is not signed
off. The open items, with their figures and causes, are listed there.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, mixed A/B bench | at most 136 cycles a tile | 128.00 | bench `test=workload`, 5aa2bd2 |
| Throughput, all A / all B | (same) | 128.00 / 128.00 | bench `test=all_a`, `test=all_b`, 5aa2bd2 |
| Lane placed, func, SS | 909 ps, WNS >= -45 ps at placement | WNS +18.2 ps, TNS 0 (flow, ideal clocks, estimate) | lane placement, 7613f3b |
| Top placed, func, SS | 909 ps, WNS >= -45 ps at placement | run 31 (placement repair rounds): -7.5 ps (TNS -15.6 ps) after the second legalization; run 30: -67.8 ps (TNS -10,256 ps) after legalization, a miss (+1.3 ps before it); runs 28 and 29: -6.8 ps; run 27: -5.4 ps (ideal clocks, estimates) | run 31, ad0149e, from run 30's resized placement; run 30, 4b3b27a; run 29, fd63c16; run 27, c3fa7ff |
| Lane routed, func | setup and hold >= 0 at SS and FF | setup +6.1 ps at SS, hold +7.3 ps at FF; SIGNOFF PASS; the same to the last digit when built again on two later machines | lane sign-off in `make signoff`, 426eab1 (record 2026-12-27-signoff-gate); lane sign-off, e852765 |
| Lane routed, shift | setup and hold >= 0 at SS and FF | setup +3.66 ns at SS (`scan_en` +3.95 ns into a clock gate's SE), hold +16.4 ps at SS and +7.3 ps at FF | lane sign-off in `make signoff`, 426eab1 |
| Lane gate-level runs | pass from every start | 24 of 24 from zeros, two random starts and ones | lane sign-off, e852765 |
| Top gate-level runs | pass from every start | 24 of 24 on the final netlist of the top of record (run 32's closure round, ce2b924) (and of runs 30, 27, 26 and 18) | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a |
| Top global route | no overflow | run 32 (the flow of cd5b878 from an empty build folder): 0 gcells after every route, -26.4 ps (TNS -39 ps) and hold -24.5 ps at its end, and the detailed router, bounded at 40 iterations, ended with 1 violation (2 h 13 min at ten threads, 28.3 GB); the closure round's route of every signal net ended on 0 violations; run 30: 0 gcells after every route, 0 violations after the 32nd iteration; run 29: 150 gcells after the hold passes' route, stopped on GRT-0229 | top run 32, cd5b878 (record 2026-12-28-top-run32); run 30, 4b3b27a; run 29, fd63c16 |
| Top routed, func | setup and hold >= 0 at SS and FF | top of record (run 32's closure round, ce2b924): setup -44.7 ps at SS (41 of 33,736 endpoints, `u_scale_merge.row_slot[1]` to the enable of a clock gate clone of `u_scale_queue` slot 1), +115.4 ps at TT, +165.4 ps at FF; hold -8.0 ps at FF (83 endpoints, `u_bank_writer.g_fifo[0]` head to `bank_write_data[13]`), +29.1 ps at SS; the round's repair read -8.3 ps and +3.0 ps at FF before its route, against its base's -66.8 and -28.8 ps; run 30 before any round: -62.0 ps and -16.6 ps at FF; the round on run 27, routed: -68.9 ps and -7.8 ps at FF | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a; round on run 27, 941f9a6 |
| Top routed, shift | setup and hold >= 0 at SS and FF | top of record (run 32's closure round, ce2b924): setup +358.4 ps at SS, hold +29.1 ps at SS and +13.4 ps at TT with `scan_en` timed, -8.0 ps at FF on the functional path of the func mode (83 endpoints); run 30 before the round: -8.6 ps at SS (`scan_en` into 4 SE pins) | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a |
| Top LVS | no short, no open | LVS passes on the top of record (run 32's closure round, ce2b924) (and on runs 30, 27 and 26) | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a |
| Lane utilization at start | 54% | 54.6% (63.8% final) | lane floorplan 7613f3b, lane sign-off 24ec023 |
| Channels between lanes | at most 12 um | 11.88 um | top floorplan, 810b663 |
| Free M7 tracks at the top | at least a third | 65.2% of M7 tracks free, no shape inside the 6 bands (top of record (run 32's closure round, ce2b924)) | `make check-m7-tracks` in `make signoff`, cd5b878 |
| Outline | near 1.5:1; top at most 132,900 um2, lane 13,270 to 13,550 um2 | top 444.312 x 296.190 um (1.500, 131,601 um2); lane 77.976 x 171.990 um (13,411 um2) | top floorplan, 810b663; lane floorplan, 7613f3b |
| SLVT cells | at most 35% | 6.9% of all cells (top 9.1%, lane 5.8%, final netlists of the top of record (run 32's closure round, ce2b924)) | `make check-slvt` in `make signoff`, cd5b878 |
| Cells, lane | 40,000 planned (1.5x allowed at synthesis) | 31,662 | lane synthesis, 7613f3b |
| Late revision | ECO within 4% of the cells, clock frozen, sideband on the east edge | on the top of record, before its route: 90 `sb_*` pins on the east edge from 2.00 to 25.04 um, 471 cells changed (0.68%), setup +3.7 ps at SS and hold +3.0 ps at FF; its route was stopped at 3 violations, so nothing is measured on a routed revision; lane revision SIGNOFF PASS (30 checks) | `make top-rev` in `make signoff`, b4f9836 (record 2026-12-28-top-record); lane revision sign-off in `make signoff`, cd5b878 |
| Cells, top | 60,000 (the corrected estimate of about 45,000 doubled) | 47,056 at synthesis on the current RTL (44,212 without buffers and ties); 69,616 placed in the top of record (run 32's closure round, ce2b924) | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record) |
| Scan chains | at most 2,000 flops | lane 6 x 1,567; top 6 x 1,973 and 1 x 1,974 on clk, 1 x 111 on pclk | placed-design check, 810b663 |
| Scan shift simulation | every chain shifts | routed lane: 9,408 scan_out and 9,402 flop checks, no mismatch; top of record (run 32's closure round) with its lanes: 32 chains, 51,517 flops, longest 1,972, 74,723 scan_out and 51,517 flop checks, no mismatch (61 minutes) | `make lane-scan-shift` in `make signoff`, cd5b878; `make top-scan-shift` in `make signoff`, b4f9836 |
| Clock insertion / skew | 595 ps / 100 ps flat | top of record (run 32's closure round, ce2b924): 575.9 ps insertion (`u_distributor.tile_kind_q`), 204.0 ps skew (top registers 371.9 to 575.9 ps; lanes 39.2 ps each); routed run 27: 571.3 and 169.8 ps | `make check-clock-flat` in `make signoff`, cd5b878; run 27, c3fa7ff |
| Clock slew | 60 ps at TT | top of record (run 32's closure round, ce2b924): 40.1 ps at `u_scale_queue.release_index[1]/CLK`, 0 of 13,920 pins over, after the round's split of 4 tree nets behind 9 leaf buffers; run 30 before it: 121.6 ps (15 pins); the lane passes | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a; lane sign-off, e852765 |
| Port-register skew | 45.45 ps at both levels | top of record (run 32's closure round, ce2b924): 71.8 ps at SS (67 of 1,655 port registers, `u_distributor.accept_last_q`), 50.5 ps at TT, 51.9 ps at FF; run 30: 65.4 ps at SS, TT and FF passing; the lane passes | top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record); run 30, 4b3b27a; lane sign-off, e852765 |
| Static IR drop | 1.5% a level, 3% in all | lane 0.39% (2.7 mV); top 3.97% on VDD (27.8 mV) and 3.36% on VSS in the top of record (run 32's closure round, ce2b924) (run 30: 4.00% and 3.36%); 4.36% in sum | lane sign-off e852765; top sign-off in `make signoff`, b4f9836 (record 2026-12-28-top-record) |
| Coverage, top / lane | 90% lines and branches | 100% / 99.4%, 100% / 100% | top coverage on the RTL of 823dfa1, lane sign-off db14d50 |
| Mutants, top / lane | 85% of 30 and 70% of 20 | top 28 of 30 (93.3%) and 18 of 20; lane 30 of 30 and 19 of 20 | top mutants on the RTL of 823dfa1; lane sign-off e852765 |
| Flat timing, both levels | setup and hold >= 0, every mode and corner | top of record (run 32's closure round, ce2b924) with four lanes: func SS setup -44.7 ps (57 endpoints), FF hold -15.5 ps in both modes (699 endpoints, lane 3's `u_stager.pr_data[80]` to a bank writer FIFO entry); shift setup +358.4 ps; routed run 27: -263.7 ps setup, -34.2 ps FF hold | `make check-flat-timing` in `make signoff`, cd5b878; run 27, c3fa7ff |
| Four-state outputs after reset | none unknown | none unknown (336 words) | `scripts/xcheck.sh`, 2652476 |

Figures at placement use ideal clocks and placement parasitics, and the SRAMs
have typical-only views, so they are estimates. `runs/README.rst` holds the
run table and the record of each run that decided something.

## Status

Closed: the specification and review table (rows S5 to S8 reviewed
apart from the changes, no failing case), the RTL of both levels
at full size (`EXTRACT_UNITS` = 2), the reference model and the
self-checking bench (12 runs), coverage and mutants, constraints for the
func and shift modes and the revision's, both levels placed at 909 ps
within the placement bar of -45 ps (lane +18.2 ps; top -7.5 ps in run 31 of
the current flow, where run 30 read -67.8 ps),
scan chains stitched by location at both levels with a shift simulation of
each, the lane's sign-off (SIGNOFF PASS) with its views, scan shift,
floorplan check and four-state check, the top's crossing list, the
floorplan, placement, chain, four-state and changed-cell checks with their
failing cases, the closure round's route method (every signal net routed
again, 0 violations on run 32), a top on the current lane views routed with 0 gcells over and 0
violations, the closure ECO round on it as the top of record (run 32),
whose sign-off run in `make signoff` passes DRC, LVS, routing, macros,
clock slew, equivalence and the gate-level runs and gives SIGNOFF OPEN on
the rest, with its scan shift, floorplan, SLVT and M7 checks passing, and
the recorded figures renewed from it.

Open: the top's setup at SS, hold at FF in both modes, port skew, two slew
pins and IR drop at sign-off, and the flat skew and flat timing
(`signoff/pending`, with figures and causes); the surviving mutants (argued
equivalent or unreachable in the review table); the late revision on the top of record, whose detailed route was stopped at 3 violations for the end of the session, with its sign-off, own checks, changed-cell count and the hand-off views; and a
`make signoff` run that passes.

## Release

Release 1.0 has not been made. No `make signoff` run has passed.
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
and chain checks and its early sign-off run, the top's synthesis and floorplan
and its early run on the floorplan, the floorplan and chain checks' failing
case, and the sign-off verdict's failing case. `scripts/xcheck.sh` runs the
four-state check.

`make signoff` builds both levels to GDS, with the top's closure ECO round,
and runs the sign-off command at each level and the project's own checks
(scan shift, four-state, flat timing, flat clock, SLVT share, free M7
tracks, floorplan), then the late revision's ECO, the sign-off runs of both
revisions, their own checks and changed-cell count, and the hand-off views
of both revisions. It runs outside CI. Each step leaves a stamp with its
result and log in `build/signoff_steps`. A sign-off step passes only when
its run's report gives SIGNOFF PASS. SIGNOFF OPEN, where every miss has a
row in `signoff/pending`, is stamped open, which lets the steps after it run
on its database but is not a pass, so `make signoff` ends in success only
when every step passes. A step runs once the steps it reads have stamps,
`SIGNOFF_JOBS` (2) run side by side, and a run started again on the same
build folder goes on from the steps without a stamp (remove a stamp to run
that step again).

## Build

| Target | Result |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place` | lane partition stages in `build/lane` |
| `make lane-views` | lane LEF and Liberty (SS, TT, FF) in `build/lane/views` |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute` | top level stages in `build/top` |
| `make lane-cts`, `lane-route`, `lane-final`, `lane-final-views` | lane tree, routing, GDS and its views from the extracted wires |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | top tree, global route (the project's own step), detailed routing (at most `TOP_ROUTE_END_ITER`, 40, iterations, since the closure round routes every signal net again) with the lane abstract step, and GDS; the two routes run again only when the digest of their inputs and flow call changes (`make top-grt-digest`, `top-route-digest` print it) |
| `make top-lane-abstract` | gives the routed top the lane's final abstract and routes again the nets that reach into it |
| `make top-congestion-picture`, `top-picture`, `routed-pictures` | congestion, placement and routed pictures under `runs/` |
| `make top-rev`, `check-eco-changes`, `signoff-lane-rev`, `signoff-top-rev` | the late revision by ECO on the top's database of record in `build/top_rev`, its changed-cell count and the sign-off runs of both revisions |
| `make eco-estimates-probe`, `eco-estimates-probe-bad` | on the lane's routed database, moves lane output pins as the revision moves its own and checks that the ECO script times their nets on placement estimates and every other net on its extraction; the bad run leaves the estimate out and must fail |
| `make eco-sdc` | the revision's SDC, generated from the base's into `eco/` |
| `make handoff` (`HANDOFF_REVISIONS=base`) | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF per corner and SDC per mode of each revision and level in `build/handoff` |
| `TRIAL=_x` | runs a level's flow in `build/LEVEL_x`, from results copied there |
| `make lane-do-STEP`, `top-do-STEP` | one flow step (for example `top-do-4_1_cts`) without remaking its inputs |
| `make lane-scan-shift`, `top-scan-shift` | scan shift simulation of each level's final netlist (`LANE_SCAN_ODB`, `TOP_SCAN_ODB` for others); the top's databases are checked against the flow's chain report (`TOP_SCAN_REPORT`), which neither ECO round changes |
| `make checks`, `checks-bad` | flat timing, flat clock, SLVT share and free M7 tracks, and their failing cases |
| `make lane-eco`, `top-eco` | timing ECO round on the level's final database, written as a revision under `build/LEVEL_eco` |
| `make top-fix` | the top's closure ECO round on the flow's final database (`TOP_BASE`), with clock gate and register pins behind long tree wires split off behind leaf buffers (`FIX_CLOCK_SPLIT_SLEW`), written to `build/top_fix`, the top's database of record, whose folder `signoff/sculptor.record.toml` names for the Makefile and both sign-off configurations of the top |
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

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

![Routed top of run 15, 444 x 296 um, from the flow's final report](runs/top_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The
lane partition signs off: `sculptor_lane` gives SIGNOFF PASS (setup
+6.1 ps, hold +7.3 ps, 28 checks) on the lane of record, rebuilt from its
tree with margins on the repairs at global route (record
2026-12-25-lane-route-margins, e852765). The top does not. Top run 15, the
last top with a routed database and a sign-off run (ten checks), reads
setup -127.7 ps and hold -50.7 ps, flat insertion 492.7 ps (met) and skew
117.7 ps (record 2026-12-24-top-clock-slvt). Top run 16 (record
2026-12-25-top-run16) was built on the signed-off lane with its port
registers beside their pins, margins on design repair, buffered
`test_mode` and a leaf balance after the tree, and reached global route
only: hold repair there stalled twice, and is now replaced by delay cells
in front of the pins. The bank writer's FIFOs were then changed in the RTL
(review row S7) to take their head select off the top's worst path; a
trial of that RTL reached global route (-221.2 ps before repair) and was
stopped in its setup repair. No top on the present RTL and flow is routed.
The late revision's scripts exist
and have run up to the detailed route on a copy of run 12 only. The open
items, with their figures, are listed in `signoff/pending`.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, mixed A/B bench | at most 136 cycles a tile | 128.00 | bench `test=workload`, 5aa2bd2 |
| Throughput, all A / all B | (same) | 128.00 / 128.00 | bench `test=all_a`, `test=all_b`, 5aa2bd2 |
| Lane placed, func, SS | 909 ps, WNS >= -45 ps at placement | WNS +18.2 ps, TNS 0 (flow, ideal clocks, estimate) | lane placement, 7613f3b |
| Top placed, func, SS | 909 ps, WNS >= -45 ps at placement | present RTL and flow: -90.8 ps on 2 endpoints (sideband data registers now at their pins, their 370 um D wire left unbuffered by the placement's setup repair); run 16: -158.7 ps on 621; run 15: -26.3 ps on 186 (ideal clocks, estimates) | top placement trial, e6d0847; run 16, 97f2f25; run 15, e9f7251 |
| Lane routed, func | setup and hold >= 0 at SS and FF | setup +6.1 ps at SS, hold +7.3 ps at FF; SIGNOFF PASS | lane sign-off, e852765 |
| Lane gate-level runs | pass from every start | 24 of 24 from zeros, two random starts and ones | lane sign-off, e852765 |
| Top global route | no overflow | run 15: 8 before repair (M4 5, M5 3), cleared by the detailed router (0 violations); run 14: 0 after repair | top run 15, 4c63c07; top run 14, 48cfe65 |
| Top routed, func | setup and hold >= 0 at SS and FF | routed run 15: setup -127.7 ps at SS (462 endpoints), output -8.9 ps, hold -23.1 ps at TT and -50.7 ps at FF (159 endpoints); run 12: -466.2 ps and -143.7 ps | partial top sign-off, run 15, 4c63c07; top sign-off, run 12, 3af72ab |
| Top LVS | no short, no open | run 15: LVS passes (final lane abstract); run 12: 19 shorts in the lanes' edge strips | top sign-off lvs, run 15, 4c63c07; run 12, 3af72ab |
| Lane utilization at start | 54% | 54.6% (63.8% final) | lane floorplan 7613f3b, lane sign-off 24ec023 |
| Channels between lanes | at most 12 um | 11.88 um | top floorplan, 810b663 |
| Free M7 tracks at the top | at least a third | 69.7% of M7 tracks free with 36 power pairs, no shape inside the 6 bands (routed top) | `make check-m7-tracks`, run 15, 4c63c07 |
| Outline | near 1.5:1; top at most 132,900 um2, lane 13,270 to 13,550 um2 | top 444.312 x 296.190 um (1.500, 131,601 um2); lane 77.976 x 171.990 um (13,411 um2) | top floorplan, 810b663; lane floorplan, 7613f3b |
| SLVT cells | at most 35% | 6.8% of all cells (top and four lanes, final netlists) | `make check-slvt`, run 15, 4c63c07 |
| Cells, lane | 40,000 planned (1.5x allowed at synthesis) | 31,662 | lane synthesis, 7613f3b |
| Late revision | ECO within 4% of the cells, clock frozen, sideband on the east edge | not built: the ECO round on a copy of run 12 changed 315 of 67,815 cells (0.46%) and stopped in its detailed route at a 12 GB limit | record 2026-12-24-eco-revision, 2fe0e2c |
| Cells, top | 60,000 (the corrected estimate of about 45,000 doubled) | 44,577 | top sign-off, 3d10cdc |
| Scan chains | at most 2,000 flops | lane 6 x 1,567; top 6 x 1,973 and 1 x 1,974 on clk, 1 x 111 on pclk | placed-design check, 810b663 |
| Scan shift simulation | every chain shifts | routed lane: 9,408 scan_out and 9,402 flop checks, no mismatch (lane of e852765); routed top with its lanes: 32 chains, 51,531 flops, 74,837 scan_out and 51,531 flop checks, no mismatch | `make lane-scan-shift`, e852765; `make top-scan-shift`, run 12, 3af72ab |
| Clock insertion / skew | 595 ps / 100 ps flat | routed run 15: 492.7 ps insertion, 117.7 ps skew (top 375.0 to 492.7 ps, lanes 425.4 to 475.8 ps); run 12: 851.0 and 370.4 ps | `make check-clock-flat`, run 15, 4c63c07; run 12, 3af72ab |
| Static IR drop | 1.5% a level, 3% in all | lane 0.39% (2.7 mV, lane sign-off e852765); top run 15 not counted (14 trunk delay buffers on no supply net); run 12: 9.73% at bank 10 with six M7 pairs | lane sign-off 24ec023; top sign-off run 15, 4c63c07; run 12, 3af72ab |
| Coverage, top / lane | 90% lines and branches | 100% / 99.4%, 100% / 100% | top coverage on the RTL of e6d0847, lane sign-off e852765 |
| Mutants, top / lane | 85% of 30 and 70% of 20 | top 26 of 30 (86.7%) and 18 of 20; lane 30 of 30 and 19 of 20 | top mutants on the RTL of e6d0847 (record 2026-12-25-top-run16), lane sign-off e852765 |
| Flat timing, both levels | setup and hold >= 0, every mode and corner | func SS setup -467.4 ps, func FF hold -143.9 ps, shift hold -50.7 ps (SS) and -39.0 ps (FF) | `make check-flat-timing`, run 12, 3af72ab |
| Four-state outputs after reset | none unknown | none unknown (336 words) | `scripts/xcheck.sh`, 2652476 |

Figures at placement use ideal clocks and placement parasitics, and the SRAMs
have typical-only views, so they are estimates. `runs/README.rst` holds the
run table and the record of each run that decided something.

## Status

Closed: the specification and review table (rows S5 and S6 reviewed by a
reviewer outside both changes, no failing case), the RTL of both levels at
full size (`EXTRACT_UNITS` = 2), the reference model and the self-checking
bench (12 runs), coverage and mutants, constraints for the func and shift
modes and the revision's, the lane placed at 909 ps within the placement
bar of -45 ps (+18.2 ps; the top met it in run 15 at -26.3 ps), scan
chains stitched by location at both levels with a shift simulation of each,
the lane's sign-off (SIGNOFF PASS) with its views, scan shift, floorplan
check and four-state check, both levels' clock trees, routing and GDS, the
top's crossing list, flat timing, flat clock, SLVT and M7 checks on the
routed levels, the floorplan, placement, chain, four-state and
changed-cell checks with their failing cases, and `make handoff` for the
base.

Open: the top's placement on the present flow (-90.8 ps against the
-45 ps bar, on the sideband data registers' D wire), the top's setup (the bank writer's FIFO head select to
`bank_write_data`, which sizing and placement have not recovered in runs
13 to 16; an RTL change is studied in record 2026-12-25-top-run16) and
hold, port skew at FF, flat skew, slew, its drop, its whole sign-off run
and its flat timing; seven surviving mutants, six of them argued equivalent
or unreachable in the review table and the top's survivor 20 of the new
draw (bank 2's read clock inverted) without a test yet; the late revision's database, sign-off
and views, which wait for a closed base; a clean `make signoff` run, which
has not been made.

## Release

Release 1.0 has not been made. No clean `make signoff` run has been made,
and the targets in `signoff/pending` have not yet had three attempts each at
their causes. The hand-off views can be built from the best routed database
of each level with `make handoff`; the base's were last built from top run 12
(record 2026-12-24-handoff).

## RTL freeze

The RTL was frozen at commit 8e03e5e and changed once since, for the bank
writer's FIFOs, which now hold their head in a fixed entry (review row S7).
The reason is the top's worst setup path, from the FIFOs' read index to
`bank_write_data`, which sizing and placement did not recover in runs 13 to
16 (record 2026-12-25-top-run16). A later RTL change needs a reason from a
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
the hand-off views of both revisions; it runs outside CI.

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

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

![Placed lane partition, 78 x 172 um, SRAM column on the east edge](runs/lane_placed.png)

The design is **not signed off**. Both levels stop at placement (the top
at global route, with overflow); no clock
tree, routing, GDS or whole sign-off run exists yet. The open items are listed
in `signoff/pending`.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, mixed A/B bench | at most 136 cycles a tile | 128.00 | bench `test=workload`, 2652476 |
| Throughput, all A / all B | (same) | 128.00 / 128.00 | bench `test=all_a`, `test=all_b`, 2652476 |
| Core clock, lane placed, func, SS | 909 ps, WNS >= -45 ps at placement | WNS +20.1 ps, TNS 0, hold +3.1 ps (ideal clocks, estimate) | lane placement 2026-12-23, 27464de |
| Core clock, top placed, func, SS | 909 ps, WNS >= -45 ps at placement | WNS -2,708.8 ps (die 360 x 240); best -176.9 ps (die 406 x 271) | top placement, 27464de |
| Top global route | no overflow | overflow 1,784,424 (360 x 240); best 134,799 (406 x 271) | top global route, 27464de |
| Lane utilization at start | 54% | 54.6% (55.3% placed) | lane placement, 27464de |
| Channels between lanes | at most 12 um | 10.08 um | top floorplan, 27464de |
| Free M7 tracks at the top | at least a third | 33.3% (six bands, no shape inside) | top floorplan check, 27464de |
| Outline | near 1.5:1 | 360.072 x 240.030 um (1.500) | top floorplan, 27464de |
| SLVT cells | at most 35% | lane 10.9%, top 6.4% (synthesis only) | synthesis, 209245f |
| Cells, lane | 40,000 planned (1.5x allowed at synthesis) | 31,666 | lane synthesis, 209245f |
| Cells, top | 30,000 planned (1.5x allowed at synthesis) | 43,909 | top synthesis, 209245f |
| Clock insertion / skew | 595 ps / 100 ps | no clock tree yet | open |
| Static IR drop | 1.5% a level, 3% in all | not routed yet | open |
| Coverage, top / lane | 90% lines and branches | 100% / 99.4%, 100% / 100% | signoff coverage, 2652476 |
| Mutants, top / lane | 26 of 30 and 14 of 20 | 26/30 and 18/20, 29/30 and 19/20 | signoff mutants, 2652476 |
| Four-state outputs after reset | none unknown | none unknown (336 words) | `scripts/xcheck.sh`, 2652476 |

Figures at placement use ideal clocks and placement parasitics, and the SRAMs
have typical-only views, so they are estimates. `runs/README.rst` holds the
run table and the record of each run that decided something.

## Status

Closed: the specification and review table, the RTL of both levels at full
size (`EXTRACT_UNITS` = 2), the reference model and the self-checking bench
(12 runs), coverage and mutants, constraints for the func and shift modes,
the lane through placement at 54.6% with met setup, the lane views, the top's
floorplan with its M7 bands, and the floorplan, placement and four-state
checks with their failing cases.

Open: the top's timing and routability. The top is placed and routed
globally at 1.5:1, but the 24 um north strip cannot hold the scale merge,
the scale queue and the ingress registers, and the lanes' north edges
overflow (`runs/top_congestion.png`, record `runs/2026-12-23-top-floorplan.rst`).
Also open: clock trees, scan stitching and the scan shift simulation,
routing, GDS, the whole sign-off runs, flat timing, IR drop and the late
revision's ECO. RTL freeze is not declared.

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

runs what CI runs (`.ci/run` calls it): the function checks and mutants of
both levels, the lane through global placement with its placement checks and
its early sign-off run, the top's synthesis and its early run, the floorplan
check and its failing case. `scripts/xcheck.sh` runs the four-state check.

## Build

| Target | Result |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place` | lane partition stages in `build/lane` |
| `make lane-views` | lane LEF and Liberty (SS, TT, FF) in `build/lane/views` |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute` | top level stages in `build/top` |
| `make lane-cts`, `lane-route`, `lane-final`, and the `top-` ones | later stages, not yet run |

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
| `scripts/` | floorplan check, four-state check, layout picture |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, integration notes, review table |
| `runs/` | run table, run records, pictures |

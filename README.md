# Quanzhou-CMP

Quanzhou-CMP is the SSTable merge and version-resolution engine of a
compaction offload chip. It merges up to eight sorted runs of 256-bit records
into one sorted stream at one record every two cycles, keeps the newest
version of each key in each snapshot stripe, folds counter-add chains, joins
contiguous append extents and drops keys that a range tombstone covers. The
block is one flat ASAP7 level, `qcmp`, at 0.9375 ns (1066.7 MHz), with ten
256x64 SRAMs, full scan on four staggered shift-clock groups, MBIST and clock
gating.

![Placed block, run place-r8](runs/place-r8.png)

The picture shows the placement density of run place-r8 (195.6 um x 150.1 um):
the row of ten SRAMs along the north edge in mirrored pairs, with their pin
channels between the pairs, and the logic below them, densest over the south
band where the 1,310 pins of the run, tombstone and output ports lie.

**Status: not signed off.** The design is placed at full size with its scan
chains stitched. The first clock tree run failed in hold repair because the
group roots and gated branches were not balanced (`runs/cts-r1.rst`), so
routing, GDS and the whole sign-off run are not done yet, and no routed
timing, IR or DRC/LVS figure exists. The RTL is not frozen. The open items
are listed in `signoff/pending`.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, cycles per record (workload) | at most 2.0 | 2.0 | `make test`, 59e35ac |
| Bench runs on the RTL | all pass | 12 of 12 | `make test`, 59e35ac |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | `make test`, 59e35ac |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | `make test`, 59e35ac |
| No control output unknown after reset (Icarus) | required | passes | `make four-state`, 59e35ac |
| Placed cells (`SNAP_DEPTH` 12) | about 50,000 | 50,106 | place-r8, 24c0e27 |
| Setup slack, func, SS, after placement, ideal clocks | at least -47 ps (placement target) | +64.0 ps | place-r8, 24c0e27 |
| Hold slack, func, FF, after placement, ideal clocks | at least 0 | +6.0 ps | place-r8, 24c0e27 |
| Starting utilization | 53% | 53.0% | place-r8, 24c0e27 |
| Aspect ratio, long side south | 1.3:1 | 1.303 | place-r8, 24c0e27 |
| SLVT share | at most 25% | 19.7% (placed) | place-r8, 24c0e27 |
| Scan chains balanced | 16 within 5% | 823 to 824 flops | place-r8, 24c0e27 |
| Setup and hold, every mode, SS and FF | 0 ps | not measured | |
| Skew, `clk` and each shift group | 80 ps | not measured | |
| Static IR, functional at peak | 2.4% per rail | not measured (SRAM row alone at the floorplan: 0.83%, estimate) | place-r8, 24c0e27 |
| Static IR, shift | 3% per rail | not measured | |

The runs, their figures and what each decided are in `runs/`.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the four-state reset simulation in
Icarus (once as is and once without reset, which must fail), the sign-off
checks on the RTL
(lock, design, bench, coverage and mutants), the flow through detailed
placement, the floorplan and scan check (once on the design and once on a bad
settings file, which must fail) and `signoff run --early` on the placed
database. Other targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make four-state` | Icarus simulation in which no control output may be unknown after reset |
| `make bench` | the bench on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/qcmp/` |
| `make cts`, `make route` | clock tree, routing and the final views (not yet run to completion) |
| `make chains` | writes the chain and shift-group view `views/qcmp_chains.txt` |
| `make scan-sim` | the scan shift simulation through every chain |
| `make early`, `make check-floorplan` | constraints and floorplan checks on the placed database |

A stage runs again only when the content of its inputs changes. Keep `build/`
as a link to a folder under `/var/cache` so that the build stays outside the
checkout.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and Python 3. The ASAP7 platform of OpenROAD-flow-scripts gives the
cells and the `fakeram_256x64` SRAM views, and none of its files are copied
here.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `qcmp` |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | generated bench vectors and the bad floorplan settings |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | the flow settings and its Tcl hooks |
| `scripts/` | the floorplan check, the chain view writer and the scan shift simulation |
| `views/` | hand-off views: pin order, bump feed points, chains |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, verification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

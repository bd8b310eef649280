# Quanzhou-CMP

Quanzhou-CMP is the SSTable merge and version-resolution engine of a
compaction offload chip. It merges up to eight sorted runs of 256-bit records
into one sorted stream at one record every two cycles, keeps the newest
version of each key in each snapshot stripe, folds counter-add chains, joins
contiguous append extents and drops keys that a range tombstone covers. The
block is one flat ASAP7 level, `qcmp`, at 0.9375 ns (1066.7 MHz), with ten
256x64 SRAMs, full scan on four staggered shift-clock groups, MBIST and clock
gating.

![Routed block, run route-r2](runs/route-r2.png)

The picture (`make picture`) shows run route-r2 (195.6 um x 150.1 um) routed,
over its placement density: the row of ten SRAMs along the north edge in mirrored
pairs, and the logic below them, densest over the south band where the 1,310
pins of the run, tombstone and output ports lie.

**Status: not signed off.** The design is routed at full size (run
route-r2), and one sign-off run has been made on it. Setup and functional
hold pass at every corner, and DRC and LVS pass. Hold still misses in `shift`
(2 endpoints, -35 ps) and in `capture` (66 to 81 endpoints, -70 ps), the
static IR drop is 2.85% against 2.4%, three scan outputs have no buffer, and
the clock spread at SS is 81.1 ps against 80 ps. The port registers lie up
to 32.1 ps from their mean arrival in `func`, against the specification's
30 ps. The ECO stage (`make eco`, part of `make signoff`) lists the hold
misses of the test modes and pads them. Its one run took its list from a
session with both corners loaded, which gave misses that sign-off does not
see, and was stopped, so the sign-off run reads the layout before the ECO.
The corrected stage, which lists them one corner at a time, has not run yet.
Each miss and its cause are in `signoff/pending` and
`runs/route-r2.rst`. The RTL is frozen at commit 854f7d9: a later RTL change
needs a reason from a report, a review or a failing test.

## Targets and measured figures

Figures of the routed layout come from the sign-off run on route-r2 before
its ECO (flow files of commit da37008, sign-off configuration of 7d3ae04,
`signoff run signoff/qcmp.toml -D variant=base -j 6 --record`) and from the
project's own scripts as committed at 7d3ae04, run on the same layout.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, cycles per record (workload) | at most 2.0 | 2.0 | route-r2 sign-off run, 7d3ae04 |
| Bench runs on the RTL | all pass | 12 of 12 | route-r2 sign-off run, 7d3ae04 |
| Bench on the synthesized and final netlists | all pass | passes (gatesim, with MBIST) | route-r2, 7d3ae04 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | route-r2 sign-off run, 7d3ae04 |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | route-r2 sign-off run, 7d3ae04 |
| No control output unknown after reset (Icarus) | required | passes | `make four-state` in a CI rehearsal, 7d3ae04 |
| Placed cells | about 50,000 | 49,298 placed; 66,067 routed, with the clock tree and 2,118 hold delay cells | route-r2, da37008 |
| Starting utilization | 53% | 53.0% | route-r2, da37008 |
| Aspect ratio, long side south | 1.3:1 | 1.303 | route-r2, da37008 |
| SLVT share | at most 25% | 15.7% of 66,065 cells | route-r2, da37008 |
| Scan chains balanced | 16 within 5% | 823 to 824 flops | route-r2, da37008 |
| Scan shift simulation, final netlist | every chain | 32 of 32 steps pass, no SRAM access in shift | route-r2, 7d3ae04 |
| Setup slack, every mode, SS | 0 ps | +6.8 ps in `func`; `shift` and `capture` pass | route-r2, 7d3ae04 |
| Hold slack, every mode, SS, TT and FF | 0 ps | `func` +4.7 ps (FF); -35.2 ps in `shift`; -69.5 ps in `capture` | route-r2, 7d3ae04 |
| Skew, `clk` and each shift group | 80 ps | `clk` 81.1 ps at SS (SRAM clock pins early), 61.5 at TT, 65.7 at FF; groups 21.4 to 46.7 ps | route-r2, 7d3ae04 |
| Port registers, from their mean arrival in `func` | 30 ps at every corner | 32.0, 28.3 and 32.1 ps at SS, TT and FF, over 30 ps at SS and FF; test modes within sign-off's window (at most 33.2 ps) | route-r2, 7d3ae04 |
| Static IR, functional at peak | 2.4% per rail | 2.85% VDD, 2.67% VSS | route-r2, 7d3ae04 |
| Static IR, shift | 3% per rail | 0.96% VDD, 0.92% VSS | route-r2, 7d3ae04 |
| Routing, DRC, LVS | clean | routing, DRC (64 of 320 windows) and LVS pass | route-r2, 7d3ae04 |

The runs, their figures and what each decided are in `runs/`.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the four-state reset simulation in
Icarus (once as is and once without reset, which must fail), the sign-off
checks on the RTL (lock, design, bench, coverage and mutants), the flow
through detailed placement, the floorplan, scan and SLVT check (once on the
design, once on a bad settings file and once with a 5% SLVT limit, both of
which must fail) and `signoff run --early` on the placed database. Other
targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make four-state` | Icarus simulation in which no control output may be unknown after reset |
| `make bench` | the bench on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/qcmp/` |
| `make cts`, `make route`, `make eco` | clock tree with its balancing step, routing and the final report, then the timing ECO with its routing, report and GDS |
| `make signoff` | rebuilds what changed, runs the own checks below on the routed layout and the whole sign-off run |
| `make skew`, `make shift-ir` | clock spread per mode and corner (80 ps) and shift-mode IR drop (3% a rail); `skew-bad` and `shift-ir-bad` show each failing |
| `make check-final`, `make scan-sim-final` | floorplan, scan and SLVT targets, and the scan shift simulation, on the routed layout; `scan-sim-bad` shows the simulation failing on a broken chain and on SRAMs enabled in shift |
| `make views` | hand-off views under `build/views/`: GDS, LEF, netlist, SPEF, and a timing model with its SDC for each mode and corner |
| `make chains`, `make scan-sim` | the chain view and the scan shift simulation on the placed database |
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
| `scripts/` | the floorplan and SLVT check, the chain view writer, the scan shift simulation, the skew and shift IR checks, the view writer and the layout picture |
| `views/` | hand-off views that are text: pin order, bump feed points, chains, the IR reports of both modes |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, verification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

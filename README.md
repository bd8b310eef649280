# Quanzhou-CMP

Quanzhou-CMP is the SSTable merge and version-resolution engine of a
compaction offload chip. It merges up to eight sorted runs of 256-bit records
into one sorted stream at one record every two cycles, keeps the newest
version of each key in each snapshot stripe, folds counter-add chains, joins
contiguous append extents and drops keys that a range tombstone covers. The
block is one flat ASAP7 level, `qcmp`, at 0.9375 ns (1066.7 MHz), with ten
256x64 SRAMs, full scan on four staggered shift-clock groups, MBIST and clock
gating.

![Routed block, run eco-r3](runs/eco-r3.png)

The picture (`make picture`) shows run eco-r3 (195.6 um x 150.1 um) routed,
over its placement density: the row of ten SRAMs along the north edge in mirrored
pairs, and the logic below them, densest over the south band where the 1,310
pins of the run, tombstone and output ports lie.

**Status: not signed off.** The design is routed at full size (run
route-r2) and repaired by the ECO stage (run eco-r3), and a whole sign-off
run has been made on the result. One sign-off item misses: hold in
`capture` by 1.6 ps at SS and 1.4 ps at FF, on one path from g3 into g0 (1
and 2 of 40,559 endpoints). Every other sign-off check that applies passes
(six have nothing to judge here: frozen, antenna, rebuilt, levels, faults and
record), among them
setup and hold in `func` and `shift` at every corner, the static IR drop,
DRC, LVS, equivalence and the gate-level bench, and so do the project's own
checks: clock spread, port registers, shift IR, the scan shift simulation,
chain balance and the SLVT share. One own item stays open as well: sign-off's
port_skew figures put the port registers 31.3 ps from the mean arrival at FF,
where the own check reads 21.6 ps against the specification's 30 ps. The two
count from different means: the own check from the port registers' own, as
the specification words it, and sign-off from the mean of all `clk`
registers that the port budgets count from. Both stand in `signoff/pending` with their
causes. The whole run ended in SIGNOFF FAIL, because the pending list still
held three rows of route-r2 that now pass; with the list brought up to date,
`signoff run --only electrical,slack,ir` on the same layout gives `open` for
the capture hold and passes the rest. The
ECO stage lists the hold misses of the test modes one corner at a time and
delays them, buffers the outputs that had no buffer of their own, clocks
eight SRAMs one buffer later and moves the 22 latest port registers to
earlier leaves below their own clock gate; it then routes every net again.
The database of route-r2 was not rebuilt after the bump feed points moved
into a script of their own, and its stamps were renamed by hand
(`runs/eco-r2.rst`). The RTL is frozen at commit 854f7d9: a later RTL change
needs a reason from a report, a review or a failing test.

## Targets and measured figures

Figures of the routed layout come from the sign-off run on eco-r3 (commit
26f9d76, `signoff run signoff/qcmp.toml -j 6 --record`) and from the
project's own scripts at the same commit, run on the same layout.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, cycles per record (workload) | at most 2.0 | 2.0 | eco-r3 sign-off run, 26f9d76 |
| Bench runs on the RTL | all pass | 12 of 12 | eco-r3 sign-off run, 26f9d76 |
| Bench on the synthesized and final netlists | all pass | passes (gatesim, 24 of 24 items, with MBIST) | eco-r3 sign-off run, 26f9d76 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | eco-r3 sign-off run, 26f9d76 |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | eco-r3 sign-off run, 26f9d76 |
| No control output unknown after reset (Icarus) | required | passes | `make four-state` in a CI rehearsal, 26f9d76 |
| Placed cells | about 50,000 | 49,298 placed; 66,276 after the ECO, with the clock tree, the flow's 2,118 hold delay cells and the ECO's 211 new cells | route-r2 and eco-r3, 26f9d76 |
| Starting utilization | 53% | 53.0% | route-r2, da37008 |
| Aspect ratio, long side south | 1.3:1 | 1.303 | eco-r3, 26f9d76 |
| SLVT share | at most 25% | 15.7% of 66,276 cells | eco-r3, 26f9d76 |
| Scan chains balanced | 16 within 5% | 823 to 824 flops | eco-r3, 26f9d76 |
| Scan shift simulation, final netlist | every chain | 32 of 32 steps pass; ten SRAMs clocked in shift, never accessed | eco-r3, 26f9d76 |
| Setup slack, every mode, SS | 0 ps | `func` +6.8 ps (SS), +148.7 (TT), +218.2 (FF); `shift` and `capture` 0 ps on the `scan_in` port budget, passing | eco-r3 sign-off run, 26f9d76 |
| Hold slack, every mode, SS, TT and FF | 0 ps | `func` +17.4, +8.8 and +1.0 ps; `shift` +20.7, +8.8 and +1.0 ps; `capture` -1.6 ps at SS (1 endpoint), +1.2 at TT, -1.4 at FF (2 endpoints) | eco-r3 sign-off run, 26f9d76 |
| Skew, `clk` and each shift group | 80 ps | `clk` 72.7 ps at SS, 60.9 at TT, 65.6 at FF; groups 23.8 to 45.7 ps; `reg_clk` 13.2 to 14.0 ps | eco-r3 (`make skew`), 26f9d76 |
| Port registers, from their mean arrival in `func` | 30 ps at every corner | `clk` 19.5, 17.6 and 21.6 ps at SS, TT and FF over 1,348 registers; `reg_clk` 8.9 to 9.8 ps (`make skew`); sign-off's port_skew items, counted from the mean of all `clk` registers, read 26.2, 27.3 and 31.3 ps against its window of 46.9 ps, over 30 ps at FF (`signoff/pending`) | eco-r3, 26f9d76 |
| Static IR, functional at peak | 2.4% per rail | 1.98% VDD, 1.81% VSS, worst at the new SRAM clock buffers by the north edge; fed under the whole of each 16 um bump pad (at every bar and strap crossing), where route-r2 fed at one point a pad read 2.85% and 2.67% | eco-r3 sign-off run, 26f9d76 |
| Static IR, shift | 3% per rail | 0.76% VDD, 0.69% VSS | eco-r3 (`make shift-ir`), 26f9d76 |
| Routing, DRC, LVS | clean | routing, DRC and LVS pass | eco-r3 sign-off run, 26f9d76 |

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
| `make skew`, `make shift-ir` | clock spread per mode and corner (80 ps), port registers against their mean arrival in `func` (30 ps), and shift-mode IR drop (3% a rail); `skew-bad` and `shift-ir-bad` show each failing |
| `make power-sources` | writes the bump feed points of the sign-off configuration again from the routed layout (the floorplan writes them too) |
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

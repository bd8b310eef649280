# Quanzhou-CMP

Quanzhou-CMP is the SSTable merge and version-resolution engine of a
compaction offload chip. It merges up to eight sorted runs of 256-bit records
into one sorted stream at one record every two cycles, keeps the newest
version of each key in each snapshot stripe, folds counter-add chains, joins
contiguous append extents and drops keys that a range tombstone covers. The
block is one flat ASAP7 level, `qcmp`, at 0.9375 ns (1066.7 MHz), with ten
256x64 SRAMs, full scan on four staggered shift-clock groups, MBIST and clock
gating.

![Routed block, run eco-r6](runs/eco-r6.png)

The picture (`make picture`) shows run eco-r6 (195.6 um x 150.1 um) routed,
over its placement density: the row of ten SRAMs along the north edge in mirrored
pairs, and the logic below them, densest over the south band where the 1,310
pins of the run, tombstone and output ports lie.

**Status: signed off on run eco-r6.** The current commit builds run
eco-r6: the layout of route-r3 (built from the RTL in an empty build
folder), a clock split stage on it (`make split`, run split-r1) and the ECO
stage. The whole sign-off run on eco-r6 (`signoff run signoff/qcmp.toml -j 6
--record` at commit 65a0197) gave **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge
here. The project's own checks pass on the same layout: clock spread and
port registers (`make skew`), shift IR, the scan shift simulation, chain
balance, the SLVT share and starting utilization, each of the bad-input
runs failing as it must, and the four-state simulation in a CI rehearsal.
`make -j 8 signoff NUM_CORES=14` in a fresh clone, whose build folder was
filled from empty by `make route` and `make split` (run repro-r1), repeated
the ECO stage byte for byte, passed every own check and gave **SIGNOFF PASS**
at commit b6a9ea0, with the committed abstract and timing models equal to
the rebuilt ones (run repro-r2). `signoff/pending` holds no row. The RTL is frozen at commit 854f7d9: a later
RTL change needs a reason from a report, a review or a failing test.

The first whole run on eco-r6 failed gatesim from one random start state,
because the bench judged an `out_valid` that it had sampled before `rst_n`
fell. The bench now samples the handshake outputs only once the reset has
acted (commit 65a0197), and the RTL is unchanged. On eco-r5, the run before,
`make skew` put six port registers 30.3 to 31.6 ps after the mean `clk`
arrival at FF. The split stage cures this on the routed layout by giving the
leaves behind one long clock net a buffer of their own beside the net's
driver, which moves their delay from the wire into a cell. The ECO stage
then lists the hold misses of the test modes one corner at a time and
delays them, buffers the outputs that had no buffer of their own, clocks
SRAMs one buffer later where their outputs have the slack, takes balancing
buffers out of the register tree above late port registers and moves late
port registers to an earlier leaf within 40 um. It then routes every net
again.

## Targets and measured figures

Figures of the routed layout come from the whole sign-off run on eco-r6
(commit 65a0197, `signoff run signoff/qcmp.toml -j 6 --record`) and from the
project's own scripts run on the same layout at commits 219be72 and 97266b4,
whose build stamps match the current commit.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, cycles per record (workload) | at most 2.0 | 2.0 | eco-r6 sign-off run, 65a0197 |
| Bench runs on the RTL | all pass | 12 of 12 | eco-r6 sign-off run, 65a0197 |
| Bench on the synthesized and final netlists | all pass | passes (gatesim, 24 of 24 items, with MBIST) | eco-r6 sign-off run, 65a0197 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; two of the three survivors proved equivalent (`make mutant-proof`) | eco-r6 sign-off run, 65a0197; proofs in the CI rehearsal at b6a9ea0 |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | eco-r6 sign-off run, 65a0197 |
| No control output unknown after reset (Icarus) | required | passes | `make four-state` in a CI rehearsal, 65a0197 |
| Placed cells | about 50,000 | 49,298 placed; 66,395 after the ECO, with the clock tree, the flow's hold delay cells and the ECO's new cells | route-r3, 3aff438 (placed count repeated by the CI rehearsal at 65a0197); eco-r6 sign-off run, 65a0197 |
| Starting utilization | 53% | 53.0% | eco-r6 (`make check-final`), 97266b4 |
| Aspect ratio, long side south | 1.3:1 | 1.303 | eco-r6 sign-off run, 65a0197 (195.6 um x 150.1 um) |
| SLVT share | at most 25% | 15.6% of 66,393 cells | eco-r6 (`make check-final`), 97266b4 |
| Scan chains balanced | 16 within 5% | 823 to 824 flops | eco-r6 (`make check-final`), 97266b4 |
| Scan shift simulation, final netlist | every chain | 32 of 32 steps pass; ten SRAMs clocked in shift, never accessed | eco-r6 (`make scan-sim-final`), 97266b4 |
| Setup slack, every mode, SS | 0 ps | `func` +6.0 ps (SS), +173.0 (TT), +243.5 (FF); `shift` and `capture` 0 ps on the `scan_in` port budget, passing | eco-r6 sign-off run, 65a0197 |
| Hold slack, every mode, SS, TT and FF | 0 ps | `func` +18.0, +15.3 and +8.4 ps; `shift` +18.0, +15.3 and +8.4 ps; `capture` +6.5, +4.1 and +0.34 ps | eco-r6 sign-off run, 65a0197 |
| Skew, `clk` and each shift group | 80 ps | `clk` 72.9 ps at SS, 56.7 at TT, 55.5 at FF; groups 21.6 to 54.2 ps; `reg_clk` and `test_clk` 12.9 to 13.7 ps | eco-r6 (`make skew`), 219be72 |
| Clock pin slew at TT | 60 ps (sign-off's clocks check) | 48.2 ps | eco-r6 sign-off run, 65a0197 |
| Port registers in `func`, from their own mean and from the mean of every register of their clock | 30 ps at every corner | `clk`: 23.0, 16.2 and 16.5 ps from their own mean at SS, TT and FF, and 23.8, 22.8 and 24.4 ps from the mean of every `clk` register (`make skew`, 1,348 registers, late arrivals); sign-off's port_skew items, midway between early and late arrivals, 20.5, 19.7 and 21.2 ps; `reg_clk` 8.2 to 9.3 ps | eco-r6 (`make skew`), 219be72; eco-r6 sign-off run, 65a0197 |
| Static IR, functional at peak | 2.4% per rail | 1.98% VDD, 1.81% VSS; fed under the whole of each 16 um bump pad (at every bar and strap crossing) | eco-r6 sign-off run, 65a0197 |
| Static IR, shift | 3% per rail | 0.76% VDD, 0.69% VSS | eco-r6 (`make shift-ir`), 97266b4 |
| Routing, DRC, LVS | clean | routing, DRC and LVS pass | eco-r6 sign-off run, 65a0197 |

The runs, their figures and what each decided are in `runs/`.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the four-state reset simulation in
Icarus (once as is and once without reset, which must fail), the sign-off
checks on the RTL (lock, design, bench, coverage and mutants), the
equivalence proofs of two surviving mutants (once on a caught mutant, which
must fail), the flow
through detailed placement, the floorplan, scan and SLVT check (once on the
design, once on a bad settings file and once with a 5% SLVT limit, both of
which must fail) and `signoff run --early` on the placed database. Other
targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make four-state` | Icarus simulation in which no control output may be unknown after reset |
| `make bench` | the bench on the RTL through sign-off |
| `make mutant-proof` | proves the two surviving `qcmp_tomb_check` mutants equivalent to the RTL (SBY, k-induction); `mutant-proof-bad` shows it failing on a mutant that the bench catches |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/qcmp/` |
| `make cts`, `make route`, `make split`, `make eco` | clock tree with its balancing step, routing and the final report, the clock split on the routed layout with its routing, then the timing ECO with its routing, report and GDS |
| `make -j 8 signoff NUM_CORES=14` | rebuilds what changed, runs the own checks below and `make views` on the routed layout, then the whole sign-off run (`SIGNOFF_JOBS`, default 6, cores) and writes the functional IR view; the checks run side by side with `CHECK_CORES` threads each (default 1) |
| `make skew`, `make shift-ir` | clock spread per mode and corner (80 ps), port registers against their mean arrival in `func` (30 ps), and shift-mode IR drop (3% a rail); `skew-bad` and `shift-ir-bad` show each failing |
| `make power-sources` | writes the bump feed points of the sign-off configuration again from the routed layout (the floorplan writes them too) |
| `make check-final`, `make scan-sim-final` | floorplan, scan and SLVT targets, and the scan shift simulation, on the routed layout; `scan-sim-bad` shows the simulation failing on a broken chain and on SRAMs enabled in shift |
| `make views` | hand-off views under `build/qcmp/views/`: GDS, LEF, netlist, SPEF, and a timing model with its SDC for each mode and corner (see *Quanzhou-CMP integration notes*) |
| `make publish-views` | copies the built LEF and timing models to `views/`, where sign-off's rebuilt check compares them with the next build |
| `make chains`, `make scan-sim` | the chain view and the scan shift simulation on the placed database |
| `make early`, `make check-floorplan` | constraints and floorplan checks on the placed database |

A stage runs again only when the content of its inputs changes. With the
thread count pinned, a rebuild in an empty folder repeats every database
byte for byte (runs repro-r1 and repro-r2). Keep `build/` as a link to a
folder under `/var/cache` so that the build stays outside the checkout.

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
| `scripts/` | the floorplan and SLVT check, the chain view writer, the scan shift simulation, the skew and shift IR checks, the view writer, the mutant proofs and the layout picture |
| `views/` | hand-off views that are text: abstract, timing models, pin order, bump feed points, chains, the IR reports of both modes |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, integration notes, verification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

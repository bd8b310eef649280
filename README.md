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

The picture (`make picture`) shows run eco-r6 of release 1.0 (195.6 um x 150.1 um) routed,
over its placement density: the row of ten SRAMs along the north edge in mirrored
pairs, and the logic below them, densest over the south band where the 1,310
pins of the run, tombstone and output ports lie. Runs signoff-r1 and release-r2 signed off this
same layout.

**Status: release 1.0 (commit 1146080) and release 1.1 (commit 5b3d3a3)
are signed off, with the functional power and IR read over the whole
workload run.** Release 1.1 gates the clock of each SRAM with its chip
enable, which the power report of 1.0 asked for: the kit's SRAM charges its
clock pin energy on every edge, enabled or not, and the memories are enabled
in 38.5% of the whole workload run's cycles. It is the first RTL change after the
freeze at commit 854f7d9, and it keeps the outline and pin order of 1.0. On
the 1.1 layout the sign-off power check reads 56.07 mW over the whole
workload run against 73.56 mW for 1.0 over the same run, and every slack of
1.0 holds. `make signoff` in a
fresh clone of 5b3d3a3 with an empty build folder (run release-r3) gave
**SIGNOFF PASS** with the release bars; the section *Release 1.1* below gives
the figures and what is open.

Release 1.2 (commit 637ceaf) reads the sign-off power and functional IR
checks while every run of the workload streams, from 1,250 ns to 7,000 ns of
the run, which is the peak power that the functional IR limit names. Until
then they had read the average over the whole run, a quarter of which
carries no traffic. Release 1.2 keeps the layout of 1.1. On that layout the
window gives 62.52 mW and a drop of 1.47% on VDD and 1.35% on VSS against the
limit of 2.4%, where the whole run gave 56.07 mW, 1.35% and 1.25% (runs
power-r3 and release-r3). The whole sign-off has not been run with the
window, so release 1.2 is not signed off. The section *Release 1.2* gives
the figures and what is open.

## Targets and measured figures of release 1.0

Figures of the routed layout come from run release-r2 (commit 1146080,
`make signoff` in a fresh clone, which rebuilt the eco-r6 layout byte for
byte): the whole sign-off run and the project's own scripts that `make
signoff` runs. Of the sign-off run's 122 figures, 121 equal those of
signoff-r1 (the same command at f241a6a in the eco-r6 build; the RTL
simulation time differs), and 120 those of eco-r6's run at 65a0197 (the
mutant score and the RTL simulation time differ).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, cycles per record (workload) | at most 2.0 | 2.0 | release-r2, 1146080 |
| Bench runs on the RTL | all pass | 12 of 12 | release-r2, 1146080 |
| Bench on the synthesized and final netlists | all pass | passes (gatesim, 24 of 24 items, with MBIST and the SRAM content check) | release-r2, 1146080 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20; both survivors proved equivalent (`make mutant-proof`) | release-r2, 1146080; proofs in `make ci`, continuous integration at 1146080 |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | release-r2, 1146080 |
| No control output unknown after reset (Icarus) | required | passes | `make four-state` in `make ci`, continuous integration at 1146080 |
| Placed cells | about 50,000 | 49,298 placed; 66,395 after the ECO, with the clock tree, the flow's hold delay cells and the ECO's new cells | release-r2, 1146080 (placed database equal to route-r3's) |
| Die area (outline at RTL freeze) | at most 29,400 um2 | 29,362 um2 (195.6 um x 150.1 um) | release-r2 goals, 1146080 |
| Starting utilization | 53% | 53.0% | release-r2 (`make check-final`), 1146080 |
| Aspect ratio, long side south | 1.3:1 | 1.303 | release-r2, 1146080 |
| SLVT share | at most 25% | 15.6% of 66,393 cells | release-r2 (`make check-final`), 1146080 |
| Scan chains balanced | 16 within 5% | 823 to 824 flops | release-r2 (`make check-final`), 1146080 |
| Scan shift simulation, final netlist | every chain | 32 of 32 steps pass; ten SRAMs clocked in shift, never accessed | release-r2 (`make scan-sim-final`), 1146080 |
| Setup slack, every mode, SS | 0 ps | `func` +6.0 ps (SS), +173.0 (TT), +243.5 (FF); `shift` and `capture` 0 ps on the `scan_in` port budget, where the chain head latches borrow 285 ps at SS; worst path to a flop +3.59 ns in `shift` and +1.39 ns in `capture` at SS | release-r2, 1146080; paths-r1 |
| Hold slack, every mode, SS, TT and FF | 0 ps | `func` +18.0, +15.3 and +8.4 ps; `shift` +18.0, +15.3 and +8.4 ps; `capture` +6.5, +4.1 and +0.34 ps | release-r2, 1146080 |
| Endpoints within 5 ps of zero slack | (record) | setup: none but the 16 borrowing head latches of the test modes; hold: 1 in `capture` at TT, 12 in `capture` at FF, none elsewhere | release-r2 (`scripts/slack_margin.py`), 1146080; paths-r1 |
| Skew, `clk` and each shift group | 80 ps | `clk` 72.9 ps at SS, 56.7 at TT, 55.5 at FF; groups 21.6 to 54.2 ps; `reg_clk` and `test_clk` 12.9 to 13.7 ps | release-r2 (`make skew`), 1146080 |
| Clock pin slew at TT | 60 ps (sign-off's clocks check) | 48.2 ps | release-r2, 1146080 |
| Port registers in `func`, from their own mean and from the mean of every register of their clock | 30 ps at every corner | `clk`: 23.0, 16.2 and 16.5 ps from their own mean at SS, TT and FF, and 23.8, 22.8 and 24.4 ps from the mean of every `clk` register (`make skew`, 1,348 registers, late arrivals); sign-off's port_skew items, midway between early and late arrivals, 20.5, 19.7 and 21.2 ps; `reg_clk` 8.2 to 9.3 ps | release-r2, 1146080 |
| Static IR, functional (limit at peak power) | 2.4% per rail | 1.98% VDD, 1.81% VSS over the whole workload run, the window of 1.0's configuration, which is below peak power; fed under the whole of each 16 um bump pad (at every bar and strap crossing) | release-r2, 1146080 |
| Static IR, shift, at SS, TT and FF | 3% per rail | worst at FF, where a 1 ns window holds three groups: 1.01% VDD, 0.80% VSS (TT 0.76% and 0.69%, SS 0.77% and 0.69%) | release-r2 (`make shift-ir`), 1146080; shift-ir-r1 |
| Routing, DRC, LVS | clean | routing, DRC and LVS pass | release-r2, 1146080 |
| Timing models read at the chip | every port, arc class and clock | all nine pass; largest judged setup difference from the block 32.5 ps (limit 50) | release-r2 (`make view-check`), 1146080; views-r2 |

The runs, their figures and what each decided are in `runs/`.

## Release 1.0

| Item | Value |
| --- | --- |
| Commit | 1146080 (build inputs equal to those of f241a6a) |
| Command | `make -j 8 signoff NUM_CORES=14` (release bars, own checks, views, chip-side view check) |
| Verdict from a fresh clone with an empty build folder | **SIGNOFF PASS**, 30 checks passed, every own check passed and every bad-input run failed as it must, `make` exit 0 (run release-r2: 6 h 30 min wall time, 29.7 GB peak memory, nothing else on the machine) |
| Verdict in the eco-r6 build | **SIGNOFF PASS**, 30 checks passed, `make` exit 0 (run signoff-r1 at f241a6a) |
| Release notes | *Quanzhou-CMP release 1.0* (`doc/release.rst`) |

The targets table above is that of release-r2.

To build release 1.0 again, check out its commit in a clone of its own and
run the release command there with an empty build folder:

    git clone REPOSITORY qcmp-1.0 && cd qcmp-1.0 && git checkout 1146080
    mkdir -p /var/cache/qcmp-1.0 && ln -s /var/cache/qcmp-1.0 build
    make -j 8 signoff NUM_CORES=14

With 14 threads it repeats the databases of release-r2 byte for byte. Later
commits change the RTL and the flow, so a build of 1.0 must not reuse their
build folder.

### Hand-off views

| View | Where it comes from | MD5 (release-r2, 1146080) |
| --- | --- | --- |
| GDS | built by `make views` (`build/qcmp/views/qcmp.gds`), streamed by the ECO stage | differs from build to build only in its time stamps |
| Netlist | built by `make views` (`build/qcmp/views/qcmp.v`); the ECO stage's `6_final.v` | b06b6575c1b6069a34304d4c9d2d2f89; 3fe8707f7adf260fe96804b7cdab3cdc |
| SPEF | built by `make views` (`build/qcmp/views/qcmp.spef`) | 504a87ace2ef5018c1c52026dd7f561d (differs from build to build only in its `*DATE` line) |
| Abstract | committed, `views/qcmp.lef` (rebuilt and compared by sign-off) | 3abfdbcaf67a1d234bd3527b3135e8a3 |
| Timing model `func` slow / typ / fast | committed, `views/qcmp_func_*.lib` (rebuilt and compared by sign-off) | 7c5f08c694f393a08c0115b52c207846 / 62f2f1d0d344d43e32368737472834fc / f36dba21989af22bc6309881ee9e3738 |
| Timing model `shift` slow / typ / fast | committed, `views/qcmp_shift_*.lib` | 0522b5f466d258fac4dff1c90ca17be3 / cb78345e7c92e612ba71ba1662330e8a / 45e87742e0ef491b8b557ca8af9a0aed |
| Timing model `capture` slow / typ / fast | committed, `views/qcmp_capture_*.lib` | d9c3995fb97493b3388a8f9226134653 / 84aa4c962ed112a18c91980bdc1a4c5c / 5cacf26b4aefdec2360d911466fa4def |
| SDC for each mode | committed, `constraints/qcmp_func.sdc`, `qcmp_shift.sdc`, `qcmp_capture.sdc`; the models' own SDCs are built beside them | |
| Pin order | committed, `views/qcmp.pins` (written by the floorplan stage) | f0d6fedffbfd2e92fbd0fcdbb751b131 |
| Chains and shift groups | committed, `views/qcmp_chains.txt` (written again by `make chains-final`) | 1fc1012cb78ee4b1df4118a2ab7f7088 |
| Bump feed points | committed, `views/qcmp.power_sources.toml` | 54f3d8c3fd20dd1955e978b7c33e86a2 |
| IR report, functional | committed, `views/qcmp_func_ir.txt` (written by `make signoff`) | c846a39c771ceb019fe2ca9f548c7127 |
| IR report, shift | committed, `views/qcmp_shift_ir.txt` (written by `make shift-ir`) | 9d25ef5f757e4d5a1a4b7a3ac5a304b8 |

`make signoff` in release-r2 wrote every committed view again with equal
content (`git status` of the clone clean after the run). The built netlist
equals that of the eco-r6 build (signoff-r1), and the SPEF differs from it
only in its `*DATE` line.

### Known weaknesses

- Thin margins: hold in `capture` at FF is +0.34 ps, with 12 checks within
  5 ps (seven are `scan_en` into the register domain, five functional paths
  from g0 into g1 or g2); hold in `capture` at TT +4.1 ps; setup in `func`
  at SS +6.0 ps (the MBIST write data select into the g2 SRAMs); hold in
  `func` at FF +8.4 ps (release-r2, 1146080). The die is 38 um2 under its
  goal (release-r2 goals). runs/paths-r1 gives each path and the first
  change if an ECO eats it.
- The timing models carry no OCV, one late clock-to-output arc for each
  output, and check `scan_in` at the head latch's opening edge. Hold at the
  block's ports must be taken from the budgets; with the models, the chip
  reads up to 7.7 ps of output hold miss at FF in the test modes, about half
  of it from clock reconvergence credit that the block takes and a chip flop
  on its own tree does not get (views-r2).
- The SRAM view has typical timing only, so figures through an SRAM at SS
  and FF are estimates; one RC extraction serves every corner.
- Sign-off's own notes in release-r2: its DRC ran on 64 of the die's 320
  windows, and its RTL-to-netlist check settled 11 of 40,560 compare points by 20,000 random
  cycles rather than by proof.
- No mutant is unproved: the two survivors of release-r2 are proved
  equivalent by `make mutant-proof`, with the SRAMs black-boxed.
- The rule that picks the port registers is written out three times
  (`flow/clock_split.tcl`, `flow/eco_targets.tcl`, `scripts/clock_skew.tcl`).
  Release 1.1 writes it once.
- The ECO crash of route-r4 (a double free in `repair_design`) was not
  investigated. Route-r4 was given up for its port-register spread, and the
  stages that the current commit builds did not crash.
- No chip-level run has read the views.

## Release 1.1

Release 1.1 recovers power at the workload of 1.0 and keeps every target of
1.0 at its bar. Its figures come from run release-r3: `make -j 8 signoff
NUM_CORES=14` in a fresh clone of commit 5b3d3a3 with an empty build folder,
as one command, which rebuilt every stage from the RTL, ran the own checks
and their bad-input runs, wrote the views, ran the whole sign-off with the
release bars and the chip-side view check. Its fix stage came out byte for
byte equal to fix-r7 in the work build, and its ECO stage to eco-r8.
`runs/signoff.csv` was recorded by signoff-r3 (`signoff run
signoff/qcmp.toml --record`; the release bars refuse to record), on the
fix-r6 layout, which differs from the released one only in the threshold
flavour of 16 cells; the release run's record check compared its figures
with it. The
targets are those of the job, beside the locked limits, which do not
change. `runs/release-r3.png` (`scripts/layout_picture.tcl` on
release-r3's final database) shows the layout; it equals `runs/fix-r6.png`
byte for byte, since the fix stage swaps flavours within one footprint and
changes no wire.

| Target of 1.1 | Bar | Release 1.0 (release-r2) | Release 1.1 (release-r3) | Run |
| --- | --- | --- | --- | --- |
| Power over the whole workload run (sign-off `power`, window of 1.0 and 1.1) | at most 58.0 mW | 73.56 mW | 56.07 mW (23.8% less) | release-r3 |
| Leakage at the workload | no higher than 1.0 | not kept | 1.434 mW, of which the SRAMs 1.289 | release-r3 (`scripts/power_breakdown.py`) |
| SLVT share | at most 25% | 15.6% of 66,393 cells | 12.6% of 70,285 cells | release-r3 (`make check-final`) |
| Setup, `func` at SS (5% OCV, 28 ps) | at least 1.0's +6.0 ps | +6.0 ps | +8.1 ps | release-r3 |
| Setup, `shift` and `capture` | 0 ps | 0 ps (head latches) | 0 ps (head latches) | release-r3 |
| Hold, `func` at SS / TT / FF (10 ps) | at least 1.0's | +18.0 / +15.3 / +8.4 ps | +32.0 / +19.2 / +8.9 ps | release-r3 |
| Hold, `shift` at SS / TT / FF | at least 1.0's | +18.0 / +15.3 / +8.4 ps | +38.7 / +23.9 / +15.1 ps | release-r3 |
| Hold, `capture` at SS / TT / FF | at least 1.0's | +6.5 / +4.1 / +0.34 ps | +13.5 / +13.3 / +4.9 ps | release-r3 |
| Endpoints within 5 ps | (record) | 16 head latches; hold 1 at TT and 12 at FF in `capture` | 16 head latches; hold 1 at FF in `capture` | paths-r3 (release-r3) |
| Skew, `clk` at SS / TT / FF | 80 ps | 72.9 / 56.7 / 55.5 ps | 74.5 / 66.3 / 64.0 ps | release-r3 (`make skew`) |
| Skew, shift groups | 80 ps | 21.6 to 54.2 ps | 25.2 to 44.8 ps | release-r3 (`make skew`) |
| Port registers from their own mean, SS / TT / FF | 30 ps | 23.0 / 16.2 / 16.5 ps | 26.8 / 19.5 / 15.4 ps | release-r3 (`make skew`) |
| Port registers from the mean of every `clk` register, SS / TT / FF | 30 ps | 23.8 / 22.8 / 24.4 ps | 27.7 / 27.6 / 28.8 ps | release-r3 (`make skew`) |
| Static IR, `func`, over the whole workload run (limit at peak power) | 2.4% a rail | 1.98% VDD / 1.81% VSS | 1.35% VDD / 1.25% VSS; 1.47% / 1.35% on the same layout while every run streams (release 1.2) | release-r3; power-r3 |
| Static IR, shift at SS, TT and FF | 3% a rail | worst 1.01% VDD at FF | worst 0.93% VDD at FF | release-r3 (`make shift-ir`) |
| Chains | 16 within 5% | 823 to 824 | 823 to 824 | release-r3 (`make check-final`) |
| Scan shift simulation | every chain; no SRAM clock edge in shift | 32 of 32 | 32 of 32, no SRAM clocked in shift; both bad inputs fail | release-r3 (`make scan-sim-final`, `scan-sim-bad`) |
| Die, outline, aspect, pin order | those of 1.0, at most 29,400 um2 | 195.588 x 150.120 um | the same; `views/qcmp.pins` unchanged | release-r3 (`make check-final`) |
| Bench, throughput, mutants | 12 of 12 runs; 2.0 cycles per record; the mutant bars | 12 of 12; 2.0; 30 of 30 and 18 of 20 | 12 of 12; 2.0; 30 of 30 and 18 of 20, the two survivors those that `make mutant-proof` proves equivalent | release-r3 |
| Timing models read at the chip | every port, arc class and clock | all nine pass; largest judged difference 32.5 ps | all nine pass; largest judged difference +38.2 ps (limit 50); `view-check-bad` fails as it must | release-r3 (`make view-check`) |

What has changed, why, what it saved and what it cost is in *Quanzhou-CMP
release 1.1* (`doc/release.rst`) and the design review (G1 to G9). In short:

- Each SRAM is clocked through a clock gate on its chip enable. The kit's
  SRAM charges 1.345 pJ on every clock edge, and the memories are enabled in
  38.5% of the whole workload run's cycles (power-r1).
- The ECO stage recovers leakage and size, counts its own clock moves into
  the test-mode hold targets and moves early port registers later (eco-r8).
- A fix stage after the ECO mends, by threshold-voltage swaps on the routed
  result and without changing a wire, what the ECO's reroute of every net
  moved, and holds the test modes 7 ps over the hold bar (fix-r1 to fix-r7).
- The floorplan keeps the outline of 1.0, and the port-register rule is
  written once (`flow/hooks/port_registers.tcl`).

| Item | Value |
| --- | --- |
| Commit | 5b3d3a3 |
| Command | `make -j 8 signoff NUM_CORES=14` (release bars, own checks, views, chip-side view check) |
| Verdict from a fresh clone with an empty build folder | **SIGNOFF PASS** with the release bars, 29 checks passed; not applicable: lock (the clone's parent folder holds no lock; `signoff lock` in the work tree, whose locked files equal the release commit's, passed, 0 of 14 files changed), frozen, antenna, levels, faults. Every own check passed and every bad-input run failed as it must, `make` exit 0 (run release-r3: 4 h 44 min wall time, 33.3 GB peak memory in use; beside it only a memory sampler and, in its first 30 minutes, three single-thread path reports) |
| Recording run | signoff-r3 on fix-r6 (commit 06516e4), **SIGNOFF PASS**, 29 checks, which wrote `runs/signoff.csv` |
| `make ci` in a fresh clone | passed at 125cd8b (15 min 53 s, run as `.ci/run` with an empty build folder); later runs of continuous integration are those of each commit |
| Release notes | *Quanzhou-CMP release 1.1* (`doc/release.rst`) |

To build release 1.1 again, check out its commit in a clone of its own and
run the release command there with an empty build folder, as for 1.0:

    git clone REPOSITORY qcmp-1.1 && cd qcmp-1.1 && git checkout 5b3d3a3
    mkdir -p /var/cache/qcmp-1.1 && ln -s /var/cache/qcmp-1.1 build
    make -j 8 signoff NUM_CORES=14

Commits after 5b3d3a3 add records and documents, print the path report's
slack in ps, and list the two open items of 1.1 below as project rows of
`signoff/pending`, which no check judges; they change no build input.

Views of release 1.1 (release-r3), as committed and rebuilt:

| View | MD5 |
| --- | --- |
| `views/qcmp.lef` | 89ca4e3a26cd68387551ade572c0fae8 |
| `views/qcmp_func_slow.lib` / `typ` / `fast` | f3f56641bd067272296bb996c96286ec / 4d6aabd797fe32b262da57a6fc3331ef / 8cdbd3353c2bac0b9fc537b65b2f161c |
| `views/qcmp_shift_slow.lib` / `typ` / `fast` | 8aaea782c43da7710f2f0ed7cb408e4b / b8fe0470f0753e75a796854276f04407 / 35af75e246ec5e6cecb71cee10910143 |
| `views/qcmp_capture_slow.lib` / `typ` / `fast` | 46ea48f4eed093fcfb5bf0b28a26c342 / 3bda58da967f19218cf6972a58f1570d / a5bd9d2318484ed25dfdbb21164290ea |
| `views/qcmp.pins` | f0d6fedffbfd2e92fbd0fcdbb751b131 (equal to 1.0) |
| `views/qcmp_chains.txt` | 638092a89c70c40e387e0a8352568afa |
| `views/qcmp.power_sources.toml` | 54f3d8c3fd20dd1955e978b7c33e86a2 (equal to 1.0) |
| `views/qcmp_shift_ir.txt` | efebcdcc508d42864ada7d2f8801304b (written by release-r3; the copy at 5b3d3a3, from fix-r6, differs in the last digit of four figures) |
| `views/qcmp_func_ir.txt` | cbb80a5fa8c729c58dbf8f659b418d1b (whole run; release 1.2 commits c38836c3ca36e0a1cada9b9c051a9c7b, the window on the released layout, which `make func-ir-view` wrote from power-r3's run) |
| built netlist `build/qcmp/views/qcmp.v` | f878ee22c3a67174b703f1176a83c4aa |
| built GDS `build/qcmp/views/qcmp.gds`, SPEF `qcmp.spef` | differ from build to build only in time stamps and the `*DATE` line |

The abstract and the nine timing models that release-r3 built equal those
committed (sign-off's rebuilt check, 10 of 10), which fix-r6's layout also
gave: the 16 cells whose flavour differs change no arc of the models.

Known weaknesses of 1.1:

- The leakage of 1.0 was not kept in its records, and its build is gone, so
  the leakage target has no measured 1.0 figure beside 1.1's 1.434 mW
  (release-r3). 1.0 had 15.6% SLVT cells against 1.1's 12.6%, and the
  SRAMs, which leak 1.289 of the 1.434 mW, are the same, but that is no
  measurement (`signoff/pending`).
- The clock tree of 1.1 balances to a target 38 ps later than that of 1.0
  (route-r7), and the cause was not traced; the clock tree draws 5.28 mW
  (release-r3's power run, grouped by `scripts/power_breakdown.py`), the
  largest share after the SRAMs, and no step of this job reduced it
  (`signoff/pending`).
- The ECO's reroute of every net, the clock tree's too, moves single paths
  by tens of ps (eco-r7, eco-r8), which is why the fix stage exists. An
  incremental reroute of the changed nets did not serve (fix-r1, fix-r2).
  The fix stage can only swap flavours, so a miss that needs a new cell is
  beyond it.
- The recovery in the ECO leaves the fanin of 7,217 test-mode endpoints
  near the margin alone and takes the SLVT share only from 14.8% to 12.6%
  (recover-r1 reached 3.8% without that limit).
- The SRAM clock gates' enables have +10.8 ps of setup at SS (release-r3's
  sign-off timing, gate of `u_sram_b1_w3`, from `walk_phase[1]`). Path
  reports on the flow's own extraction (`scripts/report_path.tcl`, run by
  hand at commit 1ea9f9f) read +59.3 ps on route-r7's routed database,
  +10.7 on eco-r8's and +10.8 on fix-r6's: the ECO's recovery took one OA21
  on the path from SL to R (+36 ps). Why its session allowed that with a 20 ps margin
  was not traced. The gate's clock pin sees 249 ps of slew at SS, on a
  75 ps wire from the g2 feed buffer, which gives it 110 ps of setup time
  (design review G2).
- `flow/eco.tcl` sets no dont-use list and frees the HB hold cells before
  its slew repair, which then used an HB1xp67 as a slew buffer on an SRAM
  write-data net (eco-r8); so it was in release 1.0 too. The fix stage reads
  the flow's dont-use list.
- The ECO and the fix stage each parse the test-mode target lists with
  their own code.
- The ten SRAM clock pins in `shift` are left out of the shift-group skew,
  since the gates hold them shut there; that no SRAM sees an edge in shift
  is shown by the scan shift simulation (design review G9).
- A mutant that forces an SRAM gate open changes power alone, and no bench
  output shows it (design review G8); the sign-off draw of 1.1 did not hit
  one.
- The weaknesses of 1.0 that concern the views, the SRAM view's typical
  timing and sign-off's own notes stand for 1.1 too; the ECO crash of
  route-r4 did not come back in any 1.1 run.

## Release 1.2

Release 1.2 (commit 637ceaf) changes what the sign-off power and functional
IR checks read, and the documents. It changes no RTL, constraint or flow
script, so its layout, netlists and views are those of release 1.1. The
flow rebuilt every stage from 4da826e in an empty build folder on this
machine, over two sessions, and each database equals release-r3's byte for
byte (route-r7, then eco-r8 and fix-r7 in run power-r3).

The requirements define peak power as every run streaming counter-add chains
on colliding keys, and the functional IR limit of 2.4% a rail holds at peak.
In the bench's workload run the runs send their first beats at 1,179.5 ns
and the first run its last beat at 7,035.5 ns, and the run ends at
7,759.6 ns. Reset, the register accesses before the start and the counter
reads after the job carry no traffic, and since 1.1 the SRAM clocks follow
their enables. The `[power]` table of `signoff/qcmp.toml` therefore sets a
window from 1,250 ns to 7,000 ns, 6,130 of the run's 8,272 cycles, in which
the SRAMs are enabled in 50.1% of the cycles against 38.1% over the whole run
(`make workload-window`, on the RTL).

| Figure (sign-off `power` and `ir`, TT) | Whole workload run | 1,250 to 7,000 ns, every run streaming |
| --- | --- | --- |
| Release 1.0 (eco-r6 layout) | 73.56 mW; 1.98% VDD, 1.81% VSS (release-r2) | not measured |
| Release 1.1 and 1.2 (fix-r7 layout) | 56.07 mW; 1.35% VDD, 1.25% VSS (release-r3) | 62.52 mW; 1.47% VDD (10.26 mV), 1.35% VSS (9.47 mV) (power-r3) |
| 1.1 before its ECO and fix stages (route-r7) | 55.96 mW; 1.35% VDD, 1.25% VSS (power-r2) | 62.38 mW; 1.47% VDD, 1.35% VSS (power-r2) |
| Limit | 2.4% a rail at peak power | 2.4% a rail at peak power |

Over the window on the released layout the SRAMs draw 45.79 mW with the
30 mW that the configuration adds, the clock tree 6.05 mW, the logic
5.05 mW, the flops 4.95 mW and the hold delay cells 0.69 mW, by
`scripts/power_breakdown.py` (power-r3). The drop rises less than the
power, since the fixed SRAM figure does not change. Both rails keep more
than 0.9% to the limit, so the grid needs no change.

| Item | Value |
| --- | --- |
| Commit | 637ceaf (sign-off window); later commits add documents and records |
| Layout | release 1.1's (fix-r7), rebuilt here equal to release-r3's |
| Checks run at 1.2 | `signoff run signoff/qcmp.toml --only power,ir --record` on the released layout: PASS, 4 of 4 and 2 of 2 items, 62.52 mW written to `runs/signoff.csv` (power-r3); `--only clocks` on it for the clock pin figures of *Quanzhou-CMP integration notes*: PASS, 33 of 33 items, 3,028 s (power-r3); the same power, ir and clocks checks on route-r7 (power-r2) |
| Checks not run at 1.2 | the whole sign-off with the release bars, the own checks and the view check, whose figures are release-r3's on the same layout |
| Release notes | *Quanzhou-CMP release 1.2* (`doc/release.rst`) |

Known weaknesses of 1.2:

- The whole sign-off has not run with the window and the release bars, so
  release 1.2 is not signed off. On the byte-equal layout every check but
  power, ir and record reads nothing that the window changes. Power and ir
  ran in power-r3, which renewed the power figure that record compares.
- Release 1.0 has no power or IR figure on the streaming window. Its build
  is gone, and its layout must be rebuilt from commit 1146080 in a folder of
  its own (6 h 30 min in release-r2). 1.0 and 1.1 are compared over the
  whole run, where both were measured.
- The window is typed in ns, from the times that `make workload-window`
  prints for the locked bench. The bench prints no figure at the start and
  end of streaming that the window could name, so a bench whose timing
  changes needs the window read again.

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
| `make workload-window` | builds the bench with a probe and prints the times of the workload's phases and its SRAM enable duty, from which the sign-off power window is read |
| `make mutant-proof` | proves the two surviving `qcmp_tomb_check` mutants equivalent to the RTL (SBY, k-induction); `mutant-proof-bad` shows it failing on a mutant that the bench catches |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/qcmp/` |
| `make cts`, `make route`, `make split`, `make eco`, `make fix` | clock tree with its balancing step, routing and the final report, the clock split on the routed layout with its routing, the timing ECO with its routing, report and GDS, then the fix stage's threshold-voltage swaps on the routed result with its report and GDS |
| `make -j 8 signoff NUM_CORES=14` | rebuilds what changed, runs the own checks below and `make views` on the routed layout, then the whole sign-off run with the release bars (`SIGNOFF_JOBS`, default 6, cores), writes the functional IR view and runs `view-check` and `view-check-bad`; the checks run side by side with `CHECK_CORES` threads each (default 1) |
| `make skew`, `make shift-ir` | clock spread per mode and corner (80 ps), port registers against their mean arrival in `func` (30 ps), and shift-mode IR drop at SS, TT and FF (3% a rail); `skew-bad` and `shift-ir-bad` show each failing |
| `make view-check` | times the nine committed timing models in a chip-side wrapper and compares them with the last whole sign-off run; `view-check-bad` shows it failing on a model without one pin's checks |
| `make report-path` | one endpoint's path on the routed layout with the last whole run's parasitics (`PATH_TO` in the environment, `PATH_MODE`, `PATH_CORNER`, `PATH_CHECK`); `scripts/slack_margin.py` counts the endpoints near zero slack in that run |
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
| `scripts/` | the floorplan and SLVT check, the chain view writer, the scan shift simulation, the skew and shift IR checks, the view writer, the chip-side view check, the path report and slack margin count, the power breakdown of a sign-off power run, the workload phase probe, the mutant proofs and the layout picture |
| `views/` | hand-off views that are text: abstract, timing models, pin order, bump feed points, chains, the IR reports of both modes |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, integration notes, verification, the design review and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

Runs
====

Every run of the flow that decided something, newest first. Slack is at the
slow corner (setup) and the fast corner (hold) in mode ``func`` unless a record
says otherwise. For route-r1, route-r2, route-r7, eco-r2 to eco-r8, fix-r4 to fix-r7, repro-r2, signoff-r1, release-r2 and release-r3 the figures are
the sign-off command's (for eco-r4 from its slack and clocks checks alone, for eco-r6 from the whole run at commit 65a0197, for repro-r2 from its second whole run), on extracted parasitics, and its cell area leaves out taps, fill
and the SRAMs.
For the placement runs they are the flow's, with ideal clocks, and the area is
the flow's design area with the SRAMs. Overflow is global-route overflow, and DRC is the router's
count. A dash means that the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
     - Record
   * - power-r3
     - 12c4453
     - ECO and fix stages rebuilt in power-r2's build folder (3 h 33 min), equal to eco-r8 and fix-r7; sign-off power and ir with the window on the released layout: 62.52 mW, 1.47% VDD, 1.35% VSS, power_mw recorded; clocks check for the integration notes' clock pin table
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - power-r3.rst
   * - power-r2
     - 637ceaf
     - sign-off power and ir on route-r7 (rebuilt here through routing, equal to release-r3's), with the window of 1,250 to 7,000 ns and over the whole run: 62.38 mW, 1.47% VDD, 1.35% VSS against 55.96 mW, 1.35%, 1.25%; the released layout's ECO stage did not finish in time
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - power-r2.rst
   * - release-r3
     - 5b3d3a3
     - release 1.1: make signoff in a fresh clone with an empty build folder, 4 h 44 min, 33.3 GB; SIGNOFF PASS with the release bars (29 checks; lock not applicable in the clone, signoff lock passed in the work tree); own checks, bad-input runs and the view check as they must; databases equal to route-r7, eco-r8 and fix-r7; 56.07 mW
     - +8.1
     - 0
     - +8.9
     - 0
     - 0
     - 10,749
     - -
     - release-r3.rst
   * - paths-r3
     - 5b3d3a3
     - worst paths and endpoints within 5 ps of release-r3 beside release 1.0's (no run of its own)
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - paths-r3.rst
   * - fix-r7
     - b57710c
     - fix session with a test-mode hold margin of 7 ps on eco-r8 (62 cells): capture hold at SS +6.2 to +13.5 ps; sign-off slack, electrical, power and LVS pass, 56.07 mW; the margin of fb501e3
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - fix-r7.rst
   * - signoff-r3
     - 06516e4
     - whole sign-off run on fix-r6 in the work build with --record: SIGNOFF PASS, 29 checks; own checks, bad-input runs and the view check pass as they must; 56.07 mW
     - +8.1
     - 0
     - +8.9
     - 0
     - 0
     - 10,749
     - -
     - signoff-r3.rst
   * - signoff-r2
     - f582205
     - whole sign-off run on fix-r5 with --record: LVS failed (17 router patch wires missing from the GDS, written after the fix session's extraction); stopped after 19 checks had passed
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - fix-r1-r6.rst
   * - fix-r6
     - 06516e4
     - fix stage that puts its 51 swaps on a fresh read of eco-r8's routed database: every wire and patch kept, LVS passes
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - fix-r1-r6.rst
   * - fix-r5
     - f582205
     - fix stage on eco-r8 with the clock-spread step: 67 swaps, clk spread at SS 80.3 to 74.5 ps; sign-off slack, electrical and power pass, 56.07 mW
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - fix-r1-r6.rst
   * - fix-r4
     - 593edaa
     - fix stage on eco-r8 by threshold-voltage swaps alone (66 swaps, no wire changed): every slack and slew item of sign-off passes; clk spread 80.3 ps at SS
     - +8.1
     - 0
     - +8.9
     - -
     - -
     - -
     - -
     - fix-r1-r6.rst
   * - fix-r1, fix-r2
     - 0322eaf
     - fix stage with an incremental reroute of the changed nets: the router's first pass reached 2.1 and 1.0 million violations; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - fix-r1-r6.rst
   * - eco-r8
     - 0322eaf
     - ECO stage in the flow's order (split found nothing to do), with the clock-move-aware test-mode targets, the early port-register moves and the recovery: 56.07 mW; func setup at SS, capture hold and slew at SS miss after the reroute
     - -35.7
     - -146.4
     - +8.0
     - 0
     - 0
     - -
     - 70,285
     - eco-r8.rst
   * - recover-r1
     - 98c5d01
     - threshold and size recovery step on route-r7's routed database, in a session of its own (no reroute): SLVT 15.54% to 3.78%, cell leakage at TT 0.158 to 0.081 mW, setup at SS -11.06 to -7.73 ps, hold at FF unchanged
     - -7.7
     - -
     - -6.8
     - -
     - -
     - -
     - 66,690
     - recover-r1.rst
   * - eco-r7
     - 98c5d01
     - ECO stage on route-r7's routed database without the clock split (measurement, not the flow's order): 55.99 mW; func hold at FF, capture hold, one SRAM data slew and the port-register spread at SS miss
     - +4.5
     - 0
     - -0.06
     - 0
     - 0
     - -
     - 67,390
     - eco-r7.rst
   * - power-r1
     - 98c5d01
     - sign-off power check on route-r7 before its ECO: 55.96 mW at the workload (73.56 in release 1.0); the SRAMs' clock duty 38.5%, clock tree 5.3 mW, cell leakage 0.16 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - power-r1.rst
   * - route-r7
     - 98c5d01
     - routed database with gated SRAM clocks and the outline of 1.0; clock split and ECO not run in the flow's order; slack, clocks and electrical checks on it fail on what the ECO repairs
     - -11.1
     - -
     - -6.8
     - 0
     - 0
     - -
     - 66,690
     - route-r7.rst
   * - route-r6
     - 95b1187
     - clock tree with the pin buffer after each SRAM gate; stopped in global routing: the sized die was one site wider than 1.0's and the SRAM branches set the balancing target
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - route-r5-r6.rst
   * - route-r5
     - 9bd9a85
     - first synthesis with gated SRAM clocks; stopped at the clock tree once the review found the ICGx1 driving the SRAM pin
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - route-r5-r6.rst
   * - release-r2
     - 1146080
     - make signoff in a fresh clone with an empty build folder, as one command (6 h 30 min, 29.7 GB peak): every stage equal byte for byte to the earlier builds (ECO stage to eco-r6), own checks, views, whole run with the release bars (SIGNOFF PASS, 30 passed) and the chip-side view check
     - +6.0
     - 0
     - +8.4
     - 0
     - 0
     - 10,373
     - 66,395
     - release-r2.rst
   * - release-r1
     - f241a6a
     - make signoff in a fresh clone with an empty build folder; synthesis through the clock split stage equal to route-r3, split-r1 and repro-r1 byte for byte; stopped in the ECO stage by the end of the session, no verdict
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - release-r1.rst
   * - signoff-r1
     - f241a6a
     - make signoff with the release bars in the eco-r6 build: own checks, views, whole run (SIGNOFF PASS, 30 passed, goals and record among them) and the chip-side view check
     - +6.0
     - 0
     - +8.4
     - 0
     - 0
     - 10,373
     - 66,395
     - signoff-r1.rst
   * - views-r2
     - 2be5506
     - chip-side check of the nine timing models against repro-r2's whole run; the models had been written without wire parasitics (setup up to 276 ps optimistic), written again and passing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - views-r2.rst
   * - shift-ir-r1
     - cfbd0a5
     - shift IR of the eco-r6 layout at SS, TT and FF with each corner's stagger; worst 1.011% VDD at FF
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - shift-ir-r1.rst
   * - paths-r1
     - b6a9ea0
     - worst paths of each mode and endpoints within 5 ps, read from repro-r2's whole run
     - +6.0
     - 0
     - +8.4
     - -
     - -
     - -
     - -
     - paths-r1.rst
   * - repro-r2
     - b6a9ea0
     - make signoff in the repro-r1 build: ECO stage equal to eco-r6 byte for byte, own checks, views and the whole sign-off run (first whole run failed rebuilt on the order of a model's arcs, second passed)
     - +6.0
     - 0
     - +8.4
     - 0
     - 0
     - 10,373
     - 66,395
     - repro-r2.rst
   * - views-r1
     - 18bed0d
     - timing models of the eco-r6 layout written again; test-mode models had lost their group-clock arcs (shift 3 arcs, capture 123), now 224 and 2,654
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - views-r1.rst
   * - repro-r1
     - 3cec523
     - rebuilt in an empty build folder through route and the split stage, to compare with route-r3 and split-r1
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 66,065
     - repro-r1.rst
   * - eco-r6
     - 219be72
     - clock split split-r1 and ECO on route-r3, routed, GDS, whole sign-off run: SIGNOFF PASS
     - +6.0
     - 0
     - +8.4
     - 0
     - 0
     - 10,373
     - 66,395
     - eco-r6.rst
   * - route-r4
     - b68ec41
     - rebuilt from route-r3's placement with long clock nets split, routed; ECO stopped in repair_design, no sign-off run
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - route-r4.rst
   * - eco-r5
     - cf59c7d
     - ECO on route-r3, routed, GDS, whole sign-off run (SIGNOFF PASS)
     - +3.2
     - 0
     - +5.6
     - 0
     - 0
     - 10,376
     - 66,441
     - eco-r5.rst
   * - eco-r4
     - 3aff438
     - ECO on route-r3, routed, GDS, sign-off slack and clocks checks
     - +3.5
     - 0
     - -1.0
     - 0
     - 0
     - -
     - 66,442
     - eco-r4.rst
   * - route-r3
     - 3aff438
     - rebuilt from the RTL in an empty build folder, routed; no sign-off run of its own
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 66,065
     - route-r3.rst
   * - eco-r3
     - 26f9d76
     - ECO on route-r2, routed, GDS, whole sign-off run
     - +6.8
     - 0
     - +1.0
     - 0
     - 0
     - 10,366
     - 66,276
     - eco-r3.rst
   * - eco-r2
     - working tree before 26f9d76, without its three ECO fixes
     - ECO on route-r2, routed; sign-off run stopped (netlist broke five nets)
     - -6.0
     - -
     - -1.7
     - 0
     - 0
     - -
     - 66,236
     - eco-r2.rst
   * - eco-r1
     - 1fff615 and the ECO hold margin of 7d3ae04
     - ECO on route-r2, stopped in detailed routing (30 violations)
     - +6.8 (before)
     - 0
     - +4.7 (before)
     - 0
     - 30
     - -
     - -
     - route-r2.rst
   * - route-r2
     - da37008
     - routed, whole sign-off run
     - +6.8
     - 0
     - +4.7
     - 0
     - 0
     - 10,349
     - 66,067
     - route-r2.rst
   * - route-r1
     - 854f7d9
     - GDS, whole sign-off run
     - -19.0
     - -766
     - +3.8
     - 0
     - 0
     - 10,546
     - 67,234
     - route-r1.rst
   * - place-r9
     - 854f7d9
     - detailed placement (of route-r1)
     - +56.7
     - 0
     - +6.1
     - -
     - -
     - 15,635
     - 50,071
     - route-r1.rst
   * - cts-r2
     - working tree before 854f7d9
     - clock tree probes on place-r8
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - cts-r2.rst
   * - place-r8
     - 24c0e27
     - detailed placement
     - +64.0
     - 0
     - +6.0
     - -
     - -
     - 15,647
     - 50,106
     - place-r8.rst
   * - cts-r1
     - 3c2bc2f
     - clock tree (failed in hold repair)
     - -
     - -
     - -83.9
     - -
     - -
     - -
     - -
     - cts-r1.rst
   * - place-r7
     - 3c2bc2f
     - detailed placement
     - +128.6
     - 0
     - +6.0
     - -
     - -
     - 15,987
     - 52,169
     - place-r7.rst
   * - place-r6
     - working tree
     - detailed placement
     - +58.9
     - 0
     - +6.0
     - -
     - -
     - -
     - 52,096
     - place-r1-r6.rst
   * - place-r5
     - working tree
     - global route (trial)
     - +81.5
     - 0
     - +3.7
     - 0
     - -
     - -
     - 52,113
     - place-r1-r6.rst
   * - place-r3
     - working tree
     - detailed placement
     - +85.9
     - 0
     - +3.5
     - -
     - -
     - -
     - 52,015
     - place-r1-r6.rst
   * - place-r2
     - working tree
     - detailed placement
     - -100.8
     - -16,416
     - +6.1
     - -
     - -
     - -
     - 51,288
     - place-r1-r6.rst
   * - place-r1
     - working tree
     - detailed placement
     - -78.9
     - -688
     - +4.3
     - -
     - -
     - -
     - 52,546
     - place-r1-r6.rst

Bench, coverage and mutant figures come from ``make test`` (the sign-off
command with ``--only lock,design,bench,coverage,mutants``) at commit 854f7d9,
the frozen RTL, and were the same at 59e35ac:
12 of 12 runs pass, ``record_interval_cycles`` 2.0, 29 of 30 mutants caught
over all modules and 18 of 20 in control logic, 99.8% of lines and 99.4% of
branches covered.

``SNAP_DEPTH`` is 12. At depth 16, place-r7 placed 52,169 cells, 4.3% over
the estimate of 50,000. The checker and snapshot unit synthesize to 21,560
cells together at depth 16 and 29,370 at depth 32 (unit synthesis, not a flow
run), about 490 cells a step of depth. Depth 12 placed 50,106 cells in
place-r8, 0.2% over the estimate. At depth 32 the tagger also missed its
timing margin in unit synthesis (67 ps of slack against about 150 ps).

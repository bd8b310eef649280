Fresh-clone release run release-r3
==================================

Run release-r3 is ``make -j 8 signoff NUM_CORES=14`` in a fresh clone of
commit 5b3d3a3, the release commit of 1.1, with ``build/`` a link to an
empty folder under ``/var/cache``, run as one command under
``/usr/bin/time -v`` from 00:31:51 with nothing else running on the machine
but a memory sampler and, in its first 30 minutes, three single-thread path
reports on the work build. It rebuilds every stage from the RTL, runs the
own checks and their bad-input runs, writes the views, runs the whole
sign-off with the release bars and the chip-side view check. Two earlier
starts of the same command, at b57710c and at fb501e3, were stopped in
their first 25 minutes, when fix-r7 moved the fix stage's margin and then
emptied ``signoff/pending``.

Result
------

``make`` exited with 0. The whole run, with the release bars, ended::

    PASS  rtl          7 of 7 items passed, 1747 s
    PASS  exceptions   3 of 3 items passed, 3263 s
    PASS  clocks       33 of 33 items passed, 3264 s
    PASS  constrained  26 of 26 items passed, 3264 s
    PASS  sdc          31 of 31 items passed, 3266 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_interval_cycles=2 synth_cells=48371 die_area_um2=29362 core_area_um2=28620 cell_area_um2=10749 wire_length_um=5.0254e+05 power_mw=56.068 period_ns=0.9375 setup_slack_ns=0 hold_slack_ns=0.004906 timed_endpoints=81623 exceptions=18 excepted_endpoints=15496 max_delays_ns=10.938
    SIGNOFF PASS qcmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check did not apply: the clone's parent folder holds no lock
("there is no ../shared/lock, so nothing was compared"). ``signoff lock`` in
the work tree, whose locked files (the bench, the vectors, the design file
and the limits) are those of 5b3d3a3, passed (0 of 14 locked files missing
or changed, 0 pending rows off the locked list). The record check compared
the figures with ``runs/signoff.csv`` of signoff-r3 (16 of 16 within 2%).

Own checks (the same output as fix-r7's and signoff-r3's where the layout
is the same):

- ``check-final``: every floorplan and pin item of 1.0, SLVT 8,860 of 70,285
  cells (12.6%), 16 chains of 823 to 824 flops.
- ``skew``: ``clk`` 74.5, 66.3 and 64.0 ps at SS, TT and FF; shift groups
  25.2 to 44.8 ps; port registers 26.8, 19.5 and 15.4 ps from their own
  mean, and 27.7, 27.6 and 28.8 ps from the mean of every ``clk``
  register; ``reg_clk`` port registers 4.9 to 6.7 ps. ``skew-bad`` failed
  as it must (4 clocks or port register sets over its 5 ps limits).
- ``shift-ir``: worst 0.932% VDD at FF (window from 0.777 ns); ``shift-ir-bad``
  failed as it must.
- ``scan-sim-final``: 32 of 32 steps pass; ``scan-sim-bad`` failed as it
  must (broken chain 25 of 32, SRAMs enabled in shift 31 of 32).
- ``view-check``: all nine models pass, 0 missing and 0 over the 50 ps
  tolerance, largest judged difference +38.2 ps (``func_slow``);
  ``view-check-bad`` failed as it must (``out_ready``: no setup path in the
  model, the block's sign-off has 259.2 ps).

The sign-off power run read 56.07 mW at the workload;
``scripts/power_breakdown.py`` on it: SRAMs 12.33 mW of Liberty power (of
which leakage 1.289 mW) with 30 mW added by the configuration, clock tree
5.28 mW, flops 4.01 mW, logic 3.92 mW, hold delay cells 0.52 mW; leakage
1.434 mW in all. The functional IR check read 1.35% on VDD and 1.25% on
VSS. ``python3 scripts/slack_margin.py --timing build/signoff/qcmp/timing``
printed the same lines as on fix-r7's slack check (paths-r3).

After the run ``git status`` in the clone showed one file changed,
``views/qcmp_shift_ir.txt``: two windows at TT and SS read 0.01 mV lower,
from the fix stage's new swaps (the file at 5b3d3a3 came from fix-r6). It is
committed after the release. Every other view that the run writes again
(abstract, nine models, pin order, chains, functional IR) came out equal.

Time and memory
---------------

The command took 4 h 43 min 53 s of wall time at 786% CPU. Its largest
process held 33,880,424 kB resident (the ECO stage's detailed routing);
memory in use on the machine, sampled every 30 s, peaked at 33,274 MB at
03:44, in the same step. By the stamps: synthesis to placement 9 min (to
00:40:51), the clock tree 10 min (00:51:10), routing with its report 1 h
23 min (02:13:42), the clock split 1 min (02:14:52; it finds no net to split
and streams the routed layout), the ECO stage with its routing and GDS 1 h
35 min (03:49:32), the fix stage 8 min (03:57:40), the own checks and views
24 min (sign-off started at 04:21), the whole sign-off run 54 min (report
at 05:15:32) and the view check (05:15:45).

Stages and databases
--------------------

Every stage came out equal to the work build's runs byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 of release-r3
     - Equal to
   * - ``base/4_cts.odb``
     - b0ce787a0f8f022a5ae5bbea9238e54d
     - route-r7
   * - ``base/6_final.odb``, ``split/6_final.odb``
     - e83d9f0ce698177ad1db099dcee3f163
     - route-r7
   * - ``base/6_final.v``
     - ff2cabb4bbf6c056052e21d2c27876e3
     - route-r7
   * - ``eco/6_final.odb``
     - 5f4ae852e5a8d9830833f6ad2f0fe61d
     - eco-r8
   * - ``eco/6_final.v``
     - 6fa334ab278e1ab80318c389dd88da3c
     - eco-r8
   * - ``fix/fix_swaps.txt``
     - c8fddd2870ff3d7e26ea53b91ea73a86
     - fix-r7
   * - ``fix/6_final.odb``
     - 5194eed5204ca382bbf9f76717a3eba7
     - fix-r7
   * - ``fix/6_final.v``
     - ad9a59683b790068d38a0598d367feb9
     - fix-r7
   * - ``views/qcmp.v``
     - f878ee22c3a67174b703f1176a83c4aa
     - the views written from fix-r7's layout in the work build

``runs/release-r3.png`` is ``scripts/layout_picture.tcl`` on release-r3's
``fix/6_final.odb`` (run by hand after the release, at commit 1ea9f9f); it
equals ``runs/fix-r6.png`` byte for byte. Sign-off's func timing at SS in
this run reads +10.8 ps at the worst SRAM gate enable
(``u_sram_b1_w3/u_gate/u_icg/ENA``, from ``walk_phase[1]``), as in
signoff-r3.

fix-r7 ran its session by hand in the work build; release-r3 is the first
run in which ``make`` built the fix stage from its rule in an empty folder,
and it gave the same swaps and databases.

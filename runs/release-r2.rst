Fresh-clone release run release-r2
==================================

Run release-r2 is ``make -j 8 signoff NUM_CORES=14`` in a fresh clone of
commit 1146080, with ``build/`` a link to an empty folder under
``/var/cache``, run as one command under ``/usr/bin/time -v`` from 22:43 with
nothing else running on the machine. Commit 1146080 has the build inputs of
f241a6a, the commit that signoff-r1 signed off in the eco-r6 build; between
the two only records and documents changed, and the view check's summary line
(how it names the largest difference; what it judges is unchanged). The run
rebuilds every stage from the RTL, runs the own checks and their bad-input
runs, writes the views, runs the whole sign-off with the release bars and
the chip-side view check. It repeats release-r1, which the end of a session
stopped in the ECO stage.

Result
------

``make`` exited with 0. The own checks passed and their bad-input runs
failed as they must, each with the same output as in signoff-r1 but for
run times: check-final (SLVT 15.6%, chains of 823 to 824 flops), the nine
skew reports and ``skew-bad``, shift IR at TT, FF and SS (worst 1.011% VDD
and 0.801% VSS at FF) and ``shift-ir-bad``, and the scan shift simulation
(32 of 32 steps pass; the broken chain, 25 of 32, and the SRAMs enabled in
shift, 31 of 32, fail). The whole run, with the release bars, gave::

    PASS  exceptions   3 of 3 items passed, 4116 s
    PASS  clocks       33 of 33 items passed, 4116 s
    PASS  constrained  26 of 26 items passed, 4116 s
    PASS  sdc          31 of 31 items passed, 4118 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qcmp: 30 passed; not applicable: frozen, antenna, levels, faults

(the last lines of its summary; all 30 checks passed). ``make func-ir-view``
wrote the functional IR view, ``make view-check`` passed all nine models
(0 missing, 0 over the 50 ps tolerance) and ``make view-check-bad`` failed as
it must (``out_ready``: no setup path in the model, the block's sign-off has
235.6 ps). After the run ``git status`` in the clone was clean: every
committed view that the run writes again (abstract, nine models, pin order,
chains, IR reports) came out equal.

Time and memory
---------------

The command took 6 h 30 min of wall time (22:42 to 05:12) at 847% CPU, by
``/usr/bin/time -v``. Its largest process held 29,652,664 kB resident (the
routing stage's detailed routing); memory in use on the machine, sampled
every 30 s, peaked at 29,649 MB at 23:58, in the same step. By the times
of the databases: synthesis to the routed layout 1 h 56 min (to 00:38), the
clock split stage 1 h 29 min (to 02:07), the ECO stage with its GDS 1 h
28 min (to 03:35), and the own checks, views, the whole sign-off run
(4,118 s) and the view check 1 h 37 min.

Stages and databases
--------------------

Every stage came out under the stamp names of the earlier builds, and each
database it wrote equals the earlier fresh builds' byte for byte, as in
release-r1; the ECO stage, which release-r1 did not finish, equals eco-r6:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 of release-r2
     - Equal to
     - Written at
   * - ``base/4_cts.odb``
     - 57cfd4881b589ffca0e85d04533948a4
     - route-r3, repro-r1, release-r1
     -
   * - ``base/6_final.odb``
     - 7fd703099616cebfb631350c6ac85d3f
     - route-r3, repro-r1, release-r1
     - 00:38
   * - ``base/6_final.v``
     - bf98c24bb5223b4514bd992e4d25416a
     - route-r3, repro-r1, release-r1
     - 00:38
   * - ``split/5_0_eco.odb``
     - 3af446e38956ad8ee7d2118dafd32f3d
     - split-r1, repro-r1, release-r1
     -
   * - ``split/6_final.odb``
     - 461a27a985a22526af8388c2a85c17ad
     - split-r1, repro-r1, release-r1
     - 02:07
   * - ``split/6_final.v``
     - 280752c855b10cb4a7d744f21a975481
     - split-r1, repro-r1, release-r1
     - 02:07
   * - ``eco/5_2_route.odb``
     - 24388ba48b6daa3cb585279359d3ebce
     - eco-r6
     - 03:31
   * - ``eco/6_final.odb``
     - 00c2163309defa493db1908d6575b0f3
     - eco-r6
     - 03:31
   * - ``eco/6_final.v``
     - 3fe8707f7adf260fe96804b7cdab3cdc
     - eco-r6
     - 03:31
   * - ``views/qcmp.v``
     - b06b6575c1b6069a34304d4c9d2d2f89
     - eco-r6 (signoff-r1)
     - 03:40
   * - ``views/qcmp.spef``
     - 504a87ace2ef5018c1c52026dd7f561d
     - eco-r6 (signoff-r1) but for its ``*DATE`` line
     - 03:40

The routing stage's ``5_1_grt.odb`` is again longer than repro-r1's, by the
clone's folder name, as release-r1 records. The detailed routing of each
stage took the same iterations as the earlier builds (ECO stage: 24,409,
3,628, 2,750, 111, 2, 0 violations, as eco-r6).

Figures beside eco-r6's
-----------------------

The whole run's report has 122 figures. Against signoff-r1 (the same
command at f241a6a in the eco-r6 build), 121 are equal; the RTL simulation
took 7.66 s instead of 6.92 s. Against eco-r6's whole run at 65a0197, 120
are equal: the mutant score is 100% (30 of 30; 18 of 20 in control logic,
the two proved survivors) against 96.7% there, before the SRAM content
check of the ``mbist`` run, and the RTL simulation time differs. The main
figures, equal in all three runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-r2, signoff-r1 and eco-r6
   * - Setup slack, ``func`` SS / TT / FF
     - +6.0 / +173.0 / +243.5 ps
   * - Setup slack, ``shift`` and ``capture``
     - 0 ps (the 16 chain head latches borrow at the ``scan_in`` budget)
   * - Hold slack, ``func`` and ``shift`` SS / TT / FF
     - +18.0 / +15.3 / +8.4 ps
   * - Hold slack, ``capture`` SS / TT / FF
     - +6.5 / +4.1 / +0.34 ps
   * - Clock pin slew
     - 48.2 ps
   * - Functional IR drop
     - 13.8 mV, 1.98%
   * - Die, core
     - 29,362 um2 (195.6 um x 150.1 um), 28,620 um2
   * - Cells placed, cell area, utilisation
     - 66,395, 10,373 um2, 61.2%
   * - Wire length, vias
     - 481,759 um, 686,276
   * - DRC, router violations
     - 0, 0
   * - Power at the workload
     - 73.6 mW
   * - Lines, branches covered
     - 99.8%, 99.4%
   * - Record interval
     - 2.0 cycles

``scripts/slack_margin.py`` on this run's timing folder prints the same
counts and endpoints as on signoff-r1's (paths-r1): below 5 ps only the 16
head latches in setup in the test modes, 1 hold endpoint in ``capture`` at
TT and 12 at FF.

What was not run
----------------

``make ci`` (the four-state reset simulation and the two mutant proofs among
it) is not part of ``make signoff``; it runs in continuous integration on
every landing. The DRC of the sign-off command reads 64 of the die's 320
windows, as in every earlier whole run.

Rebuild check repro-r2
======================

Run repro-r2 went on from repro-r1 in the same fresh clone and build folder.
It ran ``make -j 4 signoff NUM_CORES=14``, which builds the ECO stage on the
split stage's database, runs the project's checks and ``make views`` on the
result and then the whole sign-off run. It shows whether one command
repeats eco-r6 and signs it off.

First attempt, make -j
----------------------

The first attempt, at commit bbe07fc, stopped in the ECO stage after global
routing::

    cp: cannot stat '.../results/asap7/qcmp/eco/5_3_fillcell.odb': No such file or directory
    make[1]: *** [Makefile:557: do-5_route] Error 1

The recipe hands the flow's make a list of steps (``do-5_2_route
do-5_3_fillcell do-5_route ...``) that must run in order. Under ``make -j 4``
the flow's make inherited the job slots and started ``do-5_route`` beside
detailed routing. Every earlier build had run the stages without ``-j``. The
flow's make now gets ``-j1`` (commit 18bed0d), and the stage recipes stay as
they were.

ECO stage
---------

The second attempt, at 18bed0d, built the ECO stage in 74 minutes. Its
target lists, the six ``eco_targets`` files, equal eco-r6's byte for byte,
and so do the databases:

.. list-table::
   :header-rows: 1

   * - File of the ECO stage
     - MD5 of eco-r6 and repro-r2
   * - ``5_0_eco.odb``
     - e0209dc7eb5f2e5845d9f8297e026baa
   * - ``5_1_grt.odb``
     - 29e38f932fa32e210747b2a25ccb70a8
   * - ``5_2_route.odb``
     - 24388ba48b6daa3cb585279359d3ebce
   * - ``6_final.odb``
     - 00c2163309defa493db1908d6575b0f3
   * - ``6_final.v``
     - 3fe8707f7adf260fe96804b7cdab3cdc

Detailed routing took the same six iterations (24,409, 3,628, 2,750, 111,
2, 0) as in eco-r6. The GDS files differ only in their time stamps: of their
10,014,242 records, the library header and the 224 structure headers differ,
and every other record is equal.

Checks and the whole run
------------------------

Every own check passed as in eco-r6. The nine ``make skew`` reports and the
shift IR report (0.761% VDD, 0.689% VSS) equal eco-r6's, ``check-final``
passed (SLVT 15.6%, chains of 823 to 824 flops) and the scan shift
simulation passed 32 of 32 steps. Each bad-input run failed as it must. The
chain view and both IR views came out equal to the committed files.

The whole sign-off run gave **SIGNOFF FAIL**, with 28 checks passed and one
failed::

    FAIL  rebuilt      9 of 10 items passed, 3 s
          fail views/qcmp_capture_typ.lib: 96 entries differ from build/qcmp/views/qcmp_capture_typ.lib:
          qcmp/bus/scan_in[15]/timing/timing_type (hold_rising against setup_falling) ...

The model generator had listed the setup and hold groups of the ``scan_in``
pins in the other order, with the same values. Its order changes from run to
run, so ``scripts/write_views.tcl`` now sorts the timing groups of each pin
(commit b6a9ea0), and two builds of the nine models gave equal files. Every
figure of the run (122) equals that of the passing eco-r6 run at 65a0197,
except the time of the RTL simulation. The lock check had nothing to compare
in this clone, which has no locked limits beside it.

Second whole run
----------------

``make -j 8 signoff NUM_CORES=14`` ran again in the same clone at commit
b6a9ea0, with the locked limits beside the clone. The stages were up to
date, so it ran the own checks, wrote the views again under their new stamp
and ran the whole sign-off run (60 minutes). Every own check passed as
before, and the run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qcmp: 30 passed; not applicable: frozen, antenna, levels, faults

``make`` exited with 0. Every figure of the run equals that of the eco-r6
run at 65a0197 but the time of the RTL simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-r6 (65a0197)
     - repro-r2 (b6a9ea0)
   * - Setup, ``func`` SS
     - +6.0 ps
     - +6.0 ps
   * - Hold, ``func`` FF / ``capture`` FF
     - +8.4 / +0.34 ps
     - +8.4 / +0.34 ps
   * - Functional IR, VDD / VSS
     - 1.98% / 1.81%
     - 1.98% / 1.81%
   * - Gate-level bench
     - 24 of 24
     - 24 of 24
   * - Checks passed
     - 28 (rebuilt and record not judged)
     - 30

What was not run
----------------

The first three stages (synthesis to routing) and the split stage were
built in this folder by repro-r1, not by this ``make signoff``, which found
them up to date by their hashes.

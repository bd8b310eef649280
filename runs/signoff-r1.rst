Release bars signoff-r1
=======================

Run signoff-r1 is ``make -j 8 signoff NUM_CORES=14`` at commit f241a6a in
the build folder of eco-r6, whose stages were up to date. It is the first
whole run with the release bars (``signoff run --release``, under which no
item may be open) and the first with the outline goal, the SRAM content
check of the ``mbist`` run, shift IR at three corners, the timing models
written with their wires and the chip-side view check.

Result
------

The own checks passed and their bad-input runs failed as they must: check-final
(SLVT 15.6%, chains of 823 to 824 flops), the nine skew reports, shift IR at
TT, FF and SS (worst 1.011% VDD and 0.801% VSS at FF), and the scan shift
simulation (pass; the broken chain and the SRAMs enabled in shift fail). The
views were up to date. The whole run gave::

    PASS  mutants      2 of 2 items passed, 2204 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qcmp: 30 passed; not applicable: frozen, antenna, levels, faults

``make view-check`` then passed all nine models against this run, and
``make view-check-bad`` failed as it must. ``make`` exited with 0 after
1 h 40 min, with the fresh-clone run release-r1 beside it on the machine.

Of the run's 122 figures, all but two equal repro-r2's: the mutant score rose
from 96.7% to 100% (30 of 30; 18 of 20 in control logic, the two proved
survivors), and the RTL simulation took 6.92 s instead of 6.97 s. The goal
``die_area_um2`` read 29,362 um2 against its bound of 29,400 um2, and
``bench_record_interval_cycles`` 2.0 against 2.0. ``scripts/slack_margin.py``
on this run's timing folder gives the same counts as in paths-r1, and the view
check the same slacks as in views-r2.

What was not run
----------------

No stage was rebuilt. The fresh-clone run of the same commit is release-r1.
While this run went on, commit 2769170 changed how the view check's summary
names its largest difference, and the view check ran with that change; what
it judges is unchanged.

Chip-side view check views-r2
=============================

Run views-r2 read each of the nine hand-off timing models in OpenSTA as the
chip will: in a wrapper whose own flops drive and sample every port of the
block, with the block's abstract and pin list, and compared the boundary
slacks with the block's own whole sign-off run. The first reading found that
every committed model had been written without wire parasitics. The models
were written again, and the check (``make view-check``) now runs after every
whole sign-off run in ``make signoff``.

The wrapper
-----------

``scripts/view_check/run.py`` writes, for each mode and corner, a netlist with
one ``DFFHQNx1_ASAP7_75t_R`` for each data port of the block and a
``BUFx2_ASAP7_75t_R`` driver in front of each input, as the block's SDC
assumes. An SDF file gives the chip side of each path exactly the block's
port budget: the launch flop's clock to output is the input budget (375 ps
for core inputs in ``func``, 5 ns on the register port, 4 ns in the test
modes) for late paths and 0 for early ones, and the capture flop's setup is
the output budget with a hold of 0. The chip flops are clocked at the arrival
of the block's reference register for the port budgets, read from the
sign-off run (``reference`` rows of its ``sta.tsv``), so the chip is balanced
to the block. Uncertainty is 28 ps for setup and 10 ps for hold, and the
model and the chip clock wires are derated by 5% either way. Outputs carry
4 fF. ``test_mode`` and, in ``shift``, ``scan_en`` are held as the mode's SDC
holds them.

The run fails on a pin that the abstract, ``views/qcmp.pins`` and the model
do not all have, on a port that the block's sign-off times but the model does
not, on a clock pin without clock tree path arcs, and on a setup slack that
differs from the block's by more than 50 ps. Three kinds of setup difference
are shown but not judged, each for a reason that the model cannot carry
(below), and hold is shown but not judged.

First reading: models without wires
-----------------------------------

On the models committed at d4b609c every mode and corner failed, with the
chip's slack up to 276 ps better than the block's::

    func_slow   setup 66.8 (block 26.2)  hold -48.5 (block 44.7)  largest +260.5  FAIL (147)
    shift_slow                                                     largest +275.8  FAIL (155)
    capture_fast                                                   largest +136.0  FAIL (113)

The model's ``clk`` clock tree path at SS read 232 to 391 ps, while the
block's registers are clocked between 411 and 480 ps, and the arc from
``clk`` to ``tomb_ready`` read 493 ps at 1.44 fF. ``scripts/write_views.tcl``
extracted the parasitics into the database but never read them into the
timer, so every model had been written with pin loads alone.

Fix
---

The view script now extracts with the platform's via resistances, as the
sign-off extraction does, writes a SPEF file and reads it back before
``write_timing_model`` (commit 2be5506). The same models now give:

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` clock tree path, min / max (ps)
     - ``clk`` to ``tomb_ready`` at 1.44 fF (ps)
   * - ``func_slow`` before
     - 232.1 / 390.6
     - 492.9
   * - ``func_slow`` after
     - 357.2 / 441.8
     - 737.5

The sign-off run's reference register for the ``clk`` port budgets is clocked
at 440.5 ps at SS.

Result
------

``python3 scripts/view_check/run.py`` on the models of 2be5506, against the
whole sign-off run of repro-r2 (the same layout), passed in every mode and
corner. Slacks are the worst over all ports, in ps. The difference is the
largest judged one, chip less block.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, chip
     - Setup, block
     - Hold, chip
     - Hold, block
     - Largest judged difference
     - Chip clock (reference)
   * - ``func_slow``
     - 32.8
     - 26.2
     - 22.0
     - 44.7
     - +32.5
     - ``clk`` 440.5, ``reg_clk`` 459.3
   * - ``func_typ``
     - 191.0
     - 184.8
     - 13.2
     - 29.4
     - -22.8
     - 321.0, 335.9
   * - ``func_fast``
     - 253.1
     - 251.1
     - 5.6
     - 12.7
     - -19.9
     - 255.1, 267.2
   * - ``shift_slow``
     - -338.6
     - 0.0
     - -3.8
     - 35.0
     - +22.4
     - ``test_clk`` 517.2 (``tck_g0`` 479.7)
   * - ``shift_typ``
     - -240.8
     - 0.0
     - -4.5
     - 18.5
     - +15.4
     - 375.3 (349.5)
   * - ``shift_fast``
     - -186.0
     - 0.0
     - -7.7
     - 13.5
     - -12.4
     - 296.4 (277.7)
   * - ``capture_slow``
     - -339.2
     - 0.0
     - -2.9
     - 10.6
     - +21.5
     - 516.3 (478.7)
   * - ``capture_typ``
     - -241.4
     - 0.0
     - -3.7
     - 4.1
     - +15.4
     - 374.5 (348.9)
   * - ``capture_fast``
     - -186.4
     - 0.0
     - -7.2
     - 0.3
     - -13.0
     - 295.8 (277.2)

Every port that a mode times has its arcs in the model, and the abstract, the
pin list and the models agree on 1,424 signal pins. An input is judged only
where the model reads more optimistic than the block, because the sign-off
run keeps one path for each endpoint, so an input's block figure comes only
from the endpoints whose worst path starts there and can read high.

What the models cannot carry
----------------------------

These differences are printed by every run and not judged:

- The 16 ``scan_in`` setup checks in ``shift`` and ``capture`` read -186 to
  -339 ps. The block lets the chain head latch borrow (sign-off reports 0.0 ps
  and gives 285 ps to the next path at SS), while the model checks
  ``scan_in`` at the latch's opening edge. The model is pessimistic here.
- ``rst_n`` and ``reg_rst_n`` in ``func`` read up to 90 ps less than the
  block, which times them with ``set_max_delay -ignore_clock_latency``.
- ``scan_en`` setup in ``capture`` reads 72 to 101 ps more than the block:
  one constraint arc stands for about 13,300 SE pins. The block's own slack
  there is 1.39 ns at SS.
- Hold. ``write_timing_model`` writes one clock-to-output arc, the late one,
  and its input hold constraints carry no derate. The chip reads input hold
  up to 95 ps better than the block at SS. At the outputs it reads from
  +142 ps better (``run2_ready``, whose late path starts at the reset
  synchronizer and early path at the ready register) to 48 ps worse
  (``out_data`` in ``capture`` at FF, -7.2 ps against +38.7 ps). With the
  chip clocked at the reference arrival and derated late by 5%, the test-mode
  outputs at FF read up to 7.7 ps of hold miss at the chip. A report of
  ``out_data[41]`` on the block (``shift`` at FF with the run's FF
  parasitics, +39.7 ps where sign-off reads +37.0 ps, since its session picks
  another reference register) shows part of the gap: the block's check takes 11.4 ps of
  clock reconvergence credit on the path that the launch register shares
  with its reference register, while the wrapper derates the whole 278 ps of
  the chip flop's clock by 5% (14 ps) with no path shared with the block. The
  rest, about 20 ps, was not traced. The chip must therefore take hold at the block's ports from
  the port budgets (a minimum of 0 ps on every port), which sign-off meets in
  every mode and corner, and not from the models.

The OpenSTA build writes the models without the 5% derate of the block's SDC
(a test block gave equal files with and without ``set_timing_derate``), so the
chip applies its own derate to the block's arcs, as the wrapper does.

Bad input
---------

``make view-check-bad`` takes a scratch copy of ``qcmp_func_typ.lib`` without
the setup and hold groups of ``out_ready`` and must fail. It does::

    FAIL func_typ: out_ready: no setup path in the model, the block's sign-off has 235.6 ps
    FAIL func_typ: out_ready: no hold path in the model, the block's sign-off has 118.1 ps

Without the ``clk`` clock tree path groups it fails with ``clk: clock pin
without min_rise min_fall max_rise max_fall clock tree path values``.

What was not run
----------------

No chip-level design read the models. The check's tolerance of 50 ps for
setup was set from these runs, whose largest judged difference is 32.5 ps
(``run2_last`` at SS), and
covers the derate that the model applies to a whole arc where the block
applies it to each cell.

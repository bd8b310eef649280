Power and IR on the released layout, power-r3
=============================================

Run power-r2 read the sign-off ``power`` and ``ir`` checks with the window
of 1,250 ns to 7,000 ns only on route-r7, since the ECO stage of the rebuild
could not finish before landing. This run finishes that rebuild and reads
the window, and the clock pin figures of the integration notes, on the
released layout (fix-r7).

What was run
------------

The build folder of power-r2 was kept, holding every stage through the
clock split equal to release-r3's. ``make -j 8 fix NUM_CORES=14`` at commit
12c4453 found the stamps of the earlier stages current and redid only the
ECO and fix stages, from 03:28 to 07:01: the ECO stage with its detailed
routing and GDS took 3 h 23 min (the router's last iteration reported 0
violations), and the fix stage 10 min (62 cells, 80 swaps). Every database
equals release-r3's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
     - Equal to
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

On that layout, side by side, each with its own ``--out``::

   signoff run signoff/qcmp.toml --only power,ir --record -j 4 --out /var/cache/qcmp/power-fix
   signoff run signoff/qcmp.toml --only clocks -j 8 --out /var/cache/qcmp/clocks-fix

Power and IR
------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 312 s
           note: activity is counted from 1250 to 7000 ns of the run's 7759.55
   PASS  ir           2 of 2 items passed, 520 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=62.521

.. list-table:: Power and functional IR drop on the released layout (sign-off figures, TT)
   :header-rows: 1

   * - Figure
     - Whole run, release-r3
     - Window, route-r7 (power-r2)
     - Window, released layout
   * - power
     - 56.07 mW
     - 62.38 mW
     - 62.52 mW
   * - SRAMs, with the 30 mW that the configuration adds
     - not split
     - 45.79 mW
     - 45.79 mW
   * - clock tree (``scripts/power_breakdown.py``)
     - 5.28 mW
     - 6.03 mW
     - 6.05 mW
   * - flops and latches
     - not split
     - 4.96 mW
     - 4.95 mW
   * - logic
     - not split
     - 5.10 mW
     - 5.05 mW
   * - hold delay cells
     - not split
     - 0.51 mW
     - 0.69 mW
   * - leakage
     - 1.434 mW
     - 1.449 mW
     - 1.433 mW
   * - IR drop, VDD
     - 1.35%
     - 1.47% (10.258 mV)
     - 1.47% (10.261 mV)
   * - IR drop, VSS
     - 1.25%
     - 1.35% (9.47 mV)
     - 1.35% (9.47 mV)

The released layout reads 0.14 mW more than route-r7 over the window, most
of it in the ECO's hold delay cells, and the same drops. Both rails keep
more than 0.9% to the limit of 2.4%, so the grid needs no change. The
SRAMs are clocked in 50.5% of the window's cycles, as on route-r7.

``--record`` renewed ``power_mw`` in ``runs/signoff.csv`` from 56.0688 to
62.5212. ``make func-ir-view FUNC_IR_RUN=/var/cache/qcmp/power-fix`` wrote
``views/qcmp_func_ir.txt`` from this run, and its header names the layout
``fix/6_final.odb``.

Clock pins
----------

The clocks check passed on the released layout::

   PASS  clocks       33 of 33 items passed, 3028 s

The reference register of each clock is the ``reference`` row of each
``sta.tsv``, and the slew at each clock pin, with its ``BUFx2_ASAP7_75t_R``
driver, the largest that the path reports give for it.

.. list-table:: Reference arrival and pin slew (ps, SS / TT / FF)
   :header-rows: 1

   * - Mode, clock
     - route-r7 (power-r2)
     - Released layout
     - Slew at the pin, released layout
   * - ``func``, ``clk``
     - 481.0 / 351.8 / 280.5
     - 478.2 / 349.4 / 278.4
     - 57 / 37 / 26
   * - ``func``, ``reg_clk``
     - 495.8 / 364.0 / 290.3
     - 501.8 / 364.7 / 291.5
     - 43 / 27 / 19
   * - ``shift``, group 0
     - 524.7 / 383.9 / 305.9
     - 524.1 / 383.7 / 305.9
     - 86 / 55 / 40
   * - ``shift``, register port
     - 553.6 / 403.2 / 319.3
     - 559.4 / 403.8 / 320.4
     - 86 / 55 / 40
   * - ``capture``, group 0
     - 523.8 / 383.2 / 305.4
     - 523.2 / 383.0 / 305.4
     - 86 / 55 / 40
   * - ``capture``, register port
     - 552.6 / 402.4 / 318.7
     - 558.4 / 403.0 / 319.8
     - 86 / 55 / 40

The ECO and fix stages move ``clk`` 2.8 ps earlier at SS and the register
port's root up to 6 ps later. The ``clk`` reference sits 37.7 ps later than
release 1.0's 440.5 ps (repro-r2). The pin slews change by under 0.5 ps.
The run's figures against route-r7's: ``port_skew_ns`` 0.0340 against
0.0323, ``clock_slew_ps`` 40.985 against 52.241, ``clock_latency_ns`` 3.4291
against 3.4399 and ``clock_skew_ns`` 0.5842 against 0.5931. The integration notes' clock pin table now gives the
released layout's figures, and its pending row is closed.

What was not run
----------------

- The whole sign-off with the release bars, the own checks and the view
  check. Their figures are release-r3's, on the same layout.
- Release 1.0 on the window: its layout would have to be rebuilt from
  commit 1146080.

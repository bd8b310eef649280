Power and IR while every run streams, power-r2
==============================================

Until commit 637ceaf the sign-off ``power`` and ``ir`` checks read the
activity of the bench's whole workload run. The functional IR limit holds at
peak power, which is every run streaming, and about a quarter of the run
carries no traffic. Commit 637ceaf gives the ``[power]`` table a window from
1,250 ns to 7,000 ns. This run reads both checks with and without the window
on one layout.

The window
----------

``make workload-window`` (``scripts/workload_window/run.sh``) builds the
locked bench with a probe bound to ``qcmp`` and to each SRAM wrapper, runs the
workload on the RTL and prints::

   qcmp_tb: out of reset at cycle 85, clk period 938 ps, valid gaps 0%, out_ready stalls 0%
   PROBE start_request_ns 1173.235
   PROBE tomb_first_beat_ns 1178.597
   PROBE run_first_beat_ns 1179.535
   PROBE tomb_last_beat_ns 1194.543
   PROBE out_first_beat_ns 1212.365
   PROBE start_ack_ns 1213.243
   PROBE run6_last_beat_ns 7035.469
   ...
   PROBE run2_last_beat_ns 7059.857
   PROBE out_last_beat_ns 7107.695 beats 3326
   case workload: job 1 done after 6334 cycles, 3326 output beats checked
   PROBE sram_duty qcmp_tb.dut.u_tomb_check.u_sram_b0_w0.sram_duty_probe whole_run 3154 of 8272 window 3069 of 6130

In every 250 ns bin from 1,250 ns to 7,000 ns the run ports take 266 or 267
beats, one beat a cycle over the eight runs, which is the full rate of one
record every two cycles. The window starts after the tombstone list and the
tree fill, and ends before the first run sends its last beat. It holds 6,130
of the run's 8,272 cycles, and the SRAMs are enabled in 3,069 of them
(50.1%) against 3,154 of 8,272 (38.1%) over the whole run. The netlist
simulation of the power check printed the same reset cycle, the same job
length of 6,334 cycles and the same end at 7,759.55 ns as the RTL, so the
window falls on the same cycles there.

What was run
------------

The released layout is the fix stage's database. On this machine the flow
rebuilt every stage up to routing from commit 4da826e in an empty build
folder, each database equal to release-r3's byte for byte
(``base/4_cts.odb`` b0ce787a0f8f022a5ae5bbea9238e54d and
``base/6_final.odb`` e83d9f0ce698177ad1db099dcee3f163, route-r7). Routing
took 2 h 54 min here, against 1 h 23 min in release-r3, so the whole
rebuild would have taken about 6.5 h. The rebuild was stopped at 21:52 in the
ECO stage's detailed routing (0th iteration, 30%), so the ECO and fix
databases of the release were not rebuilt and this run could not read them.

Both checks therefore ran on route-r7, the released layout before its ECO
and fix stages, with ``-D variant=base``: once with the configuration of
commit 637ceaf (the window) and once with a copy of the configuration of
4da826e (the whole run), each with its own ``--out``. The whole-run reading
equals power-r1's on the same database.

Result
------

.. code-block:: text

   whole run:  PASS  power  4 of 4 items passed, 287 s
               PASS  ir     2 of 2 items passed, 503 s
               figures: power_mw=55.961
   window:     PASS  power  4 of 4 items passed, 295 s
                       note: activity is counted from 1250 to 7000 ns of the run's 7759.55
               PASS  ir     2 of 2 items passed, 525 s
               figures: power_mw=62.377

.. list-table:: Power and functional IR drop on route-r7 (sign-off figures, TT)
   :header-rows: 1

   * - Figure
     - Whole run (0 to 7,759.6 ns)
     - Window (1,250 to 7,000 ns)
   * - power
     - 55.96 mW
     - 62.38 mW
   * - SRAMs, with the 30 mW that the configuration adds
     - 42.33 mW
     - 45.79 mW
   * - clock tree (``scripts/power_breakdown.py``)
     - 5.27 mW
     - 6.03 mW
   * - flops and latches
     - 4.02 mW
     - 4.96 mW
   * - logic
     - 3.96 mW
     - 5.10 mW
   * - hold delay cells
     - 0.39 mW
     - 0.51 mW
   * - leakage
     - 1.449 mW
     - 1.449 mW
   * - SRAM cycles clocked, from each SRAM's internal power
     - 38.5%
     - 50.5%
   * - IR drop, VDD
     - 1.35% (9.45 mV)
     - 1.47% (10.26 mV)
   * - IR drop, VSS
     - 1.25% (8.73 mV)
     - 1.35% (9.47 mV)

The window adds 6.4 mW, 11.5%, and the drop rises by 0.12% on VDD and 0.10%
on VSS. Both rails stay within the limit of 2.4% by more than 0.9%, so the
grid needs no change. The drop grows less than the power because 30 mW of
the power is the configuration's fixed SRAM figure, spread over the north
row, while the added current is in the logic.

The released layout
-------------------

Release-r3 read 56.07 mW and 1.35% and 1.25% over the whole run on the
released layout, against 55.96 mW and the same drops on route-r7. Scaled by
that ratio, the window on the released layout gives about 62.5 mW, with the
same drops of about 1.47% and 1.35%. These are estimates, not readings. The
reading on the released layout stayed open in ``signoff/pending`` until
run power-r3 read it (62.52 mW, 1.47% VDD, 1.35% VSS).

Clock pins
----------

``signoff run signoff/qcmp.toml --only clocks -D variant=base -j 4`` ran on
the same database for the clock pin table of the integration notes. Its
timing files give the reference register of each clock (``reference`` rows
of ``sta.tsv``) and, in the path reports, the slew at each clock pin with
its ``BUFx2_ASAP7_75t_R`` driver (late values).

.. list-table:: Reference arrival and pin slew on route-r7 (ps, SS / TT / FF)
   :header-rows: 1

   * - Mode, clock
     - Reference arrival
     - Slew at the pin
   * - ``func``, ``clk``
     - 481.0 / 351.8 / 280.5
     - 57 / 37 / 26
   * - ``func``, ``reg_clk``
     - 495.8 / 364.0 / 290.3
     - 43 / 27 / 19
   * - ``shift``, group 0 and register port
     - 524.7 / 383.9 / 305.9 and 553.6 / 403.2 / 319.3
     - 86 / 56 / 40
   * - ``capture``, group 0 and register port
     - 523.8 / 383.2 / 305.4 and 552.6 / 402.4 / 318.7
     - 86 / 56 / 40

Release 1.0's ``clk`` reference arrival at SS was 440.5 ps (repro-r2), so
route-r7 balances 40.5 ps later, in line with the later balancing target of
1.1. The pin slews are within 1 ps of 1.0's. The released layout's figures
were not read: its ECO moves early port registers to later leaves and
reroutes the clock nets, and its fix stage made one leaf buffer 12.7 ps
later.

The run printed ``PASS  clocks       33 of 33 items passed, 5557 s`` and
``SIGNOFF PARTIAL`` (every other check not run).

The committed functional IR view, ``views/qcmp_func_ir.txt``, was written
from the window's run with ``make func-ir-view
FUNC_IR_RUN=/var/cache/qcmp/power-base``. Its header names the window and
the layout that the run read, ``base/6_final.odb``.

What was not run
----------------

- The power, ir and clocks checks on the released layout (above).
- Release 1.0 on the window: its layout would have to be rebuilt from
  commit 1146080.
- ``--record``: ``runs/signoff.csv`` keeps the whole-run figures of
  signoff-r3, so the next whole run with the window must first renew them
  with ``signoff run signoff/qcmp.toml --only power,ir --record`` on the
  released layout.

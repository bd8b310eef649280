ECO eco-r5 on route-r3
======================

Run eco-r5 is the ECO stage (``make eco NUM_CORES=14``) on the routed
database of route-r3, with the scripts of commit cf59c7d. It differs from
eco-r4 (record ``eco-r4.rst``) in one setting: a late port register moves
only to a leaf whose driver lies within 40 um (``QCMP_ECO_PORT_REACH``),
because the moves of 51 to 71 um in eco-r4 put up to 30 ps on the new clock
wire, which the ECO cannot see, and left those registers later than before.

What the ECO did
----------------

The target lists, the four clock pads taken out, the eight output buffers
and the eight SRAM clock buffers were those of eco-r4. Ten port registers
moved to ``clknet_leaf_6_clk_g0_regs``, 21.2 to 37.5 um away, which then
held its limit of ten more registers. Twelve were left late, each
28.1 to 32.0 ps after the mean of every ``clk`` register by the ECO's
reading, because no other leaf with room lay within 40 um:

.. code-block:: text

   eco: port register u_tomb_check/pin_data\[8\]$_DFF_P_/CLK 32.0 ps late has no leaf with room within 40 um below u_root_g0/u_mode_mux/0
   eco: 10 port registers moved to earlier leaves, 12 left late

Before repair ``func`` read +6.82 ps of setup and -2.24 ps of hold, and 49
buffers repaired the 50 hold endpoints under 10 ps. The 282 test-mode
endpoints took 315 cells, as in eco-r4. 380 cells were new, resized or
moved, and global routing again had no overflow (598,489 um). Detailed
routing reached zero violations in seven iterations (24,259 after the first,
then 3,625, 2,730, 98, 7, 7, 0) in 57 minutes with 14 threads and a peak of
29 GB.

The database of route-r3 was copied into a second build folder for this run,
so that the checks on eco-r4 could go on beside it; the stamps of the two
folders are the same up to ``route``.

Checks on the routed layout
---------------------------

``signoff run signoff/qcmp.toml -j 6 --record`` at cf59c7d, with
``signoff/pending`` holding only the own port register row below, took 55
minutes and ended in ``SIGNOFF PASS qcmp: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Every setup and hold item of
``func``, ``shift`` and ``capture`` passes at SS, TT and FF, and the clock
pin slew is 54.1 ps at TT against 60. Its port_skew items put the ``clk``
port registers 24.4, 24.1 and 29.5 ps from the mean of every ``clk``
register at SS, TT and FF:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 360 s
   PASS  clocks       33 of 33 items passed, 2861 s
   port_skew/func/FF/clk 0.029533 ns (at most 0.046875), u_tomb_check/pin_data[8]$_DFF_P_/CLK at 0.2845, mean 0.2549; 0 of 1329 port registers over
   SIGNOFF PASS qcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make -j 4 -k NUM_CORES=1 check-final skew skew-bad shift-ir shift-ir-bad
scan-sim-final scan-sim-bad`` at cf59c7d gave the expected result for every
target but one. ``make skew`` fails at FF, where six port registers that
the ECO left unmoved come 30.3 to 31.6 ps after the mean of every ``clk``
register by their late arrival, the measure that the script takes:

.. code-block:: text

   func fast clk_port_registers 1348 mean 283.5 worst 22.4 at u_tomb_check/pin_data[8]$_DFF_P_/CLK limit 30.0 over 0 pass
   func fast clk_port_registers_all 1348 mean 274.2 worst 31.6 at u_tomb_check/pin_data[8]$_DFF_P_/CLK limit 30.0 over 6 FAIL

Sign-off takes each register midway between its early and late arrival and
reads the same register 29.5 ps from the mean. The miss stands in
``signoff/pending`` under ``port_register_spread``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew``, spread (limit 80 ps)
     - pass: ``clk`` in ``func`` 71.6 ps at SS, 59.7 at TT, 62.9 at FF;
       shift groups 23.5 to 51.1 ps; ``reg_clk`` and ``test_clk`` 13.1 to
       13.9 ps
   * - ``make skew``, port registers (limit 30 ps)
     - from their own mean 18.3, 17.4 and 22.4 ps at SS, TT and FF (pass);
       from the mean of every ``clk`` register 23.7, 25.7 and 31.6 ps (FF
       fails); ``reg_clk`` 8.5 to 9.6 ps
   * - ``make skew-bad``, ``make shift-ir-bad``, ``make scan-sim-bad``
     - fail as they must (the broken chain fails 7 steps, the enables tied
       high fail on 44,400 SRAM accesses)
   * - ``make shift-ir`` (3% a rail)
     - pass, 0.763% on VDD and 0.689% on VSS
   * - ``make check-final``
     - pass; SLVT 10,382 of 66,441 cells (15.6%), chains 823 to 824
   * - ``make scan-sim-final``
     - pass, 32 of 32 steps in 891 s

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-r3
     - eco-r4
     - eco-r5
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - +6.8 / +148.7 / +218.2
     - +3.5 / +134.7 / +203.3
     - +3.2 / +167.3 / +233.6
   * - hold slack, ``func`` at SS / TT / FF (ps)
     - +17.4 / +8.8 / +1.0
     - +20.8 / +8.6 / -1.0
     - +19.5 / +15.3 / +5.6
   * - hold slack, ``shift`` at SS / TT / FF (ps)
     - +20.7 / +8.8 / +1.0
     - +20.8 / +8.6 / -1.0
     - +20.9 / +18.4 / +10.4
   * - hold slack, ``capture`` at SS / TT / FF (ps)
     - -1.6 / +1.2 / -1.4
     - +9.2 / +8.6 / -1.0
     - +0.45 / +3.2 / +0.52
   * - clock pin slew at TT (ps, limit 60)
     - passes (figure not kept)
     - 96.1
     - 54.1
   * - port registers from the mean of every ``clk`` register, sign-off (ps)
     - 26.2 / 27.3 / 31.3
     - 35.5 / 33.8 / 32.8
     - 24.4 / 24.1 / 29.5
   * - port registers from the mean of every ``clk`` register, ``make skew`` at SS / TT / FF (ps)
     - not measured
     - 35.6 / 34.9 / 34.0
     - 23.7 / 25.7 / 31.6
   * - ``clk`` spread at SS, ``make skew`` (ps)
     - 72.7
     - 81.9
     - 71.6
   * - power at the workload (mW)
     - 73.59
     - not run
     - 73.57
   * - functional IR drop, VDD / VSS
     - 1.98% / 1.81%
     - not run
     - 1.98% / 1.81%
   * - cells after routing
     - 66,276
     - 66,442
     - 66,441

``make picture`` drew ``eco-r5.png``, and ``make -j 3 NUM_CORES=1 views``
wrote the hand-off views under ``build/qcmp/views/`` (not committed).

What follows
------------

* Port registers: six ``pin_data`` registers of the tombstone check stay
  up to 1.6 ps over 30 ps at FF by the own script's late arrivals. They hang on
  the late leaves ``clknet_leaf_7`` to ``9_clk_g0_regs`` (as eco-r4's moves
  showed), and the one earlier leaf within 40 um is full. A new leaf buffer for them
  below ``clkbuf_1_0__f_clk_g0_regs``, or fewer balancing pads above those
  three leaves, is the next step, in the flow's balancing step rather than
  the ECO.
* In a full run, fold the ECO's fixes into the flow, as eco-r3 listed.

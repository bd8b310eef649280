ECO eco-r4 on route-r3
======================

Run eco-r4 is the ECO stage (``make eco NUM_CORES=14``) on the routed
database of route-r3, with the scripts of commit 3aff438. It carries the two
changes that eco-r3 called for (record ``eco-r3.rst``):

* the test-mode target lists keep 10 ps of hold, as functional repair does,
  so that a path that holds a few picoseconds before the nets are routed
  again is delayed too (eco-r3 kept 5 ps and missed capture hold by 1.6 ps),
* late port registers are judged against the mean clock arrival of every
  ``clk`` register, the reference that the port budgets count from, at SS
  and at FF, from arrival lists that ``flow/eco_targets.tcl`` writes one
  corner a session. The specification now holds them within 30 ps of that
  mean as well as of their own.

What the ECO did
----------------

``flow/eco_targets.tcl`` listed 85 capture endpoints at SS and 282 at FF
under 10 ps of hold (``u_out_port/skid_data[100]`` among them at both), and
two shift endpoints at each corner. The mean ``clk`` arrival of the 13,171
registers was 476.5 ps at SS and 274.3 ps at FF. ``flow/eco.tcl`` then:

* took out four balancing pads of the register tree above late port
  registers, where every port register below stayed within 22 ps of that
  mean:

  .. code-block:: text

     eco: pad qcmp_clock_pad_112 taken out above 525 registers, 104 of them late port registers, 10.2 ps earlier at fast and 17.5 at slow
     eco: pad qcmp_clock_pad_124 taken out above 22 registers, 22 of them late port registers, 13.9 ps earlier at fast and 24.4 at slow
     eco: pad qcmp_clock_pad_123 taken out above 21 registers, 21 of them late port registers, 13.5 ps earlier at fast and 24.1 at slow
     eco: pad qcmp_clock_pad_125 taken out above 17 registers, 17 of them late port registers, 14.1 ps earlier at fast and 24.6 at slow

* moved 21 of the 22 port registers that were still more than 22 ps late,
  all ``pin_data`` registers of the tombstone check, to earlier leaves of
  the g0 tree below the same root (``u_root_g0/u_mode_mux``), up to 70.9 um
  away. One,
  ``u_tomb_check/pin_data[73]``, 30.7 ps late at FF, found no leaf with room
  within 80 um and was left,
* buffered the same eight ``scan_out`` ports and delayed the same eight
  SRAM clock pins as eco-r3,
* read +6.82 ps of setup and -4.87 ps of hold in ``func`` before repair (the
  earlier leaves shorten hold into the moved registers), found no setup
  miss, and repaired 51 hold endpoints under the 10 ps margin with 50
  buffers,
* delayed the 282 test-mode hold endpoints with 315 cells, none left alone
  for want of setup slack.

381 cells were new, resized or moved. Global routing of all signal nets
again, in a session of its own (``flow/eco_route.tcl``), had no overflow
(598,581 um). In the ECO script's own session, global routing had crashed
twice (a segmentation fault in the timer's tag deletion, then a double
free), so the script now writes its database before routing.

Detailed routing reached zero violations in eight iterations (24,657 after
the first, then 3,687, 2,848, 91, 14, 10, 10, 0) in 58 minutes with 14
threads and a peak of 29 GB. The routed database has 66,442 cells, 15.6% of
them SLVT.

Checks on the routed layout
---------------------------

The port register moves made things worse. ``make skew`` found the nine
registers moved 51 to 71 um to ``clknet_leaf_5_clk_g0_regs`` the latest of
every port register, 30.4 to 34.0 ps after the mean of every ``clk``
register at FF and 32.1 to 35.6 ps at SS, where the ECO had read the
registers of their new leaf at most 12 ps after it. The wire to ``u_tomb_check/pin_data[68]``
alone takes 30 ps at FF, with a slew of 92 ps at the pin, and none of it
was seen by the ECO, whose extraction has no wire on a moved pin. The
latest of them also widened the ``clk`` spread at SS to 81.9 ps (430.4 to
512.4 ps).

.. code-block:: text

   func fast clk_port_registers 1348 mean 282.2 worst 26.2 at u_tomb_check/pin_data[98]$_DFF_P_/CLK limit 30.0 over 0 pass
   func fast clk_port_registers_all 1348 mean 274.4 worst 34.0 at u_tomb_check/pin_data[98]$_DFF_P_/CLK limit 30.0 over 9 FAIL
   func slow clk 13171 430.4 512.4 81.9 80.0 FAIL
   func slow clk_port_registers 1348 mean 480.9 worst 31.5 at u_tomb_check/pin_data[98]$_DFF_P_/CLK limit 30.0 over 5 FAIL
   func slow clk_port_registers_all 1348 mean 476.8 worst 35.6 at u_tomb_check/pin_data[98]$_DFF_P_/CLK limit 30.0 over 9 FAIL

``signoff run signoff/qcmp.toml --only slack -j 6`` passed every setup item
and every hold item at SS and TT, and gave one miss at FF in each mode, on a
scan path between two moved registers:

.. code-block:: text

   fail hold/func/FF: -0.000961 ns (at least 0), u_tomb_check/pin_data[101]$_DFF_P_/QN to u_tomb_check/pin_data[68]$_DFF_P_/SI; 1 of 27214 endpoints miss
   fail hold/shift/FF: -0.000961 ns (at least 0), ... 1 of 13242 endpoints miss
   fail hold/capture/FF: -0.000961 ns (at least 0), ... 1 of 40559 endpoints miss

The capture path of eco-r3 (``u_out_port/record[228]`` to
``skid_data[100]``) now holds, as do the other capture and shift endpoints
that the 10 ps lists took in. The ECO had repaired functional hold to
+10.0 ps; the 30 ps wire to ``pin_data[68]``'s clock pin, later than the
11 ps still in hand, took it to -0.96 ps.

``signoff run signoff/qcmp.toml --only clocks -j 3`` (75 minutes, beside
the routing of eco-r5) found the same registers. Their clock pins switch in
96 ps at TT, over the clock-pin slew limit of 60 ps, and its port_skew items
put ``pin_data[98]`` 35.5, 33.8 and 32.8 ps after the mean at SS, TT and FF
(inside its window of 46.9 ps, over the specification's 30 ps):

.. code-block:: text

   fail slew/func/TT: 96.08 ps (at most 60), u_tomb_check/pin_data[98]$_DFF_P_/CLK; 10 of 13242 pins over
   fail slew/shift/TT: 96.08 ps (at most 60), u_tomb_check/pin_data[98]$_DFF_P_/CLK; 10 of 13242 pins over
   fail slew/capture/TT: 96.08 ps (at most 60), u_tomb_check/pin_data[98]$_DFF_P_/CLK; 10 of 13242 pins over

The rest of the own checks passed as before: ``make check-final`` (SLVT
10,382 of 66,442 cells, 15.6%; chains 823 to 824), ``make shift-ir``
(0.765% on VDD, 0.693% on VSS), the shift group spreads (22.5 to 51.3 ps),
and ``make scan-sim-final`` (32 of 32 steps in 1,068 s). ``make skew-bad``
and ``make shift-ir-bad`` failed as they must, and so did ``make
scan-sim-bad``. No whole sign-off run was made on eco-r4, because its port
register, slew and hold results already called for the next round.

What follows
------------

The ECO now moves a port register only to a leaf within 40 um of the
leaf's driver (``QCMP_ECO_PORT_REACH``): moves of up to 48 um came within
30 ps of the mean, those of 51 to 71 um did not. The run eco-r5 carries
this change.

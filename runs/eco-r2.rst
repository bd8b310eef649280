ECO eco-r2 on route-r2
======================

Run eco-r2 is the ECO stage (``make eco NUM_CORES=14``) on the routed
database of route-r2 (record ``route-r2.rst``), with the ECO scripts of the
working tree ahead of commit 26f9d76, which adds this record together with
the three fixes listed at its end. It is not used: its netlist broke five
nets (below), and run eco-r3 follows with the fixes. Two earlier starts of
the stage were stopped: the first on a script error (instance names taken
from the timer did not match the database's) before it changed anything,
the second for the clock-gate fault named below. The database of route-r2
was not built again: the floorplan stage's hash changed only because the
bump feed points moved into a script of their own (``bump_sources.tcl``),
which writes the sign-off configuration's power sources and leaves the
database as it was, so the ``floorplan``, ``place``, ``cts`` and ``route``
stamps were renamed by hand to the new hashes. A rebuild from a clean
checkout runs every stage.

What the ECO does
-----------------

The target script ran once for each test mode and corner, one corner a
session, on route-r2:

.. code-block:: text

   eco_targets: capture at slow, 70 endpoints under 5 ps of hold slack
   eco_targets: capture at fast, 147 endpoints under 5 ps of hold slack
   eco_targets: shift at slow, 2 endpoints under 5 ps of hold slack
   eco_targets: shift at fast, 2 endpoints under 5 ps of hold slack

``flow/eco.tcl`` then read route-r2 with both corners and its own extraction
(setup +6.82 ps, hold +4.75 ps in ``func``) and made these changes, in this
order:

* **Output buffers.** Every output port that its driver feeds together with
  other loads gets a BUFx2 of its own: the three scan outputs that sign-off
  found bare (``scan_out[0]``, ``[1]``, ``[4]``, driven straight from their
  chain tails) and five more (``scan_out[2]``, ``[5]``, ``[6]``, ``[8]``,
  ``[13]``) whose repair buffer also fed logic.
* **SRAM clock pins.** Each SRAM clock pin gets one more clock buffer
  (BUFx4f) between its branch buffer and the pin, where the SRAM's own
  outputs have the 20 ps that it may add as setup slack. Nine of ten did;
  ``u_sram_b0_w4`` (19.1 ps) was left alone. On route-r2 the pins were
  clocked at 431.2 to 445.2 ps at SS, the earliest of all ``clk`` sinks,
  against registers at up to 512.4 ps (read from sign-off's SS parasitics).
* **Port registers.** The own port register check (in
  ``scripts/clock_skew.tcl``) counts 1,348 ``clk`` registers on port paths,
  with a mean arrival of 487.5 ps at SS. The 22 that came more than 22 ps
  after the mean, all ``pin_data`` registers of run port 5 on the padding
  branches of the balancing step, moved to the nearest leaf net whose
  registers are clocked 0 to 10 ps before the mean and which comes from the
  same clock gate (``g_run[5].u_run_port/u_gate_pin/u_icg``). A first
  version matched leaves by arrival alone and moved registers under the
  clock gate of run port 4, a functional change; it was stopped during
  detailed routing and its result was thrown away.
* **Functional repair.** ``repair_design`` and ``repair_timing`` found no
  setup miss within 5 ps and one hold endpoint, which got one buffer.
* **Test-mode hold.** The 147 endpoints of the four lists got 153 delay
  cells (HB1 to HB4) on their own inputs, enough for both corners, and none
  was left alone for want of setup slack.

171 cells were new, resized or moved; every other cell was locked while the
new ones were legalized. The stage then took out the wires of all 67,014
signal nets and routed them again: global routing without overflow (598,429
um), and detailed routing to zero violations in eight iterations (24,248
after the first, then 3,614, 2,674, 96, 21, 20, 20, 0) in 71 minutes with 14
threads and a peak of 38 GB, then fill, the final report and the GDS.

Results and what went wrong
---------------------------

The own checks, run on the eco-r2 layout (``make -j 4 NUM_CORES=2
check-final skew skew-bad shift-ir shift-ir-bad scan-sim-final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew``
     - pass at every mode and corner: ``clk`` in ``func`` 56.9 ps at SS
       (447.1 to 504.1 ps), 59.2 at TT, 64.2 at FF (81.1, 61.5 and 65.7 in
       route-r2); shift groups 22.1 to 44.7 ps
   * - port registers in ``func`` (same script, 30 ps)
     - pass: 17.8, 17.8 and 21.8 ps from their mean at SS, TT and FF (24.9
       and 21.8 ps at SS and FF in route-r2); ``reg_clk`` 8.8 to 9.6 ps
   * - ``make skew-bad``
     - fails as it must, at 5 ps for the spread and, in a second run, at 5 ps
       for the port registers (604 over)
   * - ``make shift-ir``
     - pass, 0.76% on VDD and 0.69% on VSS, with the feed points on every
       bar (0.96% and 0.92% in route-r2 with one point a bump)
   * - ``make check-final``
     - pass; SLVT 15.7% of 66,236 cells
   * - ``make scan-sim-final``
     - not finished: it was stopped with the sign-off run below

A whole sign-off run (``signoff run signoff/qcmp.toml -j 6 --record``) was
started on eco-r2 and stopped after ten minutes, once these failures showed
that the layout could not stand:

.. code-block:: text

   fail loop: 5 combinational loops not listed under [[allow]] what = "loop": (scan_out_13_port_buffer_eco), (scan_out_2_port_buffer_eco), ...
   fail drivers: 5 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[13], scan_out[2], ...
   fail registers: 13 of 13209 registers' next states differ from the synthesised netlist: g_run[0].u_run_port.leaf_record[113], ...
   error run: the workload test=workload fails on the final netlist: BENCH FAIL: [cycle 1292] output beat 1: ...
   fail setup/func/SS: -0.005994 ns (at least 0), u_tomb_check/u_sram_b1_w4/u_ram/rd_out[62] to u_tomb_check/next_end[30]$_DFF_P_/D; 26 of 27254 endpoints miss
   fail hold/func/FF: -0.001672 ns (at least 0), u_tomb_check/load_end[97]$_DFF_P_/QN to u_tomb_check/u_sram_b0_w3/u_ram/wd_in[33]; 1 of 27214 endpoints miss
   fail hold/capture/FF: -0.001672 ns (at least 0), (the same path); 2 of 40559 endpoints miss

Up to then, lock, placement, size, grid, design, LVS, macros, crossings,
bench, coverage, parasitics and corners passed; the shift hold and port
buffer rows of the pending list were reported stale (nothing failed under
them), and the sign-off IR check, run alone on route-r2 with the feed points
on every bar (``--only ir -D variant=base``), read 1.92% on VDD and 1.75% on
VSS against 2.4%.

Causes:

* The five output nets that also fed logic carried the port's own name
  (``scan_out[2]`` and so on). The script moved the port to a new net and
  left the driver and the logic on the old one, which kept the name, so the
  written netlist joined the buffer's output and the old driver on one name:
  a loop and two drivers, and the logic behind ``load_slew6810`` and its
  like read the port. The layout itself passed LVS. The fix keeps the port
  on its net and moves the driver and the other loads to a new one.
* ``u_sram_b1_w4`` launched with 22.8 ps of setup slack in the ECO session,
  where the new clock net has no extracted wire, and the buffer added about
  29 ps after routing. The SRAM delay is now 30 ps and the test keeps the 5
  ps setup margin as well, which leaves ``b0_w4`` and ``b1_w4`` alone; with
  ``b1_w4`` at 431.2 ps and the latest register at 504.1 ps the spread
  would still be 72.9 ps.
* The delayed SRAM clocks made SRAM input hold 1.7 ps short at FF, under the
  5 ps margin that the ECO session saw. Functional hold repair in the ECO
  now keeps 10 ps (``QCMP_ECO_FUNC_HOLD_MARGIN``); the test-mode lists keep 5.

Clock split split-r1 and ECO eco-r6 on route-r3
===============================================

Run split-r1 is the new clock split stage (``make split``), and eco-r6 the
ECO stage after it, both on the routed database of route-r3, with the files
of commit 219be72 (``make eco NUM_CORES=14``). They follow route-r4
(``route-r4.rst``), which showed that the tombstone check's late port
registers hang on leaves fed through one long wire, and that a buffer beside
that wire's driver, for the far leaves alone, takes their delay at FF from
the wire into a cell.

What the split did
------------------

The stage read route-r3 at FF with extracted wires, found 147 port
registers more than 22 ps after the mean ``clk`` arrival (274.3 ps), and
walked up their clock paths. Only ``clknet_1_1__leaf_clk_g0_regs`` carried
more than 40 ps of wire to a path load. Of its two far groups, the southern
one (leaves 14 to 17) came only 4.4 ps earlier under the placement estimate
and was taken out again; the northern one stayed:

.. code-block:: text

   clock_split: a buffer for 4 loads of clknet_1_1__leaf_clk_g0_regs (clkbuf_leaf_16_clk_g0_regs 46.2 ps, clkbuf_leaf_17_clk_g0_regs 46.4 ps, clkbuf_leaf_15_clk_g0_regs 45.6 ps) moved them from 296.0 to 291.6 ps, taken out
   clock_split: qcmp_clock_split_2 beside clkbuf_1_1__f_clk_g0_regs takes 3 loads of clknet_1_1__leaf_clk_g0_regs (clkbuf_leaf_7_clk_g0_regs 53.8 ps, clkbuf_leaf_9_clk_g0_regs 51.9 ps, clkbuf_leaf_8_clk_g0_regs 53.6 ps), from 306.1 to 287.9 ps

Every signal net was then routed again. Global routing had no overflow
(597,924 um), and detailed routing reached zero violations in seven
iterations (24,268, 3,685, 2,802, 60, 26, 26, 0) in 65 minutes with a peak
of 29.7 GB.

``scripts/clock_skew.tcl`` in ``func`` on the result, before the ECO,
against route-r3:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-r3
     - split-r1
   * - ``clk`` spread at SS / FF (ps)
     - 81.1 / 65.7
     - 81.5 / 61.4
   * - worst port register from the mean of every ``clk`` register, SS (ps)
     - 35.9, 30 over 30 ps
     - 35.0, 26 over
   * - the same at FF (ps)
     - 34.3, 76 over
     - 30.2, 3 over

The SS figures of both come from the ``g_run[5].u_run_port/pin_data``
registers, which the ECO brings forward by taking out a balancing pad, as
it did on eco-r5.

What the ECO did
----------------

The ECO took out three balancing pads (``qcmp_clock_pad_112``, ``123`` and
``124``, 10.1 to 13.4 ps at FF and 17.4 to 23.8 ps at SS) and then found no
port register later than 22 ps, so it moved none (eco-r5 moved ten and left
twelve). Before repair ``func`` read -12.95 ps of setup and +4.22 ps of
hold; the SRAM clock buffers (nine, eco-r5 eight) and one resized cell left
+8.5 ps of setup, 31 buffers repaired 35 hold endpoints under 10 ps, and 282
cells delayed the 254 test-mode hold endpoints. 331 cells were new, resized
or moved.

Detailed routing again reached zero violations in six iterations (24,409,
3,628, 2,750, 111, 2, 0) in 61 minutes with a peak of 29.0 GB, after global
routing with no overflow (597,877 um).

Checks on the routed layout
---------------------------

``make -j 9 -k NUM_CORES=1 skew`` at 219be72 passes every item, the port
registers included:

.. code-block:: text

   func slow clk_port_registers_all 1348 mean 476.7 worst 23.8 at g_run[5].u_run_port/pin_data[33]$_DFF_P_/CLK limit 30.0 over 0 pass
   func typ clk_port_registers_all 1348 mean 346.3 worst 22.8 at g_run[5].u_run_port/pin_data[33]$_DFF_P_/CLK limit 30.0 over 0 pass
   func fast clk_port_registers_all 1348 mean 274.4 worst 24.4 at g_run[2].u_run_port/pin_data[36]$_DFF_P_/CLK limit 30.0 over 0 pass

``signoff run signoff/qcmp.toml --only slack -j 6`` passes all 54 items in
265 s. ``make -j 4 -k NUM_CORES=1 check-final shift-ir shift-ir-bad
skew-bad scan-sim-final scan-sim-bad`` at 97266b4 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-final``
     - pass; SLVT 10,383 of 66,393 cells (15.6%), chains 823 to 824
   * - ``make shift-ir`` (3% a rail)
     - pass, 0.761% on VDD and 0.689% on VSS
   * - ``make scan-sim-final``
     - pass, 32 of 32 steps in 1,242 s
   * - ``make skew-bad``, ``make shift-ir-bad``
     - fail as they must
   * - ``make scan-sim-bad``
     - the broken chain fails 7 of 32 steps as it must. The copy with the
       SRAM enables tied high had not ended then. It was run again at
       commit 6a77201 by its command line from the Makefile and failed as
       it must, one step (44,400 accesses in shift), passing 31, in 1,589 s

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-r5
     - eco-r6
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - +3.2 / +167.3 / +233.6
     - +6.0 / +173.0 / +243.5
   * - hold slack, ``func`` at SS / TT / FF (ps)
     - +19.5 / +15.3 / +5.6
     - +18.0 / +15.3 / +8.4
   * - hold slack, ``shift`` at SS / TT / FF (ps)
     - +20.9 / +18.4 / +10.4
     - +18.0 / +15.3 / +8.4
   * - hold slack, ``capture`` at SS / TT / FF (ps)
     - +0.45 / +3.2 / +0.52
     - +6.5 / +4.1 / +0.34
   * - port registers from the mean of every ``clk`` register, ``make skew`` at SS / TT / FF (ps)
     - 23.7 / 25.7 / 31.6
     - 23.8 / 22.8 / 24.4
   * - port registers from their own mean, ``make skew`` at SS / TT / FF (ps)
     - 18.3 / 17.4 / 22.4
     - 23.0 / 16.2 / 16.5
   * - ``clk`` spread in ``func`` at SS / TT / FF, ``make skew`` (ps)
     - 71.6 / 59.7 / 62.9
     - 72.9 / 56.7 / 55.5
   * - widest shift-group spread, ``make skew`` (ps)
     - 51.1
     - 54.2

``make picture`` drew ``eco-r6.png``.

Whole sign-off runs
-------------------

The first whole run (``signoff run signoff/qcmp.toml -j 6 --record`` at
commit 6a77201) passed every check but gatesim, which failed 11 of its 24
items, all on the final netlist from the third random start:

.. code-block:: text

   FAIL  gatesim      13 of 24 items passed, 1479 s
           fail final/test=edges: fails from seed3: BENCH FAIL: [cycle 8] output beat 0 not expected: out_data 661c74d8675eeb23dff70c9ff2aabb61 out_last 0

The bench drops ``rst_n`` at a random cycle in the first 32, and it sampled
``out_valid`` from the first cycle. From this start the netlist powered up
with ``out_valid`` high, and the sample taken before ``rst_n`` fell was
judged as a beat once the bench's reset model had armed. The block did what
the interface states: ``out_valid`` was 0 from the second edge after
``rst_n`` fell, which the bench's in-reset check confirmed in the same
cycle. The synthesized netlist from the same seed, and eco-r5's final
netlist, did not show it. Their registers start from other values, which is
the likely reason, though this was not traced. Commit 65a0197
samples the readies and ``out_valid`` only once the reset has acted. The 12
runs then passed from that start on a copy of the same gatesim build, and
the second whole run at 65a0197 gave:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  clocks       33 of 33 items passed, 3898 s
   SIGNOFF PASS qcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clocks check puts the ``clk`` port registers 20.5, 19.7 and 21.2 ps from
the mean ``clk`` arrival at SS, TT and FF, against its window of 46.9 ps
(eco-r5: 24.4, 24.1 and 29.5 ps), and the worst clock pin slew at TT at
48.2 ps (limit 60 ps, eco-r5 54.1 ps). The ir check gives 1.98% on VDD and
1.81% on VSS (limit 2.4%). Bench, coverage and mutant figures are unchanged
by the bench fix: 12 of 12 runs, 99.8% of lines and 99.4% of branches, 29 of
30 and 18 of 20 mutants, with the same three survivors.

What follows
------------

* The design is signed off on eco-r6. Capture hold at FF (+0.34 ps) is as
  thin as on eco-r5.
* The port registers are found by the same lines in three scripts
  (``flow/clock_split.tcl``, ``flow/eco_targets.tcl`` and
  ``scripts/clock_skew.tcl``), and the split stage repeats the ECO's loop
  that takes every signal wire out. A shared file for both belongs in the
  next change to the ECO stages, which reruns them. It was not made here so
  that the stamps of eco-r6 still match the committed scripts.
* The split stage routes the whole design a second time (70 minutes). Folding
  the split into the clock tree step needs a judgement at FF on routed wires,
  which route-r4 showed the placement estimate does not give for every net.

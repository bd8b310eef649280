Full run route-r4
=================

Run route-r4 rebuilt the design from the placed database of route-r3 with
the files of commit b68ec41 (``make eco NUM_CORES=14``), which added one
step to the clock balancing: every net of the tree with more than 30 ps of
wire delay at SS, by the placement estimate, kept its loads within 25 um of
the driver, and each group of at least two farther loads got a buffer at its
centre. It was the third attempt at the port registers that lie more than
30 ps after the mean ``clk`` arrival at FF, after the ECO's moves of up to
71 um (eco-r4) and up to 40 um (eco-r5). The step was taken out again in
commit 7cb2a3c, and the layout of eco-r5 stands.

Cause that the run addressed
----------------------------

On eco-r5 the late registers hang on ``clknet_leaf_7`` to ``9_clk_g0_regs``,
whose buffers are fed by ``clkbuf_1_1__f_clk_g0_regs`` over a net of 13
leaf buffers spread over 77 um. At FF with extracted wires the net carries
53.8 ps of wire delay and the far leaf buffers see a slew of 161 ps:

.. code-block:: text

   13   68.3   30.3   15.7  225.6 ^ clkbuf_1_1__f_clk_g0_regs/Y (BUFx12f_ASAP7_75t_L)
               161.2   53.8  279.4 ^ clkbuf_leaf_8_clk_g0_regs/A (BUFx12f_ASAP7_75t_L)
     7   17.7   17.1   23.9  303.2 ^ clkbuf_leaf_8_clk_g0_regs/Y (BUFx12f_ASAP7_75t_L)

The balancing step pads branches at SS only. Wire delay hardly changes with
the corner while cell delay roughly halves, so a branch that owes much of
its delay to one wire ends up late at FF. The placement estimate agreed with
the extracted figure on this net (306.2 ps against 303.2 ps at the leaf
output), so the miss is one of corners, not of the estimate. Upsizing the
driver in a timing session on the eco-r5 layout left the worst register at
31.6 ps with BUFx16f and put it at 33.4 ps with BUFx24, since the wire's
resistance dominates.

What the run did
----------------

The new step split three nets, the same three that stood out at SS on
route-r3 (38 to 72 ps of wire), with ten buffers. The balancing target rose
from 502.9 to 513.7 ps and ended at 488.5 to 517.4 ps (spread 28.9 ps).
Global routing had no overflow (594,920 um), repair left +21.0 ps of setup
and inserted 382 hold buffers, and detailed routing reached zero violations
in seven iterations (24,803, 3,551, 2,753, 79, 17, 17, 0) in 64 minutes with
a peak of 29 GB.

At the tree stage the placement estimate at FF promised an improvement, but
the extracted layout did not keep it. ``scripts/clock_skew.tcl`` in
``func`` on the routed database before the ECO, against route-r3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-r3
     - route-r4, placement estimate at the tree stage
     - route-r4, extracted
   * - ``clk`` spread at FF (ps)
     - 65.7
     - 45.7
     - 74.6
   * - ``clk`` spread at SS (ps)
     - not measured
     - 34.1
     - 89.0
   * - worst port register from the mean of every ``clk`` register, FF (ps)
     - 34.3
     - 21.2
     - 43.2
   * - worst port register from the mean of every ``clk`` register, SS (ps)
     - not measured
     - 15.4
     - 42.5

The wire on ``clknet_1_1__leaf_clk_g0_regs`` fell from 53.9 to 33.6 ps at
FF, but the root net of the g2 register tree kept 54.0 ps, since its far
groups still hang on one long wire, and the worst register moved to the tree
below the clock gate of the run 2 port, whose net
``clknet_0_g_run[2].u_run_port/pin_clk`` carries 40.8 ps of wire to 16 loads
within 27.5 um at FF where the placement estimate at SS gave 18.8 ps. The
``g_run[2].u_run_port/pin_data`` registers already lay about 20 ps later
after routing than the estimate on route-r3. The balancing step cannot see
such errors, and the SS spread of 89 ps breaks the specification's 80 ps.

The ECO on this database reported 276 port registers later than 22 ps, moved
20, and then stopped in ``repair_design`` with ``double free or corruption``
(signal 6) after the output buffers and the SRAM clock buffers were placed;
the crash was not looked into further, since the base was worse than
route-r3. No sign-off run was made.

What follows
------------

* The port register item stays open with its best figure, eco-r5's 31.6 ps
  at FF (``signoff/pending``). Three different attempts have missed it.
  (The fourth, eco-r6, passed it.)
* A fix must judge the tree on routed or globally routed wires at both SS
  and FF. A timing session on the eco-r5 layout, with the placement estimate
  (which matched the extracted wire of this net within 3 ps), tried one
  buffer for leaves 7, 8 and 9 on ``clknet_1_1__leaf_clk_g0_regs``, placed in
  turn at the three leaves' centre, at the driver and halfway. At the centre
  the leaves came 2.5 to 4.7 ps later at FF and 12 ps later at SS. At the
  driver they came 9.4 to 13.4 ps after the mean at FF in place of 21.9 to
  23.4, and within 3.5 ps of it at SS, as before; the other leaves of the
  net came 9 to 17 ps earlier at both corners. Such a buffer needs a stage
  of its own on the routed database, ahead of the ECO's target lists, since
  it moves the clock of about 140 registers in every mode and the ECO's
  session would not see the new wires. That stage built eco-r6
  (``eco-r6.rst``).

Placement run place-r8
======================

Run place-r8 placed the design at ``SNAP_DEPTH`` 12 (commit 24c0e27) with
``make place chains NUM_CORES=8``. It decided the snapshot depth and is the
placement that the README reports.

Snapshot depth
--------------

At depth 16, place-r7 placed 52,169 cells, 4.3% over the estimate of 50,000.
The snapshot unit and the checker grow by about 490 cells a step of depth
(unit synthesis at depths 16 and 32), so depth 12 was expected near 50,200.
The run placed 50,106 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-r7 (depth 16)
     - place-r8 (depth 12)
   * - synthesized cells
     - 50,682
     - 48,355
   * - placed cells (without taps, end cells and SRAMs)
     - 52,169
     - 50,106
   * - flops, latches
     - 13,650, 61
     - 13,182, 61
   * - SLVT share
     - 19.6%
     - 19.7%
   * - die
     - 197.316 x 152.280 um
     - 195.588 x 150.120 um
   * - utilization at start, after placement
     - 53.00%, 54.57%
     - 53.00%, 54.67%
   * - setup WNS and TNS, func, SS, ideal clocks
     - +128.6 ps, 0
     - +64.0 ps, 0
   * - hold WNS, func, FF, ideal clocks
     - +6.0 ps
     - +6.0 ps
   * - chains
     - 853 to 854 flops
     - 823 to 824 flops
   * - SRAM-row IR estimate at the floorplan (solver)
     - 0.85%
     - 0.83% and 0.76% (two rails)

What limits setup
-----------------

The worst path runs from the core reset synchronizer to ``tomb_ready``:

.. code-block:: text

   ^ u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          141.7
   ^ _10_/Y (INVx6_ASAP7_75t_R)                          205.5
   v u_tomb_check/_15261_/Y (NOR2x1_ASAP7_75t_R)         360.8
   v tomb_ready (out)                                    425.5
     output external delay                              -420.0
     slack (MET)                                          64.0

The ready pins are gated by the synchronized reset after their registers, so
the reset tree reaches every ready pin within the 517.5 ps left by the 420 ps
output budget. The next paths are the register-port crossing (180.6 ps left of
its 937.5 ps bound) and the other ready pins. The slack moved from +128.6 ps
in place-r7 because the die and the placement of the south band changed. The
reset synchronizer sits by the west edge while the ready pins span the south
edge, so a copy of the synchronizer's last stage near the south band, or a
duplicate flop per port group, is the fix if the tree makes this path worse.

Checks
------

``make check-floorplan`` passed every item, including 16 chains within 0.12%
and every supply pin connected. ``make check-floorplan-bad`` failed as it must
on ``tests/cases/floorplan_bad.mk`` (three misses). The shift and capture
modes were judged only by ``signoff run --early``. Clock tree, routing and the
whole sign-off run were not made.

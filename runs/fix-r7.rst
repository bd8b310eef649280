Fix run fix-r7: the test-mode hold margin
=========================================

Capture hold at SS read +6.2 ps on fix-r6 (signoff-r3), against release
1.0's +6.5 ps, on ``u_out_port/record[80]`` to ``skid_data[80]`` (the
``signoff/pending`` row of commit b57710c). The path report of that layout
(``make report-path PATH_MODE=capture PATH_CORNER=slow PATH_CHECK=hold``,
``PATH_TO=u_out_port/skid_data[80]$_DFF_P_/D``) gives its two data cells as
``_1336_`` (AND2x2) and ``_1337_`` (AOI21x1), both in the SL flavour, the
fastest, and not in the slowest as the pending row said:

.. code-block:: text

     0.2409  474.8406 ^ u_out_port/record[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    56.9639  531.8046 ^ u_out_port/record[80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    22.3366  554.1411 ^ u_out_port/_1336_/Y (AND2x2_ASAP7_75t_SL)
    27.0973  581.2385 v u_out_port/_1337_/Y (AOI21x1_ASAP7_75t_SL)
    11.5905  592.8289 v u_out_port/skid_data[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              6.1565   slack (MET)

The fix stage had not taken the path up: it mends test-mode hold paths
under ``QCMP_FIX_TEST_HOLD_MARGIN``, which was 5 ps, and the path stood at
+6.16 ps in the stage's target list (``capture_slow.txt`` of eco-r8). The
margin was below the 1.0 figure that the stage is there to keep.

Run fix-r7 is the fix session of fix-r6 (``flow/eco_fix.tcl`` at commit
b57710c, on eco-r8's routed database, with fix-r6's four target lists and
2 threads) with ``QCMP_FIX_TEST_HOLD_MARGIN=7``, in a ``fixtrial`` variant
folder of the work build; then ``flow/eco_fix_apply.tcl``, the flow's
``do-finish do-gds``, and ``signoff run signoff/qcmp.toml --only
slack,electrical,power,lvs -D variant=fixtrial``. Commit fb501e3 makes 7 ps
the stage's margin in ``flow/config.mk``.

Session
-------

.. code-block:: text

   eco_fix: before, worst func setup at SS -35.66 ps, func hold at FF +7.97 ps and at SS +14.75 ps
   eco_fix: 36 swaps after setup, 0 setup endpoints left under 8 ps
   eco_fix: 49 swaps after func hold, 1 hold endpoints left under 12 ps
   eco_fix: test-mode hold path u_out_port/record\[80\]$_DFF_P_ to u_out_port/skid_data[80]$_DFF_P_/D at slow, +6.16 ps, needs 0.84 ps, gained 9.70 ps
   eco_fix: 73 swaps after test-mode hold, 27 test-mode paths left short
   eco_fix: 7 drivers of pins over 304.0 ps, 1 left
   eco_fix: clk spread at SS 74.5 ps (474.4 to 548.9)
   eco_fix: after, worst func setup at SS +8.13 ps, func hold at FF +8.95 ps and at SS +32.05 ps
   eco_fix: 62 cells to swap written with 80 swaps

Against fix-r6's 51 cells the list has 62: 12 more output-port cells made
slower (``_1336_`` to R among them), and ``u_out_port/_1351_``, which fix-r6
took to L, stays at SL. In the setup round, which makes no cell faster
in the fanin of a test-mode path within the margin and 10 ps more, the loser
tree buffer ``u_tree/place6244`` now lies in that fanin and stays at L, and
``u_tree/_17113_`` goes from R to L in its place; the round's count (36)
and the func hold round and the clock leaf swap come out as in fix-r6. Of the 27 test-mode
paths left short of 7 ps, seven are the ``scan_en`` paths that func cannot
time, as in fix-r6; the others stand between 4.9 and 7 ps at FF, where 1.0
had +0.34 ps.

Checks
------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 696 s
   PASS  slack        51 of 51 items passed, 697 s
   PASS  power        4 of 4 items passed, 750 s
   figures: power_mw=56.068 period_ns=0.9375 setup_slack_ns=0 hold_slack_ns=0.004906
   setup/func/SS 0.008133 ns, u_regs/run_mask[0]$_SDFFE_PP0P_/QN to g_run[1].u_run_port/leaf_record[81]$_DFF_P_/D
   hold/func/SS 0.032046 ns, u_out_port/record[78]$_DFF_P_/QN to u_out_port/skid_data[78]$_DFF_P_/D
   hold/func/TT 0.01925 ns, g_run[1].u_run_port/slot_upper[23]$_DFF_P_/QN to g_run[1].u_run_port/leaf_record[151]$_DFF_P_/D
   hold/func/FF 0.008949 ns, g_run[1].u_run_port/slot_upper[23]$_DFF_P_/QN to g_run[1].u_run_port/leaf_record[151]$_DFF_P_/D
   hold/shift/SS 0.038691 ns, u_tree/g_node[1].stored_record[138]$_DFF_P_/QN to u_tree/candidate_record[140]$_DFF_P_/SI
   hold/shift/TT 0.023895 ns, scan_in[2] to scan_head_2/D
   hold/shift/FF 0.01514 ns, scan_in[6] to scan_head_6/D
   hold/capture/SS 0.013526 ns, u_out_port/record[78]$_DFF_P_/QN to u_out_port/skid_data[78]$_DFF_P_/D
   hold/capture/TT 0.013273 ns, u_out_port/record[78]$_DFF_P_/QN to u_out_port/skid_data[78]$_DFF_P_/D
   hold/capture/FF 0.004906 ns, g_run[5].u_run_port/slot_lower[104]$_DFF_P_/QN to g_run[6].u_run_port/pin_data[73]$_DFF_P_/SI
   slew/func/SS 0 pins over; worst input630/A 0.3142 ns (at most 0.32)

Capture hold at SS rose from +6.2 to +13.5 ps and at TT from +9.1 to
+13.3 ps; func hold at SS from +24.7 to +32.0 ps. Every other slack and
the slew equal fix-r6's. ``scripts/power_breakdown.py`` on the power run:
56.068 mW (fix-r6 56.069), leakage 1.434 mW, 8,860 SLVT cells (8,872).

With this margin every slack of release 1.0 holds. This record is the
trial that chose the margin, in the work build. The release run release-r3
(commit 5b3d3a3) built the stage from its rule in an empty folder and gave
the same swap list and databases, byte for byte.

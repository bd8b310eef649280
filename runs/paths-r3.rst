Worst paths paths-r3
====================

Record paths-r3 puts the worst paths of each mode of the released 1.1
layout (release-r3, commit 5b3d3a3, whose fix stage equals fix-r7 byte for
byte) beside those of release 1.0 (paths-r1, the release-r2 layout), in the
form of paths-r1 and paths-r2. The 1.1 figures come from ``python3
scripts/slack_margin.py --timing build/signoff/qcmp/timing`` on the timing
folder of release-r3's whole sign-off run; the same script on the slack
check of fix-r7 in the work build printed the same lines, compared with
``diff``. Nothing was rebuilt for this record.

Endpoints near zero slack
-------------------------

Checks with less than 5 ps of slack, and the worst slack of each mode,
corner and check (ps). Setup counts include latch and output checks, hold
counts output checks.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup below 5 ps, 1.0 / 1.1
     - Worst setup, 1.0 / 1.1
     - Hold below 5 ps, 1.0 / 1.1
     - Worst hold, 1.0 / 1.1
   * - ``func`` SS
     - 0 / 0
     - +6.0 / +8.1
     - 0 / 0
     - +18.0 / +32.0
   * - ``func`` TT
     - 0 / 0
     - +173.0 / +162.1
     - 0 / 0
     - +15.3 / +19.2
   * - ``func`` FF
     - 0 / 0
     - +243.5 / +236.7
     - 0 / 0
     - +8.4 / +8.9
   * - ``shift`` SS
     - 16 / 16 (head latches)
     - 0.0 / 0.0
     - 0 / 0
     - +18.0 / +38.7
   * - ``shift`` TT
     - 16 / 16
     - 0.0 / 0.0
     - 0 / 0
     - +15.3 / +23.9
   * - ``shift`` FF
     - 16 / 16
     - 0.0 / 0.0
     - 0 / 0
     - +8.4 / +15.1
   * - ``capture`` SS
     - 16 / 16
     - 0.0 / 0.0
     - 0 / 0
     - +6.5 / +13.5
   * - ``capture`` TT
     - 16 / 16
     - 0.0 / 0.0
     - 1 / 0
     - +4.1 / +13.3
   * - ``capture`` FF
     - 16 / 16
     - 0.0 / 0.0
     - 12 / 1
     - +0.34 / +4.9

Checks: ``func`` 28,484 setup and 27,396 hold, ``shift`` 13,430 each,
``capture`` 40,757 each, as in paths-r2.

Worst paths of 1.1
------------------

.. code-block:: text

   mode     corner  check  slack_ns  endpoint  startpoint
   func     SS      setup    0.0081  g_run[1].u_run_port/leaf_record[81]$_DFF_P_/D  u_regs/run_mask[0]$_SDFFE_PP0P_/QN
   func     SS      hold     0.0320  u_out_port/skid_data[78]$_DFF_P_/D  u_out_port/record[78]$_DFF_P_/QN
   func     FF      hold     0.0089  g_run[1].u_run_port/leaf_record[151]$_DFF_P_/D  g_run[1].u_run_port/slot_upper[23]$_DFF_P_/QN
   shift    SS      setup    3.5803  u_regs/g_counter[5].count[6]$_SDFF_PP0_/SI  scan_head_0/Q
   shift    SS      hold     0.0387  u_tree/candidate_record[140]$_DFF_P_/SI  u_tree/g_node[1].stored_record[138]$_DFF_P_/QN
   shift    FF      hold     0.0151  scan_head_6/D  scan_in[6]
   capture  SS      setup    1.3864  u_tomb_check/g_slot[8].seq_value[9]$_DFF_P_/SE  scan_en
   capture  SS      hold     0.0135  u_out_port/skid_data[78]$_DFF_P_/D  u_out_port/record[78]$_DFF_P_/QN
   capture  FF      hold     0.0049  g_run[6].u_run_port/pin_data[73]$_DFF_P_/SI  g_run[5].u_run_port/slot_lower[104]$_DFF_P_/QN

(the setup rows of ``shift`` and ``capture`` are the worst paths that end
on a flop; the head latches borrow at the ``scan_in`` budget as in 1.0.)

What each change cost or gave
-----------------------------

paths-r2 gives what the SRAM gates, the ECO and the fix stage's first form
cost or gave. Against it, the fix stage's test-mode hold margin of 7 ps
(fix-r7) changed only hold through the output port's ``record`` to
``skid_data`` paths, whose AND2 and AOI21 had been left at SL: capture hold
at SS +6.2 to +13.5 ps and at TT +9.1 to +13.3 ps, func hold at SS +24.7 to
+32.0 ps. Every other worst path above equals paths-r2's. In paths-r2 the
capture hold item said that those two cells were at R, the slowest flavour;
they were at SL, and the fix stage had not been asked to take them up, since
its margin (5 ps) lay under the path's +6.2 ps.

Worst paths paths-r2
====================

Record paths-r2 puts the worst paths of each mode of the 1.1 layout
(fix-r6) beside those of release 1.0 (paths-r1, the release-r2 layout), in
the form of paths-r1. The 1.1 figures come from ``python3
scripts/slack_margin.py --timing build/signoff/qcmp/timing``, the timing
folder of the whole sign-off run signoff-r3 on fix-r6 (commit 06516e4); the same script on the
slack check of fix-r5 (the same cells, before the router's patch shapes were
kept) printed the same lines, compared with ``diff``. Nothing was rebuilt
for this record.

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
     - +18.0 / +24.7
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
     - +6.5 / +6.2
   * - ``capture`` TT
     - 16 / 16
     - 0.0 / 0.0
     - 1 / 0
     - +4.1 / +9.1
   * - ``capture`` FF
     - 16 / 16
     - 0.0 / 0.0
     - 12 / 1
     - +0.34 / +4.9

Checks: ``func`` 28,484 setup and 27,396 hold (1.0: 28,474 and 27,386),
``shift`` 13,430 each (equal), ``capture`` 40,757 each (1.0: 40,747): ten
more in ``func`` and ``capture``, as many as the new SRAM clock gates (not
traced further).

Worst paths of 1.1
------------------

.. code-block:: text

   mode     corner  check  slack_ns  endpoint  startpoint
   func     SS      setup    0.0081  g_run[1].u_run_port/leaf_record[81]$_DFF_P_/D  u_regs/run_mask[0]$_SDFFE_PP0P_/QN
   func     SS      hold     0.0247  u_out_port/skid_data[80]$_DFF_P_/D  u_out_port/record[80]$_DFF_P_/QN
   func     FF      hold     0.0089  g_run[1].u_run_port/leaf_record[151]$_DFF_P_/D  g_run[1].u_run_port/slot_upper[23]$_DFF_P_/QN
   shift    SS      setup    3.5803  u_regs/g_counter[5].count[6]$_SDFF_PP0_/SI  scan_head_0/Q
   shift    SS      hold     0.0387  u_tree/candidate_record[140]$_DFF_P_/SI  u_tree/g_node[1].stored_record[138]$_DFF_P_/QN
   shift    FF      hold     0.0151  scan_head_6/D  scan_in[6]
   capture  SS      setup    1.3864  u_tomb_check/g_slot[8].seq_value[9]$_DFF_P_/SE  scan_en
   capture  SS      hold     0.0062  u_out_port/skid_data[80]$_DFF_P_/D  u_out_port/record[80]$_DFF_P_/QN
   capture  FF      hold     0.0049  g_run[6].u_run_port/pin_data[73]$_DFF_P_/SI  g_run[5].u_run_port/slot_lower[104]$_DFF_P_/QN

(the setup rows of ``shift`` and ``capture`` are the worst paths that end
on a flop; the head latches borrow at the ``scan_in`` budget as in 1.0.)

What each change cost or gave
-----------------------------

- ``func`` setup at SS, +8.1 ps (1.0: +6.0). 1.0's worst path, MBIST's
  write data select into the g2 SRAMs, is not the worst here (why was not
  traced); the worst is now the run mask of the register file into a run
  port's leaf record. The fix stage set this figure: the ECO's reroute left -35.7 ps on
  a ``reg_clk`` to ``clk`` crossing into the register read data (eco-r8),
  and 36 faster flavours took it to +8.1 ps, the stage's 8 ps margin.
- ``func`` hold at FF, +8.9 ps (+8.4): the fix stage's 12 ps margin with
  slower flavours; one endpoint stayed under 12 ps (``leaf_record[151]``).
  The ECO's functional hold margin of 20 ps put 2,887 hold buffers in.
- ``shift`` hold, +15.1 ps at FF (+8.4): the scan neighbours with a late
  capture clock that set 1.0's figure took hold cells from the ECO's
  test-mode targets.
- ``capture`` hold at SS, +6.2 ps (+6.5), 0.3 ps short of 1.0's figure:
  the output port's g3 to g0 paths (``record`` into ``skid_data``) as in 1.0,
  through an AND2 and an AOI21. This record first said that the fix stage
  had left them at R, the slowest flavour; they were at SL, the fastest,
  and the stage had not been asked to take them up, since its test-mode
  margin of 5 ps lay under the path's +6.2 ps (fix-r7, which mends it, and
  paths-r3). At FF
  +4.9 ps (+0.34): the ``scan_en`` branch into the register domain, 1.0's
  worst, took hold cells from the ECO's targets.
- The ECO's clock moves (11 pads taken out, six early port registers moved
  later, the SRAM clock buffers) are counted into the test-mode targets, so
  none of them left a test-mode miss of its own; what remained after the
  ECO came from the reroute.

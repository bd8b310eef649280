Worst paths paths-r1
====================

Record paths-r1 reads the timing reports of the whole sign-off run of
repro-r2 (commit b6a9ea0, the eco-r6 layout rebuilt byte for byte) and puts
the worst paths of each mode on record, with what limits each and how many
endpoints lie close to zero slack. Nothing was rebuilt. The path excerpts come
from the run's ``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``, the
endpoint counts from its ``sta.tsv`` files through ``scripts/slack_margin.py``,
and the one path that the reports do not show (the worst ``shift`` setup path
to a flop) from ``make report-path`` on the same layout and parasitics.

Endpoints near zero slack
-------------------------

``python3 scripts/slack_margin.py --timing <run>/timing`` counts the checks
with less than 5 ps of slack. Setup counts include latch and output checks,
hold counts include output checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup checks
     - Setup below 5 ps
     - Worst setup (ps)
     - Hold checks
     - Hold below 5 ps
     - Worst hold (ps)
   * - ``func``
     - SS
     - 28,474
     - 0
     - +6.0
     - 27,386
     - 0
     - +18.0
   * - ``func``
     - TT
     - 28,474
     - 0
     - +173.0
     - 27,386
     - 0
     - +15.3
   * - ``func``
     - FF
     - 28,474
     - 0
     - +243.5
     - 27,386
     - 0
     - +8.4
   * - ``shift``
     - SS
     - 13,430
     - 16 (latches)
     - 0.0 (latch)
     - 13,430
     - 0
     - +18.0
   * - ``shift``
     - TT
     - 13,430
     - 16 (latches)
     - 0.0 (latch)
     - 13,430
     - 0
     - +15.3
   * - ``shift``
     - FF
     - 13,430
     - 16 (latches)
     - 0.0 (latch)
     - 13,430
     - 0
     - +8.4
   * - ``capture``
     - SS
     - 40,747
     - 16 (latches)
     - 0.0 (latch)
     - 40,747
     - 0
     - +6.5
   * - ``capture``
     - TT
     - 40,747
     - 16 (latches)
     - 0.0 (latch)
     - 40,747
     - 1
     - +4.1
   * - ``capture``
     - FF
     - 40,747
     - 16 (latches)
     - 0.0 (latch)
     - 40,747
     - 12
     - +0.34

The 16 setup checks at 0.0 ps in the test modes are the chain head latches,
which borrow from the next path and so report no slack of their own (below).
Apart from them, no setup check in any mode and corner lies within 5 ps of
zero. All the hold checks within 5 ps are in ``capture``: one at TT and twelve
at FF. Of the twelve, seven are ``scan_en`` into the SE pins of register
domain flops in ``qcmp_regs`` (+0.34 to +4.97 ps), and five are functional
paths from a g0 register into g1 or g2 (``pin_data`` to ``slot_upper`` and
``slot_lower`` of runs 0 and 5, a leaf record into the tree's candidate, and
the checker's record into the resolver, +2.0 to +4.6 ps).

Functional mode
---------------

Worst setup, SS, +6.0 ps. MBIST's active flag selects the SRAM write data, and
its path crosses from g0 into the SRAM clock of g2::

    Startpoint: u_mbist/mbist_active$_SDFFE_PP0P_ (clk, g0)
    Endpoint:   u_tomb_check/u_sram_b0_w1/u_ram (wd_in[22])
      0.4874 ^ u_mbist/mbist_active$_SDFFE_PP0P_/CLK
      0.0792   u_tomb_check/wire20761/Y (BUFx16f, fanout 50)
      0.1681   u_tomb_check/_14755_/Y (NAND2x1, fanout 5, slew 230 ps)
      0.1161   u_tomb_check/hold9361/Y (HB4xp67)
      1.2541   data arrival time
      1.3306 ^ u_tomb_check/u_sram_b0_w1/u_ram/clk (0.9375 + 393 ps)
     -0.0500   library setup time
      0.0060   slack (MET)

The SRAM clock pin is reached 94 ps before the MBIST flop, so the path loses
that much to the group split, and the select net fans out to every write data
bit of five memories. The one weak cell is the NAND2x1 at the end of the
select tree, which drives five loads with a 230 ps slew, and a hold buffer
sits on the same path. The next setup path, +12.0 ps, runs from the tree's
``t_record[107]`` (g1, 482 ps) into the stripe tagger's ``less_high[3]``
(g2, 398 ps) and holds two hold buffers of 111 and 123 ps, which were
inserted for the same flops' FF hold.

Worst hold, SS, +18.0 ps, and FF, +8.4 ps. Both are scan paths between
neighbours on a chain (``walk_index[9]`` to ``g_snapshot[4].value_high[19]``
SI, and ``write_end`` to ``next_end[26]`` SI), where the capture flop's clock
comes 36 ps (FF) to 69 ps (SS) after the launch flop's and the path is one
clock-to-output delay of 47 to 83 ps::

    Startpoint: u_tomb_check/write_end$_SDFF_PP0_ (clk)
    Endpoint:   u_tomb_check/next_end[26]$_DFF_P_ (SI)
      0.2343 ^ launch CLK, FF
      0.0472   write_end/QN
      0.2699 ^ capture CLK
      0.0100   clock uncertainty
     -0.0084   clock reconvergence pessimism
      0.0029   library hold time
      0.0084   slack (MET)

The functional margin rests on these few paths: the MBIST write data select
into the g2 SRAMs for setup, and the scan neighbours with a late capture clock
for hold. If a later ECO eats the setup margin, the first change is to size
up ``u_tomb_check/_14755_`` (NAND2x1 to NAND2x2), whose 230 ps output slew is
the slowest stage of the worst path, and then to split the ``mbist_active``
select tree by bank. Neither was tried. The hold paths take a hold buffer each
without touching setup, since they end on scan inputs: ``next_end[26]`` SI has
698 ps of setup slack at SS in ``func`` and every scan input at least 3.59 ns
in ``shift``.

Shift mode
----------

Worst setup, SS, 0.0 ps. ``scan_in[0]`` arrives at the head latch
``scan_head_0`` after it opens (the port budget is 4 ns of the 8 ns period,
and the latch opens on the falling edge of ``tck_g0``). The timer lets the
latch borrow and reports the check as met with no slack::

    Startpoint: scan_in[0] (input port clocked by tck_g0)
    Endpoint:   scan_head_0 (negative level-sensitive latch clocked by tck_g0)
      0.1634   scan_in_0_port_buffer_1/Y (HB4xp67)
      4.4611 v scan_head_0/CLK
      0.2850   time given to startpoint
      0.0000   slack (MET)

The borrowed 285 ps is charged to the next path, from the latch to the first
flop of the chain, which is the worst ``shift`` setup path that ends on a
flop. It comes from ``make report-path`` with the run's SS parasitics::

    Startpoint: scan_head_0 (negative level-sensitive latch clocked by tck_g0)
    Endpoint:   u_regs/g_counter[5].count[11]$_SDFF_PP0_ (SI, tck_g0)
      4.4611 v scan_head_0/CLK
    278.7123   time given to startpoint (ps)
      64.68    scan_head_0/Q (DLLx1)
    4804.5737  data arrival time (ps)
    8443.8633 ^ count[11]/CLK (ps)
     -28.0000  clock uncertainty
     -17.9665  library setup time
    3593.3240  slack (MET, ps)

The own report reads 3.593 ns against sign-off's 3.587 ns for the same check.
The report holds the root selects and the SE pins at 1 in place of
``scan_en``, as the skew script does, and the 6 ps between the two were not
traced further. The latch's
closing edge, a full period after the launch, is what limits this path, so the
``shift`` setup figure is set by the port budget and the latch, not by logic.

Worst hold, SS, +18.0 ps, and FF, +8.4 ps: the same two scan neighbours as in
``func``, now clocked by ``tck_g2``. In ``shift`` the timer subtracts the
common part of the delay line as clock reconvergence pessimism (380 ps at SS),
and the margins equal the functional ones.

Capture mode
------------

Worst setup: the head latches again at 0.0 ps. The worst setup path that ends
on a flop is ``scan_en`` into the SE pin of ``u_tomb_check/c_record[79]``
(g2) at SS, +1.390 ns, through a buffer tree of about 13,300 SE pins whose
largest stages are BUFx16f cells of 87 to 92 ps.

Worst hold, SS, +6.5 ps: ``u_out_port/record[234]`` (g3, 444 ps) into
``skid_data[106]`` (g0, 520 ps) through one AOI21, so the 76 ps between the
two group trees in capture, where every root passes ``test_clk`` undelayed,
is nearly all of the path.

Worst hold, FF, +0.34 ps: ``scan_en`` into the SE pin of
``u_regs/snap_wdata[11]``::

    Startpoint: scan_en (input port clocked by tck_g0)
    Endpoint:   u_regs/snap_wdata[11]$_DFF_P_ (SE, clocked by test_clk)
      0.2850 v scan_en_port_buffer_0/Y
      0.0258   load_slew7045/Y (BUFx16f, fanout 35)
      0.3351   data arrival time
      0.3210 ^ snap_wdata[11]/CLK (register domain root)
      0.0100   clock uncertainty
      0.0037   library hold time
      0.0003   slack (MET)

The port budget gives ``scan_en`` a minimum input delay of 0 against the g0
reference register (277 ps at FF), while the register domain's flop is
clocked at 321 ps through its own root, and the ``scan_en`` tree into
``qcmp_regs`` is short. The capture hold margin rests on this branch, seven SE pins of the
register domain within 5 ps, and on the five g0 to g1 or g2 functional paths
listed above. If a later ECO eats it, the first change is one delay cell
(HB1xp67) on the ``load_slew7045`` branch of ``scan_en``, which feeds only
``qcmp_regs``. ``scan_en`` has 1.39 ns of setup slack at SS in ``capture``
and is held in ``shift`` and ``func``, so the cell costs no other check. The
five functional paths then take one hold buffer each on the D side; their
setup slack at SS in ``func`` is 408 ps or more.

What was not run
----------------

No layout was built and no ECO was tried, since the margins are met. The
counts and excerpts are of repro-r2's run; every figure of that run equals
eco-r6's.

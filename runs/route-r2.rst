Full run route-r2 with ECO eco-r1
=================================

Run route-r2 took the design from the floorplan to a routed layout with the
flow files of commit da37008 (``make route NUM_CORES=10``), and the ECO stage
of commit 1fff615 followed on it (``make eco NUM_CORES=14``, record eco-r1 in
the table). Synthesis was not run again, since its inputs had not changed
since route-r1. The run carries the fixes that route-r1 called for:

* the buffers that the tree builder put between the ``clk`` pin buffer and
  the four roots are taken out, and the balancing step puts the delay back
  below the root outputs, where ``test_clk`` passes too,
* the register tree is padded to the latest ``clk`` arrival,
* ``scan_en``, ``test_mode`` and every ``scan_in`` get a buffer when the chains
  are stitched, and each scan input a hold cell ahead of its chain head,
* the bump pads are drawn as five 1.6 um bars across their straps,
* design repair keeps 20% of slew and timing repair 20 ps of setup in hand.

Detailed routing was stopped once, 29 minutes in, by the kernel's
out-of-memory killer, because a trial of the ECO script on the route-r1
database ran beside it and its incremental detailed route grew past 28 GB.
Routing was started again from the saved global route with 14 threads, by
the flow's own steps (``do-5_2_route`` to ``do-finish``) rather than through
the Makefile, and the ``cts`` and ``route`` stamps were then set by hand to
the hashes of the committed files. The ``cts`` stamp had been named from the
hash taken when ``make route`` started, before two syntax fixes in
``clock_balance.tcl`` that the clock tree step then ran with. The
trial's incremental route had also reported 945,457 violations at 30%, so the
ECO stage now takes out every signal wire and routes again from global
routing.

Stages
------

Placement gave 49,298 cells (SLVT 20.1%) and chains of 823 to 824 flops with
60 latches. The clock tree step took 10 buffers out of the ``clk`` feed and
balanced the four roots below their outputs:

.. code-block:: text

   clock_balance: clk feeds 4 root pins from clknet_0_clk, 10 buffers taken out
   clock_balance: clk      13171 sinks, arrival 401.1 to 502.9 ps (spread 101.8), mean 439.0
   clock_balance: clk      13171 sinks, arrival 477.1 to 506.9 ps (spread 29.8), mean 494.3
   clock_balance: g0        1859 sinks, arrival 477.9 to 506.9 ps (spread 29.0), mean 494.3
   clock_balance: g1        4037 sinks, arrival 477.1 to 506.8 ps (spread 29.6), mean 493.4
   clock_balance: g2        5079 sinks, arrival 479.1 to 505.5 ps (spread 26.4), mean 495.3
   clock_balance: g3        2196 sinks, arrival 481.3 to 505.1 ps (spread 23.8), mean 493.9
   clock_balance: reg         81 sinks, arrival 487.6 to 500.7 ps (spread 13.0), mean 493.0

The register domain came up from a mean of 232.6 ps in eight rounds. Hold
repair after the tree needed 1,653 delay cells (13,792 in route-r1) and left
one scan input at -10.8 ps, which the repair after global routing fixed with
465 more. Global routing had no overflow, and its repair left +21.7 ps of
setup and +15.0 ps of hold with the flow's parasitics. Detailed routing
reached zero violations in seven iterations (24,541 after the first) in 57
minutes, with a peak of 29 GB. The routed database has 66,065 cells, 15.7%
of them SLVT.

ECO
---

On the extracted layout the ECO (commit 1fff615, with its functional hold
repair at the ECO margin of 5 ps) found ``func`` clean: +6.8 ps of setup,
+4.75 ps of hold (one endpoint under its margin) and no slew over the limit
with 5% in hand. In ``shift`` two scan inputs fell under 5 ps of hold, and in
``capture`` 5,334 endpoints, up to 85 ps at FF:

.. code-block:: text

   eco_targets: capture at slow, 1148 endpoints under 5 ps of hold slack
   eco_targets: capture at fast, 5305 endpoints under 5 ps of hold slack
   eco: 5047 test-mode hold endpoints delayed by 7772 cells, 287 left alone
   eco: 10776 cells new, resized or moved

The capture list was wrong. ``eco_targets.tcl`` loaded both corners in one
session, where the generated group clocks mix their latencies. In the worst
listed path, ``test_clk`` reached the g2 root 39.9 ps late at FF and its two
select cells took 47 and 80 ps, against 15, 17 and 17 ps for g0. Neither
sign-off on the same layout, one corner at a time, nor the script run one
corner a session (below) reproduces such a path: sign-off found 66 to 81
capture misses. The mixing of corners is the explanation given in the flow's
notes for such sessions; it was not traced further here. The ECO nevertheless
legalized its 7,772 delay cells (with every cell free, after DPL-0036 among
locked ones) and routed again from global routing without overflow, but
detailed routing held at 30 violations in its eighth and ninth iterations
(33,768 after the first) and was stopped in the tenth, after about 90
minutes. The run is not used. The target
script now runs once for each mode and corner (commit 7d3ae04). Run on its
own on route-r2, that version lists 70 capture endpoints under 5 ps at SS and
147 at FF, and the same two shift endpoints, in line with sign-off's 66 and
81 misses. The ECO with those lists has not run.

The sign-off figures below are therefore those of route-r2 before the ECO,
read with ``signoff run signoff/qcmp.toml -D variant=base``.

Own checks on the routed layout
-------------------------------

The scripts are those committed at 7d3ae04, run on the route-r2 database
before the ECO with the Makefile's commands (``FINAL`` pointed at it).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew`` (clock spread per mode and corner, limit 80 ps)
     - fails in ``func`` at SS: ``clk`` 81.1 ps, the ten SRAM clock pins at
       431 to 445 ps against registers at 446 to 512 ps. ``clk`` 61.5 ps at
       TT and 65.7 ps at FF, every shift group 21.4 to 46.7 ps and
       ``reg_clk`` 13.1 to 14.0 ps pass
   * - ``make skew-bad`` (limit 5 ps)
     - fails as it must
   * - ``make shift-ir`` (3% a rail)
     - pass; worst window from 1.000 ns, 0.96% on VDD and 0.92% on VSS
   * - ``make shift-ir-bad`` (limit 0.01%)
     - fails as it must
   * - ``make scan-sim-final``
     - pass, 32 of 32 steps; every group takes 824 edges in load and unload
       and one in capture, and the ten SRAMs are clocked 4,440 times with
       ``scan_en`` high and never accessed
   * - ``make check-final``
     - pass; SLVT 15.7% of 66,065 cells, chains 823 to 824

A first measurement left the ``func`` SS figure of route-r1 (57.2 ps) in its
report file after the script had failed, so the skew target now removes the
file before it measures.

Sign-off run
------------

``signoff run signoff/qcmp.toml -D variant=base -j 6 --record`` ran every
check on the layout before the ECO, with the configuration of 7d3ae04. These
items failed:

.. code-block:: text

   fail hold/shift/SS: -0.035183 ns (at least 0), g_run[0].u_run_port/pin_data[22]$_DFF_P_/QN to u_reg_rst_sync/first_stage$_DFF_P_/SI; 2 of 13242 endpoints miss
   fail hold/capture/SS: -0.069493 ns (at least 0), reg_rst_n to u_reg_rst_sync/first_stage$_DFF_P_/D; 66 of 40559 endpoints miss
   fail hold/capture/FF: -0.049681 ns (at least 0), reg_rst_n to u_reg_rst_sync/first_stage$_DFF_P_/D; 81 of 40559 endpoints miss
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[4]
   fail drop/VDD: 2.8463 % (at most 2.4), 19.9 mV at qcmp_clock_pad_10 (175.878, 148.77)
   fail drop/VSS: 2.6673 % (at most 2.4), 18.7 mV at qcmp_clock_pad_2 (20.52, 149.04)

The pending rows of route-r1 for setup, slew and the M9 width rule were
reported stale, since those items now pass, and the run ended in SIGNOFF
FAIL because the pending list still held them and did not yet name the IR
drop. The list now holds exactly the misses above. The run took 61 minutes.
Power at the workload was 73.6 mW, of which the SRAMs 60.1 mW. In ``func``
the port registers lie within 32.0, 28.3 and 32.1 ps of their mean arrival
at SS, TT and FF, inside sign-off's window of 46.9 ps but over the
specification's 30 ps at SS and FF (24.6, 25.9 and 29.8 ps in route-r1).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-r1
     - route-r2
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - -19.0 / +125.6 / +191.5
     - +6.8 / +154.5 / +223.4
   * - hold slack, ``func`` at SS / TT / FF (ps)
     - +28.5 / +15.2 / +3.8
     - +20.0 / +14.4 / +4.7
   * - hold slack, ``shift`` at SS / TT / FF (ps)
     - -33.5 / -30.2 / -23.5
     - -35.2 / -25.7 / -22.1
   * - hold slack, ``capture`` at SS / TT / FF (ps)
     - -185.3 / -149.0 / -134.4
     - -69.5 / -54.8 / -49.7
   * - slew pins over the limit
     - 12
     - 0
   * - ports with no buffer
     - 18
     - 3
   * - functional IR drop, VDD / VSS
     - 1.95% / 1.77%
     - 2.85% / 2.67%
   * - M9.W.5 markers
     - 8
     - 0
   * - hold delay cells from the flow
     - 13,792
     - 2,118
   * - cells after routing
     - 67,234
     - 66,065

Diagnosis
---------

The capture misses fell from 1,775 to 81 endpoints. What is left comes from
the register tree, which the balancing step padded to the ``clk`` target in
``func`` and which ``test_clk`` then reaches about 30 ps after the g0 tree
(552 to 567 ps against 508 to 552 ps at SS). Paths from g0 into the register
domain (``core_rdata`` to ``reg_rdata``, -35 ps) and the two shift misses
into it follow from that, and the reset pins into their synchronizers miss
against the mean arrival that the port delays count from. The IR drop grew
because the bump pads are now bars that tie only the three straps they cross,
and sign-off feeds each bump at one point on the middle bar. The three scan
outputs without a buffer are those whose port sat on its tie cell with no
output buffer, which the stitching script connects to the chain tail as it
is. The SRAM clock pins come 15 ps too early at SS after routing.

What follows
------------

Run the ECO with its per-corner target lists on route-r2, which pads the
capture and shift misses at their endpoints. In the flow, balance the
register tree against the g0 tree with ``test_clk`` as well as with its own
clock, put a buffer on every scan output in the stitching script, delay the
SRAM clock buffers by one more stage, hold the port registers closer to
their mean, and give every bar of a bump pad its own
feed point or join the bars, so that the pad feeds all the straps under it.

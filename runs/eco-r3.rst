ECO eco-r3 on route-r2
======================

Run eco-r3 is the ECO stage (``make eco NUM_CORES=14``) on the routed
database of route-r2, with the scripts of commit 26f9d76 (started from the
working tree just before that commit, with the same content: the ECO
stamp's hash is that of the commit), which carry the
three fixes that eco-r2 called for (record ``eco-r2.rst``): the port keeps
its net when an output gets its own buffer, an SRAM clock pin is delayed only
where its SRAM has 30 ps and the 5 ps setup margin as slack, and functional
hold repair keeps 10 ps. The ``floorplan`` to ``route`` stamps stand as
eco-r2 left them (the database of route-r2 was not built again; see
``eco-r2.rst``).

What the ECO did
----------------

The target lists were those of eco-r2 (70 and 147 capture endpoints at SS
and FF, two shift endpoints at each). ``flow/eco.tcl`` read route-r2 with
its own extraction (setup +6.82 ps, hold +4.75 ps in ``func``) and:

* buffered eight output ports: ``scan_out[0]``, ``[1]``, ``[4]`` (driven
  straight from a chain tail) and ``scan_out[2]``, ``[5]``, ``[6]``, ``[8]``,
  ``[13]`` (a repair buffer that also fed logic), each port left on its own
  net and the driver moved to a new one,
* gave eight SRAM clock pins one more BUFx4f; ``u_sram_b0_w4`` (19.1 ps of
  launch slack) and ``u_sram_b1_w4`` (22.8 ps) were left alone,
* moved the 22 port registers that came more than 22 ps after their mean
  (487.5 ps at SS), all ``pin_data`` registers of run port 5, to two leaf
  nets below the same clock gate (``g_run[5].u_run_port/u_gate_pin/u_icg``)
  that clock their registers at 478.1 and 481.8 ps,
* found no setup miss within 5 ps, and 39 hold endpoints under the 10 ps
  functional margin, which took 42 hold buffers,
* delayed the 147 test-mode hold endpoints with 153 HB1 to HB4 cells, none
  left alone for want of setup slack.

211 cells were new, resized or moved, legalized with every other cell
locked. Global routing of all signal nets again had no overflow (598,089
um).
Detailed routing reached zero violations in seven iterations (24,561 after
the first, then 3,797, 2,666, 80, 12, 12, 0), in 62 minutes with 14
threads and a peak of 30 GB; fill, the final report and the GDS followed. The routed database
has 66,276 cells, 15.7% of them SLVT.

Own checks on the routed layout
-------------------------------

``make -j 4 -k NUM_CORES=2 check-final skew skew-bad shift-ir shift-ir-bad
scan-sim-final scan-sim-bad`` at 26f9d76, every target as expected (exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew`` (limit 80 ps)
     - pass at every mode and corner: ``clk`` in ``func`` 72.7 ps at SS
       (434.1 to 506.8 ps; the earliest pin is ``u_sram_b1_w4``, which was
       not delayed), 60.9 at TT, 65.6 at FF; shift groups 23.8 to 45.7 ps;
       ``reg_clk`` and ``test_clk`` 13.2 to 14.0 ps
   * - port registers in ``func`` (same script, limit 30 ps)
     - pass: ``clk`` 19.5, 17.6 and 21.6 ps from the mean of 1,348
       registers at SS, TT and FF; ``reg_clk`` 8.9, 9.8 and 9.5 ps
   * - ``make skew-bad``
     - fails as it must: the spread at a 5 ps limit, and the port registers
       at a 5 ps limit (628 of 1,348 over)
   * - ``make shift-ir`` (3% a rail)
     - pass, 0.763% on VDD and 0.689% on VSS in the window from 1.000 ns
   * - ``make shift-ir-bad`` (0.01%)
     - fails as it must
   * - ``make check-final``
     - pass; SLVT 15.7% of 66,276 cells, chains 823 to 824, every pin,
       SRAM and supply check as before
   * - ``make scan-sim-final``
     - pass, 32 of 32 steps in 811 s; every group takes 824 edges in a load
       or unload and one in capture, and the ten SRAMs are clocked at least
       4,440 times with ``scan_en`` high and never accessed
   * - ``make scan-sim-bad``
     - fails as it must: the broken chain fails 7 steps, and the enables
       tied high fail on 44,400 SRAM accesses (31 of 32 steps pass)

``make picture`` drew ``eco-r3.png``, and ``make -j 3 NUM_CORES=1 views``
wrote the hand-off views under ``build/views/`` (not committed).

Sign-off run
------------

``signoff run signoff/qcmp.toml -j 6 --record`` at 26f9d76 (about 47
minutes) passed lock, placement, size, structure, grid, design, macros,
LVS, parasitics, corners, equiv, crossings, power (73.59 mW at the
workload), bench, coverage (99.8% of lines, 99.4% of branches), routing,
gatesim (24 of 24), DRC, mutants (29 of 30 and 18 of 20), rtl, exceptions,
clocks, constrained, sdc and goals. It failed these:

.. code-block:: text

   fail hold/capture/SS: -0.001603 ns (at least 0), u_out_port/record[228]$_DFF_P_/QN to u_out_port/skid_data[100]$_DFF_P_/D; 1 of 40559 endpoints miss
   fail hold/capture/FF: -0.001405 ns (at least 0), u_out_port/record[228]$_DFF_P_/QN to u_out_port/skid_data[100]$_DFF_P_/D; 2 of 40559 endpoints miss
   fail pending/hold/shift/*: nothing fails under the pending row qcmp:slack:hold/shift/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row qcmp:electrical:port_buffers: remove the row
   fail pending/drop/*: nothing fails under the pending row qcmp:ir:drop/*: remove the row

The capture misses were under their pending row; the other three are
route-r2 rows that now pass, and the verdict was SIGNOFF FAIL for them. The
list was brought up to date, and ``signoff run signoff/qcmp.toml --only
electrical,slack,ir -j 3 --out build/signoff/pendcheck`` on the same layout
then passed electrical and ir and gave ``open`` for slack. ``runs/signoff.csv``
was recorded by the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-r2
     - eco-r3
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - +6.8 / +154.5 / +223.4
     - +6.8 / +148.7 / +218.2
   * - hold slack, ``func`` at SS / TT / FF (ps)
     - +20.0 / +14.4 / +4.7
     - +17.4 / +8.8 / +1.0
   * - hold slack, ``shift`` at SS / TT / FF (ps)
     - -35.2 / -25.7 / -22.1
     - +20.7 / +8.8 / +1.0
   * - hold slack, ``capture`` at SS / TT / FF (ps)
     - -69.5 / -54.8 / -49.7
     - -1.6 / +1.2 / -1.4
   * - ports with no buffer
     - 3
     - 0
   * - functional IR drop, VDD / VSS
     - 2.85% / 2.67%
     - 1.98% / 1.81%
   * - ``clk`` spread in ``func`` at SS (own script)
     - 81.1 ps
     - 72.7 ps
   * - port registers from their mean at SS / TT / FF, own script (ps)
     - 24.9 / - / 21.8
     - 19.5 / 17.6 / 21.6
   * - port registers from their mean at SS / TT / FF, sign-off's port_skew (ps)
     - 32.0 / 28.3 / 32.1
     - 26.2 / 27.3 / 31.3
   * - power at the workload (mW)
     - 73.6
     - 73.6
   * - cells after routing
     - 66,065
     - 66,276

The IR drop's worst points are now the new SRAM clock buffers by the north
edge (13.8 mV on VDD at ``u_sram_b1_w3``'s). Port registers: the two
measures disagree, both name ``u_tomb_check/pin_data[32]`` as the worst at
FF, and sign-off reads their mean 31 ps earlier than the own script. A
probe on sign-off's FF parasitics read 21.6 ps from a mean of 286.6 ps with
late arrivals and 19.2 ps from 246.0 ps with early ones. Sign-off's mean of
255.4 ps is ``mean_clock_arrival clk``, the reference that the port budgets
count from: the mean over all 13,171 ``clk`` registers of early (236.0 ps)
and late (274.7 ps) arrivals. Its figure for ``pin_data[32]`` (286.7 ps)
lies midway between that register's early (265.2) and late (308.2) arrival.
So the two measures differ in their reference: the own script follows the
specification's wording (the port registers' own mean), sign-off the port
budgets' reference, against which the port registers miss 30 ps at FF. The
own script's 24.9 and 21.8 ps on route-r2 were read by a probe run of the
script before it was committed (TT was not run then).

What follows
------------

* Capture hold: the path from ``u_out_port/record[228]`` (g3) to
  ``u_out_port/skid_data[100]`` (g0) held more than 5 ps on route-r2, so the
  target lists left it out, and fell to -1.6 ps when every net was routed
  again. The next ECO round lists test-mode endpoints under 10 ps, as the
  functional repair does.
* Port registers: settle which reference binds the 30 ps (the port
  registers' own mean, or the mean of all registers that the port budgets
  count from), and pull the latest port registers in further if it is the
  second.
* In a full run, fold the ECO's fixes into the flow: a buffer on every scan
  output in the stitching script, and an SRAM clock branch that starts one
  buffer later; and balance the register tree against g0 with ``test_clk``.

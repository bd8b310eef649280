Quanzhou-CMP release 1.0
========================

Release 1.0 of ``qcmp`` is the SSTable merge and version-resolution engine of
the compaction offload chip: one flat ASAP7 block of 195.6 um x 150.1 um at
0.9375 ns, with ten 256x64 SRAMs, full scan on four staggered shift-clock
groups, MBIST and clock gating. It merges eight sorted runs into one stream at
one record every two cycles and hands the chip one 128-bit beat per cycle.

What was signed off
-------------------

The release is commit 1146080. One command rebuilds everything that
changed and signs it off::

    make -j 8 signoff NUM_CORES=14

It synthesizes the RTL, runs the flow to the routed layout, the clock split
stage and the timing ECO, runs the project's own checks and their bad-input
runs, writes the hand-off views, runs the whole sign-off command with the
release bars (``signoff run signoff/qcmp.toml --release``, which allows no
open item) and then the chip-side check of the timing models. Run
release-r2 ran it in a fresh clone of the release commit with an empty build
folder, as one command, and gave SIGNOFF PASS with 30 checks passed, every
own check passing and every bad-input run failing as it must. Each stage's
databases equal those of the earlier fresh builds byte for byte, and the
layout is that of run eco-r6. Run signoff-r1 had given the same verdict at
commit f241a6a, whose build inputs equal the release commit's, in the build
folder of eco-r6.

The sign-off command checked the bench on the RTL and on both netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
``func``, ``shift`` and ``capture`` at SS, TT and FF on extracted parasitics
with 5% OCV, port budgets, clocks, slew, capacitance and fanout, placement,
routing, the power grid and functional IR drop, DRC and LVS, the locked
limits and the outline goal, and that the committed abstract and models equal
the rebuilt ones. The project's own scripts checked clock skew and port
registers, shift IR at every corner, the scan shift simulation through every
chain on the final netlist, the floorplan, scan and SLVT targets, the
four-state reset simulation (in CI) and the timing models at the chip.

What is not covered
-------------------

- The SRAM view has typical timing only. Every figure that rests on an SRAM
  arc at SS or FF is an estimate, derated by 10% each way.
- Parasitics come from one RC extraction with the platform's rules, used at
  every corner.
- The timing models carry no OCV, one late clock-to-output arc for each
  output, and check ``scan_in`` at the head latch's opening edge. Take hold at
  the ports from the budgets, as *Quanzhou-CMP integration notes* says.
- No chip-level run has read the views, and no silicon exists.
- The IR figures assume an ideal supply at the bump pads. The drop of the
  package and the chip above them is the chip's share.
- The thin margins are listed in the README under Release 1.0.

How to rebuild it
-----------------

Clone the repository at the release commit, link ``build/`` to an empty
folder under ``/var/cache``, and run the command above. With the thread count
pinned at 14, each stage repeats its databases byte for byte. Run release-r2
took 6 h 30 min on 15 cores with nothing else running (synthesis to routing
1 h 56 min, the clock split 1 h 29 min, the ECO 1 h 28 min, the checks, views and
whole sign-off run 1 h 37 min), with a peak of 29.7 GB of memory in use while
detailed routing ran. ``make ci`` runs the RTL checks and the flow through
placement in about 20 minutes.

Quanzhou-CMP release 1.1
========================

Release 1.1 recovers power at the workload of release 1.0 without giving back
any target or margin of 1.0. Its commit is 5b3d3a3. ``make -j 8 signoff
NUM_CORES=14`` in a fresh clone of that commit with an empty build folder
(run release-r3) gave SIGNOFF PASS with the release bars, the own checks
passed and their bad-input runs failed as they must, the views came out
equal to those committed and the chip-side view check passed. It took
4 h 44 min of wall time, with a peak of 33.3 GB of memory in use while the
ECO stage's detailed routing ran.
The notes below say what changed, what it saved and what it cost; the
figures are release-r3's unless another run is named.

What changed, and why
---------------------

The power report of release 1.0 put 60.1 mW of its 73.56 mW, read over the
whole workload run, in the ten SRAMs. Of that, 30 mW is the specification's
peak figure of 3 mW for each SRAM, which the sign-off configuration adds. The other 30 mW is the kit's
Liberty power, nearly all of it 1.345 pJ on each clock edge, which the model
charges whether the chip enable is high or not. The chip enable is high in
38.5% of the whole workload run's cycles, so most of that energy went on idle
edges.

- Each SRAM wrapper clocks its SRAM through a clock gate (ICGx1) enabled by
  the chip enable. The test enable of these gates is tied low, so the SRAM
  clocks stay stopped in shift. In capture an SRAM is clocked in the cycles
  in which its chip enable is high. MBIST reaches every word as before.
- The clock tree hooks hang each gate, rather than the SRAM pin, on the g2
  register tree, and a BUFx4f after the gate drives the SRAM pin.
- The floorplan keeps the outline of 1.0. The gates grew the synthesized
  area by 3.1 um2, which would have widened the sized die by one site and
  moved every pin.
- The scan shift simulation requires that no SRAM sees a clock edge in
  shift, and shift IR counts the SRAMs' leakage alone. Sessions that time
  the scan trees in shift hold the SRAM gates shut, as ``scan_en`` does
  (``flow/hooks/shift_case.tcl``).
- The rule that picks the port registers is written once, in
  ``flow/hooks/port_registers.tcl``, and the clock split stage, the ECO and
  the skew check read it.
- The ECO stage recovers leakage and size (``flow/recover.tcl``): cells
  take a higher threshold voltage or a smaller size where setup at SS keeps
  20 ps and hold 20 ps through them.
- The ECO's test-mode hold targets now list every path near the margin with
  its clock cells, and the ECO counts its own clock moves (pads taken out,
  port registers moved, SRAM clock buffers) into each path's slack; eco-r7
  had missed capture hold after them. Port registers more than 24 ps before
  the port registers' mean move to a later leaf.
- A fix stage after the ECO (``make fix``, ``flow/eco_fix.tcl``) reads the
  routed result with its own extracted wires and mends what the ECO's
  reroute moved, by threshold-voltage swaps alone, so that no wire changes:
  the reroute of every net moved single paths by up to 48 ps (eco-r8), and
  an incremental reroute of a few nets on the routed database did not serve
  (fix-r1, fix-r2). The checks, the views and sign-off read its result.
  It holds test-mode hold paths 7 ps over the bar, above release 1.0's
  +6.5 ps capture hold at SS: with 5 ps, fix-r6 had left a capture path at
  +6.2 ps whose two cells stood at the fastest flavour (fix-r7).

The SRAM gate change was reviewed for failures as the design review
describes (G1 to G9 there).

What it saved
-------------

The sign-off power check reads 56.07 mW over the whole workload run on the
fix-r6 layout, against 73.56 mW for release 1.0 over the same run
(release-r2): 17.5 mW or 23.8% less, nearly all of it in the SRAMs
(42.33 mW with the specification's 30 mW, against 60.1 mW). The gates save the idle clock edges: each SRAM's
internal power fell to 1.104 mW, its enable duty of 38.5% (power-r1). The
leakage at the workload is 1.434 mW, of which the SRAMs leak 1.289 mW.

The recovery step took the SLVT share from 14.8% to 12.6% and the cells'
leakage at SS from 1.187 to 1.102 mW in eco-r8. On its own, on route-r7
before any repair (recover-r1), it reached 3.8%: in the ECO the fanin of
7,217 test-mode hold endpoints near the margin stays as it is. The leakage
that it saves is under 0.2% of the power, since the SRAMs leak 1.289 mW,
which no change of the logic reaches.

What it cost
------------

The ten gates, their ties and enable gates, and ten pin buffers add about 50
cells and 2 uW each for the gates. The enable of each gate is checked at the
gate's clock pin, about 110 ps ahead of the SRAM pin at SS, and kept +43.6 ps
after the first clock tree. The balancing target of the clock tree of
route-r7 was 38 ps later than that of 1.0, and the cause was not traced.

The ECO's wider margins after eco-r7 (slew 15%, setup 10 ps, func hold
20 ps) put 2,887 functional hold buffers in, against 217 in eco-r7, 1.7% of
the cell area. The fix stage changed 51 cells, one of them the leaf buffer
of the nine earliest ``clk`` registers, which it made 12.7 ps later at SS to
bring the ``clk`` spread from 80.3 to 74.5 ps.

In margin, on fix-r6's sign-off slack check against release-r2: func setup at SS
+8.1 ps (+6.0), func hold at FF +8.9 ps (+8.4), shift hold at FF +15.1 ps
(+8.4), capture hold at FF +4.9 ps (+0.34) and at SS +6.2 ps (+6.5), 0.3 ps
short of 1.0's. The fix stage's test-mode margin of 7 ps (fix-r7, the
released layout) took capture hold at SS to +13.5 ps and at TT to +13.3 ps,
and func hold at SS to +32.0 ps, with 16 cells in other flavours than
fix-r6 and no other slack changed (paths-r3). Every slack of 1.0 holds.

Quanzhou-CMP release 1.2
========================

Release 1.2 reads the sign-off power and functional IR checks at the peak
power that the functional IR limit names, and corrects the interface and
integration notes. Its commit is 637ceaf. It changes no RTL, constraint or
flow script, so its layout is that of release 1.1, rebuilt from 4da826e
equal to release-r3's byte for byte (runs power-r2 and power-r3). It is not
signed off, since the whole sign-off has not been run with the window.

What changed, and why
---------------------

The functional IR limit of 2.4% a rail holds at peak power, which is every
run streaming counter-add chains on colliding keys. Until 1.2 the power and
ir checks read the average activity of the bench's whole workload run. About
a quarter of that run carries no traffic (reset, the register accesses
before the start and the counter reads after the job), and since 1.1 the
SRAM clocks follow their enables, so the whole-run figure was below peak.
The ``[power]`` table now sets a window from 1,250 ns to 7,000 ns, inside the
span in which every run streams and the runs together send one beat each
cycle (first beats at 1,179.5 ns, the first run's last beat at 7,035.5 ns).
``make workload-window`` prints these times from the RTL bench with a probe
bound to the block, and the SRAMs' enable duty, 50.1% in the window against
38.1% over the whole run. The functional IR view names its window and its
layout.

The interface now says which writes cut short by ``reg_rst_n`` may be
repeated. A ``START`` that took effect must not be, since the block would run
a second job that waits for records that went to the first. It also states
how covered records act inside a fold, that every ``run<i>_ready`` is 0
outside a job, that the first record of a job enters the first fragment, the
flags of a 513th entry that also breaks order, and when ``MBIST_FAIL_MAP``
clears. The integration notes give the insertion delays of the release 1.1
models, and the reference arrivals, pin slews and functional drop of the
released layout.

What it measured
----------------

.. list-table:: Power and functional IR drop (sign-off ``power`` and ``ir``, TT)
   :header-rows: 1

   * - Layout
     - Whole workload run
     - 1,250 to 7,000 ns
   * - release 1.0 (eco-r6)
     - 73.56 mW; 1.98% VDD, 1.81% VSS (release-r2)
     - not measured
   * - release 1.1 and 1.2 (fix-r7)
     - 56.07 mW; 1.35% VDD, 1.25% VSS (release-r3)
     - 62.52 mW; 1.47% VDD, 1.35% VSS (power-r3)
   * - release 1.1 before its ECO and fix stages (route-r7)
     - 55.96 mW; 1.35% VDD, 1.25% VSS (power-r2)
     - 62.38 mW; 1.47% VDD, 1.35% VSS (power-r2)

On the released layout the window adds 6.45 mW, 11.5%, to the whole-run
reading. The SRAMs draw 45.79 mW in the window with the 30 mW that the
configuration adds (42.33 mW over the whole run on route-r7), and the rest
of the rise is in the clock tree, the flops and the logic. The drop rises
by 0.12% on VDD and 0.10% on VSS and keeps more than 0.9% to the limit of
2.4% on both rails, so the grid needs no change. The
ECO and fix stages move the window's power by 0.14 mW and the worst VDD drop
by 0.003 mV against route-r7.

What was not run
----------------

The whole sign-off with the release bars, the own checks and the view check
did not run at 1.2. Their figures are release-r3's, on the same layout, and
of the checks that read the window, power and ir ran and renewed their
figure in ``runs/signoff.csv``. Release 1.0 was not measured on the window,
since its layout would have to be rebuilt from its own commit. The bench
prints no figure at the start and end of streaming, so the window is typed
in ns.

Design review
=============

Before design work, the specification was reviewed by reviewers who had no part
in it and had only the block's requirements and the specification. They
reported only faults that they could show with a failing case. Their findings
are R1 to R12. A second review of the specification found three more cases
later, S1 to S3. Every fix below is in the specification or in *Quanzhou-CMP
interface*. A later change to the architecture gets the same review.

The bench runs named below are those of the self-checking testbench. The
status column gives the result of the last run of each test. The last run
of all of them is release-r2: ``make signoff`` with the release bars in a
fresh clone of commit 1146080 with an empty build folder, which rebuilt the
layout of eco-r6 (the clock split and ECO stages on the routed layout of
route-r3, RTL frozen at 854f7d9) byte for byte. It ran every bench run on
the RTL and on both netlists, every layout check and every own script named
below, and every one passed with the figures quoted, which equal those of
signoff-r1 (the same command at commit f241a6a in the eco-r6 build) and of
eco-r6's whole run at commit 65a0197 (there the mutant score was 96.7%,
before the SRAM content check). The four-state simulation and the mutant
proofs run in ``make ci``, which passed in the continuous integration of the
landing of commit 1146080. No finding is open: every row below passes in
those runs.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - A snapshot at 70, with ranges [f,m)@50 and [a,z)@100, fragments into
       [a,f)@100, [f,m)@100, [f,m)@50 and [m,z)@100. Record g@40 is in stripe
       0 and must be dropped. A checker that allows only non-overlapping
       entries flags the list and drops nothing in the job, and one that
       keeps one entry per fragment meets only the stripe 1 entry, so g@40
       survives.
     - A fragment may repeat with equal bounds, one entry for each stripe, in
       descending sequence order. On entering a fragment the checker loads
       its entries into a table with one slot per stripe (``SNAP_DEPTH`` + 1
       slots) and tests the slot of the record's stripe. The stall is stated
       in the interface.
     - bench run ``tombstones``: stacked fragments over several stripes,
       a fragment of ``SNAP_DEPTH`` + 1 entries, against the model
     - passes in bench run ``tombstones``
   * - R2
     - high
     - Job 1 loads 300 entries and job 2 loads 100. A key of job 2 inside job
       1's old entry 100 meets a valid bit still in the SRAMs and is dropped.
       After power-up without MBIST the stored bits are random. A terminator
       entry cannot help, since a list of 512 leaves no free slot.
     - A count register, set at ``tomb_last``, bounds the list. The cursor
       treats every entry at or beyond the count as absent, and no valid bit
       is stored.
     - bench run ``tombstones`` (a long list, then a shorter one in the next
       job), gate-level runs that start from random memory contents
     - passes in bench run ``tombstones`` on the RTL, and in the sign-off
       gatesim check on the synthesized and the eco-r6 netlists from three
       random starts and from all ones, which fill the memories too
   * - R3
     - high
     - At TT with D = 0.8 ns, ``scan_en`` reaches the roots about 4.1 ns
       after the capture edge. ``test_clk`` is low, but the g1, g2 and g3
       copies stay high until about 4.8, 5.6 and 6.4 ns, so each of those
       groups sees a rising edge when its root switches and shifts one bit
       too many.
     - ``scan_en`` changes only while ``test_clk`` is held low for at least
       one full period. The specification derives this from the delay lines
       at SS, TT and FF. In ``capture`` the root selects are held by case
       analysis, with the protocol as the reason.
     - scan shift simulation on the final netlist: load, capture and unload
       under the protocol, every group shifting exactly the chain length
     - passes in ``make scan-sim-final`` on the netlist of run eco-r6: every
       group takes exactly 824 edges in each load and unload and one in each
       capture. With the protocol broken the simulation fails as it must (848
       edges in g1 to g3, placed netlist).
   * - R4
     - high
     - ``rst_n`` falls before edge e1 and the synchronized reset asserts
       after e2. ``run<i>_ready``, loaded at e2, is still 1, so a beat is taken
       at e3 while the port's registers load their reset values. ``reg_ack``
       has the same fault on ``reg_clk``.
     - Every ready pin, ``out_valid`` and ``reg_ack`` is gated by its
       domain's synchronized reset after the register. A reset takes effect
       two edges after its pin falls, and each reset has a stated minimum
       length.
     - bench runs ``reset_core``, ``reset_reg`` and ``reset_both``: each reset
       alone and both together in mid-traffic, a beat offered in every cycle
       around the reset edge, an access in the first cycle after each reset
     - passes in bench runs ``reset_core``, ``reset_reg`` and ``reset_both``
   * - R5
     - high
     - With the port registers spread over four staggered groups, their mean
       arrival in shift lies about 1.7 D after the undelayed root. At SS the
       g0 port registers are 1.96 ns early and the g3 ones 1.5 ns late,
       against a window of 0.4 ns, and at FF ``run0_ready`` fails output hold
       by about 1 ns.
     - Every register on a port path is in g0, which is never delayed. Only
       inner logic is staggered. In ``func`` the port registers lie within
       30 ps of their mean arrival at every corner.
     - the whole sign-off run in ``shift`` and ``capture`` (clocks, slack,
       electrical), the skew script for the port-register spread
     - passes on eco-r6. Every port register is in g0. In the whole
       sign-off run at commit 65a0197 the clocks check puts the ``clk`` port
       registers 20.5, 19.7 and 21.2 ps from the mean ``clk`` arrival at SS,
       TT and FF (window 46.9 ps), and slack passes in ``shift`` and
       ``capture`` at every corner. In ``func``, ``make skew`` puts them
       23.0, 16.2 and 16.5 ps from their own mean and 23.8, 22.8 and 24.4 ps
       from the mean of every ``clk`` register (1,348 registers, late
       arrivals, limit 30 ps). On eco-r5 the same script read 31.6 ps at FF,
       six registers over. Route-r4, which split long clock nets before
       balancing, read 43.2 ps and was taken out. The clock split stage on
       the routed layout (run split-r1) brought the late leaves forward.
       Every output port has a buffer.
   * - R6
     - high
     - MBIST in g0 drives the SRAM addresses, which are clocked on g2. At FF
       in shift the capture comes 1.2 ns after the launch against 50 ps of
       SRAM hold, a slack of about -1.1 ns. A g1 to g2 register path misses
       by about 0.55 ns. Padding 0.6 ns at FF is about 1.1 ns at SS, more
       than the 0.9375 ns period.
     - ``shift`` times scan paths only. The functional D inputs of scan flops
       (``scan_en`` selects the scan input), the clock-gate enables (the test
       enable holds the gates open) and the SRAM inputs (the chip enable is
       forced off) are excluded in ``shift``, each with its reason.
     - ``signoff run --early``, the whole sign-off run's slack in ``shift``,
       the scan shift simulation (functional inputs have no effect in shift)
     - passes: ``signoff run --early`` passed on the placed database of
       a CI rehearsal at commit 65a0197, and in the sign-off run of
       eco-r6 shift setup and hold pass at every corner (route-r2 missed
       hold at two scan inputs of the register domain, which the ECO
       delayed). The scan shift simulation on the eco-r6 netlist passes
       with the functional inputs toggling during a load, and shows the ten
       SRAMs clocked in shift (at least 4,440 edges each) and never
       accessed, which backs the exclusion of their inputs.
   * - R7
     - medium
     - Every root gave ``clk`` in functional mode. The register port, placed
       in g0, would either run on ``clk`` with no synchronizer, or its flops
       would have no test clock and would break every chain through them.
     - A fifth ``qcmp_clock_root`` for ``reg_clk``, which gives undelayed
       ``test_clk`` in the test modes and counts with g0 for skew and shift
       current. The crossing has its constraints in every mode.
     - the sign-off crossings check in every mode, the scan shift simulation
       through chains that pass ``qcmp_regs``
     - passes: the sign-off crossings check on the eco-r6 netlist in every
       mode, and the scan shift simulation through the chains that pass
       ``qcmp_regs``
   * - R8
     - medium
     - Each SRAM draws about 2.9 mW when clocked (1.345 pJ an edge at
       1.067 GHz). Ten of them in a 108 um x 90 um corner cluster make about
       3 W/mm2, about twice the density at which a 50 um bump grid was taken
       to give 1.3% drop, so about 2.6% against 2.4%.
     - One row of ten along the north edge, spread over the width, with
       tighter M5 and M6 straps over the row reaching every SRAM supply pin,
       and an IR estimate at the floorplan stage. S1 later changed the bumps
       under this row.
     - the floorplan-stage IR estimate, ``make check-floorplan``, the
       sign-off ir check
     - passes: while every run of the workload streams, the sign-off ir
       check gives 1.47% on VDD and 1.35% on VSS (limit 2.4%) on the
       released 1.1 layout (power-r3), with each bump fed
       at every crossing of its pad's bars with the straps. Over the whole
       workload run eco-r6 read 1.98% and 1.81%. Fed at one point a bump, route-r2 read 2.85% and 2.67%. The
       floorplan estimate of the SRAM row alone was 0.83% (place-r8).
   * - R9
     - low
     - With every node reset to a sentinel that loses every compare,
       replaying leaves 0 to 7 (keys 1 to 8) leaves the sentinel in every
       node and key 8 as the winner. Keys 1 to 7 are lost.
     - Nodes reset to an empty marker that wins every compare, and the first
       seven fill winners are discarded.
     - bench run ``edges``: each run's first record is the global minimum in
       turn
     - passes in bench run ``edges``
   * - R10
     - low
     - Run 0 ends with a@10 put and b@5, which [b,c)@9 covers. Beat 1 of a
       leaves before b is known to produce nothing, so no beat carries
       ``out_last``.
     - An end marker follows the last record, and the output port holds beat
       1 until the next record or the marker arrives.
     - bench run ``edges``: jobs whose last records are shadowed, folded or
       covered
     - passes in bench run ``edges``
   * - R11
     - low
     - 1,310 south pins at three M5 tracks (144 nm) span 188.6 um of a 190 um
       edge and leave no room for a corner keep-out.
     - Two tracks (96 nm), 125.8 um.
     - floorplan stage, ``make check-floorplan`` (pin sides, order and span)
     - passes in ``make check-floorplan`` (run place-r7: span 125.66 um, corner
       keep-outs of 35.8 um)
   * - R12
     - low
     - A run whose mask bit is set but which has no records never sends
       ``last``. With tombstones enabled, an empty list never sends
       ``tomb_last``. The job hangs.
     - No hardware fix, because at the port an empty input cannot be told
       from a slow one. The interface requires such a run to be masked, and
       tombstones to be left disabled for an empty list.
     - bench run ``edges``: masked runs, tombstones disabled, a watchdog that
       fails on a hang
     - passes in bench run ``edges``
   * - S1
     - high
     - The power grid assumed VDD bumps on a 50 um pitch and VSS bumps on
       another, offset by 25 um. That is twice the bumps that a 50 um array
       shared by both supplies gives (about 11 over 190 um x 145 um, 5 or 6
       for each supply). Each VDD bump would feed about 5,000 um2 instead of
       2,500 um2, and up to twice the SRAMs assumed, and both IR checks would
       pass on feed points that the chip does not have.
     - All bumps are on one 50 um array, VDD and VSS alternating. Only those
       points are feed points in both IR checks, and the straps and the SRAM
       spacing are sized for them.
     - the power grid script and the floorplan-stage IR estimate, then the
       sign-off ir check and the shift IR script
     - passes. The pads are five 1.6 um bars each, and the kit's M9 width
       rule passes. Only the 6 VDD and 6 VSS pads of the checkerboard feed
       the grid, each at every crossing of its bars with the straps under it
       (130 VDD and 120 VSS points, since the bump covers the whole pad). On
       the released layout the sign-off ir check gives 1.47% on VDD and
       1.35% on VSS (limit 2.4%) while every run of the workload streams
       (power-r3), and ``make shift-ir`` at most 0.93% and 0.80% in
       the worst shift window, at FF with its shorter stagger (0.68% and
       0.70% at TT, 0.70% and 0.71% at SS; limit 3%, release-r3). With one point at the centre
       of each pad, route-r2 read 2.85% and 2.67%.
   * - S2
     - high
     - A job can start while MBIST overwrites the tombstone SRAMs. March C-
       takes about 2,560 cycles and a register write well under 0.2 us, so
       the checker would read zeros, and deleted records would survive with
       no error flag.
     - A job start while MBIST runs is refused and flagged
       (``START_REFUSED``), and an MBIST start while a job runs is refused and
       flagged (``MBIST_REFUSED``). Both orders are specified in the
       interface.
     - bench run ``registers``, both orders
     - passes in bench run ``registers`` (both orders)
   * - S3
     - medium
     - A core reset alone can change the read data while the register domain
       samples it. An acknowledge already in the ``reg_clk`` synchronizer
       still completes after ``rst_n`` clears the core, so the read data
       would be zero, mixed or metastable.
     - The read-data register has no reset. The minimum ``rst_n`` length
       (64 ``clk`` cycles) covers an acknowledge in flight, so the request
       has fallen and been seen in the core before the core leaves reset,
       and no old request is carried out twice.
     - bench run ``reset_core``: a read whose acknowledge is in flight when
       ``rst_n`` asserts
     - passes in bench run ``reset_core``: every read acknowledged during a
       core reset returned the value from before the reset

SRAM clock gating
-----------------

Release 1.1 gates the clock of each SRAM with its chip enable, to save the
clock pin energy that the kit's SRAM draws on idle edges. The change was
reviewed in the same way, on the RTL, the constraints, the clock tree hooks
and the scan shift simulation, with the kit's Liberty in a small OpenSTA
netlist of one flop, the enable gate, a buffer, the ICG and an SRAM. The
cases that hold are the first access after an idle run, a write in the cycle
in which the gate opens, MBIST start, stop and the fault run, each reset alone
and both together, the change into and out of shift under the root switching
protocol, capture with ``scan_en`` free, and the four-state simulation. The
faults found are G1 to G9. G1, G3 and G5 to G7 and G9 are fixed and shown
so by the whole sign-off run signoff-r3 on the 1.1 layout of fix-r6 (commit
06516e4) and the own checks beside it. G2 holds with a thinner margin than
before, G4 stays open with its cause not traced, and G8 stands as a listed
gap. The release run of 1.1 in a fresh clone (release-r3, commit 5b3d3a3),
whose layout differs from fix-r6 in the flavour of 16 cells, passed the same
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - high
     - With the tree buffer in front of the gate, the ICGx1 drives the SRAM
       clock pin (25 fF). Its output slew is 357 ps at SS, over the kit's
       320 ps, and 220 ps at TT, against 60 ps for a clock pin.
     - The balancing step feeds the gate from the tree and puts a BUFx4f
       between the gate and the SRAM pin (58 ps of slew at SS in the small
       netlist).
     - sign-off clocks and electrical checks on the routed layout
     - fixed: in signoff-r3 the clocks check passes all 33 items (clock pin
       slew 41.0 ps at TT) and the electrical check all 19 (worst slew
       314.2 ps at SS, at ``input630/A``); the SRAM write-data slew of
       eco-r7 and eco-r8 was mended by the fix stage (fix-r4 to fix-r6)
   * - G2
     - high
     - The enable is checked at the gate's clock pin, which is the gate's
       and the pin buffer's delay ahead of the SRAM pin (111 ps at SS on the
       first 1.1 placement), and the ICG needs 20 ps more setup than the
       SRAM's chip enable. The MBIST select that gave 1.0's worst setup
       (+6.0 ps) also drives the chip enables.
     - None needed while the paths meet. Should they miss, the ten enables
       would come from registered copies of the MBIST enables.
     - STA in ``func`` at SS after the clock tree and in sign-off
     - holds, thinner: after the clock tree of route-r6 the worst path into
       a gate enable had +43.6 ps at SS (placement estimate), on eco-r7
       +45.0 ps on extracted wires, and in signoff-r3 +10.8 ps at SS
       (``walk_phase[1]`` into the gate of ``u_sram_b1_w3``). Path reports
       of that path in ``func`` at SS on the flow's own extraction of each
       stage's database read +59.3 ps on route-r7's routed database, +10.7
       on eco-r8's and +10.8 on fix-r6's: the ECO's leakage recovery took
       ``u_tomb_check/_16701_`` (OA21x2) from SL to R, +36.0 ps of delay
       and 40 ps more slew into the buffer after it, which lost another
       4 ps. Why the recovery's own session allowed the swap with its 20 ps
       margin was not traced. The gate's setup time there is 110 ps, since
       its clock pin, on a 75 ps wire from the g2 feed buffer
       ``delaybuf_79_clk``, sees 249 ps of slew at SS
   * - G3
     - high
     - The ECO step that clocks the SRAMs later adds a buffer after the SRAM
       pin's driver. With the ICGx1 on the pin that buffer unloads the gate,
       and the SRAM pin moves 105 ps earlier at SS instead of 30 ps later.
     - G1's pin buffer restores the ECO's premise.
     - sign-off setup after the ECO
     - fixed: in eco-r8 (the flow's own order) each of the ten SRAMs took
       its later clock buffer, and signoff-r3 on fix-r6 reads func setup at
       SS +8.1 ps
   * - G4
     - medium
     - The ten gates hung on one feed net four levels above their leaves,
       73 ps of wire away at SS, so the SRAM pins were the latest ``clk``
       sinks and set the balancing target at 532.8 ps, about 30 ps above the
       register tree's own latest arrival. Every register branch was then
       padded by that much.
     - The feed is the first net above the leaf that arrives at least
       220 ps (``QCMP_SRAM_CLOCK_LEAD``) before it.
     - the clock balancing summary of the clock tree stage, ``make skew``
     - open: in route-r7 the gates start 224 to 240 ps ahead of their
       leaves and the SRAM pins lie inside the register range, but the
       target was still 540.5 ps, set by register branches (cause not
       traced); ``make skew`` in signoff-r3 reads a ``clk`` spread of 74.5 ps
       at SS after the fix stage's leaf swap
   * - G5
     - medium
     - The ten gates grew the synthesized cell area by 3.1 um2, the sized die
       grew by one site (0.054 um) and every pin of the south edge moved.
     - The floorplan keeps the core of release 1.0 (193.428 um x 147.960 um)
       and reports the utilization that it gives.
     - ``views/qcmp.pins`` written by the floorplan stage against the
       committed copy, ``make check-floorplan``
     - fixed: route-r7 wrote the pin view and the bump feed points equal to
       the committed ones, with the die of 1.0
   * - G6
     - low
     - The shift SDC and the verification notes gave the test enable as the
       reason that every gate is inert in shift, and said that every SRAM is
       clocked in shift. For the SRAM gates the chip enable holds them shut.
       The shift SDC's cut of the SRAM inputs (R6) then matched no path,
       since the timer carries no clock through a gate whose enable is held
       at 0.
     - The reasons are written again, and the SRAM cut is taken out.
     - ``signoff run --early`` (its exceptions check found the cut that
       matched nothing), reading the files
     - fixed; ``signoff run --early`` passes on the placed database of
       route-r7
   * - G7
     - low
     - ``make scan-sim-bad-sram`` passed on any non-zero exit, so a netlist
       that its gate search could not read would count as the expected
       failure. The normal run lost its proof that the edge count works.
     - Both bad runs must print the failing step that they target, and the
       one with the gates forced open shows that the SRAM edges are counted.
     - ``make scan-sim-bad`` on the final netlist
     - fixed: on the eco-r7 netlist the simulation passed all 32 steps with
       no SRAM edge in shift, and the copy with the gates forced open failed
       on 4,440 edges and 44,400 accesses for each SRAM, the step it targets
       (scripts of commit 98c5d01, run by hand since ``make scan-sim-bad``
       needs the flow's ECO stage)
   * - G8
     - low
     - A mutant that forces an SRAM gate open (enable or test enable stuck at
       1) changes only the SRAM clock on idle cycles, which no bench output
       shows.
     - None: such a mutant changes power alone. The sign-off command sets
       it aside without a proof, as a change of an SRAM's pins while idle,
       and its draw of the 1.1 RTL did not hit one.
     - the sign-off mutants check
     - listed in *Quanzhou-CMP verification*
   * - G9
     - medium
     - Sessions that free ``scan_en`` to time the scan trees in shift (the
       ECO's test-mode targets, the skew script) left the SRAM gates'
       enables free, so that the timer clocked the SRAMs in shift: a first
       start of eco-r8 listed 2,613 SRAM input hold paths at SS with down to
       -1.85 ns, and the skew script counted the unclocked SRAM pins as
       unread once that was mended.
     - ``flow/hooks/shift_case.tcl`` holds each SRAM gate's enable at 0, as
       ``scan_en`` does, for both; the skew script leaves an SRAM clock pin
       without a clock out of the shift groups' spread, in shift alone.
     - eco-r8's target lists (no SRAM path), ``make skew`` and ``make
       scan-sim-final`` (no SRAM edge in shift) in signoff-r3
     - fixed

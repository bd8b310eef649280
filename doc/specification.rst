Quanzhou-CMP specification
==========================

Quanzhou-CMP is the merge and version-resolution engine of the compaction
offload chip. It merges up to eight sorted runs of 256-bit records into one
sorted stream, keeps the newest version of each key in each snapshot stripe,
folds counter-add chains, joins contiguous append extents and drops keys that
a range tombstone covers. The block is one flat level, ``qcmp``, in ASAP7,
with ten 256x64 SRAMs. Its ports, record format, registers and job sequence
are given in *Quanzhou-CMP interface*, and the tables there are not repeated
here.

Design and data flow
--------------------

The block merges one record every two cycles of ``clk``. A record leaves the
output port as two 128-bit beats, so the output carries up to one beat a
cycle, which is the rate of one x16 LPDDR5X-8533 subchannel. Every stage is
built for one record every second cycle, and no stage's rate depends on
``SNAP_DEPTH``.

Records pass through the units in a fixed order: the eight run ports, the
loser tree, the stripe tagger, the tombstone checker, the version resolver and
the output port. Between two units the stream is a valid/ready pair that
carries the record and, once per job, an end marker after the last record.
From the tagger on it also carries the stripe, and from the checker on a
covered flag. A unit's ready comes from its own registers only, never from its
valid input or from a unit further down, so no combinational path runs along
the pipeline. A single slot whose ready means "slot empty" is enough for most
stages, because the stream never needs more than one record every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 46 20 16

   * - Module
     - Function
     - Clock group
     - Planned flops
   * - ``qcmp_run_port`` (x8)
     - Assembles two beats into a record. Holds the leaf head and at least
       one record behind it, so that a leaf refills in the cycle after it
       wins. ``run<i>_ready`` comes from a register.
     - pin registers g0, storage g1, g2 or g3 by run index
     - 530 each, 131 of them pin registers
   * - ``qcmp_loser_tree``
     - 8 leaves, 7 loser nodes and the winner, replayed in two cycles
     - g1
     - 2,400
   * - ``qcmp_snapshot``
     - ``SNAP_DEPTH`` 56-bit snapshot registers with live bits, the stripe
       tagger in two stages, the tag port for tombstone entries
     - g2
     - 1,200 at depth 16
   * - ``qcmp_tomb_check``
     - Three-beat load assembler, entry count, order check, two banks of five
       SRAMs, the cursor, the per-stripe table of the current fragment, the
       cover test
     - pin registers g0, the rest and the SRAMs g2
     - 2,600 at depth 16, 131 of them pin registers
   * - ``qcmp_resolver``
     - Same-key and same-stripe compare, fold add and extent join, in two
       stages
     - g3
     - 700
   * - ``qcmp_out_port``
     - Record to two beats, beat 1 held until the next record or the end
       marker, skid buffer so that ``out_ready`` only reaches registers
     - pin registers g0, the rest g3
     - 400, 131 of them pin registers
   * - ``qcmp_regs``
     - Register port, clock crossing, settings, status and counters
     - register domain on the ``reg_clk`` root, core side g0
     - 700
   * - ``qcmp_mbist``
     - March C- on all ten SRAMs in parallel, at ``clk``
     - g0
     - 100
   * - wrappers
     - ``qcmp_sram_256x64``, ``qcmp_clock_gate``, ``qcmp_sync``,
       ``qcmp_clock_root``
     -
     -

The planned flops add up to about 12,300 at ``SNAP_DEPTH`` 16. The snapshot
registers and the checker's per-stripe table grow with the depth, which moves
the size more than anything else. The first synthesis and placement count the
cells, and ``SNAP_DEPTH`` is then set, between 8 and 32, to the value that
comes nearest 50,000 placed cells. If you change ``SNAP_DEPTH``, only the
snapshot unit and the checker change size. At depth 16 the design placed
52,169 cells (run place-r7). Unit synthesis of the snapshot unit and the
checker gives about 490 cells for each step of depth, so depth 12 was taken,
and its placed count is in the table of figures under *Floorplan and power*.

Every unit clears its job state on the start pulse from ``qcmp_regs``. With
tombstones enabled the checker first takes the list, and the tree starts
merging only once the checker reports the list complete. With tombstones
disabled it starts at once.

Loser tree replay
-----------------

A node of the tree holds its loser's whole record, the run index and a rank
that tells an empty marker, a record and a sentinel apart. One compare orders
two entries by rank, then by key ascending, sequence number descending and run
index ascending, which is a compare of 187 bits (128 + 56 + 3).

After a winner leaves, only the path from its leaf to the root changes, so the
tree replays that path. The replay takes two cycles, and each works from
registers only.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Registered at the end
   * - A
     - The leaf named by the registered winner index presents its new head
       (an 8 to 1 select). The head is compared with each of the three losers
       on the leaf's path, and the three losers are compared with one
       another, all six compares in parallel.
     - the six order bits, the candidate and the path
   * - B
     - The minimum of the four is picked from the order bits, and the three
       nodes on the path take their new losers.
     - the winner and its leaf index

Each cycle holds one 187-bit compare and one level of multiplexing, so there
is no multicycle path. The next cycle A starts from the leaf index registered
in cycle B, which makes the replay a two-cycle loop and sets the rate of one
record every two cycles.

A run that has ended, or whose mask bit is 0, holds a leaf sentinel that loses
to every record. At job start every node holds an empty marker that wins every
compare. The tree replays the eight leaves once each, discards the first seven
winners (the empty markers), and sends the eighth as the first record, so fill
takes 16 cycles. A node reset to a losing sentinel would not work here,
because the sentinel would stay in every node and seven records would be lost.
When the winner is a leaf sentinel, every run taking part has ended and the
tree sends the end marker.

Checker and resolver in the stream
----------------------------------

The stripe tagger follows the tree. It counts, in two stages, the live
snapshots below each record's sequence number and attaches the result as the
stripe. The same tagger tags each tombstone entry while the list loads. Load
and merge never overlap, so one tagger serves both, and the snapshots must be
written before the job starts.

The checker comes before the resolver. A counter-add fold must stop where a
range tombstone deletes the older versions, and the resolver can only stop
there if every record arrives already marked. The checker therefore marks
covered records and drops none. The resolver drops them and counts them.

The checker keeps entry n in bank n mod 2 at address n / 2. An entry takes
319 of the 320 bits of five SRAM words: start key (words 0 and 1), end key
(words 2 and 3), then in word 4 the sequence number in bits [55:0], the stripe
in bits [61:56] and, in bit 62, a flag that the entry has the same bounds as
the one before it. The order check computes that flag at load, which spares
three 128-bit compares on the SRAM read data. A count register, set at ``tomb_last``, marks the end of the list,
and no valid bit is stored, so nothing left in the SRAMs by an earlier job,
MBIST or power-up is read as an entry. The cursor moves forward as keys
ascend. When it enters a fragment, the fragment's entries are read two at a
time, one from each bank, into a table with one slot for each stripe
(``SNAP_DEPTH`` + 1 slots, a sequence number and a valid bit each). The first
two entries of the next fragment are always held ahead. The stall that longer
fragments cause is given in *Quanzhou-CMP interface*, section Range
tombstones.

The resolver works in two stages. The first compares the record's key and
stripe with those of the current group. The second applies the group rule (the
64-bit saturating fold add or the extent join) and decides what is emitted.
The group state returns from the second stage to the first stage's compare of
the next record. Because a record arrives at most every two cycles, the fold
shares the tree's two-cycle bound. The rules themselves are in
*Quanzhou-CMP interface*, section Version resolution.

The output port splits each record into two beats and holds beat 1 until the
next record or the end marker arrives. ``out_last`` then rides on the true
final beat even when the last groups of the job are dropped.

Clocks
------

The core clock follows from the subchannel rate. One x16 LPDDR5X-8533
subchannel moves 8533 MT/s x 16 bits = 136,528 Mbit/s. At 128 bits a beat this
is 1,066.625 MHz, a period of at most 0.93754 ns. ``clk`` runs at 0.9375 ns
(1,066.67 MHz).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 0.9375 ns
     - west pin, functional clock of the four core roots
   * - ``reg_clk``
     - 10 ns
     - west pin, asynchronous to ``clk``, functional clock of the register
       domain root
   * - ``test_clk``
     - 8 ns
     - west pin, shift and capture clock of all five roots
   * - ``tck_g0`` to ``tck_g3``
     - 8 ns
     - generated at the outputs of the core roots in the test modes,
       ``test_clk`` delayed by k x D in shift (k is the group number),
       undelayed in capture

Five ``qcmp_clock_root`` instances give the block its clocks. Each one passes
its functional clock when ``test_mode`` is 0. In test mode it passes
``test_clk`` delayed by its group number times D when ``scan_en`` is 1, and
``test_clk`` undelayed when ``scan_en`` is 0. The register domain root has
group number 0, so it is never delayed and counts with g0 for skew and shift
current.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 14 40 14

   * - Instance
     - Group
     - Functional clock
     - Output
     - Registers
     - Planned flops
   * - ``u_root_g0``
     - 0
     - ``clk``
     - ``clk_g0``
     - every register on a port path (the first register of each input bit,
       the register behind each output), the core side of ``qcmp_regs``, the
       ``rst_n`` synchronizer, ``qcmp_mbist``, the chain head latches and
       tail flops
     - 2,110 with the register domain
   * - ``u_root_reg``
     - 0
     - ``reg_clk``
     - ``reg_clk_g0``
     - the register domain of ``qcmp_regs`` with its pin registers, the
       ``reg_rst_n`` synchronizer
     -
   * - ``u_root_g1``
     - 1
     - ``clk``
     - ``clk_g1``
     - storage of run ports 0, 3 and 6, the loser tree
     - 3,600
   * - ``u_root_g2``
     - 2
     - ``clk``
     - ``clk_g2``
     - storage of run ports 1, 4 and 7, the snapshot unit, the tombstone
       checker and its ten SRAMs
     - 4,870
   * - ``u_root_g3``
     - 3
     - ``clk``
     - ``clk_g3``
     - storage of run ports 2 and 5, the resolver, the output port core
     - 1,770

All port registers are in g0, which is never delayed, so the ports see no
stagger in any mode. The run port storage is spread over g1 to g3 by run index
because the south band is where the flops are densest, and interleaving the
groups there spreads the shift current. The groups are not even. g2 holds
about 4,870 flops and g3 about 1,770, and the worst shift window (section
Budgets) comes from this split.

The SRAMs share g2 with the checker registers that drive them in normal
operation. MBIST runs from g0 and reaches the SRAMs across groups. That path is
timed in ``func`` and ``capture``, where all groups are in phase, and is
excluded in ``shift``, where the chip enables are held off.

Clock gates are instances of ``qcmp_clock_gate`` (an ICG cell), one for each
register group that shares a load enable, such as a run port's record slot,
the snapshot registers and the settings. Their test enable is ``scan_en``, so
every register gate is open while shifting.

Each SRAM wrapper has a clock gate of its own, enabled by the SRAM's chip
enable (``ce`` and not ``scan_en``), so an SRAM is clocked only in a cycle in
which it is read or written. The kit's SRAM draws its clock pin energy
(1.345 pJ) on every edge whether its chip enable is high or not, which at
1.067 GHz is 2.87 mW for each SRAM. In the workload the checker accesses its
memories in 38% of the run's cycles, and in 50% of the cycles while every run
streams. The test enable of these gates is tied low, so the SRAM clocks
stay stopped in shift. The latch of the gate is open while its clock is low,
so the chip enable must settle before the rising edge at the gate, which is
the gate's own delay earlier than the edge at the SRAM. A chip enable that rises in a cycle gives the edge at the end of that
cycle, exactly as an ungated SRAM would sample it.

Every crossing between ``clk`` and ``reg_clk`` is in ``qcmp_regs``. The
register domain takes an access into a request register and holds the address,
write flag and write data. The request goes into ``clk`` through ``qcmp_sync``.
The core carries out the access and raises its acknowledge, which stays up
while it sees the request. The acknowledge comes back into ``reg_clk`` through
``qcmp_sync``, and the register domain then clears its request, captures the
read data and raises ``reg_ack``. Address, write data and read data are held
stable by this handshake and need no synchronizer. The start, busy and done
bits travel inside the same handshake. The held paths are bounded by
``set_max_delay`` to one ``clk`` period, with no hold check, since the
synchronizer gives them at least one full cycle of the receiving clock.

The skew target is 80 ps within ``clk`` over all four core roots together, and
80 ps within each shift group. The port registers lie within 30 ps of their
mean arrival at every corner, and within 30 ps of the mean arrival of every
register of their clock, from which the port budgets count.

Clock tree
~~~~~~~~~~

The select cells of the five roots are placed together by the west edge,
beside the ``clk`` and ``test_clk`` pins, so that both clocks reach every root
over the same short wire. A delayed root takes ``test_clk`` through its shift
select even in capture. The two undelayed roots therefore pass ``test_clk``
through a matching select cell whose inputs both carry ``test_clk``, and all
five roots give ``test_clk`` the same two cell delays in capture.

The tree builder gives each root output and each clock gate output a tree of
its own and does not balance them against each other. The flow therefore
balances the built tree in its own step. It reads the arrival of every
register and SRAM clock pin at the slow corner and delays each branch that
ends early against the latest register of its clock, as high in the tree as
the branch allows, with buffers inserted in front of the branch. A chain that
overshoots the latest arrival is taken out again. The clock pins of the SRAM
clock gates are taken off before the tree is built, and each gate is then fed
by a buffer beside its SRAM from a net a few levels above the nearest free g2
leaf, so that the balancing pads the gate and its SRAM like any register
branch.

The balancing reads the slow corner alone, on estimated wires. Wire delay
hardly changes from SS to FF while cell delay roughly halves, so a branch that
owes much of its delay to one long wire arrives late at FF. A stage on the
routed layout therefore reads the arrivals at FF on extracted wires, and on
every clock net with more than 40 ps of wire above a port register that lies
more than 22 ps after the mean ``clk`` arrival, it hangs the far loads near
that register's branch on a new buffer beside the driver. The wire then
carries only that branch, and delay moves from the wire to a cell. A buffer
stays only where the placement estimate shows its loads at least 5 ps
earlier at FF. The design is then routed again before the timing ECO.

The tree builder also balances the four ``clk`` roots by padding the net from
the ``clk`` pin ahead of them. ``test_clk`` enters the roots after that
padding, so in capture the groups would be apart by the padding each root
received (up to 90 ps). The balancing step therefore takes out every buffer
between the pin buffer and the roots first, and the delay is then put back
below each root output, where both clocks pass. The register domain is padded
the same way to the latest ``clk`` arrival. Its own clock is asynchronous in
``func``, but in capture both domains run on ``test_clk``, and a register
tree that arrives early would miss hold into the core.

Resets
------

What each reset does, and its minimum length, are given in *Quanzhou-CMP
interface*, section Resets. This section gives the structure behind it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Pin
     - Synchronizer
     - Clock
     - Internal reset
     - Used by
   * - ``rst_n``
     - ``qcmp_sync``, two plain flops with no reset
     - ``clk_g0``
     - ``rst``, active high
     - every ``clk`` register in all four groups, the gates on
       ``run<i>_ready``, ``tomb_ready`` and ``out_valid``
   * - ``reg_rst_n``
     - ``qcmp_sync``, two plain flops with no reset
     - ``reg_clk_g0``
     - ``reg_rst``, active high
     - the register domain, the gate on ``reg_ack``

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. Data registers whose contents a valid bit qualifies
have no reset. In ``qcmp_regs`` neither the read-data registers nor the
core's acknowledge register have one. A
reset pin reaches only the first stage of its synchronizer. That path is
asynchronous and gets a ``set_max_delay`` bound of one period of its clock,
with no hold check. ``rst`` reaches about 12,000 flops in all four groups
within one cycle, through a buffer tree that synthesis and repair build. The
gates at the ready pins take ``rst`` from a branch of their own near the pins,
after the register, so a ready pin falls in the cycle in which the reset takes
effect.

The minimum low time of ``rst_n`` (64 cycles, 60 ns) is set by an acknowledge
that is already on its way to ``reg_clk`` when the reset comes. The request it
answers must fall, and be seen low in the core, before the core leaves reset.
Otherwise the core would carry out the old request a second time. The core's
acknowledge register has no reset and follows the request, so the core reset
neither cuts the acknowledge short nor stops the handshake. The core raises
its acknowledge at time t0.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest time
   * - first stage of the acknowledge synchronizer samples it
     - t0 + 10 ns
   * - second stage passes it to the register domain
     - t0 + 20 ns
   * - the register domain clears its request and raises ``reg_ack``
     - t0 + 30 ns
   * - the request synchronizer shows the fall in the core
     - t0 + 31.9 ns

The reset takes effect two edges after the pin falls and ends two edges after
it rises. The pin cannot have fallen earlier than two cycles before t0, or the
core would not have raised the acknowledge. The core therefore stays in reset
until at least t0 + 59 ns, 27 ns after the request is seen low. The
synchronizers have no reset, so the core keeps sampling the request while it
is in reset. The margin does not depend on the requester, because the request
that crosses is the register domain's own, which falls when the acknowledge
arrives and not when ``reg_req`` falls. An access that reaches the core while
it is in reset is carried out once, after the reset ends.

``reg_rst_n`` needs 4 cycles of ``reg_clk`` (40 ns). Two edges pass through
the synchronizer, and the handshake registers clear at the next edge.

Test
----

The block has full scan. Every flop becomes a scan flop in the scan swap after
the floorplan, and the 16 chains are stitched by location after global
placement, with lengths equal within one flop (about 770 each at the planned
count). A chain that passes from an earlier group to a later one gets a
lockup latch (``DLLx1_ASAP7_75t_R``) clocked by the earlier group. Each chain
starts at a head latch and ends at a tail flop, both in g0, so ``scan_in`` and
``scan_out`` see no stagger. No chain ends on the first stage of a
synchronizer. The SRAM wrapper forces the chip enable off while ``scan_en`` is
1, so a shift makes no SRAM access, and the SRAM clock gate, whose test enable
is tied low, stays shut. The register clock gates take ``scan_en`` as their
test enable. In capture an SRAM is clocked in exactly the cycles in which its
chip enable is high, as in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 20 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Roots give
     - What is timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``reg_clk``
     - every functional path, the port budgets, the crossings by their
       bounds
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` delayed by k x D (``tck_g0`` to ``tck_g3``), undelayed on
       the register root
     - scan paths only: scan inputs of the flops, lockup and head latches,
       ``scan_in`` and ``scan_out`` at 4 ns. The functional D inputs of scan
       flops (``scan_en`` selects the scan input) and clock-gate enables (the
       test enable holds every register gate open, and the SRAM gates are
       held shut by the chip enable) are excluded, each with its reason.
       The SRAMs are not timed, since their clocks stop at their gates.
   * - ``capture``
     - 1
     - free at the flops, held at 0 at the root selects by case analysis
     - ``test_clk`` undelayed on all five roots
     - every functional path at 8 ns, ``scan_en`` at the flops as data with
       4 ns, the root switching protocol below as the reason for the case
       analysis

Every mode is checked for setup at SS and for hold at SS and FF.

Shift stagger
~~~~~~~~~~~~~

A delayed group is clocked through a delay line of ``HB4xp67_ASAP7_75t_R``
cells in its root, 12 cells for each step, so g1 has 12, g2 24 and g3 36. The
kit's Liberty tables give the delays below for a chain of these cells with no
wire, so the figures are estimates until the roots are placed. The stagger D
is the delay of a rising edge, because the rising edges clock the flops. The
falling edge is slower in this cell, and the falling-edge delay is what the
root switching protocol below has to wait for.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Rise per step (D)
     - Fall per step
     - g3 rise (3 x D)
     - g3 fall
   * - TT, 0.7 V
     - 0.66 ns
     - 0.81 ns
     - 1.98 ns
     - 2.44 ns
   * - SS, 0.63 V
     - 0.99 ns
     - 1.26 ns
     - 2.96 ns
     - 3.79 ns
   * - FF, 0.77 V
     - 0.48 ns
     - 0.57 ns
     - 1.45 ns
     - 1.71 ns

At TT a step is 0.66 ns for a rising edge and 0.74 ns averaged over both
edges, which is the stagger of about 0.7 to 0.8 ns aimed at. At SS the chain
is 1.49 times slower for a rising edge (1.56 times for a falling one), so D is
0.99 ns and 3 x D is 2.96 ns. The rule that 3 x D plus the insertion delay
stay below half the shift period (4 ns) at SS leaves the clock tree 1.04 ns of
insertion after the root. Fourteen cells a step would give a rising step of
0.77 ns at TT but leave only 0.54 ns of insertion at SS, which a tree of about
5,000 flops in g2 would barely meet, so the line has 12.

The rule keeps every group's rising edge ahead of g0's falling edge, the
earliest time at which a lockup latch can open, so a chain from an early to a
late group cannot race. A chain from a late to an early group has a full
period less 3 x D (5.0 ns at SS) for setup and at least D for hold. At TT the
rising edges come at 0, 0.66, 1.32 and 1.98 ns after ``test_clk`` rises, so a
1 ns window holds the edges of at most two groups.

Root switching protocol
~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` may change only while ``test_clk`` is held low for at least one
full period. You stop ``test_clk`` after a falling edge, wait at least 8 ns,
change ``scan_en``, and keep ``test_clk`` low for at least another 4 ns before
its next rising edge. The scan shift simulation follows this protocol for its
load, capture and unload.

The protocol exists because a root switches between ``test_clk`` and its own
delayed copy. If one of the two is high and the other low when the select
changes, the root's output makes an edge that no ``test_clk`` edge caused. A
group that gets an extra rising edge shifts one bit too many. The switch is
clean only while ``test_clk`` and every delayed copy are low. The copies fall
in turn after ``test_clk`` falls and rise in turn after it rises, so that
window opens when g3's copy falls and closes at the next rising edge of
``test_clk``. Times are from the falling edge of ``test_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Corner
     - g3 copy falls
     - All low, normal cycle (next rise at 4 ns)
     - All low, protocol (change at 8 ns, next rise at 12 ns or later)
   * - TT
     - 2.44 ns
     - 2.44 to 4.0 ns
     - 2.44 to 12 ns, change 5.56 ns after it opens
   * - SS
     - 3.79 ns
     - 3.79 to 4.0 ns
     - 3.79 to 12 ns, change 4.21 ns after it opens
   * - FF
     - 1.71 ns
     - 1.71 to 4.0 ns
     - 1.71 to 12 ns, change 6.29 ns after it opens

In a normal cycle the clean window is only 0.21 ns wide at SS and 1.6 to
2.3 ns at TT and FF, and it moves with the corner. A ``scan_en`` change timed
to the 4 ns port budget can fall anywhere in the low phase, so it cannot be
placed in that window. Without the protocol, at TT, a change that reaches the
roots about 0.1 ns after the falling edge of the capture cycle finds the g1, g2
and g3 copies still high until 0.81, 1.63 and 2.44 ns, and each of those
groups gets an extra edge. With the protocol, the change comes 8 ns after the
falling edge, when every copy has been low for at least 4.2 ns at every
corner, and at least 4 ns before the next rising edge. Distributing
``scan_en`` to the roots only delays the change, and those 4 ns cover that
delay and the setup of ``scan_en`` at the flops. With both inputs low, a
root's select change cannot make a glitch, because its multiplexer is built in
AND-OR form. ``test_mode`` is static and changes only while both ``clk`` and
``test_clk`` are stopped.

Floorplan and power
-------------------

Die size
~~~~~~~~

The core area is the cell area, with every flop counted at its scan size
because the scan swap comes after the floorplan, plus the SRAM area, divided
by the starting utilization of 0.53. The die has an aspect ratio of about
1.3:1, with the long side to the south.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - flops, planned at depth 16
     - about 12,300
   * - flop area at scan size, ``SDFHx1_ASAP7_75t_R`` (0.3645 um2)
     - 4,480 um2
   * - other cells, about 37,700 at about 0.08 um2
     - 3,020 um2 (estimate)
   * - standard-cell area
     - 7,500 um2 (estimate)
   * - SRAM area, 10 x 16.72 um x 42.0 um (``fakeram_256x64``)
     - 7,022 um2
   * - core area, (7,500 + 7,022) um2 / 0.53
     - 27,400 um2 (estimate)
   * - core at 1.3:1
     - 188.7 um x 145.2 um, so about 190 um x 145 um (estimate)

The synthesized figures replace this estimate. They come from run route-r1
(flow files of commit 854f7d9), which is described in the runs folder.

.. list-table:: Figures from run route-r1
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - ``SNAP_DEPTH``
     - 12
   * - synthesized cells
     - 48,351
   * - flops
     - 13,182
   * - cell area, flops at scan size
     - 8,147.4 um2
   * - core area at 0.53, with the SRAMs
     - 28,620 um2
   * - core width x height
     - 193.428 um x 147.960 um (die 195.588 um x 150.120 um)
   * - placed cells, without taps, end cells and SRAMs
     - 50,071
   * - routed cells, with the clock tree and 13,792 hold delay cells
     - 67,234

Pins
~~~~

The south edge holds 10 x 131 = 1,310 pins on M5, in the fabric adapter's
order from the west: run0 to run7, the tombstone port, then the output port.
Each bus starts with bit 0 at its west end, and its valid, last and ready pins
follow bit 127 to the east. At two M5 tracks (96 nm) the pins span 1,310 x
96 nm = 125.8 um of the 190 um edge, 12.6 um for each bus. The block of pins is
centred, which leaves about 32 um at each corner for the keep-outs. The west
edge holds the other 114 pins on M4: clocks and resets, the register port and
the test pins. The pin order is written by the project's pin script and is
one of the hand-off views.

Placement
~~~~~~~~~

Every port meets its register within about 20 um of its pin, so the pin
registers of each bus sit in a 12.6 um slot under its pins. The run port
storage lies just north of the pin registers and spreads out to about 19 um
for each run over the width of the band. The tombstone load assembler and the
output port sit under their pins at the east end of the pin row. The loser
tree sits above the middle of the run ports. The stripe tagger, the checker
logic and the resolver lie east of it, and the output path returns to the
south-east. The register port and the test logic sit by the west edge.

The SRAMs form one row of ten along the north edge, bank 0 in the west half
and bank 1 in the east half. Each SRAM has its signal pins on its west edge on
M4. The SRAMs are mirrored in pairs so that the pin edges of a pair face one
shared channel, with halos and soft blockages in the channels. The SRAMs block
M1 to M4 only, so their signals leave a channel on M5 and above over the
macros. The row takes 10 x 16.72 um = 167.2 um of the width, which leaves
about 22.8 um of a 190 um core for five pin channels and the gaps between
pairs. With channels of about 3 um and 1 um between pairs (estimates), the row
needs about 167.2 + 15 + 4 = 186 um, so the core must be at least that wide
whatever the synthesized area gives.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and a
mesh on M7, M8 and M9. The south band gets denser M6 and M7 straps for the
shift current, between the pin tracks. Over the SRAM row the M5 and M6 straps
run at a tighter pitch and reach every M4 supply pin of the SRAMs.

Power comes from one bump array on a 50 um pitch over the block, shared by
both supplies. VDD and VSS alternate in a checkerboard, so each supply has
half the points. By area the block holds 190 um x 145 um / (50 um)^2 = 11.0
points, 5 or 6 for each supply, and each supply point feeds about 2 x
2,500 um2 = 5,000 um2. The nearest point of the same supply is 70.7 um away on
the diagonal. Each point is a 16 um M9 pad of its supply, drawn as five
1.6 um bars across the straps (M9 may be at most 2 um wide), and both IR checks
feed the grid under these pads and nowhere else, taking the bump to contact
its whole pad: the shift IR script feeds each pad's 16 um square, and the
sign-off configuration's power sources (written by ``bump_sources.tcl``) put
a feed point at every crossing of a pad's bars with the straps under it and
at the middle of each bar. A bump that touched only the pad's centre would
feed less: fed at one point a pad, the sign-off ir check read 2.85% on VDD
in run route-r2 against 1.92% with the points under the whole pad.

Where the points fall depends on the chip's array. The power grid script takes
the array origin as a setting, planned at (20 um, 22.5 um) from the core's
south-west corner with VDD on that first point. That origin gives 4 columns by
3 rows, 12 points and 6 for each supply. An origin that leaves only three
columns on the block gives 9 points, 4 or 5 for each supply. At the planned
origin the top row (y = 122.5 um) lies over the SRAM row with VDD at x = 20 and
120 um, and the second row adds VDD at x = 70 and 170 um, 30 um south of the
row. These four VDD points carry about 2.5 SRAMs (7.5 mW) each (estimate).
The floorplan stage estimates the drop over the SRAM row before placement and
records it with the run.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, uncertainty 28 ps, every mode
   * - hold
     - SS and FF, uncertainty 10 ps, every mode
   * - core ports
     - input delay 375 ps, output delay 420 ps, minimum 0, counted from the
       mean clock arrival of every register of the clock
   * - register port
     - 5 ns on ``reg_clk``
   * - every port in ``shift`` and ``capture``
     - 4 ns on ``test_clk``
   * - skew
     - 80 ps in ``clk`` and in each shift group, port registers within 30 ps
       of their own mean arrival and of that of every register of the clock
   * - shift stagger
     - D 0.66 ns at TT (rising edge), 3 x D plus insertion below 4 ns at SS
   * - SLVT share
     - at most 25% of cells
   * - static IR, functional
     - 2.4% per rail at peak power (16.8 mV)
   * - static IR, shift
     - 3% per rail at SS, TT and FF (18.9, 21 and 23.1 mV)
   * - cells
     - about 50,000 placed, at most 100,000 synthesized

Port budgets
~~~~~~~~~~~~

A core port has 0.9375 ns less the outside delay and the 28 ps uncertainty.
The delays below are the kit's at SS with the 5% derate, for a flop of scan
size, a ``BUFx4_ASAP7_75t_R`` at the pin and the 4 fF port load, without wire,
so the margins are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Input path
     - Output path
   * - period
     - 937.5 ps
     - 937.5 ps
   * - outside delay
     - -375 ps
     - -420 ps
   * - setup uncertainty
     - -28 ps
     - -28 ps
   * - left for the block
     - 534.5 ps
     - 489.5 ps
   * - buffer, or clock to output and buffer
     - -34 ps
     - -135 ps
   * - reset gate on ready and valid pins (``AND2x2``)
     - 
     - -29 ps
   * - setup of the port register
     - -30 ps
     -
   * - left for wire, clock derate and port-register spread (30 ps)
     - about 470 ps
     - about 325 ps

Both margins are wide because the first and last stages hold no logic. The
first register of each input bit takes the pin directly, and the register
behind each output drives the pin through a buffer and, on ready and valid
pins, the reset gate. Inside the block a register-to-register path has
937.5 ps less 28 ps of uncertainty, about 82 ps of clock to output and 30 ps
of setup, which leaves about 800 ps, or 760 ps of logic and wire before the 5%
derate.
That is about 12 to 14 levels of logic at SS, and it bounds cycle A of the
tree, the resolver's compare and fold, and the stripe tagger, which are the
critical paths.

IR budgets
~~~~~~~~~~

The block is one flat level and its bumps land on it, so the whole IR budget
is the block's. Both checks feed the grid only under the bump pads above. The
functional check uses the typical corner at its nominal 0.7 V.

The functional limit is 3% per rail at 1.25 times peak power. The drop of a
resistive grid is linear in its current, so this is 3% / 1.25 = 2.4% at peak
power, or 16.8 mV of 0.7 V, the figure that sign-off judges. Peak power is the
workload run's: every run streaming counter-add chains on colliding keys, with
each SRAM counted at 3 mW when accessed (30 mW for the ten). Sign-off reads
it from 1,250 ns to 7,000 ns of that run, while every run streams and the
runs together send one beat each cycle. The reset, the register accesses before the start and the counter
reads after the job carry no traffic, and the SRAM clocks are gated by their
enables, so an average over the whole run would be lower.

The shift limit is 3% per rail of the corner's supply. The current is
static. Every flop and gate that switches in any 1 ns window of the staggered
shift cycle is counted at 50% toggle and its energy spread over that 1 ns as a
steady current.

The limit is judged at SS, TT and FF, each with its own stagger, supply and
Liberty power, because no single corner is worst for both the number of
edges in a window and the power of each edge. At TT the rising edges are
0.66 ns apart, so a window holds two adjacent groups at most, and with the
planned split the worst pair is g1 and g2, about 8,500 of the 12,300 flops
with the logic they drive. At FF the step is 0.48 ns, so a window holds three
groups (g0 to g2 or g1 to g3), at 0.77 V and the fastest slews. That is the
worst case, and it sets the margin. At SS the step is 0.99 ns, so a window
again holds two groups, at the lowest supply, where a millivolt is the
largest share. The falling edges switch only the clock trees and clock pins.
The SRAM clock gates are shut in shift, so the SRAMs count their leakage
alone. The project's shift IR script finds the worst window
on the routed design at each corner and gives the drop.

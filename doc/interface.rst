Quanzhou-CMP interface
======================

Quanzhou-CMP merges up to eight sorted runs of 256-bit records into one sorted
stream. It keeps the newest version of each key in each snapshot stripe, folds
counter-add chains, joins contiguous append extents and drops keys that a range
tombstone covers in the same stripe. This page describes what you see at the
pins and in the registers. It is written so that you can verify the block from
it.

Ports
-----

Every port except ``clk``, ``reg_clk`` and ``test_clk`` is sampled or driven on
the rising edge of the clock in the last column. A transfer takes place on a
rising edge at which both valid and ready are 1. Once valid is 1, the sender
must hold it and the data until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.9375 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``run<i>_data`` (i = 0 to 7)
     - in
     - 128
     - ``clk``
     - record beat of run i
   * - ``run<i>_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``run<i>_last``
     - in
     - 1
     - ``clk``
     - with beat 1 of the last record of run i
   * - ``run<i>_ready``
     - out
     - 1
     - ``clk``
     - run i takes a beat
   * - ``tomb_data``
     - in
     - 128
     - ``clk``
     - tombstone beat
   * - ``tomb_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``tomb_last``
     - in
     - 1
     - ``clk``
     - with beat 2 of the last entry
   * - ``tomb_ready``
     - out
     - 1
     - ``clk``
     - the checker takes a beat
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - merged output beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - with beat 1 of the final record of the job
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes a beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 8 ns, shift and capture
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - 1 while shifting
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - scan chain outputs

In functional operation you must hold ``test_mode`` and ``scan_en`` at 0. The
scan chains are stitched in the layout. In the RTL, ``scan_out`` is driven low
and ``scan_in`` is not read.

In test mode, ``scan_en`` also selects the shift clocks, which are delayed
copies of ``test_clk``. You must change ``scan_en`` only while ``test_clk`` is
held low: hold ``test_clk`` low for at least 8 ns, change ``scan_en``, then
keep ``test_clk`` low for at least another 4 ns before its next rising edge.
Otherwise a delayed group can see an extra edge and shift one bit too many.

Records and beats
-----------------

A record has 256 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:128]
     - key, compared as an unsigned number
   * - [127:72]
     - sequence number, 56 bits, unsigned
   * - [71:64]
     - type
   * - [63:0]
     - value

.. list-table::
   :header-rows: 1

   * - Type code
     - Meaning
   * - 0
     - delete
   * - 1
     - put
   * - 2
     - counter-add, the value is an unsigned 64-bit addend
   * - 3
     - append, value [63:24] is the offset (40 bits) and [23:0] the length
   * - 4 to 255
     - reserved

Each record crosses a run port and the output port as two beats. Beat 0
carries bits [255:128] and beat 1 carries bits [127:0]. ``run<i>_last`` and
``out_last`` count only on beat 1. A ``run<i>_last`` on beat 0 is ignored.

The records of each run must arrive in the merge order: key ascending, then
sequence number descending. The block does not check this. The output of a job
with an unsorted run is not specified, but the job still ends.

Merge order
-----------

The merged stream is ordered by key ascending, then sequence number
descending, then run index ascending. Records with equal key and sequence
number from several runs all enter the resolver, lowest run index first.
Records with equal key and sequence number in one run keep their order.

Snapshots and stripes
---------------------

The block holds ``SNAP_DEPTH`` snapshot registers (12 in this build; read
``CONFIG`` for the value) with one live bit each. The stripe of a sequence
number q is the number of live snapshots s with s < q. It lies between 0 and
``SNAP_DEPTH``. The registers need not be sorted, and a snapshot that is not
live has no effect.

Version resolution
------------------

For one key, the records of one stripe arrive newest first and form a group.
The first record of each group decides what happens to the rest.

.. list-table::
   :header-rows: 1

   * - First record of the group
     - Records that follow in the group
     - Output
   * - put or delete
     - dropped (shadowed)
     - the record
   * - counter-add
     - a counter-add is added to the sum (64-bit unsigned, saturating at
       2^64 - 1) and dropped (folded). A put adds its value and ends the fold,
       and the result is a put. A delete or a covered record ends the fold,
       and the result is a put of the sum. An append or a reserved-type record
       ends the fold and starts a new group. Otherwise the group ends and the
       result stays a counter-add.
     - one record with the key and sequence number of the first record
   * - append
     - an append whose offset + length equals the current offset, and whose
       length added to the current length is at most 2^24 - 1, is joined: the
       current offset becomes its offset and the lengths are added. Any other
       append is emitted as its own extent and becomes the current one. A put
       or delete is emitted after the current extent and closes the group, so
       the records after it are shadowed. A covered record closes the group.
       A counter-add or reserved-type record emits the current extent and
       starts a new group.
     - one record for each extent, each with the sequence number of its
       newest part, then the base if there is one
   * - a record that a tombstone covers
     - all are covered, and dropped
     - nothing
   * - reserved type
     - the record ends its group, and the next record starts a new one
     - the record, unchanged

A reserved-type record is never dropped, folded or joined, even when a
tombstone covers it, and it is counted in ``CNT_RESERVED``. Inside a closed
group (after a put or delete) a reserved-type record still passes and ends the
group.

A put or delete that ends a fold closes the group, so the records after it
are shadowed. Once a group is closed by a put or delete, every later record of
the group is shadowed, even one that a tombstone covers. A covered record that
ends a fold or closes an extent counts as covered. A covered delete, put,
counter-add or append acts as covered whatever its type: it adds nothing to a
fold, ends the fold as a put of the sum, and the later records of its group
count as covered. A covered reserved-type record acts as a reserved-type
record, so a fold that it ends stays a counter-add. The append join compares
offset + length without wrapping at 40 bits.

A fold or an extent keeps the key, the sequence number of its first record and
the value bits that the table gives. The type of a folded put is 1 and of a
folded counter-add 2.

Every record that enters the block is counted exactly once in one of
``CNT_OUT``, ``CNT_SHADOWED``, ``CNT_FOLDED``, ``CNT_JOINED`` and
``CNT_COVERED``. A put or delete that ends a fold counts as folded. A record
emitted as the result of a fold or an extent counts as out.

Range tombstones
----------------

With ``TOMB_ENABLE`` set, a job first takes a list of range tombstones on the
tombstone port. Each entry is three beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - start key [127:0]
   * - 1
     - end key [127:0]
   * - 2
     - sequence number in [55:0]; bits [127:56] are ignored

``tomb_last`` counts only on beat 2 and ends the list. The checker tags each
entry with the stripe of its sequence number as it is loaded. The list must
keep these rules:

- every entry has start < end;
- entries are sorted by start key;
- a fragment is a run of consecutive entries with equal start and end keys,
  and fragments do not overlap (the end of one is at most the start of the
  next);
- within a fragment, every entry is in a different stripe, and the entries are
  in descending sequence order;
- the list holds at most 512 entries.

An entry that breaks an order rule sets ``TOMB_ORDER_ERROR``, and a 513th entry
sets ``TOMB_OVERFLOW``. The rest of the list is still taken up to
``tomb_last``, but nothing is stored from the first faulty entry on, and the
checker drops nothing for the rest of the job. Only the first fault of a list
is sure to be flagged. Later entries may set the other flag too. A 513th
entry that also breaks an order rule sets either flag or both.
``TOMB_COUNT`` gives the entries stored, and an accepted start clears it. A job
with ``TOMB_ENABLE`` set takes its list even when ``RUN_MASK`` is 0. Entries stored by an earlier job, or left in the memories by MBIST or
power-up, are never read.

A record with key k, sequence number q and stripe s is covered when an entry
of the list has start <= k < end, stripe s, and a sequence number above q.

The checker walks the list once per job, in step with the ascending keys. The
cursor starts before the first fragment, and the first record of a job enters
the first fragment. After that the cursor enters the next fragment as soon as
a record's key is at or beyond the end of the current one, even when the key
lies in the gap before the next fragment. When the cursor enters a
fragment it reads the fragment's entries two at a time into a table with one
slot per stripe. The checker always holds the first two entries of the next
fragment ahead, so entering a fragment of one or two entries costs no stall.
Entering a fragment of E entries delays the record, and every record after
it, by ceil((E - 2) / 2) cycles. A record whose key is at or beyond the end of
the fragment it enters passes over that fragment, and each fragment passed
over costs ceil((E - 2) / 2) + 2 cycles, where E is its number of entries. The
record then pays the entering cost of the fragment where it stops, if one is
left. For example, a record that passes over fragments of 3 and 6 entries and
stops in a fragment of one entry is delayed by 3 + 4 + 0 = 7 cycles. With
``TOMB_ENABLE`` clear or the list flagged, the checker causes no stall.

Jobs
----

A job runs as follows.

1. Write ``RUN_MASK``, ``TOMB_ENABLE``, the snapshot registers and
   ``SNAP_LIVE``.
2. Write ``CONTROL`` with ``START`` set. ``STATUS.BUSY`` is 1 when the write
   is acknowledged, and the job's counters and status flags are cleared.
3. With ``TOMB_ENABLE`` set, send the tombstone list. ``tomb_ready`` is 1 only
   from the start until the beat with ``tomb_last`` is taken.
4. Send the records of every run whose ``RUN_MASK`` bit is 1, ending each run
   with ``run<i>_last``. A run port may take beats while the tombstone list is
   being loaded, but merging starts only once the list is complete. A run
   whose mask bit is 0 keeps ``run<i>_ready`` at 0. A run that has delivered
   its last beat keeps ``run<i>_ready`` at 0 for the rest of the job. Every
   ``run<i>_ready`` is 0 while no job runs.
5. Take the merged records at the output port. ``out_last`` is 1 on beat 1 of
   the final record of the job.
6. The job ends when the final beat has been taken, or when every taking-part
   run has ended and nothing is left to emit. ``STATUS.BUSY`` then falls and
   ``STATUS.DONE`` rises.

A job whose every record is dropped, or whose ``RUN_MASK`` is 0, ends with
``DONE`` and no output beat. A run whose mask bit is 1 must deliver at least
one record, and a tombstone list must hold at least one entry. Mask out a run
with no records, and leave ``TOMB_ENABLE`` clear for an empty list: otherwise
the job waits for ever.

With back-pressure absent and every run supplying data in time, the block
takes one record every two cycles over all runs together, whatever
``SNAP_DEPTH`` is. The output port then gives up to one beat a cycle.

Register port
-------------

The register port has its own clock, ``reg_clk``. An access follows a
four-phase handshake:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and
   hold them until you see ``reg_ack`` at 1.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. You may start the next access once you see
   ``reg_ack`` at 0.

Each access is carried out in the core domain before ``reg_ack`` rises, so a
write has taken effect when you see its acknowledge. An access takes about
four ``reg_clk`` cycles plus four ``clk`` cycles. Addresses count 32-bit
words. An unmapped address reads 0, and a write to it or to a read-only
register is ignored. Bits that the register table does not define read 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x51434D50
     - block identifier
   * - 0x01
     - ``CONFIG``
     - RO
     -
     - [5:0] ``SNAP_DEPTH``, [11:8] number of runs (8), [25:16] tombstone
       capacity (512)
   * - 0x02
     - ``CONTROL``
     - WO, reads 0
     -
     - [0] ``START``, [1] ``MBIST_START``
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - flags below
   * - 0x04
     - ``RUN_MASK``
     - RW setting
     - 0
     - [7:0] one bit for each run
   * - 0x05
     - ``TOMB_ENABLE``
     - RW setting
     - 0
     - [0] the job loads a tombstone list
   * - 0x06
     - ``SNAP_LIVE``
     - RW setting
     - 0
     - [SNAP_DEPTH-1:0] live bit of each snapshot
   * - 0x07
     - ``TOMB_COUNT``
     - RO
     - 0
     - [9:0] entries stored by this job's list
   * - 0x08
     - ``MBIST_FAIL_MAP``
     - RO
     - 0
     - [9:0] one bit for each memory that failed, bank 0 in [4:0], bank 1 in
       [9:5], cleared when an MBIST start is accepted
   * - 0x10
     - ``CNT_IN``
     - RO
     - 0
     - records taken from the runs
   * - 0x11
     - ``CNT_OUT``
     - RO
     - 0
     - records emitted
   * - 0x12
     - ``CNT_SHADOWED``
     - RO
     - 0
     - records dropped under a newer put or delete
   * - 0x13
     - ``CNT_FOLDED``
     - RO
     - 0
     - records merged into a counter-add fold
   * - 0x14
     - ``CNT_JOINED``
     - RO
     - 0
     - appends joined into a newer extent
   * - 0x15
     - ``CNT_COVERED``
     - RO
     - 0
     - records dropped by a range tombstone
   * - 0x16
     - ``CNT_RESERVED``
     - RO
     - 0
     - reserved-type records passed
   * - 0x17
     - ``CNT_CYCLES``
     - RO
     - 0
     - ``clk`` cycles from the accepted start to the end of the job
   * - 0x40 + 2n
     - ``SNAP_LO[n]``
     - RW setting
     - 0
     - snapshot n, sequence number bits [31:0], n < ``SNAP_DEPTH``
   * - 0x41 + 2n
     - ``SNAP_HI[n]``
     - RW setting
     - 0
     - snapshot n, sequence number bits [55:32] in [23:0]

Counters are 32 bits wide, wrap at 2^32, and are cleared by an accepted start.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Set when
     - Cleared when
   * - 0
     - ``BUSY``
     - a start is accepted
     - the job ends
   * - 1
     - ``DONE``
     - the job ends
     - a start is accepted
   * - 2
     - ``TOMB_ORDER_ERROR``
     - a tombstone entry breaks an order rule
     - a start is accepted
   * - 3
     - ``TOMB_OVERFLOW``
     - the list exceeds 512 entries
     - a start is accepted
   * - 4
     - ``SETTING_IGNORED``
     - a setting is written while ``BUSY`` is 1
     - a start is accepted
   * - 5
     - ``START_REFUSED``
     - ``START`` is written while ``BUSY`` or ``MBIST_BUSY`` is 1
     - a start is accepted
   * - 6
     - ``MBIST_BUSY``
     - an MBIST start is accepted
     - MBIST ends
   * - 7
     - ``MBIST_DONE``
     - MBIST ends
     - an MBIST start is accepted
   * - 8
     - ``MBIST_FAIL``
     - MBIST ends with a miscompare
     - an MBIST start is accepted
   * - 9
     - ``MBIST_REFUSED``
     - ``MBIST_START`` is written while ``BUSY`` or ``MBIST_BUSY`` is 1, or
       in the same write as an accepted ``START``
     - an MBIST start is accepted

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a setting is written while a job runs
     - the write is ignored and ``SETTING_IGNORED`` is set
   * - a setting is written while MBIST runs
     - the write takes effect
   * - ``START`` while a job runs
     - refused, ``START_REFUSED`` is set, the running job goes on
   * - ``START`` while MBIST runs
     - refused, ``START_REFUSED`` is set, MBIST goes on
   * - ``MBIST_START`` while a job runs
     - refused, ``MBIST_REFUSED`` is set, the job goes on
   * - ``MBIST_START`` while MBIST runs
     - refused, ``MBIST_REFUSED`` is set
   * - ``START`` and ``MBIST_START`` in one write, both idle
     - the job starts, the MBIST start is refused and ``MBIST_REFUSED`` is
       set
   * - a counter is read while it counts
     - the value of one ``clk`` cycle between the request and the
       acknowledge
   * - ``STATUS`` is read while a job ends
     - either the busy or the done state; never both or neither
   * - tombstone beats and run beats in the same cycles
     - both are taken; merging waits for the list
   * - a register access while the core is in reset
     - the access waits and is carried out after the core reset ends
   * - ``rst_n`` and ``reg_rst_n`` released in any order
     - each domain starts on its own; the order is free

Resets
------

Each reset is synchronized in its own domain by two flip-flops. It takes effect
at the second rising edge of its clock after the pin falls, and ends at the
second rising edge after the pin rises. No port accepts a transfer while the
logic behind it is in reset: ``run<i>_ready``, ``tomb_ready`` and ``out_valid``
are 0 while the core is in reset, and ``reg_ack`` is 0 while the register
domain is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What the other domain sees
   * - ``rst_n``
     - 64 ``clk`` cycles (60 ns)
     - the job, settings, snapshots, counters, status, the tombstone count,
       MBIST, every port handshake of the core clock
     - an access in flight waits for the end of the core reset, then
       completes. An acknowledge that was already on its way completes with
       the read data of the access, because the read-data register has no
       reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - the register port handshake
     - the job and every setting are kept. A write cut short by the reset
       may or may not have taken effect. Repeat a cut write of a setting or
       of ``MBIST_START``. A cut ``START`` has taken effect if ``STATUS``
       shows ``BUSY`` or a port has taken a beat since it was written, and
       must then not be repeated. Repeat it only if neither holds.

The minimum low time of ``rst_n`` covers an acknowledge in flight. Such an
acknowledge reaches ``reg_clk`` through a two-stage synchronizer, and the
request it answers must fall and be seen in the core domain before the core
leaves reset. Otherwise the core would carry out the old request a second
time. Both resets may be asserted together and released in any order. The
SRAM contents are kept through either reset.

Memory BIST
-----------

``MBIST_START`` runs March C- on all ten memories in parallel, at the core
clock: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and
write 1 down, read 1 and write 0 down, read 0. It takes about 2,600 cycles.
``MBIST_DONE`` then rises, ``MBIST_FAIL`` shows whether any read miscompared
and ``MBIST_FAIL_MAP`` shows which memory. After a run that passes, every word
of every memory holds zero. After a run that fails, the contents are not
specified.
MBIST and jobs exclude each other, as the table of requests that meet gives.

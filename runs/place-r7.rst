Placement run place-r7
======================

Run place-r7 is the first placement of the committed RTL (commit 3c2bc2f for
the flow, RTL as at commit 707e13e, ``SNAP_DEPTH`` 16) with the scan chains
stitched in the flow. It was made with ``make place chains NUM_CORES=8``.

Scan stitching and the shift stagger
------------------------------------

The first attempt stopped in the resize step:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_root_g1/_1_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The floorplan hook had marked every cell of the clock roots don't-touch, to
keep ``remove_buffers`` from stripping the delay lines (it removed all 72 in
place-r5 and place-r6, which took the stagger out of shift). ``scan_en``
reaches the root muxes, and its buffer tree cannot pass a don't-touch load.
Only the 72 delay cells are now kept. The second attempt placed the design,
and the stitching hook wrote 16 chains:

.. code-block:: text

   scan: 16 chains, 853 to 854 flops, 13650 flops and 61 latches stitched, 24065 um between elements

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-r7
   * - synthesized cells
     - 50,682
   * - placed cells (without 3,787 tap and end cells and 10 SRAMs)
     - 52,169
   * - flops, latches
     - 13,650 scan flops, 61 lockup and head latches
   * - SLVT share
     - 19.6%
   * - die, core
     - 197.316 x 152.280 um, core 195.156 x 150.120 um
   * - utilization at start, after placement
     - 53.00%, 54.57%
   * - setup WNS and TNS, func, SS, ideal clocks
     - +128.6 ps, 0
   * - hold WNS, func, FF, ideal clocks
     - +6.0 ps
   * - chains
     - 16 of 853 to 854 flops (0.12% apart)
   * - SRAM-row IR estimate at the floorplan
     - 0.85% per rail (solver), 0.33% by hand

The worst setup path is ``u_rst_sync`` to ``run6_ready`` through the reset
gating of the ready, against the 420 ps output budget. The register-port
crossing bound has 184 ps left.

What failed or went unchecked
-----------------------------

``make check-floorplan`` failed one item:

.. code-block:: text

   check_floorplan: FAIL supply pins: 9542 open, e.g. u_tree/place6392/VDD

The flow runs ``global_connect`` only in its final report, so every buffer
that repair added stayed off the supplies in the placed database. A hook
before detailed placement and the post-CTS hook now connect them; the fix
takes effect in the next placement. The shift and capture modes were not
timed here, and the slack above uses ideal clocks and placement parasitics.

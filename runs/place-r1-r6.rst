Placement runs r1 to r6
=======================

These six runs took the full RTL through synthesis, floorplan and placement
while the units were still changing, so each run synthesized the working tree
of its day. None of them used the committed RTL, and their databases are not
kept. They settled the floorplan, the scan enable buffering, the bump array and
the RTL changes of the tombstone checker.

Slow-corner setup after placement
---------------------------------

Runs r1 and r2 missed setup on the SRAM read data, which fed the next address
and chip enable across both banks through one cycle of logic:

.. code-block:: text

   worst slack max -100.80
   tns max -16415.87

The checker was changed to drive the SRAM address pins and the walk's index
sums from prepared registers. From r3 on the functional setup slack was
positive. In r6 the worst path is the MBIST broadcast (``u_mbist/mbist_active``
through a 21 and 22 fanout buffer chain to the write-data mux of
``u_sram_b0_w0``), which ends on the SRAM's 50 ps setup time.

Scan enable
-----------

The scan swap put all 13,600 SE pins on ``scan_en`` with no buffer, because the
resizer leaves a net alone while case analysis holds it constant:

.. code-block:: text

   SE 320.00 162969.73 -162649.73 (VIOLATED)

The resize stage now releases the case analysis on ``scan_en`` before its
design repair and sets it again afterwards, which adds about 1,400 buffers.

Bumps and SRAM-row IR
---------------------

The first bump array had three columns on a 199 um die. It now has four, on
one 50 um checkerboard shared by VDD and VSS. The floorplan estimate of the
SRAM row read twice the expected drop (2.04% against 1.02%), because
``set_pdnsim_inst_power`` adds to the Liberty power instead of replacing it.
Each SRAM is now topped up to 3 mW. With the SRAMs alone, the solver gives
0.85% on both rails (r6).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Placed cells
     - Flops
     - SLVT share
   * - r1
     - -78.9
     - -688
     - 4.3
     - 52,546
     - 13,490
     - 16.3%
   * - r2
     - -100.8
     - -16,416
     - 6.1
     - 51,288
     - 13,538
     - 17.4%
   * - r3
     - +85.9
     - 0
     - 3.5
     - 52,015
     - 13,581
     - 15.6%
   * - r5
     - +81.5
     - 0
     - 3.7
     - 52,113
     - 13,650
     - 20.6%
   * - r6
     - +58.9
     - 0
     - 6.0
     - 52,096
     - 13,650
     - 20.6%

Slack is from placement parasitics with ideal clocks. The global route of r5
had no overflow (20.4% of the routing resource used, M2 34%) and read +31 ps.
Cell counts leave out the 3,803 tap and end cells and the ten SRAMs. What was not checked in these runs: scan stitching (not yet in the
flow), the shift stagger (remove_buffers took out the delay lines in r5 and
r6), the clock tree and routing.

Full run route-r3
=================

Run route-r3 built the design from the RTL to the routed layout in an empty
build folder with the files of commit 3aff438 (``make eco NUM_CORES=14``, of
which this record covers synthesis to the final report; the ECO that
followed is eco-r4). It replaces the database of route-r2, which had not
been built again after the bump feed points moved into a script of their own
and whose stamps had been renamed by hand (``eco-r2.rst``). Every stamp of
route-r3 was written by make, and its names equal those of route-r2
(``floorplan.5be5646ab5d0``, ``place.674ed08180b0``, ``cts.b15aad1f7d16``,
``route.09ea44a7783c``), since the stage inputs have not changed since
then.

An earlier ECO attempt on the route-r2 database, with the same ECO scripts,
reached detailed routing and was cut off when its machine stopped. Its
database was lost with the build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - Peak memory (MB)
   * - floorplan, with the power grid
     - 179
     - 1,963
   * - placement
     - 278
     - 1,541
   * - clock tree, balancing and repair
     - 618
     - 1,780
   * - global route and repair
     - 357
     - 2,520
   * - detailed route
     - 4,050
     - 28,760
   * - fill and final report
     - 223
     - 2,873

The run repeated route-r2 at every point that its record gives: the clock
balancing step took out the same 10 buffers and ended at 477.1 to 506.9 ps
(spread 29.8 ps, mean 494.3 ps) over 13,171 ``clk`` sinks, hold repair
inserted 1,653 buffers after the tree and 465 after global routing, and
detailed routing reached zero violations in seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24541.
   [INFO DRT-0199]   Number of violations = 3472.
   [INFO DRT-0199]   Number of violations = 2651.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:31:45, elapsed time = 01:04:30, memory = 24221.86 (MB), peak = 28760.98 (MB)

The ECO stage on this database (eco-r4) then printed the same counts and
edits as the attempt on route-r2 (four clock pads, 21 port registers, 315
test-mode hold cells, 381 cells new, resized or moved). Route-r3 was not
given a sign-off run of its own.

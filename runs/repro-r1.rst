Rebuild check repro-r1
======================

Run repro-r1 rebuilt the design from a fresh clone of commit 3cec523 in an
empty build folder (``make route NUM_CORES=14``, then ``make split
NUM_CORES=14``), to check that make repeats the layout that eco-r6 was
built on. Every stage ran with the same thread count as route-r3 and
split-r1.

Result
------

Each stamp came out with the name of route-r3's (``synth.552974c01750``,
``floorplan.5be5646ab5d0``, ``place.674ed08180b0``, ``cts.b15aad1f7d16``,
``route.09ea44a7783c``), and the databases match route-r3's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 of route-r3 and repro-r1
   * - ``4_cts.odb``
     - 57cfd4881b589ffca0e85d04533948a4
   * - ``5_1_grt.odb``
     - 03749ed42cf6b9048d5b742f63745dd8
   * - ``5_2_route.odb``
     - 2abe66a74e733f4d89fa13793a7135c5
   * - ``6_final.odb``
     - 7fd703099616cebfb631350c6ac85d3f
   * - ``6_final.v``
     - bf98c24bb5223b4514bd992e4d25416a

The logs of synthesis, placement, the clock tree and global routing differ
from route-r3's only in elapsed times. Detailed routing took the same
seven iterations to zero violations (24,541, 3,472, 2,651, 88, 5, 5, 0) in
3,557 s with a peak of 29.3 GB, and the whole of ``make route`` took 94
minutes.

The split stage then repeated split-r1 in the same way. Its stamp is
``split.d1770c3a1b11``, as before, the clock split log and the log of its
global routing equal split-r1's but for elapsed times, and detailed routing
took the same seven iterations (24,268, 3,685, 2,802, 60, 26, 26, 0) in
3,664 s with a peak of 29.5 GB. ``make split`` took 72 minutes.

.. list-table::
   :header-rows: 1

   * - File of the split stage
     - MD5 of split-r1 and repro-r1
   * - ``5_0_eco.odb``
     - 3af446e38956ad8ee7d2118dafd32f3d
   * - ``5_1_grt.odb``
     - c5d0d8a402ef3eca8f2dd4ebf0eb60a5
   * - ``5_2_route.odb``
     - 386bd93da059e92844bdb98babecd9b0
   * - ``6_final.odb``
     - 461a27a985a22526af8388c2a85c17ad
   * - ``6_final.v``
     - 280752c855b10cb4a7d744f21a975481

What was not run
----------------

The ECO stage (about 75 minutes) and the checks after it were not repeated,
so that the work could land within the session. The ECO reads only the
split stage's database and committed files, and its stamp name in the
eco-r6 build matches the current commit, but its repeat is not shown here.

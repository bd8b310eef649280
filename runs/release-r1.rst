Fresh-clone release run release-r1
==================================

Run release-r1 is ``make -j 8 signoff NUM_CORES=14`` in a fresh clone of the
release commit f241a6a, with ``build/`` a link to an empty folder under
``/var/cache``, started at 17:52 as one command. It rebuilds every stage from
the RTL, runs the own checks, writes the views, runs the whole sign-off with
the release bars and the chip-side view check. For its first two hours it
shared the machine with signoff-r1.

Progress
--------

The run had not finished when the session's work was landed. It had reached
the ECO stage's detailed routing, after its target lists and global routing. Each stage it finished came out under the stamp name of the
earlier builds, and its databases equal theirs byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 of release-r1
     - Equal to
   * - ``base/4_cts.odb``
     - 57cfd4881b589ffca0e85d04533948a4
     - route-r3, repro-r1
   * - ``base/5_2_route.odb``
     - 2abe66a74e733f4d89fa13793a7135c5
     - route-r3, repro-r1
   * - ``base/6_final.odb``
     - 7fd703099616cebfb631350c6ac85d3f
     - route-r3, repro-r1
   * - ``base/6_final.v``
     - bf98c24bb5223b4514bd992e4d25416a
     - route-r3, repro-r1
   * - ``split/5_0_eco.odb``
     - 3af446e38956ad8ee7d2118dafd32f3d
     - split-r1, repro-r1
   * - ``split/5_1_grt.odb``
     - c5d0d8a402ef3eca8f2dd4ebf0eb60a5
     - split-r1, repro-r1
   * - ``split/5_2_route.odb``
     - 386bd93da059e92844bdb98babecd9b0
     - split-r1, repro-r1
   * - ``split/6_final.odb``
     - 461a27a985a22526af8388c2a85c17ad
     - split-r1, repro-r1
   * - ``split/6_final.v``
     - 280752c855b10cb4a7d744f21a975481
     - split-r1, repro-r1
   * - ``eco/5_0_eco.odb``
     - e0209dc7eb5f2e5845d9f8297e026baa
     - eco-r6, repro-r2
   * - ``eco/5_1_grt.odb``
     - 29e38f932fa32e210747b2a25ccb70a8
     - eco-r6, repro-r2

The one exception is the routing stage's ``5_1_grt.odb``, which is
400 bytes longer than repro-r1's. Its log differs from repro-r1's only in the
clone's folder name (``release`` against ``repro``, two characters longer)
and in elapsed times, and the detailed routing read from it took the same
seven iterations (24,541, 3,472, 2,651, 88, 5, 5, 0) to an equal database.
That is consistent with the folder name stored in the database, which was
not checked further. Detailed routing of the first stage took 85 minutes
(1,071% CPU, 28.9 GB peak) with signoff-r1 beside it; the split stage's took
the same seven iterations as split-r1 (24,268 to 0). The ECO stage's
detailed routing had begun the same way as eco-r6's (24,409 and 3,628
violations after its first two iterations) when the work was landed.

What was not run
----------------

The ECO stage, the own checks, the views and the whole sign-off run of this
clone did not run to the end before the stop, so release 1.0 has no
fresh-clone verdict yet. signoff-r1 ran the same command at the same commit
in the eco-r6 build, whose ECO stage repro-r2 had rebuilt byte for byte from
the same split database, and gave SIGNOFF PASS.

Run release-r2 (``release-r2.rst``) then ran the same command to the end in a
fresh clone of commit 1146080, whose build inputs equal f241a6a's, and gave
SIGNOFF PASS.

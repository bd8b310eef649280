Clock tree run cts-r1
=====================

Run cts-r1 took the placed database of place-r7 (``SNAP_DEPTH`` 16) through
the flow's clock tree step with ``make route NUM_CORES=8``. It failed in the
post-CTS timing repair, and no routing was started.

What the tools reported
-----------------------

The tree builder made one tree for each root output and one for each gated
clock net, for example:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 4
   [INFO CTS-0098] Clock net "u_resolver\/out_clk"
   [INFO CTS-0099]  Sinks 273

After the functional SDC was read again with the tree built, the repair found
hold misses on almost every endpoint and ran out of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 18069 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11728 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint left was ``u_tomb_check/pin_data[63]`` at -83.9 ps, with a
hold TNS of -51.7 ns.

Diagnosis
---------

The four ``qcmp_clock_root`` outputs of ``clk`` and the register root each
got a tree of their own, and every clock gate below them another, with no
balancing between them. Registers of one group then see the clock of another
group early or late by more than the hold margin, and the pin registers of
g0 see the input ports against a tree whose latency differs from the mean
that the port budgets count from. The hold misses are a clock structure
problem, not a data path problem, so buffering the data paths cannot close
them.

What follows
------------

The next clock tree run balances the group roots against each other: the
tree below each root is built first, then the insertion delays are compared
and the shorter roots are padded at the root, and gated branches are built
with the registers that they serve (the tree builder's ``-clk_nets`` list and
the closing notes on gated branches). The SRAM clock pins are taken off
before the tree and joined to the g2 register tree after it. No figure of
this run goes into the README.

Probe on place-r8
-----------------

To see the tree itself, the clock tree step was repeated by hand on the
placed database of place-r8 (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets`` as the flow runs it, then the functional SDC read again
with the tree built), without any repair. It is a scratch probe, not a flow
run. At the slow corner the ``clk`` tree reaches its registers between 460
and 669 ps (209 ps of skew against the 80 ps limit), with the longest
branches on the gated tombstone pin registers of g0:

.. code-block:: text

   460.30         network latency u_tomb_check/next_end[101]$_DFF_P_/CLK
           669.37 network latency u_tomb_check/pin_data[45]$_DFF_P_/CLK
   worst slack min -134.70

The worst hold path runs from ``tomb_data[14]`` into
``u_tomb_check/pin_data[14]``. Its input delay counts from a port register
that the clock reaches at 314 ps, while the pin register itself is reached
much later, so the port registers are far outside the 30 ps window around
their mean. The next clock tree run must therefore also balance the g0 port
registers, gated or not, against each other.

Quanzhou-CMP integration notes
==============================

``qcmp`` is one flat ASAP7 block, 195.588 um x 150.120 um, with its ten
256x64 SRAMs inside. It is fed by its own M9 bump pads on a 50 um pitch, and
its signal pins sit on the south edge (M5) and the west edge (M4). Signals use
M1 to M7 only. This page lists what you get to place the block in the chip
and what the chip must give it. The pins, registers and protocols are
described in *Quanzhou-CMP interface*, and the clocks, floorplan and budgets
in *Quanzhou-CMP specification*.

Hand-off views
--------------

Views that are text and small are committed in ``views/``. The others are
built by ``make views`` from the routed layout into ``build/qcmp/views/``.
``make publish-views`` copies the built abstract and timing models into
``views/``, and the whole sign-off run checks that the committed copies equal
the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Notes
   * - Layout
     - ``build/qcmp/views/qcmp.gds``
     - routed, filled and streamed by the ECO stage
   * - Abstract
     - ``views/qcmp.lef``
     - 1,426 pins (1,424 signals, VDD and VSS on M9); every layer that the
       block uses is obstructed over its whole area
   * - Netlist
     - ``build/qcmp/views/qcmp.v``
     - final netlist with scan and the clock tree
   * - Parasitics
     - ``build/qcmp/views/qcmp.spef``
     - one extraction with the platform's rules
   * - Timing models
     - ``views/qcmp_<mode>_<corner>.lib``
     - nine, for ``func``, ``shift`` and ``capture`` at ``slow``, ``typ``
       and ``fast``, each with the SDC it was written from beside it in
       ``build/qcmp/views/``
   * - Constraints
     - ``constraints/qcmp_func.sdc``, ``qcmp_shift.sdc``, ``qcmp_capture.sdc``
     - the block's sign-off constraints, one file for each mode
   * - Pin order
     - ``views/qcmp.pins``
     - name, edge, layer and centre of every signal pin
   * - Scan chains and shift groups
     - ``views/qcmp_chains.txt``
     - the 16 chains element by element, with shift group and inversion
       parity, and the register count of each group
   * - Bump feed points
     - ``views/qcmp.power_sources.toml``
     - the M9 points where the chip's bumps feed VDD and VSS
   * - IR reports
     - ``views/qcmp_func_ir.txt``, ``views/qcmp_shift_ir.txt``
     - static drop of both rails in functional mode at the workload's power
       and in the shift window

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty loaded and the wires extracted from the
routed layout. With several corners loaded, the fast model would get the slow
clock-to-output delays and hide hold misses at the chip level. The models are
written from a copy of the mode's SDC without ``set_driving_cell``, because
the model generator counts the clock port's driver into every arc. Apply the
chip's own port drivers when you time the block.

The test-mode models are written on ``test_clk`` alone. The four group clocks
of the sign-off SDCs start inside the block, and the model generator drops
every arc of a clock that starts inside the block. Without them ``test_clk``
runs through the same group roots and delay lines, so the stagger of each
group is part of its arcs. In ``shift`` the root selects and the scan flops
are held at their shift setting in place of ``scan_en``, because the timer
passes no clock through a clock gate whose test enable is held at 1. The
``shift`` model therefore also has setup and hold arcs on ``scan_en``, which
you must keep static while shifting anyway.

.. list-table:: Arcs and clock insertion delay of the models (ps, eco-r6 layout, views at commit 18bed0d)
   :header-rows: 1

   * - Mode
     - Arcs
     - Clock
     - SS min / max
     - TT min / max
     - FF min / max
   * - ``func``
     - 2,620
     - ``clk``
     - 232.1 / 390.6
     - 167.3 / 288.2
     - 131.2 / 230.2
   * - ``func``
     -
     - ``reg_clk``
     - 390.0 / 430.1
     - 287.6 / 318.0
     - 229.6 / 254.1
   * - ``shift``
     - 224
     - ``test_clk``
     - 320.8 / 3,350.6
     - 233.7 / 2,266.9
     - 184.7 / 1,671.9
   * - ``capture``
     - 2,654
     - ``test_clk``
     - 245.8 / 461.4
     - 176.0 / 339.5
     - 136.9 / 270.3

In ``shift`` the maximum insertion delay is that of group 3, three steps of
the delay line after group 0. Every port register is in group 0, so the ports
see no stagger. The ``shift`` model has arcs for the 16 ``scan_in`` and 16
``scan_out`` pins and for the functional outputs, which still toggle while
shifting. Functional inputs have no arcs in ``shift``, since the data inputs
of the scan flops are not timed in that mode.

The SRAM view has typical delays only, and every SDC derates its cell delays
by 10% each way. Arcs through an SRAM are therefore estimates at SS and FF.

Clocks and test
---------------

Drive ``clk`` at 0.9375 ns and ``reg_clk`` at 10 ns. The two are asynchronous
and every crossing is inside the register port. In test mode the chip drives
``test_clk`` at 8 ns, and ``scan_en`` may change only while ``test_clk`` is
held low as *Quanzhou-CMP interface* states under Ports. Otherwise a delayed group sees an
extra edge. The 16 chains start at a lockup latch and end at a flop, both in
group 0, so ``scan_in`` and ``scan_out`` are timed against the undelayed
root. The chain lengths and the inversion parity from each ``scan_in`` to
each element are in ``views/qcmp_chains.txt``. Your pattern generator needs
them, because ASAP7's scan flop has only an inverted output.

Power
-----

The bumps lie on one 50 um grid over the block, VDD and VSS alternating as a
checkerboard (six of each). Each sits over a 16 um M9 pad of the block, drawn
as 1.6 um bars across the straps of its rail. The feed points in ``views/qcmp.power_sources.toml`` are
the strap crossings under each pad, and the IR figures below assume an ideal
supply at those points. The drop of the package and of the chip above the
bumps adds to the block's own drop, so the chip keeps the rest of each 3%
limit.

.. list-table:: Static IR drop of the block (eco-r6)
   :header-rows: 1

   * - Mode
     - VDD
     - VSS
     - Limit
     - Left for the chip
   * - functional, at peak power
     - 1.98%
     - 1.81%
     - 2.4% (3% at 1.25 times peak)
     - 0.42% VDD, 0.59% VSS at peak
   * - shift window
     - 0.76%
     - 0.69%
     - 3%
     - 2.24% VDD, 2.31% VSS

The functional figures come from the whole sign-off run on eco-r6 at commit
65a0197, and the shift figures from ``make shift-ir`` on the same layout at
commit 97266b4.

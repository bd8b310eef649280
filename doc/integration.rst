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

What the chip gives the block
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What the block needs
   * - ``clk``
     - 0.9375 ns (1066.7 MHz), with a slew at the pin no slower than the
       clock pin table below
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
   * - ``test_clk``
     - 8 ns (125 MHz) for shift and capture, low when not in use
   * - Clock balance
     - the chip's flops on each port path clocked at the block's reference
       arrival of the clock pin table, so that the port budgets hold
   * - Port timing
     - the chip side of every port within its budget: core inputs launched
       at most 375 ps and core outputs captured at least 420 ps into the
       ``clk`` period, 5 ns on the register port, 4 ns on every port in the
       test modes, and a minimum of 0 ps on every port for hold
   * - Resets
     - ``rst_n`` low for at least 64 ``clk`` cycles and ``reg_rst_n`` for at
       least 4 ``reg_clk`` cycles, with the clock running (table below)
   * - Mode pins
     - ``test_mode`` and ``scan_en`` at 0 in functional operation, and
       ``scan_en`` changed only under the root switching protocol
   * - Supply
     - VDD and VSS from six bumps each on the 50 um grid, feeding the block's
       M9 pads, with the package and chip drop inside the IR left for the
       chip (table below)
   * - Port drivers and loads
     - each signal port driven by about a ``BUFx2_ASAP7_75t_R`` and loaded
       with about 4 fF, the figures that sign-off assumed

What the chip gets
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What the block gives
   * - Merged output
     - one 128-bit beat per ``clk`` cycle at full rate, one record every two
       cycles (the workload run measures 2.0 cycles a record)
   * - Port registers
     - every register on a functional port path is in group 0 or on the
       register port's root, so the ports see no shift stagger in any mode
   * - Timing models
     - nine Liberty models and the abstract, as listed above, with the limits
       given under Timing models
   * - Test
     - 16 scan chains of 823 or 824 flops, MBIST on all ten SRAMs through the
       register port
   * - IR reports
     - the block's own static drop in both modes

Clock pins
----------

The models give each clock pin a minimum and a maximum insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``): the earliest and the
latest clock arrival at any register behind the pin. The port budgets are
measured from the reference register of each clock, which the sign-off run
picks as the register nearest the mean arrival. Balance the chip's port flops
to the reference arrival. The slew column is the slew at the pin that sign-off
assumed, with a ``BUFx2_ASAP7_75t_R`` driving it. A slower clock edge at the
pin adds to the block's insertion delay and to its skew.

.. list-table:: Clock pins (ps; models of release 1.1 as committed; reference arrival and slew from sign-off's clocks check on the released layout, run power-r3)
   :header-rows: 1

   * - Mode
     - Pin
     - Corner
     - Model min / max
     - Reference arrival
     - Slew at the pin
   * - ``func``
     - ``clk``
     - SS / TT / FF
     - 394 / 486, 285 / 365, 225 / 298
     - 478.2, 349.4, 278.4
     - 57, 37, 26
   * - ``func``
     - ``reg_clk``
     - SS / TT / FF
     - 450 / 487, 334 / 360, 270 / 290
     - 501.8, 364.7, 291.5
     - 43, 27, 19
   * - ``shift``
     - ``test_clk``
     - SS / TT / FF
     - 437 / 3,506, 326 / 2,379, 265 / 1,764
     - 524.1, 383.7, 305.9 (group 0); 559.4, 403.8, 320.4 (register port)
     - 86, 55, 40
   * - ``capture``
     - ``test_clk``
     - SS / TT / FF
     - 410 / 522, 296 / 385, 232 / 310
     - 523.2, 383.0, 305.4 (group 0); 558.4, 403.0, 319.8 (register port)
     - 86, 55, 40

The reference arrivals include the delay of the driver that sign-off puts on
the pin (26 ps for ``clk`` and 17 to 19 ps for ``reg_clk`` at SS), which the
models leave out, so the ``reg_clk`` references lie a few ps above the
models' maximum.

In ``shift`` the maximum is that of group 3, three steps of the delay line
after group 0, so it is no target for balancing. Every port register is in
group 0 or on the register port's root, whose reference arrivals are given.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty loaded and the wires extracted from the
routed layout with the platform's rules and read back into the timer. With
several corners loaded, the fast model would get the slow clock-to-output
delays and hide hold misses at the chip level. The models are written from a
copy of the mode's SDC without ``set_driving_cell``, because the model
generator counts the clock port's driver into every arc. Apply the chip's own
port drivers when you time the block.

The test-mode models are written on ``test_clk`` alone. The four group clocks
of the sign-off SDCs start inside the block, and the model generator drops
every arc of a clock that starts inside the block. Without them ``test_clk``
runs through the same group roots and delay lines, so the stagger of each
group is part of its arcs. In ``shift`` the root selects and the scan flops
are held at their shift setting in place of ``scan_en``, because the timer
passes no clock through a clock gate whose test enable is held at 1. The
``shift`` model therefore also has setup and hold arcs on ``scan_en``, which
you must keep static while shifting anyway.

.. list-table:: Arcs of the models (release 1.1, as committed at 5b3d3a3)
   :header-rows: 1

   * - Mode
     - Arcs at each corner
     - Ports with arcs
   * - ``func``
     - 2,620
     - every functional port; the scan ports are not timed in ``func``
   * - ``shift``
     - 224
     - ``scan_in``, ``scan_out``, the outputs and the register port
   * - ``capture``
     - 2,654
     - every port

Use the models for setup. Their limits, all measured by ``make view-check``
(run views-r2), are these:

- No OCV. The model generator leaves out the SDC's 5% derate, so apply your
  own derate to the block's arcs, as you do to your own cells.
- One clock-to-output arc for each output, the late one. A hold check at the
  block's outputs against the model is not the block's hold. At SS it read up
  to 142 ps better than the block's own figure, at FF in the test modes up to
  48 ps worse.
- Input hold constraints read up to 95 ps better than the block's own figures
  at SS.
- ``scan_in`` setup is checked at the opening edge of the chain head latch.
  The block lets that latch borrow, so the model reads 186 to 339 ps of setup
  miss that the block does not have.

Take hold at the block's ports from the budgets instead: every port meets a
minimum delay of 0 ps in every mode at SS and FF in the block's sign-off.

The SRAM view has typical delays only, and every SDC derates its cell delays
by 10% each way. Arcs through an SRAM are therefore estimates at SS and FF, as
are the block's own figures that rest on them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run
     - Order
   * - ``rst_n``
     - 64 ``clk`` cycles (60 ns)
     - ``clk``
     - either order, or together with ``reg_rst_n``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - ``reg_clk``
     - either order, or together with ``rst_n``

Each reset takes effect at the second rising edge of its clock after the pin
falls, through its own synchronizer, and clears only its own domain. After
power-up, assert both. A register write cut short by ``reg_rst_n`` may or
may not have taken effect. Repeat a cut write of a setting or of
``MBIST_START``. A cut ``START`` has taken effect if ``STATUS`` shows ``BUSY``
or a port has taken a beat since it was written, and must then not be
repeated, because the block would run a second job that waits for records
that went to the first. Repeat it only if neither holds. *Quanzhou-CMP
interface* gives what each domain sees while the other is in reset.

Power
-----

The bumps lie on one 50 um grid over the block, VDD and VSS alternating as a
checkerboard. Each sits over a 16 um M9 pad of the block, drawn as 1.6 um
bars across the straps of its rail. The feed points in
``views/qcmp.power_sources.toml`` are the strap crossings under each pad
(130 for VDD, 120 for VSS), and the IR figures below assume an ideal supply at
those points.

.. list-table:: Bump pads (centre, um from the die's lower left corner)
   :header-rows: 1

   * - Rail
     - Pads
   * - VDD
     - (22.8, 25.1), (122.8, 25.1), (72.8, 75.1), (172.8, 75.1),
       (22.8, 125.1), (122.8, 125.1)
   * - VSS
     - (72.8, 25.1), (172.8, 25.1), (22.8, 75.1), (122.8, 75.1),
       (72.8, 125.1), (172.8, 125.1)

The drop of the package and of the chip above the bumps adds to the block's
own drop, so the chip keeps the rest of each 3% limit.

.. list-table:: Static IR drop of the block (release 1.1)
   :header-rows: 1

   * - Mode
     - VDD
     - VSS
     - Limit
     - Left for the chip
   * - functional, at peak power (1,250 to 7,000 ns of the workload run)
     - 1.47%
     - 1.35%
     - 2.4% (3% at 1.25 times peak)
     - 0.93% VDD, 1.05% VSS at peak
   * - shift window, SS
     - 0.70%
     - 0.71%
     - 3%
     - 2.30% VDD, 2.29% VSS
   * - shift window, TT
     - 0.68%
     - 0.70%
     - 3%
     - 2.32% VDD, 2.30% VSS
   * - shift window, FF
     - 0.93%
     - 0.80%
     - 3%
     - 2.07% VDD, 2.20% VSS

The functional figures come from the sign-off power and ir checks on the
released layout, read while every run of the workload streams, at 62.52 mW
(run power-r3). The shift figures come from ``make shift-ir`` on the same
layout (run release-r3).

Scan test
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Shift and capture clock
     - ``test_clk`` at 125 MHz (8 ns) for both, ``test_mode`` at 1
   * - Shift
     - ``scan_en`` at 1; group g0 is clocked undelayed and g1, g2 and g3
       after one, two and three steps of the delay line (0.66 ns a step at
       TT, 0.99 ns at SS, 0.48 ns at FF)
   * - Capture
     - ``scan_en`` at 0; every group on ``test_clk`` undelayed
   * - Root switching protocol
     - stop ``test_clk`` low after a falling edge, wait at least 8 ns, change
       ``scan_en``, and keep ``test_clk`` low for at least another 4 ns
       before its next rising edge
   * - Chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 13 have 824 flops
       and chains 14 and 15 have 823, 13,182 flops in all
   * - Chain ends
     - each chain starts at a lockup latch and ends at a flop, both in g0, so
       ``scan_in`` and ``scan_out`` see no stagger
   * - Lockup latches
     - a ``DLLx1_ASAP7_75t_R`` wherever a chain passes from an earlier group
       to a later one, 2 to 4 latches a chain including the head
   * - Shift groups
     - g0: 1,830 flops on ``u_root_g0`` and 79 on the register port's root
       ``u_root_reg``; g1: 4,023; g2: 5,054; g3: 2,196
   * - Inversion
     - every scan flop shifts through its inverted output, so an element's
       value at ``scan_out`` is inverted when its parity in
       ``views/qcmp_chains.txt`` is odd; chains 0 to 13 pass ``scan_in``
       through unchanged and chains 14 and 15 inverted
   * - SRAMs in shift
     - chip enables forced off and SRAM clocks stopped at their clock gates
       while ``scan_en`` is 1; in capture an SRAM is clocked only where its
       chip enable is high

The chain view lists every element of every chain with its group and parity,
and your pattern generator needs it. ``make scan-sim-final`` runs a load, a
capture and an unload of every chain on the final netlist under the protocol.

Memory BIST
-----------

MBIST runs from the register port and takes about 2,600 ``clk`` cycles. No
job may run at the same time.

.. list-table::
   :header-rows: 1

   * - Step
     - Register access
   * - Start
     - write ``CONTROL`` (0x02) with bit 1 (``MBIST_START``) set
   * - Sequence
     - March C- on all ten memories in parallel: write 0 up, read 0 and write
       1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write
       0 down, read 0
   * - Wait
     - poll ``STATUS`` (0x03) until ``MBIST_DONE`` (bit 7) is 1;
       ``MBIST_BUSY`` (bit 6) is 1 while it runs
   * - Result
     - ``MBIST_FAIL`` (bit 8) is 1 if any read miscompared;
       ``MBIST_FAIL_MAP`` (0x08) bits [4:0] name the failing memories of
       bank 0 and bits [9:5] those of bank 1
   * - Afterwards
     - after a passing run every word of every memory holds zero; a job
       loads its tombstone list again before using it

A start while a job runs is refused and sets ``MBIST_REFUSED`` (bit 9).

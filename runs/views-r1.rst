Timing model check views-r1
===========================

Run views-r1 wrote the nine hand-off timing models of the eco-r6 layout again
(``make views``, one OpenROAD session a mode and corner) after the models
became committed views, and counted their arcs. The ``func`` models were
complete, but the ``shift`` models had three arcs each and the ``capture``
models 123. Every arc of ``scan_in``, ``scan_out`` and the functional ports
was missing from both test modes.

Cause
-----

``write_timing_model`` puts each arc on the port where its clock starts. The
test-mode SDCs create the group clocks ``tck_g0`` to ``tck_g3`` on the root
select cells inside the block, so every arc of a group clock had no port and
was dropped without a message. Only the register port, whose root passes
``test_clk`` itself, kept its arcs.

With the group clocks taken out, ``shift`` still gave arcs for 4 of the 16
``scan_in`` pins. A timing report of ``scan_in[3]`` showed the reason::

    Startpoint: scan_in[3] (input port clocked by tck_g0)
    Endpoint: scan_head_3 (negative level-sensitive latch)
    Path Group: unconstrained

With ``scan_en`` held at 1 by case analysis the timer passes no clock through
a clock gate, since the gate's CLK to GCLK arc depends on its test enable, so
every chain head or tail behind a gate has no clock. The skew script and the
ECO target lists already hold the root selects and the scan flops' SE pins in
place of ``scan_en`` for this reason. Sign-off's own timing of ``shift`` is
not affected.

Fix
---

``scripts/write_views.tcl`` (commit 18bed0d) writes the test-mode models from
a copy of the SDC without the group clocks, so ``test_clk`` runs through the
same roots and delay lines, and in ``shift`` it holds the root selects and
the SE pins at their shift values in place of ``scan_en``. The port delays of
the SDC do not enter a model: a ``func`` model written with every
``set_input_delay`` and ``set_output_delay`` removed was equal byte for byte
to the one written with them.

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs before
     - Arcs after
   * - ``func`` (each corner)
     - 2,620
     - 2,620, equal byte for byte
   * - ``shift`` (each corner)
     - 3
     - 224 (16 ``scan_in`` with setup and hold, 16 ``scan_out``, 172
       functional and register port outputs, ``scan_en``, the clock tree)
   * - ``capture`` (each corner)
     - 123
     - 2,654

The models were then committed to ``views/`` by ``make publish-views``, so
that sign-off's rebuilt check compares each later build with them. No model
was read into a chip-level timing run, so the arcs are counted but not used.

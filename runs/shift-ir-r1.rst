Shift IR at every corner shift-ir-r1
====================================

Run shift-ir-r1 repeated the shift IR script on the eco-r6 layout at SS and FF
as well as at TT (``make shift-ir``, commit cfbd0a5). Until then the script
read only the typical Liberty at 0.7 V, so the group edges came from the
typical delay lines. At FF the rising step is shorter, so a 1 ns window can
hold three groups instead of two, at a higher supply.

The script now takes the corner's Liberty and supply (0.63, 0.70 or 0.77 V,
checked against the library's ``nom_voltage``), finds each group's edges from
that corner's clock arrivals, and solves every window that no other window
covers. The SRAMs have only a typical view, so their clock pin power is the
typical figure at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edges g0 to g3 (ns)
     - Worst window
     - Window power (mW)
     - VDD drop
     - VSS drop
   * - SS, 0.63 V
     - 0.481, 1.453, 2.401, 3.398
     - g1 and g2 rising
     - 49.72
     - 4.87 mV (0.772%)
     - 4.36 mV (0.693%)
   * - TT, 0.70 V
     - 0.350, 1.000, 1.627, 2.306
     - g1 and g2 rising
     - 56.02
     - 5.33 mV (0.761%)
     - 4.82 mV (0.689%)
   * - FF, 0.77 V
     - 0.278, 0.752, 1.205, 1.708
     - g0 to g2 rising (VSS), g1 to g3 rising (VDD)
     - 83.31, 79.68
     - 7.78 mV (1.011%)
     - 6.17 mV (0.801%)

The TT figures equal the earlier single-corner report. FF is the worst corner,
as expected: its window holds 11,302 flops of g1 to g3 (or 11,046 of g0 to g2)
with the logic they drive, and it still leaves two thirds of the 3% limit.
The specification now states that the limit is judged at all three corners,
and ``views/qcmp_shift_ir.txt`` holds the three reports.

``make shift-ir-bad`` now runs at FF with a limit of 0.01% and fails as it
must::

    shift_ir: VDD and VSS over the limit at FF

What was not run
----------------

The wire parasitics are one extraction with the platform's rules at every
corner, and the SRAM clock power is typical at SS and FF.

01: first synthesis
===================

``trellis`` was synthesized at ``STATES`` = 8, flat for the layout and again
with every module kept for the unit counts (``make counts``). The whole chip
could not be synthesized, because ``pad_ring``, ``capture``, ``spi_slave``,
``register_file``, ``bit_output`` and ``lock_irq`` were not yet in ``rtl/``.
``STATES`` can therefore not be chosen yet, and the outline in
:doc:`../doc/floorplan` still rests on the planned size of the top.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - cells
     - registers
   * - branch metrics
     - ``u_branch``
     - 4,043
     - 692
   * - add-compare-select
     - ``u_acs``
     - 2,491
     - 268
   * - survivor paths
     - ``u_survivor``
     - 1,077
     - 267
   * - best state
     - ``u_best``
     - 669
     - 0
   * - port registers and glue
     - ``trellis``
     - 441
     - 79
   * - ``trellis``
     -
     - 8,721
     - 1,306

The flat netlist has 8,927 cells, 1,306 of them registers, and 137,921 um2.
Synthesis estimates that it meets 8.51 ns with 0.13 ns to spare, with wires
estimated from the technology LEF. The plan expected 8,000 cells at 8 states.

Not done
--------

The top's counts are missing, so the sum against 32,000 cells is open. The
record is completed when the rest of the RTL is in, by ``make counts``.

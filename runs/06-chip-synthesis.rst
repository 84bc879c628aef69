06: first synthesis of both levels
==================================

With every unit in ``rtl/`` the whole chip was synthesized for the first
time, with ``trellis`` as a black box (``make akikiki-synth``), and both levels
again with every module kept for the unit counts (``make counts``). The RTL
was that of commit 7501e45, with ``STATES`` at 4.

Cell counts
-----------

Logic cells leave out pads, SRAMs and the ``trellis`` macro. The counts come
from the synthesis that keeps every module, so they differ by a few cells
from the flat netlists that the layout reads.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - registers
   * - ``akikiki``
     - both polarizations (``u_lhcp``, ``u_rhcp``)
     - 44,721
     - 5,200
   * -
     - of which the error detectors (``u_errdet``)
     - 15,123
     - 1,908
   * -
     - of which the derotators (``u_derot``)
     - 8,133
     - 730
   * -
     - of which the interpolators (``u_interp``)
     - 7,035
     - 736
   * -
     - of which DC removal and AGC (``u_dc_agc``)
     - 5,576
     - 328
   * -
     - of which the gain trackers (``u_gain``)
     - 3,622
     - 390
   * -
     - of which the alignment delays (``u_delay``)
     - 3,177
     - 636
   * -
     - of which the sample captures (``u_capture_in``)
     - 1,751
     - 470
   * -
     - of which glue and clock gates
     - 304
     - 2
   * -
     - combiner (``u_combiner`` with its two skew FIFOs)
     - 5,262
     - 1,094
   * -
     - bit output (``u_bitout``)
     - 1,207
     - 202
   * -
     - capture (``u_capture`` with its two SRAM wrappers)
     - 688
     - 218
   * -
     - register file (``u_regs``)
     - 567
     - 113
   * -
     - SPI slave (``u_spi``)
     - 520
     - 184
   * -
     - lock and interrupt (``u_lock``)
     - 214
     - 49
   * -
     - clock and reset (``u_clocks``)
     - 175
     - 46
   * -
     - core glue (``u_core``)
     - 171
     - 20
   * -
     - ``akikiki`` logic cells
     - 53,525
     - 7,126
   * - ``trellis``
     - branch metrics (``u_branch``)
     - 2,365
     - 388
   * -
     - add-compare-select (``u_acs``)
     - 1,342
     - 144
   * -
     - survivor paths (``u_survivor``)
     - 555
     - 138
   * -
     - best state (``u_best``)
     - 239
     - 0
   * -
     - port registers and glue
     - 247
     - 79
   * -
     - ``trellis`` logic cells
     - 4,748
     - 749
   * - both
     - sum
     - 58,273
     - 7,875

The flat top has 53,576 cells, of which 64 are pads and 6 SRAMs, so 53,506
logic cells with 7,126 registers and 776,446 um2 of logic. By the estimate
of the layout that synthesis makes, the top meets 8.51 ns with 0.62 ns to
spare. Its own path report, which takes the full clock and no placement,
puts the error detector products 0.75 ns short, from
``u_lhcp/u_errdet/imaginary_factor[1]`` to
``u_lhcp/u_errdet/product_imaginary[23]``.

State count
-----------

``STATES`` was set to 4 in run 04, before the control units were written,
because the units present then already exceeded 25,194 cells, above which 4
states comes nearest 32,000. With the real total the choice holds:

.. list-table::
   :header-rows: 1

   * - ``STATES``
     - ``trellis`` cells (run 04)
     - sum with the top's 53,525
     - distance from 32,000
   * - 4
     - 4,748
     - 58,273
     - 26,273
   * - 8
     - 8,865
     - 62,390
     - 30,390
   * - 16
     - 20,591
     - 74,116
     - 42,116

The top is 2.1 times its planned 26,000 cells. The polarization pipelines
are 84% of it, and the error detectors alone more than a quarter.

The outline in :doc:`../doc/floorplan` was derived again from these counts:
a core of 1,800 um and a die of 2,520 um, against 1,780 and 2,500 um from
run 04.

Not done
--------

The ``trellis`` counts are those of run 04, which were read again by
``make counts`` at this RTL and came out the same. The counts rest on the
slow corner Liberty, and the SRAM area on its LEF. Nothing was simulated in
this run.

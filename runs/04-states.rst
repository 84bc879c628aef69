04: cell counts and the state count
===================================

``STATES`` is chosen so that the logic cells of both levels come nearest
32,000. ``trellis`` was synthesized with every module kept at each allowed
state count, by ``make counts`` on a copy of the RTL with ``STATES`` changed
in ``demod_pkg``. The synthesis aim of run 03 (0.88) was in place for all
three.

.. list-table::
   :header-rows: 1

   * - unit
     - 4 states
     - 8 states
     - 16 states
   * - branch metrics (``u_branch``)
     - 2,365
     - 4,143
     - 8,750
   * - add-compare-select (``u_acs``)
     - 1,342
     - 2,538
     - 5,194
   * - survivor paths (``u_survivor``)
     - 555
     - 1,076
     - 2,120
   * - best state (``u_best``)
     - 239
     - 671
     - 3,711
   * - port registers and glue
     - 247
     - 437
     - 816
   * - ``trellis`` logic cells
     - 4,748
     - 8,865
     - 20,591
   * - registers
     - 749
     - 1,306
     - 2,471
   * - area (um2)
     - 74,737
     - 138,809
     - 302,543

When the state count was chosen, ``capture``, ``spi_slave``,
``register_file``, ``bit_output``, ``lock_irq`` and ``pad_ring`` were not in
``rtl/``, so the top could not be synthesized whole. The units that were
present were synthesized alone, each with its modules kept and ``core_clk``
on its clock port, by the same synthesis script.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
   * - one polarization (``u_lhcp`` or ``u_rhcp``)
     - 21,648
     - 2,600
   * - of which the error detector (``u_errdet``)
     - 7,424
     - 954
   * - of which the derotator (``u_derot``)
     - 4,012
     - 365
   * - of which the interpolator (``u_interp``)
     - 3,525
     - 368
   * - of which DC removal and AGC (``u_dc_agc``)
     - 2,638
     - 164
   * - of which the gain tracker (``u_gain``)
     - 1,626
     - 195
   * - of which the alignment delay (``u_delay``)
     - 1,521
     - 318
   * - of which the sample capture (``u_capture_in``)
     - 876
     - 235
   * - combiner (``u_combiner``)
     - 5,022
     - 1,087
   * - clock and reset (``u_clocks``)
     - 155
     - 44
   * - sum of the units present, both polarizations
     - 48,473
     - 6,331
   * - capture (``u_capture``), synthesized after the choice
     - 679
     - 218
   * - SPI slave (``u_spi``), synthesized after the choice
     - 547
     - 192
   * - register file (``u_regs``), synthesized after the choice
     - 509
     - 113

The units present already hold 48,473 logic cells, against 26,000 planned
for the whole top. Every state count therefore leaves the sum above 32,000,
and the smallest sum is nearest: 53,221 at 4 states, 57,338 at 8 and 69,064
at 16, before the control units are counted. Any top of more than 25,194
cells makes 4 states the choice, so the missing units cannot change it.
``STATES`` is set to 4.

The polarization pipeline is 2.5 times its planned 8,600 cells. The error
detector alone is 7,424 cells against 1,000 planned for each polarization.

The capture, SPI slave and register file were synthesized later from their
first versions, before they were committed, for the outline in the floorplan
chapter. Their 1,735 cells bring the units counted to 50,208. The bit output,
the lock and interrupt logic and the pad ring were still missing.

``tests/cases/trellis_unit/run.sh`` passed at 4 states (5,521 decisions on
schedule, 5,297 data bits checked), and so did
``tests/cases/combining_loop/run.sh``.

Not done
--------

The whole top was not synthesized, so these are not yet the first-synthesis
counts of ``akikiki``. The reference model (``model/demod.py``) still
defaults to 8 states.

18: flat timing of the chip at its pins
=======================================

``make chip-timing`` read the whole sign-off runs of run 18, built from commit
a9a3393 (``AKIKIKI_SIGNOFF=build/release/signoff/akikiki`` and
``TRELLIS_SIGNOFF=build/release/signoff/trellis``), and timed every pin of
``akikiki`` flat in ``func``, ``shift`` and ``capture`` at the slow and fast
corners, on 4 threads. The six sessions took 38 s together. Every row was read,
every slack of the constraints is positive, and every margin to the board
budgets of the interface chapter equals its slack::

   PASS chip_timing/akikiki/func/slow_1p08V_125C: 17 rows read
   PASS chip_timing/akikiki/capture/fast_1p32V_m40C: 11 rows read
   MISS chip_timing/probe: capture slow scan_en, case analysis lifted hold: slack -1.630 ns
   PASS chip_timing: 29 pin rows in 6 tables, every slack and margin at least 0

The tables are in :doc:`../doc/chip_timing`. The worst setup path of the pins
is the worst of the chip in ``func``, and it agrees with the flat timing check
of the same run. The worst hold of the flat check lies inside the core, so the
pins keep more.

.. list-table::
   :header-rows: 1

   * - figure
     - flat timing check, run 18
     - pin rows, this run
   * - setup WNS, ``func``, slow (ns)
     - 0.350
     - 0.350 (``rhcp_data[9]``, rising edge)
   * - setup WNS, ``shift`` and ``capture``, slow (ns)
     - 1.071
     - 1.071 (``spi_miso``)
   * - hold WNS, every mode, fast (ns)
     - 0.097
     - 0.181 (``lhcp_data[6]`` in ``shift`` and ``capture``)

The sample inputs that the rising edge takes keep only 0.35 ns of setup,
because the hold repair of the test modes put five delay cells between the pad
and each ``in_phase`` register. The worst of them, at the slow corner::

   12.500   12.500   clock rhcp_clk (fall edge)
    0.000   12.500   clock network delay (propagated)
    8.500   21.000 v input external delay
    0.044   21.044 v rhcp_data[9] (in)
    0.964   22.008 v u_pads/pad_rhcp_data_9/p2c (sg13g2_IOPadIn)
    0.156   22.164 ^ rebuffer8072/Y (sg13g2_inv_4)
    0.657   22.822 ^ hold11070/X (sg13g2_dlygate4sd3_1)
    0.601   23.423 ^ hold11071/X (sg13g2_dlygate4sd3_1)
    0.597   24.019 ^ hold11072/X (sg13g2_dlygate4sd3_1)
    0.646   24.665 ^ hold11073/X (sg13g2_dlygate4sd3_1)
    0.111   24.775 v rebuffer8073/Y (sg13g2_inv_4)
    0.672   25.447 v hold12110/X (sg13g2_dlygate4sd3_1)
    0.000   25.447 v u_core/u_rhcp/u_capture_in/in_phase[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
    0.002   26.388 ^ u_core/u_rhcp/u_capture_in/in_phase[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.250   26.138   clock uncertainty
    0.000   26.138   clock reconvergence pessimism
   -0.341   25.797   library setup time
   ...
             0.350   slack (MET)

``out_data`` leaves about 2 ns later than the edge of ``out_clk`` that the same
core clock edge makes, so it is valid 14.96 ns before the rising edge of
``out_clk`` at the slow corner, not the 17 ns that the interface chapter gives
from core cycles. The budget of 10 ns holds::

   34.040   34.040   clock core_clk (rise edge)
    0.132   34.229 ^ u_pads/pad_core_clk/p2c (sg13g2_IOPadIn)
   ...
    0.002   36.496 ^ u_core/u_bitout/out_data$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    0.332   36.828 ^ u_core/u_bitout/out_data$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...
    4.788   42.488 ^ u_pads/pad_out_data/pad (sg13g2_IOPadOut16mA)
            42.488   data arrival time
   51.060   51.060   clock out_clk (rise edge)
    6.533   57.593   clock network delay (propagated)
   -0.250   57.343   clock uncertainty
    0.102   57.445   clock reconvergence pessimism
  -10.000   47.445   output external delay
   ...
             4.958   slack (MET)

``scan_en`` has no check in any mode, because the case analysis of each mode
holds it. Timed as a tester input with that lifted, its hold to the scan
enables misses::

    0.000    0.000 ^ input external delay
    0.041    0.041 ^ scan_en (in)
    0.176    0.217 ^ u_pads/pad_scan_en/p2c (sg13g2_IOPadIn)
   ...
    0.001    0.550 ^ u_core/u_rhcp/u_derot/ic_high[14]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
   ...
    0.199    1.341 ^ u_core/u_rhcp/u_gate/u_cell/GCLK (sg13g2_slgcp_1)
   ...
    0.002    2.434 ^ u_core/u_rhcp/u_derot/ic_high[14]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    0.050    2.484   clock uncertainty
   -0.303    2.180   library hold time
   ...
            -1.630   slack (VIOLATED)

Nothing was changed in the design. The ``scan_en`` miss is a rule for the
tester (hold ``scan_en`` 1.7 ns past a rising edge of ``core_clk``, or change
it with the clock stopped), and it is listed in the chapter. The script failed,
as it must, on a table with a blank slack, on a missing table, and on a copy of
the constraints without the ``spi_miso`` output delay (``spi_miso setup: no
timed path``).

Not run: the typical corner, and any timing of the path from the ``spi_csn``
pin to the frame clock mux, where ``spi_frame`` is defined. Only the worst
path of each pin row is reported, and the interface chapter was not changed.

09: four-state reset check of the chip
======================================

The chip was started from an unknown state in the four-state simulator, with
``rst_n`` low for 16 core cycles, and every control output was sampled once a
core cycle from 8 core cycles after ``rst_n`` fell
(``tests/cases/xcheck/xcheck.sh rtl synth place``). The link drives both
polarizations as in the testbench defaults with both feeds aligned, so the
detector locks and the bit output starts within the run. The SPI stays idle,
and ``scan_en`` and ``test_mode`` are low.

The RTL was that of commit 10e01c7. The synthesized netlists of ``akikiki``
and ``trellis`` came from that RTL, and the placed netlists were written from
the placed DEF of each level, with scan registers in place and the chains not
yet stitched.

.. list-table::
   :header-rows: 1

   * - view
     - cells (``akikiki`` and ``trellis``)
     - lock
     - ``out_clk`` rising edges
     - unknown output samples
     - result
   * - RTL
     -
     - 26.05 us
     - 583
     - 0 in 23,054 core cycles
     - pass
   * - synthesized netlists
     - 53,296 and 4,652
     - 26.05 us
     - 583
     - 0 in 23,054 core cycles
     - pass
   * - placed netlists
     - 57,517 and 5,046
     - 26.05 us
     - 583
     - 0 in 23,054 core cycles
     - pass

The check was then run on a copy of the RTL in which ``out_data`` of
``bit_output`` had lost its reset and kept its load on a pop
(``RTL_DIR=build/xcheck/bad_rtl``). It failed as it should, with the output
unknown from the first judged cycle until the first bit was presented:

.. code-block:: text

   unknown out_data[0] = x at 69.08 ns, core cycle 1
   ...
   FAIL xcheck: 19635 unknown output samples in 23054 core cycles from reset

Inside the chip, a probe at the end of the RTL run found the read-data
registers of all six ``sram_512x32`` instances still unknown. With the reset
delays of 0 and 0 the alignment banks are bypassed and never read, and no
capture was armed, so these registers were never selected toward an output
and the run says nothing about them. The 64 entries of the bit output FIFO
were unknown until first written, and no unknown entry reached ``out_data``.

Not run: the routed netlist of ``trellis``, a placed netlist of the top with
stitched scan chains, the modes ``shift`` and ``capture``, SPI traffic
(including reads of the capture memories, whose words are unknown until
written), and alignment delays above 1.

Run 26: release 1.2
===================

Release 1.2 lays out the top again from its sources. Release 1.1's timing
loop fix is part of ``rtl/``, the test-mode limits let the tester drive every
input 8 to 12 ns after the test clock's rising edge, ``scan_en`` is timed in
``capture``, the sample capture registers are placed and clocked by design
(run 25), the grid reaches the north and south pads (run 24), and the pads are
named by side and position. ``trellis`` is release 1.0's and rebuilds to run
21's DEF (SHA-256 ``35f6f0f6...``).

The run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
4ffc0cd with an empty build folder, 8 threads on processors 0 to 7. It took
75 minutes, and every step passed:

::

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS utilization/akikiki: 51.7% of the core less the keep-out (52.0% at most)
   PASS pad_paths/akikiki: no cell between a sample pad and its registers
   PASS chip_timing: 28 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki at 8 ns: 512 bits through chains of 3937 and 3937 cycles ...
   PASS scan_shift akikiki at 12 ns: 512 bits through chains of 3937 and 3937 cycles ...
   PASS xcheck: no control output unknown in 23054 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12
   signoff steps passed

On the same build, ``make project-checks-test`` (at commit 8998991, whose
checks give run 26's results) saw each of its 20 planted faults fail its
check, the new one behind ``lhcp_data[3]`` included, and ``make
handoff-check-test`` saw every planted fault fail its view.

The hand-off views of both levels were rebuilt and read back, 17 of 17. The
top's final DEF (SHA-256 ``de355dcc...``) is the one that the working build
gave from the same commit.

Before and after
----------------

Run 23 is release 1.1 (the ECO layout). Figures are sign-off's unless the row
names a project check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 26
   * - setup WNS, every mode and corner (``akikiki``)
     - +0.075 ns
     - +0.860 ns
   * - hold WNS, every mode and corner (``akikiki``)
     - +0.092 ns
     - +0.094 ns
   * - flat timing of the chip, ``func``, slow setup and fast hold
     - +0.075 ns, +0.091 ns
     - +0.523 ns, +0.094 ns
   * - setup and hold WNS (``trellis``)
     - +0.512 ns, +0.142 ns
     - +0.512 ns, +0.142 ns
   * - sample window margins at the pins, worst corner (setup, hold)
     - rising edge 0.08 and 4.70 ns, falling edge 0.79 and 2.02 ns (run 21's
       budget table, which run 23 matches within 0.01 ns)
     - rising edge 3.29 and 3.06 ns, falling edge 3.49 and 2.84 ns
   * - sample window sides apart, worst of both corners
     - 4.6 ns (rising edge)
     - 0.72 ns (``rhcp_data`` falling edge, slow)
   * - ``scan_en`` in ``capture`` (setup, hold)
     - not timed; probe at 0 to 10 ns missed hold by 1.98 ns
     - 4.97 ns, 6.60 ns
   * - delay cells on the input pad paths (all, sample pads)
     - 146, 115
     - 1 (``spi_csn``), 0
   * - port skew, ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (limits 0.75,
       0.75, 1.2 ns)
     - 0.551, 0.651, 0.823 ns
     - 0.433, 0.498, 0.782 ns
   * - port skew across ``trellis`` (project check, limit 0.5 ns)
     - offset 0.420 ns, pair 0.436 ns
     - offset 0.410 ns, pair 0.426 ns
   * - highest core supply pad share at the fast corner's current
     - 61.8% (the west ``VSS`` pad)
     - 44.1% (``u_pads/pad_north_06_vss``)
   * - highest grid share at the fast corner's current
     - 52.8% (Metal1 in cell pins, ``VDD``)
     - 42.5% (Metal1 in cell pins, ``VDD``)
   * - static drop at the top, ``VDD``
     - 0.651%
     - 0.520%
   * - power, typical corner, ``test=workload``
     - 69.73 mW
     - 69.89 mW
   * - cells at synthesis, top, as sign-off counts them
     - 53,462
     - 53,462
   * - standard-cell area of the final top
     - 938,393 um2
     - 934,750 um2
   * - utilization (project check)
     - 51.9%
     - 51.7%
   * - signal wire length, and on TopMetal1 and TopMetal2
     - 2,323,937 um, 0 and 0
     - 2,338,353 um, 0 and 0
   * - scan chains
     - 3,938 and 3,938 cells
     - 3,938 and 3,938 cells, shifted with the inputs at 8 and at 12 ns
   * - mutants, main bench alone
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.2%, 97.0%
     - 98.2%, 97.0%
   * - combining loop latency
     - 11 cycles
     - 11 cycles

Setup at the top gained 0.79 ns because the rising-edge sample paths, which
bound it in run 23, no longer carry delay cells. The signal wire length grew
by 0.6%, since each rising-edge sample register now sits by its pad and its
data cross the core to the sample FIFO. Power rose by 0.16 mW with the sample
clock branches. The chip timing chapter gives every pin's window.

Release bars
------------

``make release-check`` on the same build (7 threads on processors 8 to 14,
59 minutes) passed both release bars, with every figure within its recorded
tolerance:

::

   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

What was not run or not met
---------------------------

- The pad and grid shares at the fast corner scale the typical drop analysis
  by the fast corner's power (1.1005); no drop analysis runs at the fast
  corner, and the kit states no limit at 125 °C.
- The scan shift simulation has no delays, so its two drive times show the
  order of events, not setup or hold, which static timing covers.
- One survivor of the main bench, a bit of the integrator clamp's lower
  bound, is caught by the error detector's unit test only, as in run 23.
- Release 1.0 and 1.1 were not rebuilt in this run; they build from their
  tags (README).

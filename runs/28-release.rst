Run 28: release 1.3
===================

Release 1.3 adds spare cells to both levels and a metal-only ECO stage
(run 27 chose the spare grid). ``make signoff SIGNOFF_ARGS=--record
THREADS=8 CPUS=0-7`` ran on a clean clone of commit 7c037e5 with an empty
build folder, and every step passed in 45 minutes. ``make release-check
THREADS=7 CPUS=8-14`` then passed both release bars on the same build. The
final DEFs of both levels equal those of the working build byte for byte
(top ``ff2401f1...``, ``trellis`` ``1618de31...``), on which the metal-only
ECO of run 29 was made.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.2)
     - run 28 (release 1.3)
   * - setup, hold at sign-off, ``akikiki`` (ns)
     - +0.860, +0.094
     - +0.946, +0.091
   * - setup, hold at sign-off, ``trellis`` (ns)
     - +0.512, +0.142
     - +0.432, +0.149
   * - flat chip timing, setup and hold (ns)
     - +0.523, +0.094
     - +0.432, +0.091
   * - sample windows: smallest side, largest difference of sides (ns)
     - 2.84, 0.72
     - 2.82, 0.73
   * - cells on a sample pad path
     - 0
     - 0
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.433, 0.498, 0.782
     - 0.544, 0.300, 0.769
   * - port skew across ``trellis``: offset, skew (ns)
     - 0.410, 0.426
     - 0.377, 0.382
   * - ``scan_en`` in ``capture``: setup, hold margin (ns)
     - 4.97, 6.60
     - 2.45, 6.51
   * - spare modules, largest distance to one: top, ``trellis``
     - none
     - 42 at 211.4 um, 4 at 145.8 um
   * - utilization of the chip
     - 51.66%
     - 51.98%
   * - standard-cell area: top, ``trellis`` (um2)
     - 934,750, 89,468
     - 940,823, 90,176
   * - power of the workload (mW)
     - 69.89
     - 70.46
   * - static drop, VDD, at the fast corner's current
     - 0.520%
     - 0.520%
   * - highest share at the fast corner's current: supply pad, grid, I/O pad
     - 44.1%, 42.5%, 0.57%
     - 44.7% (``pad_north_06_vss``), 41.7% (Metal1 in cell pins), 0.57%
   * - wire: top, ``trellis`` (um); on TopMetal1 and TopMetal2
     - 2,338,353, 162,441; 0
     - 2,337,990, 161,311; 0
   * - chains at the top (cells), in ``trellis``
     - 3,938 and 3,938; 375 and 374
     - 3,961 and 3,961; 377 and 376
   * - mutants, main bench: top, ``trellis``
     - 26 of 30 and 18 of 20; 29 of 30 and 20 of 20
     - 27 of 30 and 18 of 20; 29 of 30 and 20 of 20
   * - coverage of the top: lines, branches
     - 98.2%, 97.0%
     - 98.2%, 97.0%
   * - compare points of the top's RTL check on random runs
     - 857 of 22,423
     - 847 of 22,423
   * - loop latency, four-state reset, scan shift at 8 and 12 ns
     - 11 cycles, pass, pass
     - 11 cycles, pass, pass
   * - hand-off views read back
     - 17 of 17
     - 19 of 19 (the spare lists added)

Figures that worsened
---------------------

- ``trellis`` setup fell by 0.08 ns and the flat chip timing's setup, whose
  worst path lies inside ``trellis``, with it. The worst register path is
  still the one from the symbol parity register through the branch metric
  sums (+0.523 ns in run 26, where an output path set the figure). Its
  logic takes 0.08 ns longer in 33 cells against 29, as repair built it
  again around the four fixed spare modules, and its clocks moved by less
  than 10 ps (:doc:`30-rebuild`).
- Hold at the top fell by 3 ps, and still ends at an SRAM input read at
  -55 C.
- The LHCP port skew rose to 0.544 ns against 0.75, the RHCP one fell to
  0.300 ns. Both follow the capture FIFO's 176 write-side registers, which
  set the clock's mean arrival: the tree gave the LHCP ones 0.11 ns more
  latency and the RHCP ones 0.29 ns less, while the sample registers arrive
  within 0.02 ns of release 1.2's (:doc:`30-rebuild`).
- The sample windows lost 0.02 ns on their smallest side and their sides
  moved 0.01 ns further apart, within 1.5 ns and 1 ns.
- ``scan_en`` keeps 2.45 ns of setup in ``capture`` against 4.97 ns. The
  flow leaves ``scan_en`` untimed and only capacitance repair buffers it, in
  chains whose depth follows the placement. It now reaches the LHCP sample
  register ``pair_taken`` through 27 buffers against 13 (:doc:`30-rebuild`).
- The highest supply pad rose from 44.1% to 44.7% at the fast corner's
  current, with 0.57 mW more of power.
- Utilization rose to 51.98% against 52.0%, which leaves about 640 um2.

Not run or not checked
----------------------

- The kit's extra DRC rules stay left out at the top, as in every release.
- The 125 C current limits are not in the kit; the highest share of 44.7% of
  the 105 C limits stands in.
- The sign-off command's structure check was not run on the metal-only ECO's
  netlist (run 29).

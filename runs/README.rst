Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner for setup and the fast corner for hold, with 5% derates and
the uncertainty of the specification.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`01-first-synthesis`
     - ``trellis`` synthesis
     - estimate met (0.13)
     -
     -
     - not run
     - not run
     - 137,921
   * - :doc:`02-trellis-placed`
     - ``trellis`` detailed placement
     - -1.108
     - -59.035
     - 0.162
     - not run
     - not run
     - 162,441
   * - :doc:`03-trellis-placed`
     - ``trellis`` detailed placement
     - 0.650
     - 0
     - 0.142
     - not run
     - not run
     - 162,340
   * - :doc:`04-states`
     - ``trellis`` synthesis at 4, 8 and 16 states
     -
     -
     -
     - not run
     - not run
     - 74,737
   * - :doc:`05-trellis-placed`
     - ``trellis`` detailed placement, 4 states
     - 0.658
     - 0
     - 0.143
     - not run
     - not run
     - 87,216
   * - :doc:`06-chip-synthesis`
     - ``akikiki`` synthesis, whole chip
     - estimate met (0.62)
     -
     -
     - not run
     - not run
     - 776,446
   * - :doc:`07-akikiki-placed`
     - ``akikiki`` detailed placement
     - 1.127
     - 0
     - -0.20
     - not run
     - not run
     - 901,044
   * - :doc:`09-reset-xcheck`
     - four-state reset check of the RTL and of both levels' synthesized and
       placed netlists
     -
     -
     -
     - not run
     - not run
     -
   * - :doc:`10-trellis-routed`
     - ``trellis`` routed, GDS and whole sign-off (function checks fail)
     - 0.512
     - 0
     - 0.142
     - 0
     - 0
     - 89,468
   * - :doc:`11-scan-chains`
     - both levels placed with their scan chains stitched, checked and
       shifted through
     - 0.845 (``trellis`` 0.504)
     - 0
     - -0.21 (``trellis`` 0.16)
     - not run
     - not run
     - 902,585
   * - :doc:`12-akikiki-global-route`
     - ``akikiki`` clock tree and global route
     - -0.075
     - -0.075
     - 0.099
     - 0
     - not run
     - 932,286
   * - :doc:`13-akikiki-routed`
     - ``akikiki`` routed, GDS with seal ring and metal fill, whole sign-off
       (fails: crossings, port skew, top layer, fill density, ``trellis``
       level checks)
     - 0.741
     - 0
     - 0.018 (0.052 in ``func``)
     - 2
     - 0 router markers; deck markers in fill density only
     - 938,671
   * - :doc:`14-project-checks`
     - project checks: ``trellis`` whole sign-off run, top's sign-off timing run
     - 0.523 flat (``trellis`` 0.474)
     - 0
     - -2.262 in ``shift`` and ``capture``, 0.065 in ``func``
     - not run
     - not run
     -
   * - :doc:`15-flat-timing-routed`
     - project flat timing of the routed chip, every mode at both corners
     - 0.243 flat
     - 0
     - 0.018
     - not run
     - not run
     -
   * - :doc:`16-akikiki-rerouted`
     - ``akikiki`` rerouted on the 2,520 um die: sample port skew, reset mux
       cells, hold ECO; sign-off timing, clocks and crossings
     - 0.046
     - 0
     - 0.102
     - 0
     - 0 router markers
     - 936,454
   * - :doc:`17-outline`
     - ``akikiki`` on the 2,445 um die, routed, filled; project checks of the
       routed netlists
     - 0.142 (flow's estimate)
     - 0
     - 0.119 (flow's estimate)
     - 0
     - 0 router markers
     - 936,009
   * - :doc:`18-signoff`
     - both levels from a clean clone by ``make signoff``: ``trellis``
       SIGNOFF PASS, ``akikiki`` SIGNOFF OPEN on its tool row; project checks
       pass; RTL freeze
     - 0.350 (``trellis`` 0.512)
     - 0
     - 0.097 (``trellis`` 0.142)
     - 0
     - 0
     - 936,737
   * - :doc:`18-chip-timing`
     - flat timing of every pin of the chip through its pad cells, in every
       mode at both corners, on run 18's data, against the board budgets
     - 0.350 at the pins
     - 0
     - 0.181 at the pins in the test modes
     - not run
     - not run
     -
   * - :doc:`19-placement-settings`
     - both levels from run 18's floorplan to global route, each with one
       placement setting at the flow's default (timing-driven placement,
       density 0.65)
     - -0.032 (``akikiki``, timing-driven), 0.320 (``akikiki``, 0.65),
       0.501 (``trellis``, 0.65)
     - -0.032 (``akikiki``, timing-driven)
     - 0.100 (``akikiki``), 0.145 (``trellis``)
     - 0
     - not run
     -
   * - :doc:`20-release-candidate`
     - both levels from a clean clone at the release bars: ``trellis`` passes
       once its bench figure is recorded; the top fails only on its stale
       pending row and the partition's first report; combiner fault found
     - 0.350 (``trellis`` 0.512)
     - 0
     - 0.097 (``trellis`` 0.142)
     - 0
     - 0
     - 936,737
   * - :doc:`21-release`
     - release 1.0: both levels from a clean clone, SIGNOFF PASS at both and
       the release bars pass at both; every project check passes
     - 0.075 (``trellis`` 0.512)
     - 0
     - 0.092 (``trellis`` 0.142)
     - 0
     - 0
     - 936,786
   * - :doc:`22-eco`
     - the timing integrator ECO on release 1.0's routed top, on the working
       build: the check fails on release 1.0's RTL, the ECO moves no old
       cell, and a trial sign-off of the ECO layout passes
     - 0.075
     - 0
     - 0.092
     - 0
     - 0
     - 938,390
   * - :doc:`23-release`
     - release 1.1: release 1.0 rebuilt from a clean clone and the ECO
       applied to its routed top; SIGNOFF PASS at both levels with the top
       frozen against release 1.0, the release bars pass at both, and every
       project check passes
     - 0.075 (``trellis`` 0.512)
     - 0
     - 0.092 (``trellis`` 0.142)
     - 0
     - 0
     - 938,393
   * - :doc:`24-grid-at-placement`
     - grids tried at placement and judged by sign-off's drop analysis on
       run 23's routed cells: straps from the ring to the north and south
       pads bring every supply pad and grid item under 50% at the fast
       corner's current
     - not run
     - not run
     - not run
     - 1 (no strap change), 1 (chosen)
     - not run
     - 938,393 (run 23's cells)
   * - :doc:`25-sample-window`
     - sample capture placed and clocked by design, judged at the clock
       tree stage in four attempts; the first routed layout's trial sign-off
       failed port skew (0.887 ns against 0.75) and read 74.7% of the Metal1
       cell-pin limit beside the clock pad, both mended by the next attempt
     - 0.831
     - 0
     - 0.106
     - 0
     - 0
     - 932,654
   * - :doc:`26-release`
     - release 1.2: the top laid out again from a clean clone; SIGNOFF PASS
       at both levels under the new test-mode limits, every sample window
       centred, every supply pad and grid item under 50% at the fast
       corner's current, and every project check passes
     - 0.860 (``trellis`` 0.512)
     - 0
     - 0.094 (``trellis`` 0.142)
     - 0
     - 0
     - 934,750
   * - :doc:`27-spare-grid`
     - spare modules at both levels, judged at the clock tree stage in four
       attempts; the RHCP clock gate placed 424 um from its registers made
       the core_clk tree 0.5 ns late, and gates now move to their registers
       before the tree; three-row modules on 6 x 7 tiles keep the final
       layout at 51.98% and every logic cell within 213.4 um of a module
     - 0.944 (trial, ``trellis`` 0.432)
     - 0
     - 0.090 (trial, ``trellis`` 0.149)
     - 0
     - not run
     - 940,790
   * - :doc:`28-release`
     - release 1.3: spares at both levels from a clean clone; SIGNOFF PASS
       and release bars at both levels, every project check passes
     - 0.946 (``trellis`` 0.432)
     - 0
     - 0.091 (``trellis`` 0.149)
     - 0
     - 0
     - 940,823
   * - :doc:`29-spare-eco`
     - metal-only ECO of a planted change on release 1.3: 9 spares, 27 nets
       routed again, 2,693 um of wire, no cell changed; frozen and base
       layers pass, equivalence holds against the change and fails without it
     - 0.296 (flow's extraction)
     - 0
     - 0.105 (flow's extraction)
     - 0
     - 0 router markers
     - 940,823
   * - :doc:`30-rebuild`
     - release 1.3 built again from a clean clone of ac5e4c7 on another
       machine: the same DEFs, SIGNOFF PASS and release bars at both levels;
       release 1.2 laid out again from ``v1.2`` with run 26's DEFs; causes of
       the figures that worsened
     - 0.946 (``trellis`` 0.432)
     - 0
     - 0.091 (``trellis`` 0.149)
     - 0
     - 0
     - 940,823
   * - :doc:`31-spare-eco-signoff`
     - metal-only ECO of the planted change on run 30's build under every
       check of its sign-off: all pass but the record's cell count, which
       reads the synthesis from spare kinds
     - 0.944
     - 0
     - 0.091
     - 0
     - 0
     - 940,823
   * - :doc:`32-clock-gating`
     - first clock-gated layout (775 gates at the top) through sign-off in
       the working build: ``trellis`` fails only ``record``, the top also
       ``antenna`` on a sample pad net, fixed by diodes
     - 0.669
     - 0
     - 0.103
     - 0
     - 0
     - 887,739
   * - :doc:`33-release`
     - release 1.4: gates chosen on the workload's activity (145 at the top,
       84 in ``trellis``), SIGNOFF PASS at both levels from a clean clone,
       both release bars pass, 43.66 mW
     - 0.549
     - 0
     - 0.103
     - 0
     - 0
     - 875,461
   * - :doc:`34-frequency-bound`
     - release 1.4 measured for the frequency bound: the fault in the model
       and the bench, m = 16, one gate of 24 registers per word with 6.766
       and 6.954 ns of enable setup, 33 cells against the spares in reach:
       metal-only
     - 0.549
     - 0
     - 0.103
     - 0
     - 0
     - 875,461
   * - :doc:`35-release`
     - release 1.5: release 1.4 rebuilt (base DEFs equal run 33's), the
       frequency bound on 33 spares, 73 nets routed again, SIGNOFF PASS at
       both levels from a clean clone, both release bars pass
     - 0.548
     - 0
     - 0.103
     - 0
     - 0
     - 875,461
   * - :doc:`36-release`
     - release 1.6: both levels laid out again with eight faults of release
       1.5 mended in the RTL, SIGNOFF PASS at both levels from a clean clone,
       both release bars pass
     - 0.611
     - 0
     - 0.099
     - 0
     - 0
     - 891,925
   * - :doc:`37-release`
     - release 1.7: both levels laid out again with five faults of release
       1.6 mended in the RTL, SIGNOFF PASS at both levels from a clean clone
     - 0.518
     - 0
     - 0.100
     - 0
     - 0
     - 916,482
   * - :doc:`41-probes`
     - simulations of release 1.7 and a candidate RTL: a rate window across
       a pause of the bits and a fade of the larger-weight polarization seen,
       a candidate mends the first and the fade after a return, not yet a
       steady link's fade
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`42-release`
     - release 1.8: both levels laid out again with the two faults of
       release 1.7 mended in the RTL, SIGNOFF PASS at both levels from a
       clean clone
     - 0.788
     - 0
     - 0.105
     - 0
     - 0
     - 927,763

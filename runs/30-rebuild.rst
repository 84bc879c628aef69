Run 30: release 1.3 rebuilt, and the figures that worsened
==========================================================

Release 1.3 was built again on another machine of the same kind from a clean
clone of commit ac5e4c7, which differs from run 28's commit 7c037e5 only in
records, documents and the ECO stages' shared procedure. ``make signoff
SIGNOFF_ARGS=--record CPUS=7-14`` passed every step in 35 minutes and ``make
release-check CPUS=7-14`` passed both release bars in 25 minutes. The final DEFs of both
levels equal run 28's byte for byte (top ``ff2401f1...``, ``trellis``
``1618de31...``), so every figure of run 28 stands.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2 was laid out again from a clean clone of ``v1.2`` (commit
271616b) with ``make akikiki-fill THREADS=8``, and its DEFs equal run 26's
(top ``de355dcc...``, ``trellis`` ``35f6f0f6...``). Sign-off's timing and
clock checks (``--only slack,clocks``) on it give run 26's figures again
(setup +0.860 ns and hold +0.094 ns at the top, ``trellis`` setup +0.523 ns),
and its paths were compared with release 1.3's.

Release bars
------------

The release bars are 85% of the mutants of all modules and 70% of those in
control logic, and 90% of lines and branches. The top's bench catches 27 of
30 and 18 of 20, one mutant and four mutants above the bars (26 and 14), and
reaches 98.2% of lines and 97.0% of branches. The partition bench catches 29
of 30 and 20 of 20, three and six above, with all lines and branches.

Causes of the figures that worsened
-----------------------------------

``trellis`` setup (+0.512 to +0.432 ns). Release 1.2's figure came from an
output path (``dec_err[8]`` to ``scan_out[0]``), with the worst register path
at +0.523 ns. In both releases that register path is the block's known
critical one, from the symbol parity register through the branch metric sums
(run 02). The clocks moved by less than 10 ps. The logic from the
parity register's output to the metric's input takes 7.07 ns in 33 cells
against 6.99 ns in 29, because timing repair built a different chain of cells
around the block's four spare modules. The flat chip timing's setup follows
it, as its worst path lies inside ``trellis``.

.. code-block:: text

   run 26  parity/Q 1.058 ns  branch_metric[14]/D  8.046 ns  capture clock 9.135 ns  slack 0.523
   run 28  parity/Q 1.039 ns  branch_metric[123]/D 8.111 ns  capture clock 9.106 ns  slack 0.432

``scan_en`` setup in ``capture`` (4.97 to 2.45 ns). The flow leaves
``scan_en`` without timing, so that shift paths get hold repair, and only
the capacitance and slew repair buffers it. That repair builds chains of
buffers across the core, whose depth follows the placement. Release 1.3
reaches the LHCP sample register ``pair_taken`` through 27 buffers (6.17 ns
from the pad's output) where release 1.2 reached its worst register through
13 (3.63 ns). The sample clock at the register arrives within 30 ps of release
1.2's. The margin against the tester's 12 ns drive time stays at 2.45 ns.

LHCP port skew (0.433 to 0.544 ns) and RHCP port skew (0.498 to 0.300 ns).
Port skew is the largest distance of a port register's clock from the mean
arrival of the clock's 200 registers, and 176 of those are the write side of
the capture FIFO. The sample registers arrive as in release 1.2 (the earliest,
``in_phase[7]``, at 1.159 ns against 1.170 ns), while the tree builder gave
the LHCP FIFO registers 0.11 ns more latency and the RHCP ones 0.29 ns less.
The sample windows depend on the sample registers alone and are unchanged.

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the slow corner (ns)
     - LHCP run 26
     - LHCP run 28
     - RHCP run 26
     - RHCP run 28
   * - sample registers ``in_phase``
     - 1.185
     - 1.189
     - 1.276
     - 1.223
   * - sample registers ``quadrature``
     - 1.449
     - 1.443
     - 1.474
     - 1.497
   * - capture FIFO write side (176 registers)
     - 1.636
     - 1.747
     - 1.769
     - 1.481
   * - all 200 registers of the clock
     - 1.603
     - 1.703
     - 1.728
     - 1.470

The arrivals were read in a scratch timing session on each release's
extracted layout with the slow corner's views and the sign-off constraints.
Nothing was changed in the layout for any of the three figures, since each
stays inside its limit and the release is fixed.

Run 33: release 1.4
===================

Release 1.4 gates the registers of both levels by their own enables. ``make
signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7`` ran on a clean clone of
commit 8a009d4 with an empty build folder, and every step passed in 37
minutes. ``make release-check`` then passed both release bars on the same
build in 26 minutes. The final DEFs of both levels equal those of the working build byte for
byte (top ``d4207c8d...``, ``trellis`` ``eb81e69c...``), on which the ECO
stages below ran.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

Gates
-----

Synthesis chooses the gates with a weight on power from the toggles of the
workload at the ports of each level. The top has 145 gates for 5,698 of its
7,125 register bits (80%), one for each enable, and ``trellis`` 84 for 660 of
749 (88%). The rest are the registers on the pad clocks and ``spi_sclk``, the
configuration registers, whose enables come across the clock crossing (no
gate in ``u_core/u_regs``, review U5), enables of fewer than 8 bits, the
partition's port registers, and registers that load in every cycle. The two
polarization gates of release 1.3 are gone: their enable was high in every
cycle after reset, and kept they would stand in series before the new gates.
Run 32 took a gate for every 8 registers or so (775 at the top) and drew
47.57 mW, against 43.66 mW here.

Every gate's enable is timed at the gate's own clock pin, with the 5% derates
and 250 ps of uncertainty: at the slow corner the worst enable keeps 1.42 ns
of setup at the top (``u_core/u_lhcp/u_delay/clockgate$_1``), and in
``trellis`` the worst enable keeps 4.92 ns and the worst test pin 2.27 ns (from ``rst_n``).

The synthesis report's lines are in ``tools/log_excerpts.rst``.

Power
-----

Sign-off's workload power of ``akikiki`` at the typical corner is 43.66 mW,
38% below run 28 and under the 56.4 mW limit. The specification's estimate
from run 30's activity was 44.9 mW. ``trellis`` alone draws 3.11 mW against
5.51 mW.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``akikiki`` run 28
     - ``akikiki`` run 33
     - ``trellis`` run 28
     - ``trellis`` run 33
   * - registers (sequential)
     - 33.76
     - 18.33
     - 3.49
     - 1.59
   * - clock tree
     - 14.07
     - 8.57
     - 1.12
     - 0.91
   * - combinational
     - 11.26
     - 7.79
     - 0.90
     - 0.61
   * - macros (SRAMs and ``trellis``)
     - 8.51
     - 6.11
     -
     -
   * - pads
     - 2.86
     - 2.86
     -
     -
   * - total
     - 70.46
     - 43.66
     - 5.51
     - 3.11

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (release 1.3)
     - run 33 (release 1.4)
   * - setup, hold at sign-off, ``akikiki`` (ns)
     - +0.946, +0.091
     - +0.549, +0.103
   * - setup, hold at sign-off, ``trellis`` (ns)
     - +0.432, +0.149
     - +0.439, +0.122
   * - flat chip timing, setup and hold (ns)
     - +0.432, +0.091
     - +0.397, +0.103
   * - mean ``core_clk`` arrival, top and ``trellis``, slow corner (ns)
     - 2.432, 0.629
     - 2.693, 0.795
   * - sample windows: smallest side, largest difference of sides (ns)
     - 2.82, 0.73
     - 2.82, 0.71
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.544, 0.300, 0.769
     - 0.468, 0.416, 0.784
   * - port skew across ``trellis``: offset, between registers (ns)
     - 0.377, 0.382
     - 0.232, 0.270
   * - ``scan_en`` capture setup and hold (ns)
     - 2.45, 6.51
     - 5.20, 6.27
   * - highest supply pad, grid item (fast corner's current, 105 C limits)
     - 44.7%, 41.7%
     - 26.5% (``pad_north_06_vss``), 34.1% (Metal1 in cell pins)
   * - static drop, top total
     - 0.520%
     - 0.346%
   * - utilization of the core less the keep-out
     - 51.98%
     - 49.5%
   * - standard-cell area, top and ``trellis`` (um2)
     - 940,823 and 90,176
     - 875,461 and 84,738
   * - cells at synthesis, top and ``trellis``
     - 53,462 and 4,652
     - 43,343 and 3,579
   * - signal wire, top (um), on TopMetal1 and TopMetal2
     - 2,337,990, 0
     - 2,074,048, 0
   * - spares: modules, largest distance, top and ``trellis``
     - 42 and 211.4 um, 4 and 145.8 um
     - 42 and 213.8 um, 4 and 146.3 um
   * - scan chains of the top
     - 3,961 and 3,961
     - 3,960 and 3,960
   * - mutants, top all and control (bars 26 and 14)
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - mutants, ``trellis``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.2%, 97.0%
     - 98.4%, 97.2%
   * - loop latency, four-state reset, hand-off views
     - 11 cycles, pass, 19 of 19
     - 11 cycles, pass, 19 of 19
   * - CI
     - 7 min 18 s
     - 8 min 9 s

The figures that worsened, and why:

- Top setup (+0.946 to +0.549 ns). The worst path is still a status output
  (``irq`` to ``out_irq``), whose register is clocked 0.4 ns ahead of its
  branch. The whole ``core_clk`` tree is 0.26 ns later, since the tree
  builder balances the 145 gated branches, each a gate and a tree of its own,
  against the free ones, and the register's clock arrives at 2.684 ns
  against 2.264 ns.
- Flat setup (+0.432 to +0.397 ns). The worst flat path lies inside
  ``trellis``, whose tree is 0.17 ns deeper through its gates; the 5% derates
  on the larger part of the clock paths that the launch and capture branches
  do not share take the rest.
- ``trellis`` hold (+0.149 to +0.122 ns) and the top's ``rhcp_clk`` and
  ``spi_sclk`` port skew (0.300 to 0.416, 0.769 to 0.784 ns) stay inside their
  limits (0.75 and 1.2 ns). The hold figure is the repair's margin of 0.08 ns
  plus what placement leaves. The sample registers arrive 0.05 ns later than
  in run 28 (``in_phase[2]`` at 1.223 ns against 1.169 ns on the RHCP side),
  while the mean of the RHCP clock's 200 registers, 176 of them the capture
  FIFO's write side, rose from 1.470 to 1.638 ns; on the LHCP side it fell from
  1.703 to 1.674 ns. The tree of each pad clock is built anew with the
  placement, and the write side stays ungated.
- Top mutants (27 to 26 of 30, the bar exactly). The two mutants drawn in the
  removed polarization gate, both caught, gave way to two new draws, and one
  survives: bit 43 of a word written into the RHCP combiner FIFO stuck at 0.
  The bench is held at release 1.3's for this release, so no test was added.
- Spare reach at the top (211.4 to 213.8 um, bound 220) moves with the
  placement; the cell is ``rhcp_clock_monitor_buffer``.

ECO stages
----------

The metal-only ECO stage ran on the working build, whose final DEFs are this
release's. The planted change of ``tests/cases/metal_eco`` (``irq``,
ungated) maps as before: 10 spares, 28 nets routed again, 2,518.4 um of wire,
0 cells added, removed, moved or resized. ``[frozen]`` passes 7 of 7, the
base layers 21 of 21, ``equiv`` and ``rtl`` pass against the patched RTL and
fail against the release's. The cone step compares the copy's gates with the
release's (145 on 145 enables in both). The second planted change
(``tests/cases/metal_eco_gated``) is refused, as ``make spare-eco-gated-test``
requires:

.. code-block:: text

   eco_cones: FAIL register u_core/u_spi/rsp_data_held[0]$_DFFE_PN0P_ and 31 other listed registers: the change
   moves their load condition, which in the release is the enable of clock gate u_core/u_spi/clockgate$_1, shared
   by 41 registers on 1 gate, and in the patched copy that of u_core/u_spi/clockgate$_2, shared by 32 registers on
   1 gate; a metal-only change cannot split or join clock gates

The base-layer check first compared the ECO with a filled GDS of run 32 that
the working build still held, and found 12 of 21 layers equal; it now makes
the release's filled GDS before it compares. A third planted change
(``tests/cases/metal_eco_enable``) changes the enable of the gate that the 41
registers share without splitting it: the cone step builds it anew of 2
cells (``make spare-eco-enable-test``), and the stage maps them onto 2 spares,
moves the gate's enable pin, routes 12 nets again and adds 245.7 um of wire,
with no cell changed. ``[frozen]`` passes 7 of 7 on it, and ``equiv`` and
``rtl`` pass against its patched RTL and fail against the release's. The functional ECO stage was not run:
there is no functional change to make, and it has no sign-off configuration
now.

Not checked
-----------

The project's equivalence job for the placed ``trellis`` holds ``rst_n``
high, so it proves the function out of reset only; the gates' opening in
reset is covered by sign-off's gate-level runs from random starts and by its
``equiv`` and ``rtl`` checks. 594 of 22,415 of the top's ``rtl`` compare
points rest on random cycles (847 of 22,423 in run 28).

11: scan chains stitched at both levels
=======================================

Both levels were placed again with the chains stitched after global placement
(``flow/scan_stitch.tcl``), ``trellis`` first, so that the top read its two
segment lengths. The RTL and flow were those of commit 08016d8, and the chains
were then held to the floorplan and scan check and shifted through in
simulation.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - head
     - end
     - cells
     - falling-edge registers
     - wire (um)
   * - ``trellis``
     - 0
     - ``u_branch/ontime_term[51]``
     - ``dec_err[8]``
     - 375
     - 0
     - 6,655
   * - ``trellis``
     - 1
     - ``dec_tag[11]``
     - ``u_branch/ontime_term[133]``
     - 374
     - 0
     - 6,746
   * - ``akikiki``
     - 0
     - ``u_lhcp/u_capture_in/quadrature[2]``
     - ``u_lhcp/u_errdet/history_q[15][3]``
     - 3,938
     - 12
     - 76,973
   * - ``akikiki``
     - 1
     - ``u_rhcp/u_capture_in/quadrature[0]``
     - ``u_bitout/fifo_bits[14]``
     - 3,937
     - 11
     - 74,642

The wire is the Manhattan length from the scan input through every cell to
the scan output, as the stitch estimated it. The chains differ by one cell at
each level (0.27% in ``trellis`` and 0.03% at the top, against the 5% of the
specification). The MISO register went to chain 0 with the eleven LHCP
capture registers on the falling edge.

Checks and shift
----------------

``make trellis-check akikiki-check`` passed every scan item at both levels::

   PASS scan_balance: chains of 375 and 374 cells, 0.27% apart (5% at most)
   PASS scan_edges_0: 12 falling-edge registers, all at the head
   PASS scan_output_0: scan_out[0] driven from the chain end, sg13g2_and2_1 scan_out_gate_0
   PASS scan_coverage: 7126 of 7126 scan registers on a chain
   PASS scan_balance: chains of 3938 and 3937 cells, 0.03% apart (5% at most)
   PASS scan_enable: 7129 of 7129 enable pins on a buffer tree, 0 inverted, fanout at most 8 (8 at most), other loads: 0

``make scan-check-test`` failed the planted copy of the top as it should
(``scan_edges_0``, ``scan_chain_1`` at 999 cells, ``scan_coverage`` at 4,562
of 7,126 and ``scan_balance`` at 74.63%). ``make scan-shift`` passed at both
levels, and the same script passed the routed netlist of ``trellis`` from this
build, behind its clock tree::

   PASS scan_shift trellis: 512 bits through chains of 375 and 374 cycles
   PASS scan_shift akikiki: 512 bits through chains of 3937 and 3936 cycles

``make scan-shift-test`` cut ``u_branch/ontime_term[51]`` out of chain 0 of
the placed ``trellis`` netlist and put an inverter ahead of
``u_survivor/count[2]`` in chain 1. The shift failed on both: chain 0 lost 269
of 512 bits at 375 cycles, with the whole pattern one cycle early, and chain 1
flipped all 512. ``make trellis-equivalence`` proved the stitched ``trellis``
equal to its RTL with ``scan_en`` held low and ``scan_out`` left out.

Drop flag timing
----------------

The first stitched top missed setup in ``func`` by 0.90 ns, on two scan paths
only::

   Startpoint: u_core/u_lhcp/u_errdet/u_timing_filter/adj[3]$_DFFE_PP0P_ (core_clk)
   Endpoint: u_core/u_spi/frame_open$_DFF_PN0_ (spi_frame)      -0.90   slack (VIOLATED)
   Startpoint: u_core/u_spi/frame_open$_DFF_PN0_ (spi_frame)
   Endpoint: u_core/u_lhcp/u_errdet/arrival_err[11]$_DFFE_PP0P_ (core_clk)   -0.82   slack (VIOLATED)

The SPI drop flag is the only register on ``spi_frame``, whose period has no
common multiple with ``core_clk`` in reach, so the timer set its edges 0.03 ns
apart. The library's setup check on the scan data pin has no condition on the
scan enable, so the case analysis of ``func`` does not remove it. The paths
between ``spi_frame`` and ``core_clk`` are now bounded to one core period with
no hold check, like the other crossings. On the synthesized netlist the bound
from ``spi_frame`` matches no path, and the early sign-off of the top failed
its ``exceptions`` check there, so CI now runs it on the placed DEF, where it
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - placed without chains
     - placed with chains
   * - ``trellis`` setup WNS, slow corner (ns)
     - 0.658
     - 0.504
   * - ``trellis`` hold WNS, fast corner (ns)
     - 0.14
     - 0.16
   * - ``trellis`` design area (um2)
     - 87,216
     - 87,282
   * - ``akikiki`` setup WNS, slow corner (ns)
     - 0.645
     - 0.845
   * - ``akikiki`` setup TNS (ns)
     - 0
     - 0
   * - ``akikiki`` hold WNS, fast corner (ns)
     - -0.21
     - -0.21
   * - ``akikiki`` standard cell area, the design area less the SRAMs and the
       ``trellis`` outline (um2)
     - 914,834
     - 902,585

Both columns were placed from the same RTL and constraints, the first with the
stitch turned off. The worst ``trellis`` path is now ``scan_out[0]``, whose
port budget of ``func`` times the wire from the chain end. The difference at
the top is the spread between two placements and their repairs, not a gain of
the chains. Hold is repaired only after the clock tree.

Open
----

- Scan hops between unrelated clocks other than ``spi_frame`` are timed in
  ``func`` against the nearest edges of the two clocks. The worst at the top is
  from ``u_lhcp/u_capture_in/pair_taken`` (``lhcp_clk`` falling) to the MISO
  register (``spi_sclk`` falling), with 0.85 ns to spare. It met, but a new
  placement can put other clocks side by side.
- The flow constraints hold ``scan_en`` low, so hold on the chains is repaired
  in ``func`` only. Hops within ``core_clk`` get it there, and the hops
  between test clock branches are judged in ``shift`` by sign-off alone.
- The shift simulation has no delays. It passed behind the clock tree of the
  routed ``trellis``, and the routed top has not been run.

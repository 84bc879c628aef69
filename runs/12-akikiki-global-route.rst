12: akikiki through clock tree and global route
===============================================

The placed top, with both scan chains stitched and the views of the routed
``trellis`` of run 10, went through the clock tree and global routing
(``make akikiki-grt``), with the tree hook of ``trellis`` and a hold margin of
0.1 ns for the SRAM inputs. Before global routing, 124 antenna diodes were
placed beside the ``trellis`` input pins and beside the gates that its outputs
drive (``flow/block_antennas.tcl``). Timing is at the slow corner for setup
and the fast corner for hold, with 5% derates and the uncertainty of the
specification. The flow is that of commit fd39bdf. Detailed routing has not
run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - standard cell area (um2)
   * - placement, chains stitched
     - 0.845
     - 0
     - -0.494
     -
     - 902,585
   * - clock tree and repair
     - -0.495
     - -0.495
     - 0.100
     -
     - 924,181
   * - global route and repair
     - -0.075
     - -0.075
     - 0.099
     - 0
     - 932,286

The cell area is the design area less the six SRAMs (478,319 um2) and the
``trellis`` outline (193,600 um2), as in run 07. The hold figure at placement
is the worst over both corners before any hold repair, as in run 07.

Clock tree
----------

The tree of ``core_clk`` has 1,487 buffers for 7,134 registers and is 2,018
to 3,361 ps long, with 1,342 ps of skew, up to 32 cells deep. The sample and
SPI clocks have trees of 8 or 9 cells for their 2 or 3 registers. The
pipeline clock gates of the polarizations sit behind 0.75 ns of the tree and
their registers behind about 2.75 ns, so the setup skew read across a gate is
2.16 ns::

   Clock core_clk
      2.75 source latency u_core/u_rhcp/running$_DFF_PP0_/CLK ^
     -0.75 target latency u_core/u_rhcp/u_gate/u_cell/CLK ^

The hook repaired 5 setup and 143 hold endpoints with 212 hold buffers, and
left one endpoint failing, ``out_clk``.

Global route
------------

The first routes overflowed by 3,671 tracks on 2,910 gcell edges. Five extra
rounds took that to none, and the last congestion table has no overflow on
any layer. The tightest region, at (1,512, 1,210) um just east of
``trellis``, is filled to 97% of what detailed routing can use, so detailed
routing may be slow there. The repair on global routes added 193 buffers for
slew and load and 113 hold buffers.

The only failing endpoint is ``out_clk``, which is held to one core period
from the ``core_clk`` pin and carries the whole tree latency to the bit clock
register::

   Endpoint: out_clk (output port clocked by core_clk)
                     2.81    8.34    8.34 ^ out_clk (out)
                                    -0.08   slack (VIOLATED)

Every register path meets setup, the worst by 0.13 ns in the RHCP DC and AGC
magnitude registers. Hold is met with 0.099 ns at the fast corner.

Next steps
----------

The tree is longer than its skew needs, because the tree builder spent skew
on timing with no bound. A bound on skew, and a bit clock register fed from
early in the tree, are the first steps for ``out_clk`` and for the port skew
check of the top. Detailed routing, extraction and the sign-off run of the top
have not run.

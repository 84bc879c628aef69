17: outline for 52% and the tiled fill
======================================

The routed top of run 16 filled 47.5% of the core less the keep-out, against
the specification's 52%, because the first outline had allowed 20% for the
clock tree and repair and they took less. The outline was derived again from
that routed layout (see the floorplan chapter) and the chip rebuilt from
synthesis on it, from the working tree at commit 9f5c2ad, into
``build/flow-8``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, 2,520 um die
     - run 17, 2,445 um die
   * - core (um)
     - 1,800.0 x 1,795.5
     - 1,724.6 x 1,719.9
   * - utilization, core less keep-out
     - 47.5%
     - 51.8%
   * - top standard cells (um2)
     - 936,454
     - 936,009
   * - hold buffers of the ECO
     - 344
     - 339
   * - flow's setup WNS, routed (ns)
     - -0.163
     - 0.142
   * - flow's hold WNS, routed (ns)
     - 0.109
     - 0.119
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 0
     - 0

The macro script derives every position from the core edges, so the floorplan
needed no other change. The floorplan, scan and placement checks
(``make akikiki-check akikiki-place-check``) pass on the new outline, and the
falling-edge sample registers took their early taps again (0.43 and 0.40 ns
ahead).

The fill of the top is now the project's own tiled fill of Activ, GatPoly and
Metal1 to Metal5 (``flow/fill.py``) with the kit's TopMetal fill, in about five
minutes. On this GDS its own report gives:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - lowest 800 um window
   * - Activ
     - 38.2%
     - 30.8%
   * - GatPoly
     - 19.5%
     - 17.6%
   * - Metal4
     - 50.9%
     - 35.6%
   * - Metal5
     - 50.3%
     - 36.0%

The early sign-off of this placement failed its exception check: the chain now
runs from a ``core_clk`` register into the SPI drop flag and on to an
``spi_sclk`` register, so the bound between ``spi_frame`` and ``core_clk``
matched no path. The bound is now written on the flag's pins (commit cc76a3f),
and the check passes on the same placement.

On the routed netlists of this build the combining loop takes 11 cycles
(``make loop-latency-final``, which fails at 13 cycles with two registers
added), a shift of 512 bits passes every chain (``make scan-shift-final``), and
no control output is unknown in 23,054 core cycles from reset
(``make xcheck-final``). The netlist loop bench first failed to elaborate,
because the reset mux cells changed the kind and so the names of the probed
registers; it now finds each probe's register in the netlist.

A whole trial sign-off run of this build (``build/lead/so8-akikiki``, with the
``trellis`` run of the same build) passed every check but these: ``routing``
on its tool row (bond pads on TopMetal2), ``exceptions`` (the constraints
changed while it ran; a run of that check alone on the changed constraints
passed), and the pending rows that its results had met (fill density, the
``trellis`` level and LVS inside it, the record). Its deck found no DRC
marker on the filled GDS::

   figures: setup_slack_ns=0.37016 hold_slack_ns=0.107442 power_mw=64.027
            ir_drop_pct=0.567 drc_violations=0 router_violations=0

The project's current density check then ran on the top for the first time
and failed on its own reading of the grid, which was mended (commit c17031b,
checks chapter). Its flat port skew check failed on 9 leaf buffers of the
sample clock trees that drove nothing: they had fed only the inverters that
the early taps removed. The hook now removes such cells too (commit 5272a85).

The whole sign-off of the chip on this outline is that of run 18, built from a
clean clone after these changes.

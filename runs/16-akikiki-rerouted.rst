16: akikiki rerouted: sample port skew, reset mux cells and the hold ECO
======================================================================

Three misses of run 13 were mended on the 2,520 um die. The builds were made
from the working tree (port skew alone, ``build/flow-6``) and from a clean
clone of commit d21592e with the reset mux cells (``build/flow-7``). The
sign-off figures are those of ``signoff run ... --only slack,clocks`` and
``--only crossings`` on those builds.

Port skew of the sample clocks
------------------------------

Run 13 failed the port skew of ``rhcp_clk`` by 9 ps::

   fail port_skew/func/slow_1p08V_125C/rhcp_clk: 0.75877 ns (at most 0.75),
        u_core/u_rhcp/u_capture_in/quadrature[6]$_DFF_NP0_/CLK at 2.354, mean 1.595

A path report at the slow corner alone showed the cause in the pad cell. The
``sg13g2_IOPadIn`` of ``rhcp_clk`` passes a rising edge in 0.10 ns and a
falling one in 0.83 to 0.92 ns, and the eleven falling-edge registers of each
sample unit (``quadrature`` and ``pair_taken``) are clocked by the falling
edge through an inverter each, behind the same tree as the 189 rising-edge
registers of that clock. The mean of the clock counts all 200 registers, so
these eleven sat 0.76 ns after it.

``flow/early_clocks.tcl`` now clocks the falling-edge registers of each unit
from an earlier net of their own branch, through one buffer (or an inverter,
where the polarity differs) for up to eight registers, and removes the
inverters that clocked them one by one. ``SAMPLE_CLOCK_SHIFT`` asks for
0.35 ns. The tap search also keeps the fanout limit of 8 on the tapped net,
and the status registers kept their taps of run 13.

.. list-table::
   :header-rows: 1

   * - clock, slow corner
     - run 13 (ns)
     - after (ns), ``build/flow-6``
   * - ``rhcp_clk`` port skew
     - 0.759
     - 0.613
   * - ``lhcp_clk`` port skew
     - 0.743
     - 0.573
   * - setup WNS, every mode
     - 0.741
     - 0.723
   * - hold WNS, every mode
     - 0.018
     - 0.020

Reset bypass mux cells
----------------------

The crossing list, written on run 13, could not prove 1,825 crossings from
``rst_n`` in ``func``. Synthesis had built the test bypass of the three reset
synchronizers, the two polarization resets and the SPI shift reset as gates
that keep a redundant product of ``rst_n`` and the synchronizer output, and
warned of it::

   Warning: [MAP-008] a choice before a set, a clear or the first register of what
   may be a synchronizer is built of gates ...

Each bypass is now one ``sg13g2_mux2_2`` in the wrapper ``reset_mux`` (commit
e974e09). Every reset pin of the synthesized top is then driven by a mux cell,
a tie cell or a pad, and the crossings check passes on ``build/flow-7`` with
the entry for the redundant product removed. The synthesis warning stays once,
with no name given. The SPI registers reset by ``rst_n`` alone (45) and the
SPI shift reset (95) stay listed with their reasons. The bench, the clock and
reset unit test and the SPI unit test pass on the new RTL.

Hold ECO
--------

The rebuild with the mux cells placed and routed differently, and sign-off
found one hold miss in the test modes that the flow had read as met::

   fail hold/shift/fast_1p32V_m40C: -0.006368 ns (at least 0), spi_mosi to
        u_core/u_spi/shift_in[0]$_DFF_PN0_/D; 1 of 14553 endpoints miss

The flow read +0.07 ns on that path from its own extraction. The fast corner
of sign-off extracts lighter wires, so the difference is about 0.08 ns. The
new stage ``flow/eco.tcl`` (``make akikiki-eco``) starts from the routed
database, extracts it, repairs hold in all three modes at both corners with a
margin of 0.08 ns (``ECO_HOLD_MARGIN``), and routes again only the nets of
cells that are new or moved. It added 344 hold buffers, rerouted 611 nets and
left no router marker, in 1.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure, ``build/flow-7``
     - before the ECO
     - after the ECO
   * - setup WNS at sign-off (ns)
     - 0.046
     - 0.046
   * - hold WNS at sign-off (ns)
     - -0.006
     - 0.102
   * - flow's hold in the test modes (ns)
     - 0.07
     - 0.11

The setup slack of 0.046 ns is that of the rising-edge sample registers
(``in_phase``), whose input paths carry up to 3.5 ns of hold delay cells at
the slow corner. The flow's own report reads them 0.16 ns short, since it
times both corners in one session, while sign-off passes them.

Not run here: the whole sign-off of these builds, the DRC and LVS of their
GDS, and the project checks. The routed chip on this die fills 47.5% of the
core less the keep-out, which led to the outline of run 17.

Run 21: release 1.0
===================

Run 21 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of
commit 71168ac, which holds the combiner's reset fix of run 20, followed by the
release bars of both levels on the same build (``signoff run --release``, as
``make release-check`` now runs them). The whole ``make signoff`` took 69
minutes: 15 for the flow of both levels and the hand-off, 5 for the
``trellis`` sign-off, 47 for the top's and 3 for the project checks and the
netlist checks. Release 1.0 is this build. The commits after 71168ac change
documents, run records, the record file, ``tools/README.rst``, the pinout
generator, ``make release-check`` and the hand-off fault test, none of which
the layout or sign-off reads.

Verdicts
--------

::

   == trellis-signoff
   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   == akikiki-signoff
   PASS  routing      5 of 5 items passed, 779 s
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff steps passed

   trellis --release:  SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   akikiki --release:  SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

The record check is not applicable in the ``--record`` runs, which wrote
``runs/signoff.csv``; the release runs compare with it and pass it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trellis``
     - ``akikiki``
   * - setup WNS, every mode and corner
     - +0.512 ns
     - +0.075 ns (``func``, slow, ``rhcp_data[7]`` to its ``in_phase``
       register)
   * - hold WNS, every mode and corner
     - +0.142 ns
     - +0.092 ns (fast, into an SRAM input, SRAM at -55 C)
   * - mutants, main bench alone
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - coverage, main bench alone
     - 100%, 100%
     - 97.9%, 96.7%
   * - bench and gate-level runs
     - 2 of 2; both netlists from 3 random starts and all ones
     - 12 of 12; likewise
   * - power (typical corner, ``test=workload``)
     - 5.483 mW (own bench)
     - 69.689 mW, ``trellis`` counted at 5.483 mW
   * - static drop
     - 0.033% VDD, 0.026% VSS
     - 0.650% VDD, 0.515% VSS
   * - port skew at port registers
     - 0.025 ns
     - ``lhcp_clk`` 0.551, ``rhcp_clk`` 0.651, ``spi_sclk`` 0.823,
       ``core_clk`` 0.314 ns
   * - crossings
     - none
     - 8,507 listed and passed
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, 22 of 22 LVS items
   * - signal wire on TopMetal1, TopMetal2
     - 0 um, 0 um
     - 0 um, 0 um
   * - die area
     - 193,600 um2
     - 5,978,025 um2

Project checks
--------------

::

   PASS flat_timing/akikiki/func/slow_1p08V_125C: setup WNS 0.075 TNS 0.000, hold WNS 0.332 TNS 0.000 ns
   PASS flat_timing/akikiki/func/fast_1p32V_m40C: setup WNS 1.627 TNS 0.000, hold WNS 0.091 TNS 0.000 ns
   PASS port_skew/akikiki/func/slow_1p08V_125C: offset -0.419 ns ... skew -0.435 ns ... limit 0.500 ns
   PASS ir_total/VDD/akikiki: 0.617% (7.02 mV at the pins of u_core/u_trellis and 0.39 mV inside), 3.0% at most
   PASS partition/VDD/u_core/u_trellis/akikiki: 4.569 mA crosses onto the supply pins of u_core/u_trellis ...
   PASS pad_em/VSS/u_pads/pad_east_vss_0/akikiki: 17.73 mA, 56.09% of the 31.6 mA of sg13g2_IOPadVss pin vss
   PASS utilization/akikiki: 51.8% of the core less the keep-out (52.0% at most)
   PASS chip_timing: 29 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki: 512 bits through chains of 3937 and 3937 cycles
   PASS xcheck: no control output unknown in 23054 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12

The hand-off read-back passed all 17 views (the integration chapter has the
table). ``make handoff-check-test`` on run 21's hand-off first failed: its
truncated SPEF, cut at half its lines, ended inside a net record, so the view
failed on a syntax error rather than on the missing parasitics that the test
expects. The fault now cuts the file before a net record (commit 37ea780),
and with that every one of the seven planted faults failed its own
view on run 21's build. ``make pinout`` on run 21's layout wrote the pinout
chapter, and ``make pinout-test`` stopped the generator on the swapped pads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 18
     - run 21
   * - verdicts
     - ``trellis`` PASS, ``akikiki`` OPEN (routing, top layer)
     - both PASS, and both pass the release bars
   * - top setup WNS
     - +0.350 ns
     - +0.075 ns
   * - top hold WNS
     - +0.097 ns
     - +0.092 ns
   * - mutants by the main benches alone
     - top 16 of 30, 13 of 20; ``trellis`` 15 of 30, 12 of 20
     - top 26 of 30, 18 of 20; ``trellis`` 29 of 30, 20 of 20
   * - supply pads
     - currents reported, not rated
     - rated from their drawn metal, highest 56.1%
   * - ``trellis`` current in the top's grid
     - 5.476 mW counted, not checked
     - 4.569 mA found on its pins, checked against its own run
   * - hand-off views
     - checksums only (Liberty and SPEF fail when read)
     - 17 of 17 read back
   * - logic cells (top, ``trellis``)
     - 53,522, 4,652
     - 53,304, 4,652

The top's setup WNS fell from +0.350 to +0.075 ns on the same paths, the
rising-edge sample inputs, which the RTL change of the combiner did not touch.
The rebuilt layout placed those paths' hold delay cells differently: the flow's
own estimate at detailed route went from +0.11 to -0.16 ns on them, and
sign-off's extraction reads them 0.23 ns better. The delay cells are there
for the tester's hold in the test modes (see the chip timing chapter), and the
margin is listed as a weakness in the README.

Not run
-------

The strict antenna deck was run on run 18's GDS only (run 20 record). Flat
timing at the typical corner, and DRC with the kit's extra rules at the top,
were not run.

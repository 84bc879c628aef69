13: akikiki routed, GDS and whole sign-off
==========================================

The top was taken from its placement through the clock tree, global and
detailed routing, fill cells, the final database and the GDS
(``make akikiki-fill``), with the routed ``trellis`` streamed into it, the
kit's seal ring and the kit's fill. The build was made from a clean clone of
commit 4950967 into ``build/flow-5/flow``, so that no file being edited in the
working tree reached it. Stage figures are those of ``flow/stage_report.tcl``
(slow corner for setup, fast corner for hold, 5% derates and the uncertainty
of the specification). The sign-off figures are those of the command, which
times each mode and corner in a session of its own.

Out_clk and the tree
--------------------

Run 12 left ``out_clk`` 0.075 ns short. Bounding the tree builder to 0.3 ns
of skew did not shorten the tree. It reported a skew of 889 ps that "passes"
the bound, and the registers still sat 2.8 to 2.9 ns behind the ``core_clk``
pin at the slow corner, because the two polarization clock gates are reached
at about 1.1 ns and the branches behind them take 1.5 ns more. With the bound
alone, ``out_clk`` fell to -0.53 ns after the tree. Two causes were found on
the path itself:

* The bit clock register stood 700 um from its clock buffer, which sits at
  the ``out_clk`` pad, so its clock-to-output took 0.94 ns. The lock and
  interrupt registers stood up to 900 um from their pads behind chains of
  inverters.
* Once routed and extracted, the ``core_clk`` input and the output pads take
  about 0.6 ns more than the estimates of global routing, so a path that met
  by 0.5 ns there met by 0 after detailed routing.

``flow/pad_registers.tcl`` now moves these five registers to their pads
before the tree is built, and ``flow/early_clocks.tcl`` clocks them 0.5 ns
ahead of the tree from a net of their own branch. Hold of the paths that leave
them is repaired in the tree hook.

.. list-table::
   :header-rows: 1

   * - figure, slow corner alone
     - run 12, global route
     - bound only, after the tree
     - registers at the pads, routed
     - and clocked early, routed
   * - ``out_clk`` slack (ns)
     - -0.075
     - -0.53
     - 0.00
     - 0.75
   * - ``out_lock[1]`` slack (ns)
     - 0.27
     - -0.08
     - 0.07
     - 0.59

Run 12's figures come from its stage report, which loads both corners. The
others were timed with the slow corner alone on the flow's own estimates or
extraction; the two middle columns are of a build before commit 8ae4989
changed the SPI slave. Sign-off's worst output path on ``core_clk`` is
``out_lock[0]`` at 0.80 ns.

Test modes
----------

A first sign-off timing run of the routed top failed hold in ``shift`` and
``capture`` by up to 2.27 ns (``lhcp_data[4]`` into the capture registers)
and removal by up to 1.41 ns (``rst_n`` into the SPI registers), on 25 and up
to 1,451 endpoints::

   fail hold/shift/slow_1p08V_125C: -2.266 ns (at least 0), lhcp_data[4] to u_core/u_lhcp/u_capture_in/in_phase[4]$_DFF_PP0_/D
   fail removal/shift/fast_1p32V_m40C: -0.75513 ns (at least 0), rst_n to u_core/u_spi/wdata_held[9]$_DFFE_PN0P_/RESET_B; 1451 of 6358 endpoints miss

The flow had repaired ``func`` only. ``flow/test_modes.tcl`` adds ``shift``
and ``capture`` as modes of their own, each at both corners, before the hold
repair after the tree and before global routing. The repair after the tree
added 108 hold buffers for them, and the repair on global routes 61 more.
Every slack item of the next sign-off timing run passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router markers
     - cell area (um2)
   * - placement, chains stitched
     - 0.577
     - 0
     - -0.490
     -
     -
     - 902,924
   * - clock tree and repair
     - 0.118
     - 0
     - 0.100
     -
     -
     - 929,960
   * - global route and repair
     - 0.724
     - 0
     - 0.100
     - 2
     -
     - 938,649
   * - detailed route, extracted
     - 0.279
     - 0
     - 0.078
     -
     - 0
     - 938,671

The cell area is the design area less the six SRAMs and the ``trellis``
outline, as in run 07. The tree of ``core_clk`` has 1,646 buffers, 29 levels
and a latency of 1.61 to 2.92 ns, against 2.02 to 3.36 ns in run 12. The first
global route ended with 2 tracks over on 2 gcell edges. Its tightest region
was filled to 94% of what detailed routing can use, at (907, 1,541) um by the
north-west corner of ``trellis``, where run 12 had its 97% just east of the
block. Detailed routing took under a minute on 8 threads, ended with no
marker, and left no antenna violation after one round of repair. Nothing was
changed for congestion. 394,447 filler cells fill the rows.

.. figure:: 13-akikiki-routed.png
   :width: 60%

   ``akikiki`` after detailed routing and fill cells, run 13, drawn from its
   final DEF by ``make runs/13-akikiki-routed.png`` (``flow/picture.tcl``).

Fill and seal ring
------------------

The seal ring is the kit's, drawn for the 2,520 um die. The kit's fill script
ran once for each layer group on the merged GDS, in parallel, and the three
results were joined (``flow/join_fill.py``).
The fill of active and poly had not finished after 35 minutes at 18.6 GB and
was stopped to leave memory for the sign-off run, so the GDS that was signed
off holds the metal and top metal fill only.

Sign-off
--------

The whole run (``signoff run signoff/akikiki.toml -j 8``, from the clone, with
the configuration of commit 969b236 and the build folder and the ``trellis``
deck run given by ``-D``) took 47 minutes. The kit's extra rules were left out, as at a release::

   PASS  bench        17 of 17 items passed, 71 s
   FAIL  crossings    3 of 4 items passed, 144 s
           fail unlisted/func: 4019 crossings with no [[crossing]] entry: ...
   PASS  slack        72 of 72 items passed, 372 s
   FAIL  equiv        5 of 6 items passed, 515 s
           fail macros: 2 of 985 macro inputs differ from the synthesised netlist: u_core.u_trellis/scan_in[0], u_core.u_trellis/scan_in[1]
   FAIL  clocks       23 of 24 items passed, 708 s
           fail port_skew/func/slow_1p08V_125C/rhcp_clk: 0.75877 ns (at most 0.75), u_core/u_rhcp/u_capture_in/quadrature[6]$_DFF_NP0_/CLK at 2.354, mean 1.595
   FAIL  routing      5 of 6 items passed, 813 s
           fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 2415.000 1315.000 um, ...
   PASS  power        6 of 6 items passed, 902 s
   FAIL  rtl          4 of 6 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  gatesim      22 of 22 items passed, 1114 s
   ERROR lvs          22 of 23 items passed, 2166 s
           error inside/trellis: nothing shows that this macro is clean: ...
   PASS  mutants      2 of 2 items passed, 2307 s
   FAIL  drc          3 of 9 items passed, 2725 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL akikiki (not signed off): 21 passed; failed: equiv, rtl, crossings, routing, drc, lvs, clocks, levels, record

Placement, macros, grid, antenna, electrical, constraints, exceptions,
coverage, structure and the goal of 20 Msym/s passed. Setup is met by 0.741 ns
and hold by 0.018 ns over every mode and corner (0.052 ns in ``func``). The
power is 63.8 mW and the drop check passed on both rails, fed at the supply
pads. Apart from the fill density rules, the deck left no marker outside the
pad cells, and LVS matched every pin, net and device but the inside of
``trellis``.

The ``equiv`` and ``rtl`` misses came from the ``trellis`` scan inputs, which
the RTL ties low and the stitched chains now drive. The configuration holds
these two pins low in the comparison (commit 4a32f86), and runs of ``equiv``
and ``rtl`` alone then passed on the same layout. The other misses stand in
``signoff/pending``. The trial of one buffer ahead of the rising-edge sample
registers (port skew 0.752 ns) is not in the flow. Gate simulation and
mutants passed on this run, and the record and the active and poly fill remain to be
run.

After the top's run, a whole run of ``trellis`` on its rebuilt GDS, started
from the repository with the build folder given by ``-D``, passed every check
but its mutants, which stand in ``signoff/pending`` (``SIGNOFF OPEN``, 27
passed). The top's ``levels`` check, run alone against it, is then open on the
same rows. The top's ``lvs`` has not been run again against it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup slack (ns)
     - -0.075 (stage report, global route)
     - 0.741 (sign-off, every mode)
   * - hold slack (ns)
     - 0.099 (stage report)
     - 0.018 (sign-off, every mode)
   * - ``core_clk`` register latency, by the tree builder (ns)
     - 2.0 to 3.4
     - 1.6 to 2.9 (2.14 on average at the slow corner in sign-off)
   * - cell area (um2)
     - 932,286
     - 938,671
   * - wire length (um)
     - not routed
     - 2,269,500
   * - failing sign-off checks
     - not run
     - crossings, clocks, routing, drc, lvs, levels, record (equiv and rtl
       mended since)

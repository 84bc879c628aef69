Run 27: the spare grid, judged at the clock tree stage
======================================================

Release 1.3 adds spare modules to both levels (:doc:`../doc/floorplan`, Spare
cells). Each attempt below laid out ``trellis`` and the top again on the
working build at commit 271616b with the change named, and was judged on the
flow's report after the clock tree stage (``4_cts_summary.txt``, setup at the
slow corner) before it was routed. Release 1.2's layout, rebuilt from its
tag on this machine with the same DEF as run 26, gives 0.69 ns there and
0.31 ns at the final stage, on the status output ``out_lock[0]``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - tree stage setup (ns)
     - final stage setup (ns)
     - utilization
     - largest reach (um)
   * - 1: one-row modules on 7 x 7 tiles of 246 um (47 at the top, 4 in
       ``trellis``), spare registers on the net that clocks most registers
     - stopped: 11 RHCP falling-edge registers on one branch
     - not routed
     - not measured
     - not measured
   * - 2: spare registers on ``core_clk`` before any gate, sample registers
       halved by their order along the pad row
     - 0.259
     - -0.200 (``out_irq``)
     - 52.3%
     - 238
   * - 3: each clock gate moved to the middle of its registers; spare
       registers taken off the clock for the tree and hung on the nearest
       tree net with room after it
     - 0.420
     - 0.017 (``out_lock[0]``)
     - 51.95%
     - 238
   * - 4: three-row modules on the fewest tiles within 200 um (6 x 7 tiles
       of 287 x 246 um, 42 at the top; 2 x 2 in ``trellis``), spare
       registers on ``core_clk`` before the tree
     - 0.704
     - 0.302 (``out_clk``)
     - 51.98%
     - 213.4 (``trellis`` 145.8)

Attempt 1 first hung the spare registers on the net with the most register
pins, which is the LHCP clock gate's output, and the tree stage then stopped
in the sample clock script. The falling-edge RHCP sample registers stand in a
stack in the channel between the south SRAMs, and the script halved them by
the side of the test multiplexer on which they sat. A shift of the
multiplexer by 3.8 um put all eleven on one side, against the 8 that a
branch may drive. They are now halved by their order along the pad row.

In attempt 2 the whole ``core_clk`` tree came 0.5 ns later (latency 2.34 to
3.76 ns against 1.79 to 3.15), and the status outputs, whose registers take
an earlier tap of that tree, missed by 0.2 ns once routed. The spares were
not the cause. With a single module at the top the tree stage read
-0.026 ns, and release 1.2's scripts with the new ``trellis`` views and no
spares at the top gave the status registers taps at 2.47 to 2.65 ns against
1.86 to 2.13 ns. The cause was the RHCP clock gate, which placement had put
at (825, 1,380) um, 424 um north of where release 1.2 had it and far from
the 2,401 RHCP registers that it clocks, which lie in the south. Placement
sees the gate only through its enable. Moving each gate to the middle of its
registers before the tree brought the tree stage back to 0.42 ns.

Attempt 3 kept the tree free of the spare registers and hung each on the
nearest tree net with room for another pin. Leaves already drive 8 pins, the
kit's fanout limit, so some spares hung on nets near the root, 243 um from
the nearest pin of their net. A trial of sign-off's clocks check on that
layout failed port skew in ``capture``: ``spare_31_flop`` is the last
register of a chain before the scan output, and its clock came 0.52 ns after
the pin against a mean of 2.79 ns (2.27 ns of skew, 1.2 allowed). The
utilization of 51.95% left too little room, and cells at the far ends of the
60 um channels between the SRAMs at the north and south edges lay up to
238 um from a module, because a one-row module (39.4 um) can't stand in the
20 um of rows that the channels keep.

Attempt 4 takes the fewest tiles that keep every point of a tile within
200 um of its centre, builds each module three rows high (18.72 um), adds a
module wherever logic stays beyond 190 um after global placement, and gives
the spare registers to the tree builder like any other register. The tree
stage reads 0.704 ns and the final stage 0.302 ns, as release 1.2. With
every cell placed and the tree built, ``make chip-timing-placed`` reads
sample window margins of 2.79 to 3.60 ns a side, with the sides at most
0.67 ns apart (run 25: 2.85 to 3.70 and 0.58).

Trial sign-off of attempt 4
---------------------------

Sign-off's timing, clock and logic checks were run on attempt 4 before the
whole sign-off (``--only``, one ``--out`` each):

.. list-table::
   :header-rows: 1

   * - level
     - checks
     - result
   * - ``trellis``
     - slack, clocks, electrical, equiv, rtl, structure, crossings
     - all pass; setup 0.432 ns, hold 0.149 ns; equiv proves 749 of 749
       registers, rtl 746 of 749 with 3 on random runs
   * - ``akikiki``
     - slack, clocks, electrical
     - all pass; setup 0.944 ns, hold 0.090 ns (run 26: 0.860 and 0.094)
   * - ``akikiki``
     - equiv, rtl, structure, crossings
     - all pass (rtl in 718 s)

The spare checks pass on the final DEFs: 42 modules at the top, largest
distance 213.4 um at a clock buffer at the foot of the channel between the
south SRAMs, and 4 in ``trellis`` at 145.8 um. The hand-off read-back first
failed both SPEF views on the spare gates' outputs, which have no net (28 in
``trellis``, 294 at the top); the project's parasitics checks no longer count
an output without a net.

The whole trial sign-off of attempt 4 passed every check at both levels but
the top's record, whose excepted endpoints rose by the spare registers, and
every project check passed. One figure broke the release's aim of 50% of a
limit at the fast corner's current: the Metal1 rail in the pins of the LHCP
sample multiplexer read 57.2%. The tree builder had balanced the
multiplexer's test input with a chain of nine core_clk buffers beside it, on
the rails between the core ring and the first stripes. Those cells now move
40 um into the core after the tree is built (``flow/sample_clocks.tcl``), and
the highest grid item read 41.7% on the layout that followed, with the
highest supply pad at 44.7% (``pad_north_06_vss``), setup +0.946 ns and hold
+0.091 ns in sign-off's timing checks, and the sample windows as before.

Not done: a grid of 6 x 6 tiles (half diagonal 203 um, about 36 modules)
would leave about 880 um2 more room, and was not tried.

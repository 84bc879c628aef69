02: trellis placed
==================

``trellis`` went through floorplan, scan swap, power grid, pin placement and
global and detailed placement in its 600 um square (``make trellis-place``),
and was timed at placement with ideal clocks (``flow/placed_report.tcl``). All
1,306 registers are scan registers. The floorplan check
(``make trellis-check``) passed every item.

.. figure:: 02-trellis-placed.png
   :width: 60%

   ``trellis`` after detailed placement, run 02, drawn from its DEF by
   ``make runs/02-trellis-placed.png`` (``flow/picture.tcl``).

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - -1.108 ns
   * - setup TNS, slow corner
     - -59.035 ns over 103 endpoints
   * - hold WNS, fast corner
     - 0.162 ns
   * - cell area
     - 162,441 um2, 48.4% of the core

97 of the 103 failing endpoints are branch metric registers of ``u_branch``,
and 6 are state error registers of ``u_acs`` (-0.27 ns). The worst path runs
from the symbol parity register through the branch metric sum::

   Startpoint: u_branch/parity$_DFFE_PN0P_
   Endpoint: u_branch/branch_metric[124]$_DFFE_PN0P_
        6    0.10    0.66    0.54    1.16 ^ _09354_/Y (sg13g2_a21oi_2)
        6    0.05    0.71    0.61    3.99 ^ _11580_/Y (sg13g2_xnor2_1)
                                  8.99   data arrival time
                         -0.38    7.88   library setup time
                                 -1.11   slack (VIOLATED)

The parity fans out to every branch metric, and the path holds 37 cells.
Synthesis had met it by 0.13 ns. The scan registers (0.38 ns of setup against
0.25 ns for plain ones), the 5% derate and two high-fanout nets with slews
near 0.7 ns take the rest. Timing repair has not run yet, since it comes with
the clock tree. A register stage between the parity and the sums, or a copy
of the parity register for each group of metrics, would take this path out
of reach of repair.

Unchecked
---------

Global routing, overflow, DRC and IR drop were not run. The timing views in
``build/flow/trellis/abstract`` come from this placement, before the clock
tree, so the top's timing through them is an estimate.

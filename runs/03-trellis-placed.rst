03: trellis placed with setup repair
====================================

Run 02 left ``trellis`` 1.108 ns short at placement. The failing paths ran
from the symbol parity register ``u_branch/parity`` through the on-axis
select, the constant products and the sum with the on-time term into the
branch metric registers. Two nets on the path slewed at about 0.7 ns, because
the select output drives every product of its bit with a single small gate,
and nothing had yet sized the logic for the placed wires. The flow ran
``repair_design`` after global placement, which buffers only nets that break
a slew, capacitance or fanout limit, and no ``repair_timing`` until the
clock tree.

Two changes were tried, first alone and then together
(``make trellis-place``):

* synthesis aims at 0.88 of the period (7.5 ns for 8.51 ns), to leave room
  for the scan swap, the 5% derates and the placed wires that its estimate
  does not see,
* ``repair_timing -setup`` after ``repair_design`` in the placement stage
  (``flow/place_repair.tcl``), ahead of detailed placement.

The tighter aim alone made the placed result worse (-1.514 ns over 108
endpoints), since synthesis met its own estimate by 0.42 ns and built the
sums no differently. The repair alone met every path. Both together left
0.07 ns more than the repair alone for 76 more cells (0.9%), and both are
kept. The RTL is unchanged.

The repair resized 1,846 cells, removed 492 buffers, inserted 465 and rebuilt
157 small cones of logic, for 0.8% less area::

   repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   [INFO RSZ-0094] Found 143 endpoints with setup violations.
         0 |  0 |    0 |   0 | 0 |  0 | +0.0% | -2.057 | -116.4 | 143 | u_branch/branch_metric[197]
     final | 492 | 1846 | 465 | 0 | 38 | -0.8% |  0.626 |    0.0 |   0 | dec_bit

The worst register-to-register path is still the branch metric sum, now
with 0.83 ns to spare::

   Startpoint: u_branch/parity$_DFFE_PN0P_
   Endpoint: u_branch/branch_metric[123]$_DFFE_PN0P_
        5    0.08    0.08    0.08    0.46 ^ _08188_/Y (sg13g2_inv_8)
                                  7.08   data arrival time
                         -0.36    7.90   library setup time
                                  0.83   slack (MET)

The worst path of the block is an output port (``dec_bit``, 0.65 ns), and
the state error registers of ``u_acs`` have 1.53 ns.

.. figure:: 03-trellis-placed.png
   :width: 60%

   ``trellis`` after detailed placement, run 03, drawn from its DEF by
   ``make runs/03-trellis-placed.png`` (``flow/picture.tcl``).

Figures
-------

Setup at the slow corner and hold at the fast corner, with ideal clocks,
5% derates and the uncertainty of the specification
(``flow/placed_report.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - synthesis aim
     - setup repair
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cells after synthesis
     - area (um2)
   * - 02
     - 1.00
     - no
     - -1.108
     - -59.035
     - 0.162
     - 8,927
     - 162,441
   * - 03a
     - 0.88
     - no
     - -1.514
     - -64.985
     - 0.164
     - 9,003
     - 163,635
   * - 03b
     - 1.00
     - yes
     - 0.576
     - 0
     - 0.160
     - 8,927
     - 161,543
   * - 03
     - 0.88
     - yes
     - 0.650
     - 0
     - 0.142
     - 9,003
     - 162,340

The floorplan check (``make trellis-check``) passed every item at 48.4%
utilization. No slew, capacitance or fanout limit is broken, and
``check_setup`` reports nothing.

Unchecked
---------

The clock tree, hold repair, routing and extraction have not run, so these
figures rest on placement estimates with ideal clocks. The rebuilt cones are
not yet proved equal to the RTL by the equivalence check of the placed
netlist.

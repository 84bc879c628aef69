Run 19: placement settings against the flow's defaults
=======================================================

Two placement settings of both levels depart from the flow's defaults:
timing-driven global placement is off, and the placement density is 0.60 at
the top and 0.70 in ``trellis`` against the kit's 0.65. Run 19 builds each
level again from run 18's floorplan (commit a9a3393) with one of these set
back to its default, through global routing, with the same hooks, 4 threads
and a scratch build folder. Nothing after global routing was run.

The command for each case was the flow's ``do-place``, the placed report,
``do-cts`` with its report and ``do-grt`` with its report, with the setting
given on the command line (``GPL_TIMING_DRIVEN=1`` or ``PLACE_DENSITY=0.65``).

Results
-------

Setup is at the slow corner and hold at the fast corner, from each stage's
summary report. The run 18 rows are the same stages of the release build.

.. list-table::
   :header-rows: 1

   * - level and case
     - setup after the tree (ns)
     - setup at global route (ns)
     - hold at global route (ns)
     - overflow
     - placed HPWL (um)
     - routed wire at global route (um)
   * - ``akikiki``, run 18 (density 0.60, timing-driven off)
     - +0.334
     - +0.340
     - +0.099
     - 0
     - 1,877,785
     - 3,258,950
   * - ``akikiki``, timing-driven on
     - -0.446
     - -0.032
     - +0.100
     - 0
     - 1,935,435
     - 3,269,217
   * - ``akikiki``, density 0.65
     - +0.332
     - +0.320
     - +0.100
     - 0
     - 1,811,068
     - 3,202,898
   * - ``trellis``, run 18 (density 0.70, timing-driven off)
     - +0.353
     - +0.488
     - +0.128
     - 0
     - 120,705
     - 247,525
   * - ``trellis``, timing-driven on
     - stopped in global placement
     -
     -
     -
     -
     -
   * - ``trellis``, density 0.65
     - +0.360
     - +0.501
     - +0.145
     - 0
     - 125,742
     - 250,772

Timing-driven placement costs the top 0.37 ns of setup at global route and
leaves it failing (-0.032 ns), with 3% more placed wire. In ``trellis`` the
timing-driven mode first removes every buffer of the netlist, the one that
drives each scan output among them, and the scan stitching hook after global
placement, which joins each chain to that buffer, stops::

   Error: global_place.tcl, 78 no buffer drives scan_out[0]

Timing-driven placement therefore stays off at both levels.

The density changes little. At the top, 0.65 gives 3.5% less placed wire and
1.7% less routed wire for 20 ps less setup at global route, with no overflow
either way. In ``trellis``, 0.70 gives 4% less placed wire than 0.65 for
13 ps less setup. Both levels keep the settings of run 18, whose layouts
passed sign-off, since neither default is better by more than the spread of a
run.

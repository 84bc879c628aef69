05: trellis placed at 4 states
==============================

With ``STATES`` at 4 (run 04) the block has 4,652 cells after synthesis,
749 of them registers, and 73,989 um2. In the 600 um block of runs 02 and 03
that would have been 26% utilization, so the block was made 440 um square,
with a core of 419.5 x 419.6 um. The derivation is in the floorplan
chapter.

``make trellis-place`` then gave, with ideal clocks at placement:

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (8 states)
     - run 05 (4 states)
   * - setup WNS, slow corner (ns)
     - 0.650
     - 0.658
   * - setup TNS (ns)
     - 0
     - 0
   * - worst register-to-register slack (ns)
     - 0.83
     - 0.83
   * - hold WNS, fast corner (ns)
     - 0.142
     - 0.143
   * - cell area (um2)
     - 162,340
     - 87,216
   * - utilization of the core
     - 48.4%
     - 49.5%

Before the setup repair 45 endpoints missed, by 0.533 ns at most, all on the
branch metric sum. The repair resized 723 cells and moved 184 buffers. The
worst register path is again ``u_branch/parity`` to
``u_branch/branch_metric[50]``, with 0.83 ns to spare, and the state error
registers of ``u_acs`` have 1.46 ns. The worst paths of the block are its
output ports (``dec_tag[3]``, 0.66 ns).

The floorplan check (``make trellis-check``) and the placement checks
(``make trellis-place-check``) passed every item, and the placed netlist was
proved equal to the RTL with ``scan_en`` held low
(``make trellis-equivalence``).

.. figure:: 05-trellis-placed.png
   :width: 60%

   ``trellis`` at 4 states after detailed placement, run 05, drawn from its
   DEF by ``make runs/05-trellis-placed.png`` (``flow/picture.tcl``).

Unchecked
---------

The clock tree, hold repair, routing and extraction have not run.

07: akikiki placed
==================

The synthesized top of run 06 went through floorplan, pads, macro placement,
scan swap, power grid and global and detailed placement in the outline of
:doc:`../doc/floorplan` (``make akikiki-place``), with ``trellis`` as the
placed macro of run 05. It was timed at placement at 8.51 ns with the slow
corner for setup and the fast corner for hold, ideal clocks, 5% derates, the
uncertainty of the specification, scan registers and both clock gates
(``flow/placed_report.tcl``). The RTL was that of commit 7501e45, as in run
06.

Constraint faults
-----------------

The first placement (07a) met setup, but the placement checks
(``make akikiki-place-check``) failed ``constrained`` on four lines of
``check_setup``::

   Warning: There is 1 input port missing set_input_delay.
     rst_n
   Warning: There is 1 output port missing set_output_delay.
     out_clk
   Warning: There is 1 unconstrained endpoint.
     out_clk
   Warning: There is 1 data pin beside a clock with no clock gating check.
     u_core/u_spi/u_frame_clk_mux/u_cell/A0

``rst_n`` had only its maximum delay, which bounds its paths but gives them
no start, and ``out_clk`` carried its generated clock but no delay of its own.
The clock of the SPI drop flag stood on the output of the frame clock mux, so
the inverted ``spi_csn`` on the mux input was taken for data beside
``core_clk``. ``rst_n`` now has a zero input delay on ``core_clk`` under its
bound, ``out_clk`` is held to one core period from the clock pin like the
status outputs, and ``spi_frame`` is created on the mux input. The early
sign-off of the synthesized top had passed all three modes before and after
the change, so only the flow's own check saw these.

Timing
------

Before the setup repair the second placement (07) missed at 36 endpoints,
by 0.155 ns at most, in the LHCP skew FIFO of the combiner (07a: 484
endpoints, 1.241 ns, at the same FIFO). The repair removed 2,719 buffers,
inserted 1,288, resized 6,144 cells and rebuilt 400 small cones of logic::

   [INFO RSZ-0094] Found 36 endpoints with setup violations.
        0 | ... |   -0.155 |       -2.1 |     36 | u_core\/u_combiner\/u_fifo_lhcp\/entry\[4\]\[52\]$_DFFE_PP0P_/D
    final | ... |    1.116 |        0.0 |      0 | u_core\/u_rhcp\/u_delay\/u_bank_odd\/rdata\[29\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - 07a
     - 07
   * - setup WNS, slow corner (ns)
     - 1.035
     - 1.127
   * - setup TNS (ns)
     - 0
     - 0
   * - hold WNS, fast corner (ns)
     - not read
     - -0.20
   * - hold WNS, both corners, from the summary (ns)
     - -0.475
     - -0.463
   * - lines from ``check_setup``
     - 8
     - 0
   * - standard cell area of the top, the design area less the SRAMs and
       the ``trellis`` outline (um2)
     - 900,220
     - 901,044
   * - utilization of the core less the keep-out
     - 46.2%
     - 46.3%

No path fails, so none is left for the RTL. The worst paths of each kind are
the SRAM reads, by 1.13 ns, and then the slowest logic:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - slack (ns)
   * - alignment delay, RHCP
     - ``u_rhcp/u_delay/u_bank_odd/u_sram``
     - ``u_rhcp/u_delay/u_bank_odd/rdata[29]``
     - 1.13
   * - capture
     - ``u_capture/u_bank_rhcp/u_sram``
     - ``u_capture/u_bank_rhcp/rdata[15]``
     - 1.13
   * - derotator, RHCP
     - ``u_regs/loop_config[1]``
     - ``u_rhcp/u_derot/theta[23]``
     - 1.35
   * - error detector, RHCP
     - ``u_rhcp/u_errdet/real_factor[1]``
     - ``u_rhcp/u_errdet/product_real[23]``
     - 1.42
   * - interpolator, RHCP
     - ``u_rhcp/u_interp/second_due``
     - ``u_rhcp/u_interp/queue[1][23]``
     - 1.46
   * - error detector, LHCP
     - ``u_lhcp/u_errdet/imaginary_factor[2]``
     - ``u_lhcp/u_errdet/product_imaginary[23]``
     - 1.80
   * - ``trellis`` decisions
     - ``u_trellis`` (decision pins)
     - ``u_lock/lock[2]``
     - 3.18
   * - combiner into ``trellis``
     - ``u_combiner/c_tag[15]``
     - ``u_trellis`` (input pins)
     - 6.04

Names are under ``u_core``. The error detector product that synthesis
reported 0.75 ns short has 1.80 ns once repaired.

Hold misses only into the data inputs of the capture SRAMs, by 0.20 ns at
the fast corner, with ideal clocks and before any hold repair::

   Startpoint: u_core/u_capture/bank_wdata[1][14]$_DFFE_PP0P_
   Endpoint: u_core/u_capture/u_bank_rhcp/u_sram
                          0.29    0.34   library hold time
                                 -0.20   slack (VIOLATED)

The summary of the placed report gives -0.463 ns, because
``report_worst_slack -min`` there takes both corners, and the slow SRAM view
has the larger hold time.

Checks
------

The floorplan check (``make akikiki-check``) passed every item: outline,
46.3% utilization, the keep-out empty of cells, rows and supply metal below
TopMetal1, the pads of each side in the order of the pad table, each SRAM in
its band with the orientation of the plan, and ``trellis`` 0.16 um from the
core centre. The placement checks (``make akikiki-place-check``) passed every
item. The early sign-off of the synthesized top passed in all three modes::

   PASS  constrained  26 of 26 items passed, 88 s
   PASS  sdc          32 of 32 items passed, 88 s
   SIGNOFF PARTIAL akikiki (not signed off): 4 passed; ...

The top was placed again once the bit output and the polarization clock
gate had changed (RTL of commit 10e01c7). It then had 53,303 cells after
synthesis and met setup with 0.955 ns to spare, TNS 0. The same early
sign-off on that placed DEF, with the ``trellis`` views, passed too and timed
62,753 endpoints against 41,374 on the netlist, since it also reaches the
paths into and out of the block.

.. figure:: 07-akikiki-placed.png
   :width: 80%

   ``akikiki`` after detailed placement, run 07, drawn from its DEF by
   ``make runs/07-akikiki-placed.png`` (``flow/picture.tcl``).

In the picture the capture SRAMs sit on the north edge west of the empty
keep-out, the LHCP banks on the west edge around the channel at the
``lhcp_clk`` pad, the RHCP banks on the south edge, and ``trellis`` at the
centre.

Unchecked
---------

The clock tree, hold repair, routing and extraction have not run, so the
figures rest on placement estimates with ideal clocks. The scan chains are
not stitched. The placed netlist of the top was not proved equal to its RTL.
The summary line of the placed report mixes the corners for hold, so the hold
figure in the run table was read from the fast corner report instead.

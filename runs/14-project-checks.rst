14: project checks on the sign-off runs
=======================================

The project's own checks (:doc:`../doc/checks`) ran on the whole sign-off run
of ``trellis`` of run 10 (``build/flow-4/so-trellis2``). The whole sign-off run
of the top had not been made when this record was written. Flat timing, port
skew and utilization of the top ran instead on a sign-off run of the routed
top that had passed its layout export, extraction and timing checks
(``build/flow-5/so-timing``), with ``make project-checks-test`` on the same
folders. That run has no drop analysis, so the drop shares of the top, the sum
of both shares and the current density of the top's grid have not run.

trellis
-------

Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, setup WNS, slow corner (all three modes)
     - 0.474 ns
     - 0
   * - flat timing, hold WNS, fast corner (all three modes)
     - 0.126 ns
     - 0
   * - drop, ``VDD`` and ``VSS``
     - 0.033% and 0.026%
     - 1%
   * - current density, Metal1 rails
     - 4.2% of the limit
     - 100%
   * - current density, Metal1 inside cell pins
     - 5.9%
     - 100%
   * - current density, Via1 to Via4 (5 cuts) and TopVia1 (2 cuts)
     - 1.0% and 0.7%
     - 100%
   * - utilization
     - 50.8%
     - 60%

Of 31,027 segments of ``VDD``, 27,602 lie on the grid and 3,425 inside cell
pins, and every one was matched to the layout. The TopMetal1 straps carry no
current, because the block's analysis feeds them over all of their length as
the block's pins. Alone, the block reads 0.038 ns less setup and 0.016 ns less
hold than sign-off (0.512 and 0.142 ns) on its port paths, for the reason given
in the check's description.

akikiki, from the timing run
----------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - ``func``
     - slow
     - 0.523
     - 0.256
     - 0
   * - ``func``
     - fast
     - 1.569
     - 0.065
     - 0
   * - ``shift``, ``capture``
     - slow
     - 0.505
     - -2.262
     - -164.134
   * - ``shift``, ``capture``
     - fast
     - 5.718
     - -1.094
     - -211.033

Flat timing fails in ``shift`` and ``capture``. The worst paths are the top's
own: the tester inputs have a minimum input delay of 0, and the core clock
reaches the registers behind them 1.8 to 2.7 ns after its pin::

   Startpoint: lhcp_data[4] (input port clocked by core_clk)
   Endpoint: u_core/u_lhcp/u_capture_in/in_phase[4]$_DFF_PP0_
      0.159   data arrival time
      ...
     -2.262   slack (VIOLATED)

and ``rst_n`` reaches the SPI and FIFO registers 1.4 ns before their removal
check closes. The sign-off run reads the same paths with the same figures
(hold -2.266 ns and removal -1.414 ns at the slow corner), so the misses are
not due to the block's views. In ``func`` the chip passes with every path
through the pads and across the ``trellis`` pins timed flat. Every net but the
38 bond pad nets was annotated in each session, and no instance but the 64
bond pads lacked a timing model.

Port skew passed at both corners, at 3 ps inside the limit at the slow one:

.. list-table::
   :header-rows: 1

   * - corner
     - mean at ``trellis`` registers (ns)
     - ``trellis`` port registers (ns)
     - top registers (ns)
     - worst offset (ns)
     - limit (ns)
   * - slow
     - 2.823
     - 2.797 to 2.839
     - 2.327 to 2.783
     - -0.497
     - 0.5
   * - fast
     - 1.234
     - 1.219 to 1.247
     - 1.039 to 1.260
     - -0.195
     - 0.5

The worst registers are the lock status registers (``u_core/u_lock/lock[2:0]``),
which take ``dec_err`` and ``dec_valid`` from ``trellis`` and are clocked
``EARLY_CLOCK_SHIFT`` (0.5 ns) early so that ``out_lock`` leaves in time.
Every path from ``trellis`` into them therefore has 0.5 ns less setup time than
its budget assumes, and flat timing still finds 0.52 ns of slack in ``func``.

The chip's utilization on the final layout is 47.2% (52% at most): 927,657 um2
of the top's cells, 89,468 um2 in ``trellis`` and 478,319 um2 of SRAM over the
1,800 x 1,795.5 um core less the keep-out.

Planted faults
--------------

``make project-checks-test`` passed. Each check failed on its fault as the
table in :doc:`../doc/checks` lists, for example::

   FAIL parasitics/trellis/func/slow_1p08V_125C: 20 drivers without parasitics or with them in part, 0 at most
   FAIL flat_timing/trellis/func/slow_1p08V_125C: setup WNS -0.987 TNS -51.192, hold WNS 0.285 TNS 0.000 ns
   FAIL em/VSS/Metal1/trellis: 105.40% of 1.0 mA per um, worst 0.464 mA of 0.440 at (371.45, 139.86)-(371.71, 139.86)

Not run or not judged
---------------------

- Drop shares, summed share and current density of the top: the whole
  sign-off run of the top did not exist at the time of this record.
- Current ratings of the supply pads: the pad library gives none.
- Port skew in ``shift`` and ``capture``: their 40 ns period gives a 1.2 ns
  limit on the same tree.

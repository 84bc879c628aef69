Run 32: first clock-gated layout
================================

The first layout of release 1.4 at both levels, in the working build, with
synthesis inferring clock gates from the register enables. It ran from
synthesis to sign-off several times while the flow was brought up. The
figures below are those of the last pass, at commit 20817d4, before the
antenna diodes of 9adfb50, with 775 gates at the top.

Synthesis
---------

The first synthesis of the top with clock gating on put in no gate at all,
reporting that no enable could be taken, while ``trellis`` got 84
and the core alone, under a one-clock constraint file, 1,210. Taking the
top's constraints apart showed three causes, each enough alone: the clocks
on inner pins (``spi_frame`` on the frame clock mux, ``bit_clk`` and
``out_clk``), the bound and hold false path on ``rst_n``, and ``test_mode``
without an input delay, which reaches every register's reset through the
reset bypass muxes. Synthesis now reads the constraints with
``SYNTHESIS=1``, which leaves the first two out and times ``test_mode``
(commit 93bb698). The top then gets 775 gates for 5,680 bits, and
``trellis`` 84 for 660, with its port registers left out.

The synthesis log lines of both runs are in ``tools/log_excerpts.rst``.

Synthesis with a weight on power put in no gate at the top as long as the
constraints blocked it. Once they were fixed it was not tried again in this
run, which keeps one gate of about 8 registers at a time. Run 33 takes the
gates with a weight on power from the workload's activity.

Power before gating
-------------------

``scripts/power_groups.py`` on run 30's sign-off power run (release 1.3's
layout, ``test=workload``, typical corner) splits the 70.46 mW by unit and by
register enable, with the enable's share of cycles from the activity of its
hold multiplexer's select. Register internal power is 32.49 mW and the clock
tree 14.06 mW. Most stages hold a new sample in 34% of the cycles and the
detector's groups in 17%; the enables of the held SPI response and of one
combiner FIFO entry are high in fewer than 1%.

.. code-block:: text

   unit                         reg int   reg sw    clock    logic    macro    total
   u_core/u_combiner              5.565    0.195    2.253    1.311    0.000    9.326
   u_core/u_lhcp/u_errdet         4.325    0.166    1.921    1.356    0.000    7.770
   u_core/u_lhcp/u_derot          1.759    0.089    0.732    1.380    0.000    3.961
   u_core/u_lhcp/u_interp         1.704    0.083    0.752    0.628    0.000    3.167
   enable                                        bits  reg int uW   duty  saving uW
   hold !u_core/u_lhcp/u_delay/out_valid          179       846.6  0.340      576.5
   hold !u_core/u_lhcp/u_derot/second_pass        105       499.4  0.340      341.9
   hold !u_core/u_regs/rsp_valid                   41       203.2  0.000      196.8

The estimate after gating, 44.9 mW for the chip and 2.67 mW for ``trellis``,
is in the specification's power section. It counts a register's whole
internal power as stopping with its clock; for a quiet ``sg13g2_sdfrbpq_1``
the kit's tables put about half of it at the clock pin, so it may overstate
the registers' share of the saving.

Test pins, trees and names
--------------------------

Synthesis ties each gate's test pin low. ``scripts/gate_test_pins.py`` now
drives it from ``scan_en`` or the inverted reset (U1). The first tree of
the test enable found its net already split by two inverter trees of the
floorplan's repair, and stopped on the gates' dont-touch pins, so
``flow/scan_enable_tree.tcl`` now takes out earlier buffers and inverter
pairs and lifts a cell's dont-touch while its pin moves. Its first version
gave each buffer the name of the net that it drives, which the sign-off
netlist reader refuses (``Cannot add cell `\gate_test_enable_0_tree_0_0'
because a signal with the same name was already created``), so ``rtl``,
``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and the final
gate-level runs of ``trellis`` could not run. The buffers are now named
``..._buffer``.

The project's equivalence job for the placed ``trellis`` failed as review
finding U3 foretold, with every gated register unpaired. With the hints of
synthesis, reading the gates as enables, it still failed on the test
enable cell, because the job does not pair the gate's opening in reset with
the registers' asynchronous reset. Held at ``rst_n = 1`` it passes in 3 s.
The synthesized netlist before the test pin step passes with the hints and
``rst_n`` free.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL trellis (not signed off): 28 passed; failed: record
   SIGNOFF FAIL akikiki (not signed off): 28 passed; failed: antenna, levels, record
   fail nets: 1 nets break an antenna rule: _00290_ on Metal5 at
     u_core/u_rhcp/u_capture_in/in_phase[3]$_DFF_PN0_/D (ratio 210.43, at most 200.00)

``record`` fails on the figures that the release moves (power, cell area,
setup), and ``levels`` on ``trellis``'s record. The antenna fault is on a
sample pad net, which keeps no repair cell, so the router's antenna repair
passed it by (its own check saw 205.9 against 200). Commit 9adfb50 puts a
diode beside each sample register before global routing (42 diodes). The
routed top then shows no antenna fault in the router's check, and sign-off's
``antenna`` check alone passes on it. Scan shift at 8 and 12 ns, the
four-state reset check and the loop latency (11 cycles) pass on that
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (release 1.3)
     - run 32
   * - workload power, ``akikiki`` (mW)
     - 70.46
     - 47.57
   * - workload power, ``trellis`` (mW)
     - 5.51
     - 3.14
   * - setup, hold at sign-off, ``akikiki`` (ns)
     - +0.946, +0.091
     - +0.669, +0.103
   * - setup, hold at sign-off, ``trellis`` (ns)
     - +0.432, +0.149
     - +0.473, +0.116
   * - cells at synthesis, top and ``trellis``
     - 53,462 and 4,652
     - 43,500 and 3,645
   * - standard-cell area, top and ``trellis`` (um2)
     - 940,823 and 90,176
     - 887,739 and 84,335
   * - mutants, top all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20

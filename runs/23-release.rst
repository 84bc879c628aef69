Run 23: release 1.1
===================

Run 23 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of
commit 4c3fd03, followed by ``make release-check`` on the same build. With
``RELEASE`` at its default, ``make signoff`` builds both levels of release 1.0
from their sources, applies the timing integrator ECO to release 1.0's routed
top (:doc:`../doc/flow`, Functional ECO), and signs off ``trellis`` and the
ECO layout of ``akikiki`` with ``signoff/akikiki_eco.toml``. It took 74
minutes: 17 for the flow of both levels, the ECO and the hand-off, 5 for the
``trellis`` sign-off, 45 for the top's, and 7 for the project checks, the
chip timing, the netlist checks and the bench of release 1.1 on release
1.0's RTL. Release 1.1 is this build.

The rebuilt top of release 1.0 is run 21's: its final DEF has the same
SHA-256 (``0b31e7f2...``), and so has ``trellis``'s. The ECO layout equals
that of the development build of run 22 (``f3a76d8d...``).

Verdicts
--------

::

   == trellis-signoff
   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   == akikiki-signoff
   PASS  frozen       7 of 7 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 2670 s
   SIGNOFF PASS akikiki: 31 passed; not applicable: rebuilt, faults, record
   == eco-check-on-1.0
   ERROR timing gain: 2021 output bits for 2000 symbols sent at 934.27 us
   FAIL  bench        17 of 18 items passed, 32 s
   PASS eco-check-on-1.0: the timing gain check fails on release 1.0's RTL and nothing else does
   signoff steps passed

``make release-check`` on the same build then ran the release bars, which
compare with the record that this run wrote:

::

   trellis --release:  SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   akikiki --release:  SIGNOFF PASS akikiki: 32 passed; not applicable: rebuilt, faults

The frozen check holds ports, pins, pin order, outline, clock tree and
placement of the ECO layout against release 1.0's final DEF. It found no
change outside the 845 removed cells that ``signoff/akikiki_eco_except.toml``
lists, and no listed name that matches no change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21, release 1.0
     - run 23, release 1.1
   * - setup WNS, every mode and corner (``akikiki``)
     - +0.075 ns
     - +0.075 ns
   * - hold WNS, every mode and corner (``akikiki``)
     - +0.092 ns
     - +0.092 ns
   * - setup and hold WNS (``trellis``)
     - +0.512 ns, +0.142 ns
     - +0.512 ns, +0.142 ns
   * - power, typical corner, ``test=workload``
     - 69.69 mW
     - 69.73 mW
   * - static drop at the top, VDD
     - 0.650%
     - 0.651%
   * - drop from the pads to the cells of ``trellis``
     - 0.617%
     - 0.618%
   * - highest supply pad share (``pad_east_vss_0``), typical and fast
     - 56.1%, 61.8%
     - 56.1%, 61.8%
   * - cells at synthesis, top, as sign-off counts them
     - 53,342
     - 53,462
   * - standard-cell area of the final top
     - 936,786 um2
     - 938,393 um2
   * - utilization
     - 51.8%
     - 51.9%
   * - signal wire length
     - 2,292,410 um
     - 2,323,937 um
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     -
     - 999, 845, 0, 0
   * - nets routed again (sign-off's figure)
     -
     - 2,101
   * - mutants, main bench alone
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, main bench alone
     - 97.9%, 96.7%
     - 98.2%, 97.0%
   * - RTL-to-netlist compare points on random cycles
     - 848 of 22,423
     - 856 of 22,423 (none in the loop filter)
   * - status output setup slack at the pins (chip timing)
     - 0.695 ns
     - 0.592 ns

The status outputs lose 0.10 ns, because the new cones read the lock flags,
whose registers drive ``out_lock``. Every other row of the chip timing
chapter moves by 0.01 ns at most. The new cones add 154 cells net, and their
wires add 1.4% to the signal wire length.

Project checks
--------------

All pass on the ECO layout, each figure within 0.01 of run 21's unless the
table above says otherwise:

::

   PASS flat_timing/akikiki/func/slow_1p08V_125C: setup WNS 0.075 TNS 0.000, hold WNS 0.332 TNS 0.000 ns
   PASS port_skew/akikiki/func/slow_1p08V_125C: offset -0.420 ns at u_core/u_lock/lock[1]$_DFFE_PN0P_/CLK, skew -0.436 ns
   PASS ir_total/VDD/akikiki: 0.618% (7.02 mV at the pins of u_core/u_trellis and 0.39 mV inside), 3.0% at most
   PASS pad_em/VSS/u_pads/pad_east_vss_0/akikiki_worst: 19.53 mA, 61.79% of the 31.6 mA of sg13g2_IOPadVss pin vss
   PASS io_ir/IOVDD/akikiki: 0.00038% (12.67 uV) at u_pads/pad_out_clk, 3.0% of 3.3 V at most
   PASS utilization/akikiki: 51.9% of the core less the keep-out (52.0% at most)
   PASS chip_timing: 29 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki: 512 bits through chains of 3937 and 3937 cycles
   PASS xcheck: no control output unknown in 23054 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12

``make project-checks-test`` on run 23's sign-off runs afterwards saw each of
its 19 planted faults fail its own check, the six of the I/O supply and the
corner power among them. The hand-off views of release 1.1
(``build/flow/handoff_eco``) passed all 17 read-back items. The pinout chapter, generated again from this layout, keeps
every pad, pin and side; only the supply currents move, by 0.02 mA at most.

Release 1.0 rebuilt
-------------------

On the working build at commit 65dad26, ``make signoff RELEASE=1.0`` rebuilt
and signed off release 1.0 with ``signoff/akikiki.toml``:

::

   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

Its record check compared with release 1.1's figures and passed within 2%.
Every project check, the scan shift, the four-state reset check and the loop
latency passed. The chip timing step stopped at first on a chapter file that
the command line named and that did not exist, and passed when run again
with that file in place; its tables equal run 21's.

Not run or not changed
----------------------

The kit's extra DRC rules are left out at the top, as in release 1.0. The
strict antenna deck was not run on this GDS. The commits after 4c3fd03 change
the ECO copy's file names for the sign-off design description (CI's loop
latency test of the copy had read paths from the project's root), CI, the
documents, this record and the record file; none changes the layout, the ECO
or what sign-off judges.

Run 22: the timing integrator ECO, development
==============================================

Run 22 builds the functional ECO of release 1.1 on the working build at
commits bdfd8df to 4c3fd03: the specification of the loop filter at its
limits, the check that fails on release 1.0, the fix, and the ECO stage on
release 1.0's routed top. Release 1.1 itself is run 23, from a clean clone.

The check fails on release 1.0
------------------------------

The bench's ``test=spi`` run of the check patch (commit fecaa93) raises
``TIMING_KI`` to 15 for 100 us on the locked link at 20 Msym/s, sets it back
to 4, and judges a window of 2,000 symbols from 2,000 symbols after the
second write. ``make eco-check-on-1.0`` runs it on the RTL of release 1.0
(commit 71168ac) with the check patch alone. Sign-off's bench check fails
there (17 of 18 items), on ``test=spi`` alone:

::

   timing gain: window of 2000 symbols from 829.01 us, output aligned 0, lock flags 111
   ERROR timing gain: output bits not found in the transmitted data at 839.01 us
   ERROR timing gain: 2021 output bits for 2000 symbols sent at 934.27 us
   ERROR timing gain: 5 bit errors, 5 resyncs, -30 bits lost at 934.27 us
   ERROR timing gain: output not aligned at the end at 934.27 us
   ERROR timing gain: lock flags 001, seen low 110 at 934.27 us

With this seed the integrators wind up towards the fast limit and two lock
flags fall. With ``+seed=2`` to 6 release 1.0 delivered 1,972 to 1,975 bits in
the window with every lock flag high, the false lock of the integration
notes, and failed every time. With the fix patch (commit d5ea9c5) the run
prints ``2000 output bits for 2000 symbols sent, 0 bit errors, 0 resyncs, 0
bits lost`` with the lock flags at 111. The reference model's new case and
the error detector's unit test fail on release 1.0's limits in the same way
(1,970 bits and 905 errors with ``adj`` at 1,023; ``adj at cycle 796: 1023,
model 462``) and pass with the fix.

Before the fix was chosen, the reference model was run with the integrator
clamped to the range that ``adj`` can use (2^26). After ``TIMING_KI`` had been
15 for 100 us and was set back to 4, the integrators stood near 4.5e7 and
2.1e7 (``adj`` of several hundred steps, up to 1% slow) and had not come back
200 us later, because a loop that far off slips symbols and its mean error is near
zero. With the clamp at 2^22 (64 steps, twice the input rate tolerance of
33 steps) they were back within 33 steps in 20 us and near zero in 50 us,
with no bit error in the run. At 2^21 they came back as fast, but 32 steps
do not hold the tolerance of 500 ppm.

The ECO
-------

The rebuilt top of release 1.0 is that of run 21: its ``6_final.def`` and
``6_final.v`` have the same SHA-256 (``0b31e7f2...`` and ``0c19ee8d...``) as
run 21's. The ECO starts from its final database.

The new RTL synthesizes with the top's own script in 15 s. The fan-in cones
of the 64 integrator registers hold 973 cells with 138 leaf nets, which end
at the integrator registers themselves, the free and decision-directed error
registers and their valid flags, the ``LOOP_CONFIG`` register and the lock
flags.

The first placement put each new cell at the mean place of its old
neighbours and legalized. 230 cells then moved over 12 rows, up to 320 um,
and the unbuffered synthesized cones missed setup by 5.106 ns on extracted
routes (``lock[0]`` to ``integrator[6]`` of LHCP, an ``inv_1`` driving
0.164 pF). Two changes followed: an incremental global placement of the new
cells against the locked old ones, and repair of slew, load and setup on
placement estimates with every old cell and unchanged net held. The second
version gives:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
   * - cells removed (old cones, with their repair buffers)
     - 845
   * - cells added (973 from synthesis, after repair)
     - 999
   * - old cells moved, resized or lost
     - 0
   * - cells moved over 12 rows in legalization
     - 31, up to 219 um
   * - nets routed again by the ECO
     - 1,191
   * - antenna repair after the detailed route
     - none needed (one jumper from the global route)
   * - router markers at the end
     - 0
   * - worst setup through a new cell, slow, flow's extraction
     - +0.559 ns
   * - worst hold through a new cell, fast
     - +0.287 ns
   * - worst setup and hold of the chip, flow's view
     - -0.157 ns and +0.106 ns, as release 1.0's final database

The flow's view of setup reads -0.157 ns on release 1.0's database too; it is
not sign-off's (+0.075 ns in run 21). The ECO stage takes under 2 minutes,
and the final stage, GDS, fill and views another 8.

Trial sign-off
--------------

``signoff run signoff/akikiki_eco.toml -j 8`` on this build, with both
patches, gave:

::

   PASS  frozen       7 of 7 items passed, 608 s
   PASS  slack        72 of 72 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 808 s
   PASS  rtl          7 of 7 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS akikiki: 32 passed; not applicable: rebuilt, faults

Setup reads +0.075 ns and hold +0.092 ns, as in run 21, the power 69.73 mW
against 69.69, and synthesis of the new RTL gives 53,462 logic cells at the
top against 53,304. The record check compares the run with release 1.0's
figures in ``runs/signoff.csv`` and passes.

The frozen check compares the ECO's DEF with release 1.0's final DEF. The
first trial of it, without the list of removed cells, failed only its
placement item (``845 changes: _048462_ (removed), ...``), which is the
old cones, and passed ports, pins, pin order, outline and clock tree.
``make eco-except`` writes those 845 names into
``signoff/akikiki_eco_except.toml``.

Not run here: the release bars, which run 23 runs on the release build.

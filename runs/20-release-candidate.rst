Run 20: release candidate at the release bars
=============================================

Run 20 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
c39a34d, with the limits that now hold the signal wire length on TopMetal1
and TopMetal2 and the frozen outline as goals, the partition's own pin-exact
bench as its main bench, and the top's exact checks folded into its main
bench as ``test=exact``. The layout flow of both levels took 13 minutes on
8 threads and gave the same layouts as run 18: every figure of both levels'
slack, area, wire and cell count equals run 18's.

Verdicts
--------

::

   SIGNOFF FAIL trellis (not signed off): 28 passed; failed: record
         fail listed 1 figures are not in runs/signoff.csv (--record writes them): bench_cycles
   SIGNOFF FAIL akikiki (not signed off): 29 passed; failed: routing, levels
         fail pending/top_layer: nothing fails under the pending row akikiki:routing:top_layer: remove the row
         fail trellis: build/signoff/trellis/report.json says FAIL

The partition's new bench prints ``FIGURE cycles``, a figure that the record
did not hold, and a release run cannot record. A bench-only run with
``--record`` wrote it (``bench_cycles`` 23,511, ``bench_msym_per_s`` 20.001),
and the partition's ``--release`` run then passed::

   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top failed only on items that the run itself settled. Its routing check
passed every item but the pending row, which no longer covers a failure now
that the locked limits hold the requirement by wire length, and its levels
check had read the partition's first report. The goals passed::

   PASS  goals        5 of 5 items passed
         wire_length_TopMetal1_um 0 (at most 0), wire_length_TopMetal2_um 0 (at most 0)
         die_area_um2 5.978e+06 (5.977e+06 to 5.979e+06)

The pending row was removed (commit ec15ef2).

Release bars
------------

.. list-table::
   :header-rows: 1

   * - item
     - ``trellis``
     - ``akikiki``
   * - mutants, main bench alone (bar 26 of 30, 14 of 20)
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - coverage, main bench alone (bar 90%)
     - lines 100%, branches 100%
     - lines 97.9%, branches 96.7%
   * - setup and hold WNS
     - +0.512 ns, +0.142 ns
     - +0.350 ns, +0.097 ns
   * - power
     - 5.483 mW (own bench)
     - 69.505 mW, ``trellis`` counted at 5.483 mW

Before and after at the release bars
------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - run 18
     - run 20
   * - top mutants by the main bench alone
     - 16 of 30, 13 of 20
     - 26 of 30, 18 of 20
   * - ``trellis`` mutants by the main bench alone
     - 15 of 30, 12 of 20
     - 29 of 30, 20 of 20
   * - top routing check
     - open, ``top_layer`` (38 bond pad ports above Metal5)
     - passes, with the wire length goals at 0 um
   * - hand-off read-back
     - not run (checksums only); on its folder later, Liberty and SPEF fail
     - 17 of 17 views pass

Project checks and the rest of ``make signoff`` passed on run 20's layouts,
with the supply pads now rated (highest share 54.9% of a pad rating) and the
partition's current found in the top's grid (4.564 mA against 4.564 mA of
its own run).

Fault found
-----------

A probe of the bench's symmetry part, which had passed only with the link
started after the reset, found a fault in the combiner while run 20 ran. Its
held sample periods and pairing window reset to 0, so after a reset of the
chip the first heads of the two polarizations did not pair although their
stamps were equal (details in the verification chapter). The RTL was changed
(commit 02c0659), the bench gained the case that shows it (a958152, 13 of 32
capture pairs 1 LSB apart before the change, none after), and the release
was built again as run 21. Run 20's verdicts are therefore not the release's.

Not run
-------

The kit's antenna deck with the stricter diode rule (the sign-off command
does not count antennas across the partition's edge) was run by hand on run
18's top GDS, which has the same layout: 0 markers, in 66 minutes. It is not
part of ``make signoff``.

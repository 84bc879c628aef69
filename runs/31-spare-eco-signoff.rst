Run 31: whole sign-off of the metal-only ECO
============================================

Run 29 showed the metal-only ECO stage on the planted change of
``tests/cases/metal_eco`` with sign-off's ``[frozen]`` and equivalence
checks and the base-layer check only. This run made the same ECO on a copy
of run 30's build of release 1.3 (clean clone, commit ac5e4c7) and then ran
every check of the ECO's sign-off configuration on it:

.. code-block:: text

   make spare-eco-final spare-eco-fill SPARE_ECO_CHANGE=tests/cases/metal_eco
   (then spare-eco-frozen, spare-eco-equivalence, spare-eco-equivalence-on-release,
    spare-eco-base-layers, spare-eco-moved-cell-test, spare-eco-reach-test)
   signoff run signoff/akikiki_spare_eco.toml -j 8 -D flow=... -D trellis_signoff=build/signoff/trellis

The stage gave run 29's result again: the same nine spares, 27 nets routed
again, 2,693.4 um of wire added and no cell added, removed, moved or
resized. Every make target of run 29 ended as there: ``[frozen]`` 7 of 7,
equivalence with the patched RTL (``equiv`` 6 of 6, ``rtl`` 7 of 7) and its
failure against the release's, 21 of 21 base layers equal to the release's
filled GDS, 17 of 21 with one cell moved, and the stop at a reach of 5 um.

Whole sign-off
--------------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 38 s
   PASS  slack        72 of 72 items passed, 190 s
   PASS  frozen       7 of 7 items passed, 302 s
   PASS  routing      5 of 5 items passed, 523 s
   PASS  lvs          22 of 22 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  equiv        6 of 6 items passed, 1434 s
   PASS  rtl          7 of 7 items passed, 1546 s
   FAIL  record       16 of 17 items passed, 0 s
           fail synth_cells: 63631, recorded as 53462 (within 1.07e+03)
   SIGNOFF FAIL akikiki (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check of the layout passes on the ECO: timing in every mode and
corner (setup +0.944 ns against the release's +0.946, hold +0.091 ns),
clocks, electrical limits, antennas, routing, DRC, LVS, power (70.46 mW) and
drop. The bench, coverage, mutants and gate-level runs pass on the patched
RTL and its netlists.

The one failure is the record check's cell count. The ECO's sign-off takes
as its synthesized netlist the patched RTL synthesized from the spare kinds
alone, which the stage needs for its cones and the equivalence check needs
as reference, and that netlist has 63,631 cells against release 1.3's
53,462. The routed layout holds the release's cells and nine rewired spares.
A real ECO release would record its own figures. This test ECO does not, so
the configuration and the record are left as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 28, 30)
     - with the ECO
   * - setup, hold at sign-off (ns)
     - +0.946, +0.091
     - +0.944, +0.091
   * - wire (um, sign-off)
     - 2,337,990
     - 2,340,700
   * - power of the workload (mW)
     - 70.46
     - 70.46
   * - checks passed
     - 30 (SIGNOFF PASS)
     - 31, record failed

.. image:: 31-akikiki-spare-eco-routed.png
   :width: 420
   :alt: akikiki routed after the metal-only ECO of the planted change

The picture is the ECO's final DEF, drawn by the command of the rule
``runs/%-akikiki-spare-eco-routed.png`` in the ECO's make file. At this scale
it can't be told from release 1.3's, since only 27 nets changed.

The planted change still has no bench test of its own: the bench passes on
the patched RTL, so no run of it tells the change from the release.

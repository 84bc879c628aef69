15: flat timing of the routed chip
==================================

The project's flat timing check (``make akikiki-flat-timing``, see
:doc:`../doc/checks`) was run on the whole sign-off run of the routed top of
run 13 (``build/flow-5/so-akikiki``), with the parasitics of the ``trellis``
build that went into it taken from its own whole run
(``TRELLIS_SIGNOFF=build/flow-5/so-trellis-whole``, verdict OPEN on mutants
only). Both levels' final netlists were linked, the ``trellis`` parasitics
read onto ``u_core/u_trellis``, and each mode and corner timed in a session
of its own.

Run 14 had read hold misses of up to 2.262 ns in ``shift`` and ``capture`` on
the top's sign-off timing run from before the test-mode hold repair. With the
repair of run 13 in, every mode meets at both corners::

   PASS flat_timing/akikiki/func/slow_1p08V_125C: setup WNS 0.243 TNS 0.000, hold WNS 0.244 TNS 0.000 ns, 0 nets unannotated, 38 bond pad nets
   PASS flat_timing/akikiki/func/fast_1p32V_m40C: setup WNS 1.626 TNS 0.000, hold WNS 0.052 TNS 0.000 ns, 0 nets unannotated, 38 bond pad nets
   PASS flat_timing/akikiki/shift/fast_1p32V_m40C: setup WNS 6.110 TNS 0.000, hold WNS 0.018 TNS 0.000 ns, 0 nets unannotated, 38 bond pad nets

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow (ns)
     - hold WNS, slow (ns)
     - setup WNS, fast (ns)
     - hold WNS, fast (ns)
   * - ``func``
     - 0.243
     - 0.244
     - 1.626
     - 0.052
   * - ``shift``
     - 1.353
     - 0.213
     - 6.110
     - 0.018
   * - ``capture``
     - 1.353
     - 0.213
     - 6.110
     - 0.018

The flat setup slack in ``func`` (0.243 ns) is below the top's own sign-off
figure (0.741 ns) because the flat run times the paths inside ``trellis`` and
across its pins with their extracted wires, which the top's run sees only
through the block's Liberty view. The port skew, drop and current density
checks were not rerun on these runs.

Run 29: metal-only ECO on the planted change
============================================

The metal-only ECO stage (:doc:`../doc/flow`, Metal-only ECO on spare cells)
was run on the planted change of ``tests/cases/metal_eco``: the interrupt
register ``u_core/u_lock/irq`` takes ``irq_status & irq_mask`` in place of
the next status, so that only its fan-in cone changes. It ran with
``SPARE_ECO_CHANGE=tests/cases/metal_eco`` on the working build at commit
7c037e5 (its route step again at 48200ae, with the same report), whose final DEFs of both levels equal those of release 1.3 (run 28)
byte for byte, and the base layers were compared with the filled GDS of run
28's clean clone. This is a test of the stage, not a release.

The synthesis of the patched RTL from the spare kinds alone gave a new cone
of 9 cells. Each took the nearest free spare of its kind:

.. code-block:: text

   spare eco_cell_0 sg13g2_inv_1 spare_34_inv_a 118.3 um
   spare eco_cell_1 sg13g2_inv_1 spare_34_inv_b 114.3 um
   spare eco_cell_2 sg13g2_nand2_1 spare_34_nand2 99.7 um
   spare eco_cell_3 sg13g2_inv_1 spare_40_inv_a 250.9 um
   spare eco_cell_4 sg13g2_a21oi_1 spare_34_aoi21 102.7 um
   spare eco_cell_5 sg13g2_nand2_1 spare_40_nand2 244.6 um
   spare eco_cell_6 sg13g2_o21ai_1 spare_34_oai21 114.2 um
   spare eco_cell_7 sg13g2_a21oi_1 spare_33_aoi21 241.5 um
   spare eco_cell_8 sg13g2_nand2_1 spare_35_nand2 210.4 um
   spares used: 9 of 294
   nets routed again: 27
   router markers: 0
   antenna violations: 0 on the changed nets, 0 in all against 0 at the start
   cells added, removed, moved, resized or changed in status: 0
   wire added: 2693.4 um (2358407.5 um in all)

The flow's own extraction reads setup +0.296 ns and hold +0.105 ns after the
ECO, against +0.298 and +0.105 before it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make spare-eco-frozen``: sign-off's ``[frozen]`` against the
       release's DEF, no exception
     - PASS, 7 of 7 (ports, pins, pin order, outline, clock tree, placement,
       base layers); cells added, removed, resized and moved 0, nets
       rerouted 27
   * - ``make spare-eco-equivalence``: ``equiv`` and ``rtl`` against the
       patched RTL and its synthesis
     - PASS: equiv 6 of 6 (7,129 registers), rtl 7 of 7
   * - ``make spare-eco-equivalence-on-release``: the same against the
       release's RTL and synthesis, which must fail
     - FAIL as required: "1 of 7129 registers' next states differ from the
       synthesised netlist: u_core.u_lock.irq", and 1 of 7,145 against the
       RTL
   * - ``make base-layers`` against run 28's filled GDS
     - PASS: 21 of 21 base layers equal, 13 back-end layers left out
   * - ``make spare-eco-moved-cell-test``: the ECO's GDS with one cell moved
       by one site
     - FAIL as required on Activ, GatPoly, Cont and pSD, 17 of 21 equal
   * - ``make spare-eco-reach-test``: the stage with a reach of 5 um
     - stops: "eco_cell_0 (sg13g2_inv_1) at (1578.7, 1667.0) um: the nearest
       free spare, spare_34_inv_a, is 118.3 um away, beyond the reach of 5 um"

The old cone's cells stay in place with an output that drives nothing, as the
spare gates do. Sign-off's other checks (structure, timing, DRC, LVS) were
not run on the ECO's layout, and the planted change has no bench test of its
own.

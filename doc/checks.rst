Project checks
==============

The sign-off command judges each level on its own and times the top with the
``trellis`` Liberty views. The scripts in ``scripts/`` cover the targets that it
leaves out: flat timing of the whole chip, clock latency and skew across the
hierarchy, the drop shares of the two levels, current density in the power
grid, and the utilization of the final layout. They read only the folders of
whole sign-off runs, whose paths are the make variables ``TRELLIS_SIGNOFF`` and
``AKIKIKI_SIGNOFF`` (``scripts/checks.mk``). Each check prints one ``PASS`` or
``FAIL`` line per item and exits with an error on any failed item, on a missing
file and on anything that it cannot read. The timing scripts run in the
router's timer, as ``tools/README.rst`` lists.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - reads
     - judges
   * - ``trellis-flat-timing``, ``akikiki-flat-timing``
     - ``flat_timing.tcl`` with ``flat_load.tcl``
     - ``layout/final.v`` and ``parasitics/CORNER.spef`` of every level, the
       cell, pad and SRAM Liberty of the corner, and the level's constraints
       with ``SIGNOFF_MODE`` set, as sign-off reads them
     - setup and hold WNS at least 0 in ``func``, ``shift`` and ``capture`` at
       the slow and the fast corner, with clocks propagated and on-chip
       variation
   * - ``akikiki-port-skew``
     - ``port_skew.tcl`` with ``flat_load.tcl``
     - as flat timing, mode ``func``
     - clock latency of the registers on every ``trellis`` data port, inside
       and at the top, against the mean latency of the block's registers, and
       the skew of each register pair that a port joins
   * - ``trellis-power-grid``, ``akikiki-power-grid``
     - ``power_grid.py``
     - ``ir/NET.voltage.csv``, ``ir/NET.current.csv``, ``ir/NET.log`` and
       ``layout/final.def`` of each run, the technology, cell, pad, SRAM and
       ``trellis`` LEF
     - the drop of each rail against its share, and the current of every
       grid segment and via against the DC limit of its layer
   * - ``trellis-utilization``, ``akikiki-utilization``
     - ``utilization.py``
     - ``layout/final.def`` of each run and the LEF
     - utilization of the final layout
   * - ``project-checks``
     -
     -
     - all of the above
   * - ``project-checks-test``
     - ``tests/cases/project_checks/plant_faults.sh``
     - faulty copies of the ``trellis`` run, tightened limits
     - that every check fails on its planted fault

Flat timing
-----------

Each level's netlist is read, blocks first, and the top is linked. The
parasitics of ``trellis`` are read onto instance ``u_core/u_trellis`` and those
of the top onto the rest. The constraints are sourced from the project's root
with the mode, corner and role that sign-off sets, and the parasitics are read
again after them, because a load set by the constraints is timed right only
then. Each mode and corner is a session of its own, so that generated clocks
never mix corners.

A session fails on a missing file, an instance without a timing model, a
constraint file that stops with an error, and any net without parasitics or
with them only in part. The 64 bond pads are metal only and have no timing
model, and the 38 port nets, which meet their bond pad and pad cell where the
pins touch, have no extracted wire. These two are allowed and counted in the
summary. The worst paths of each session go to
``build/checks/flat/LEVEL/setup_MODE_CORNER.rpt`` and ``hold_MODE_CORNER.rpt``.

Alone, ``trellis`` reads 38 ps less setup and 16 ps less hold than sign-off on
its port paths. Its port delays count from a reference pin, whose clock path
this timer takes with the early derate on the capture side, where sign-off
takes the late one. The paths of the top have no reference pin, and there the
flat figures agree with sign-off's within 4 ps.

Port skew
---------

The check finds, for every ``trellis`` data port (``in_*``, ``dec_*``,
``out_*``), the registers that launch into it and those that capture from it,
on both sides of the pin. Clock, reset, scan enable and scan ports are left
out. The latency of each is its late clock arrival at the corner. The
``trellis`` budgets count from the mean arrival at the block's 749 registers,
so each register is held to that mean, and each launch and capture pair to
the same limit.

The limit is the one that sign-off sets for registers on port paths in a level
with macros, 3% of the period or 500 ps, whichever is larger (0.5 ns in
``func``). The 2% or 300 ps of a level without macros does not apply, because
``trellis`` is a macro of the top and its registers sit behind a tree that the
top's tree builder sees only through the timing views. Only ``func`` is
judged, since the core clock tree is the same in every mode and the other
modes have a period of 40 ns.

Drop and current density
------------------------

Each rail's worst drop is the supply less the lowest voltage of any pin (the
highest voltage for a ground rail), as a share of the supply that the run's
log gives. The shares of the specification are held: 1% in ``trellis``, 2% at
``akikiki``, and 3% for the drop at the ``trellis`` pins in the top's run
added to the worst drop inside ``trellis``.

Every segment of the current files is found in the layout. A segment on one
layer takes the width across it of the widest supply shape that holds it
(special wiring, and the supply pins of pads, SRAMs and ``trellis``), and its
limit is that width times the layer's ``DCCURRENTDENSITY``. A segment between
layers takes the cuts of the via at either end and the cut layer's limit per
cut. The analysis meshes a standard cell's supply pin across its rail and
stubs, so a segment inside a cell pin takes the narrowest pin shape at its
ends. A segment that matches nothing fails the check.

The supply pads are not judged. Neither the pad LEF nor the pad library's
documentation on this machine gives a current rating for
``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``. The current through each pad is
printed as a note, and the segments and vias next to each pad are judged with
the grid.

Utilization
-----------

The utilization counts the standard cells of both levels (no fill cells), the
six SRAMs, and the core less the 250 um keep-out, as ``flow/check_plan.tcl``
does for the placed levels. The core is the extent of the standard cell rows.
The floorplan check cannot serve the final layout: it stops on a routed
database at its search for signal wires above Metal5. ``trellis`` is held to
the bound of its placement check, 60%, and the chip to 52%.

Planted faults
--------------

``make project-checks-test`` passes only when each check fails on its fault.

.. list-table::
   :header-rows: 1

   * - fault
     - check and item that failed
   * - slow corner SPEF of ``trellis`` left out
     - flat timing, ``inputs``
   * - parasitics of 20 nets cut out of the slow SPEF
     - flat timing, ``parasitics`` (20 drivers)
   * - one register of the netlist on a master that no library holds
     - flat timing, ``link``
   * - ``func`` period of ``trellis`` tightened to 7.0 ns
     - flat timing, setup WNS -0.987 ns
   * - port skew limit tightened to 0.1 ns
     - port skew, 0.497 ns at the slow corner
   * - every current of the ``trellis`` run taken 25 times
     - current density, Metal1 at 105% and cell pins at 147%
   * - ``trellis`` drop share tightened to 0.02%
     - drop, both rails
   * - ``VDD.voltage.csv`` left out
     - drop, ``inputs``
   * - chip utilization bound tightened to 45%
     - utilization, 47.2%

Run 14 has the figures of both levels.

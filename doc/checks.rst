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
       ``trellis`` LEF, the PDK's pad GDS and layer map, and ``report.json``
       of the ``trellis`` run
     - the drop of each rail against its share, the current of every grid
       segment and via against the DC limit of its layer, each supply pad
       against the rating of its cell, and the current into ``trellis``
       against the power of its own run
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

Every segment of the current files is found in the layout. The shapes of a
rail are its special wiring with the metal of every via, its pins, and the pins
of the instances that the rail names in the layout, either by instance or for
every instance with that pin (``vdd``, ``VDD``, ``VDD!`` and ``VDDARRAY!`` at
the top, and the ``pad`` pins of the bond pads). A segment on one layer takes
the width across it of the widest shape that holds it, and its limit is that
width times the layer's ``DCCURRENTDENSITY``. The analysis merges touching
shapes before it meshes them, so a segment that runs through several pad cells
or fillers of the pad ring takes the narrowest of the widest shapes along it,
and a slanted one the better of its two right-angled paths. The analysis also
meshes a standard cell's supply pin across its rail and stubs, so a segment
inside a cell pin takes the narrowest pin shape at its ends.

A via array that is wider than the node pitch of its layers (10 pitches, at
most 10 um) is meshed with a node on every cut, and the nodes are merged
afterwards, so its current is spread over a few segments that end on single
cuts or, on TopVia2, up to a few um off the array. Each segment between layers
is therefore given to the nearest via array on its cut layer within that node
pitch, the currents of one array are summed, and the sum is held against the
array's cuts times the cut layer's limit. A segment that matches nothing fails
the check.

The limits are those of the SG13G2 Process Specification, section 2.15
(Maximum Current Densities), which the technology LEF repeats as
``DCCURRENTDENSITY``. They hold for 11 years at 105 °C. The layout rules give
no current limits, and the PDK gives none at 125 °C, so the checks hold the
105 °C figures and the specification's 125 °C condition is not checked. No
share of the grid, the ring or a pad in run 18 exceeds 55%, so a verdict would
change only if the limits at 125 °C were below 55% of those at 105 °C.

Supply pads
~~~~~~~~~~~

The analysis feeds each rail of the top through the rail's pins on the bond
pads. Every pin must touch exactly one pad cell, which is the supply pad
(``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``). The analysis joins the pins of a
pad cell by ideal links that the current file leaves out, so the current of a
pad is read where it leaves the bond pad, as the sum of the segments with one
end on the bond pad. The pads' currents together must agree within 1% with
the total power of the run's log over the supply.

The rails of the pad ring are pins of the pad cells and fillers, so the
analysis meshes them and their segments are judged with the grid. The metal
that joins the bond pad to those rails inside a pad cell is not meshed, so
each supply pad cell is rated from its own drawn metal in the PDK's GDS view.
The net of the supply pin is traced from its port at the bond pad edge through
every cut. A strap is a layer of that net that reaches from the edge to the
rails without a break, and its width is the narrowest sum of its pieces across
the cell. From the strap the current climbs to the rail on which the straps of
the core ring land in the layout (TopMetal1 at ``akikiki``). Each rail on the
way is rated by its narrowest section along the ring, and each cut layer by
its cuts above the edge. Every one of them is held alone to the whole current
of the pad, which is conservative where two layers share it, and the lowest
rating binds.

.. list-table::
   :header-rows: 1

   * - pad cell and pin
     - layer
     - narrowest width or cuts
     - limit at 105 °C
     - rating
   * - ``sg13g2_IOPadVdd``, ``vdd``
     - TopMetal2 strap
     - 54.99 um
     - 16 mA/um
     - 879.8 mA
   * -
     - TopVia2
     - 224 cuts
     - 10 mA per cut
     - 2240 mA
   * -
     - TopMetal1 rail
     - 18.00 um
     - 15 mA/um
     - **270.0 mA**
   * - ``sg13g2_IOPadVss``, ``vss``
     - Metal2 strap
     - 55.41 um
     - 2 mA/um
     - 110.8 mA
   * -
     - Via2
     - 4234 cuts
     - 0.4 mA per cut
     - 1693.6 mA
   * -
     - Metal3 rail
     - 18.00 um
     - 2 mA/um
     - 36.0 mA
   * -
     - Via3
     - 92 cuts
     - 0.4 mA per cut
     - 36.8 mA
   * -
     - Metal4 rail
     - 15.80 um
     - 2 mA/um
     - **31.6 mA**
   * -
     - Via4
     - 234 cuts
     - 0.4 mA per cut
     - 93.6 mA
   * -
     - Metal5 rail
     - 18.00 um
     - 2 mA/um
     - 36.0 mA
   * -
     - TopVia1
     - 266 cuts
     - 1.4 mA per cut
     - 372.4 mA
   * -
     - TopMetal1 rail
     - 18.00 um
     - 15 mA/um
     - 270.0 mA

The ``vdd`` strap drops to the TopMetal1 rail within the cell, and its rails
on Metal3 to Metal5 lie beside that path, so they are not rated. The ``vss``
strap climbs through every rail to TopMetal1, and its Metal4 rail binds. The
bond pad is a solid 70 um plate on every layer and meets the pad cell along
the 70 um of its edge port, so it is no narrower than the cell. The drop
analysis covers ``VDD`` and ``VSS`` only, so the I/O supply pads
(``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``) carry no current in it and
are not rated.

Each pad's current is held to the rating of its cell. The segments of the core
ring and of the straps that join it to the pad ring within 80 um of a pad cell
are held to the limit of their own width, and the highest share is printed
for each pad. The check fails on a rating that cannot be read and on a pad
with no ring segment near it.

Partition current
~~~~~~~~~~~~~~~~~

The top's drop analysis gives ``u_core/u_trellis`` the power of the
partition's own run. The current that crosses onto the partition's TopMetal1
supply pins in the top's current file is summed, and it must agree within 3%
with the power in the report of the partition's own run over the supply. The
current file gives magnitudes only, so a current that passes through the pins
adds to the sum and makes the check fail rather than pass. On run 17's trial
sign-off run, whose analysis gave the partition 0.0 W because the partition's
own run had not passed, the check fails with 0.852 mA on ``VDD`` and 0.597 mA
on ``VSS`` against 4.564 mA. That current is the through current of the pins.

Results
~~~~~~~

The figures below come from run 18's sign-off of the top, in which every
segment and via of both levels was found.

.. list-table::
   :header-rows: 1

   * - item
     - ``VDD``
     - ``VSS``
   * - worst drop at the top
     - 0.655% (7.86 mV)
     - 0.513% (6.15 mV)
   * - drop at the ``trellis`` pins and inside
     - 0.617%
     - 0.520%
   * - segments and vias, of them in cell pins
     - 345,024, 32,634
     - 334,183, 32,651
   * - highest share of a limit
     - 52.1%, Metal1 in cell pins
     - 53.7%, Metal1 in cell pins
   * - highest share on a via array
     - 7.25%, TopVia2, 2 cuts
     - 6.79%, TopVia2, 2 cuts
   * - supply pads, sum against the log
     - 7 pads, 55.57 of 55.58 mA
     - 7 pads, 55.57 of 55.58 mA
   * - current onto the ``trellis`` pins
     - 4.564 mA of 4.564 mA (5.476 mW at 1.2 V), 66 vias
     - 4.564 mA of 4.564 mA, 55 vias

.. list-table::
   :header-rows: 1

   * - supply pad
     - current
     - share of the cell's rating
     - highest share of the core ring and straps near it
   * - ``u_pads/pad_east_vdd_0``
     - 12.61 mA
     - 4.67%
     - 1.81%, TopMetal1 ring
   * - ``u_pads/pad_east_vdd_1``
     - 9.36 mA
     - 3.47%
     - 2.72%, TopMetal2 strap
   * - ``u_pads/pad_east_vdd_2``
     - 2.86 mA
     - 1.06%
     - 0.48%, TopMetal2 ring
   * - ``u_pads/pad_north_vdd_0``
     - 1.87 mA
     - 0.69%
     - 1.17%, TopMetal2 ring
   * - ``u_pads/pad_south_vdd_0``
     - 8.25 mA
     - 3.06%
     - 1.81%, TopMetal1 ring
   * - ``u_pads/pad_west_vdd_0``
     - 8.54 mA
     - 3.16%
     - 1.62%, TopMetal1 ring
   * - ``u_pads/pad_west_vdd_1``
     - 12.08 mA
     - 4.47%
     - 2.19%, TopMetal1 ring
   * - ``u_pads/pad_east_vss_0``
     - 17.35 mA
     - 54.90%
     - 2.42%, TopMetal1 ring
   * - ``u_pads/pad_east_vss_1``
     - 2.49 mA
     - 7.88%
     - 0.66%, TopMetal2 ring
   * - ``u_pads/pad_east_vss_2``
     - 2.43 mA
     - 7.68%
     - 2.40%, TopMetal1 ring
   * - ``u_pads/pad_north_vss_0``
     - 5.32 mA
     - 16.82%
     - 0.52%, TopMetal2 ring
   * - ``u_pads/pad_south_vss_0``
     - 7.28 mA
     - 23.05%
     - 1.29%, TopMetal1 ring
   * - ``u_pads/pad_south_vss_1``
     - 9.00 mA
     - 28.47%
     - 2.11%, TopMetal1 ring
   * - ``u_pads/pad_west_vss_0``
     - 11.70 mA
     - 37.04%
     - 1.90%, TopMetal1 ring

Utilization
-----------

The utilization counts the standard cells of both levels (no fill cells), the
six SRAMs, and the core less the 250 um keep-out, as ``flow/check_plan.tcl``
does for the placed levels. The core is the extent of the standard cell rows.
The floorplan check cannot serve the final layout: it stops on a routed
database at its search for signal wires above Metal5. ``trellis`` is held to
the bound of its placement check, 60%, and the chip to 52%.

Routed netlists
---------------

Three checks run on the routed netlists of both levels (``6_final.v``), which
the flow writes and sign-off reads. ``make scan-shift-final`` shifts 512
random bits through every chain, ``make xcheck-final`` runs the four-state
reset check, in which no control output may be unknown after reset, and
``make loop-latency-final`` measures the combining loop on the gate-level
netlists with the kit's cell models, against the limit of 12 core cycles.
The bench of the last names its probes by register, and finds each
register's cell kind in the netlists, since synthesis names a register after
its reset polarity too. Each was seen to fail on a bad input: a broken chain
(scan shift), a register left without its reset in a copy of the RTL (reset
check, run 09), and two registers added on the decision nets (loop latency,
13 cycles). All three pass on the routed netlists of runs 17 and 18.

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
   * - every current of the top's run taken 25 times
     - current density, Metal1 at 926%, Metal3 at 118% and cell pins at 1111%
   * - the Via1 arrays of the ``trellis`` grid left out of its layout, but
       the last of each rail
     - current density, ``em_shapes``, 615 segments of each rail unmatched
   * - every segment on the bond pad of ``u_pads/pad_east_vss_0`` in the top's
       run taken 20 times
     - current density, ``pad_em``, 346.97 mA at 1098% of the 31.6 mA rating
       (run 18), and the pads' sum
   * - the vias onto the ``trellis`` supply pins in the top's ``VDD`` current
       file given no current
     - current density, ``partition``, 0.000 mA against 4.564 mA (run 18)
   * - ``trellis`` drop share tightened to 0.02%
     - drop, both rails
   * - ``VDD.voltage.csv`` left out
     - drop, ``inputs``
   * - chip utilization bound tightened to 45%
     - utilization, 47.2%

Run 14 has the figures of both levels.

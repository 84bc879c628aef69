Project checks
==============

The sign-off command judges each level on its own and times the top with the
``trellis`` Liberty views. The scripts in ``scripts/`` cover the targets that it
leaves out: flat timing of the whole chip, clock latency and skew across the
hierarchy, the drop shares of the two levels, current density in the power
grid, the core supply at its worst corner, the I/O supply of the pad ring,
the utilization of the final layout, the spare cells, and the cells on the
pads' input paths. They read only the folders of whole sign-off runs, whose
paths are the make variables ``TRELLIS_SIGNOFF`` and
``AKIKIKI_SIGNOFF`` (``scripts/checks.mk``). Each check prints one ``PASS`` or
``FAIL`` line per item and exits with an error on any failed item, on a missing
file and on anything that it cannot read. The timing scripts run in the
router's timer, as ``tools/README.rst`` lists. The corner power runs in the open
timer, for the reason given under Core supply at its worst corner.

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
   * - ``akikiki-corner-power``
     - ``corner_power.tcl``, ``corner_currents.py``
     - ``layout/final.v``, ``parasitics/CORNER.spef`` and
       ``activity/activity.tcl`` of both levels, and the cell, pad and SRAM
       Liberty of each corner
     - the core power of the workload at the typical, fast and slow corners,
       and each corner's current against the typical corner's
   * - ``akikiki-power-grid-worst``
     - ``power_grid.py``
     - as ``akikiki-power-grid``, with the ratio of the corner that draws the
       most current
     - the items of ``akikiki-power-grid`` at that corner's current
   * - ``akikiki-io-supply``
     - ``io_supply.py``
     - ``layout/final.def`` (or the make variable ``IO_DEF``) and
       ``activity/activity.tcl`` of the top's run, the technology and pad
       LEF, and the PDK's pad GDS, layer map and pad Liberty of each corner
     - the current of every pad cell on IOVDD and IOVSS, the drop along the
       pad ring, its rails against their DC limits, and each I/O supply pad
       against a rating from its own drawn metal
   * - ``trellis-utilization``, ``akikiki-utilization``
     - ``utilization.py``
     - ``layout/final.def`` of each run and the LEF
     - utilization of the final layout
   * - ``akikiki-pad-paths``
     - ``pad_paths.py``
     - ``layout/final.v`` of the top's run (or the make variable
       ``PAD_PATHS_NETLIST``)
     - the delay cells, buffers and inverters behind every input pad, and
       that no such cell stands between a sample pad and its registers
   * - ``trellis-spares``, ``akikiki-spares``
     - ``spare_cells.py``
     - ``layout/final.def`` of each run and the LEF
     - the spare modules, the distance from every logic cell to the nearest
       module, and that no spare stands over a macro or in the keep-out
   * - ``project-checks``
     -
     -
     - all of the above
   * - ``base-layers``
     - ``base_layers.py``
     - the GDS of a release and of a change in metal alone (make variables
       ``BASE_GDS`` and ``ECO_GDS``), the PDK's layer map and KLayout layer
       properties
     - that every base layer of the two files is the same
   * - ``base-checksums``
     - ``sha256sum --check``
     - the final DEFs of both levels and the change's ``base.sha256``
     - that the rebuilt release is the one that the change was made on (run
       33's DEFs for release 1.5); a copy of the list with one digit changed
       fails it
   * - ``gate-enables``
     - ``gate_enables.tcl`` with ``flat_load.tcl``
     - as flat timing, mode ``func``, for the gates that
       ``GATE_ENABLE_CELLS`` names (the frequency words' by default)
     - reports, and does not judge, the setup of each gate's enable at the
       gate's own clock pin, with the full path in
       ``gate_enables/gate_enables_func_CORNER.rpt``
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
105 °C figures and the specification's 125 °C condition is not checked. Each
item therefore prints the factor by which its limit could fall before the item
fails, and Temperature below collects these factors at the corner that draws
the most current.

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
are rated by the I/O supply check below.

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

The figures below come from run 26's sign-off of the top (release 1.2), in
which every segment and via of both levels was found.

.. list-table:: Run 26, ``power_grid.py``, typical corner
   :header-rows: 1

   * - item
     - ``VDD``
     - ``VSS``
   * - worst drop at the top
     - 0.520% (6.24 mV)
     - 0.398% (4.77 mV)
   * - drop at the ``trellis`` pins and inside
     - 0.517%
     - 0.423%
   * - segments and vias, of them in cell pins
     - 346,167, 33,233
     - 335,216, 33,228
   * - highest share of a limit
     - 38.7%, Metal1 in cell pins
     - 35.7%, Metal1 in cell pins
   * - highest share on a via array
     - 5.05%, TopVia2, 2 cuts
     - 5.49%, TopVia1, 4 cuts
   * - supply pads, sum against the log
     - 7 pads, 55.86 of 55.83 mA
     - 7 pads, 55.86 of 55.83 mA
   * - current onto the ``trellis`` pins
     - 4.569 mA of 4.569 mA (5.483 mW at 1.2 V), 66 segments
     - 4.569 mA of 4.569 mA, 55 segments

The supply pads of run 26 are listed under Core supply at its worst corner.

Core supply at its worst corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop analysis draws the workload's power at the typical corner
(1.20 V, 25 °C). A supply pad carries its highest current at high supply and
high temperature, and the PDK has no corner with both. ``make
akikiki-corner-power`` therefore computes the core power of the workload at
the typical, fast (1.32 V, -40 °C) and slow (1.08 V, 125 °C) corners, flat with
``trellis``, each level with the activity of its own bench run and its own
extracted parasitics of that corner. The pad cells are left out, as the drop
analysis leaves them out. The router's timer reads 53.9 mW at the typical
corner of run 21, against 66.9 mW in sign-off's analysis and 67.5 mW in the
open timer, because it gives the scan flip-flops about a third less internal
power (20.4 against 32.3 mW). The open timer is used, so that the ratio between
corners applies to sign-off's own currents.

A session fails on a missing file, on a connected pin without activity, and on
a driver of the top without parasitics other than the port nets, which meet
their pads and bond pads where the pins touch. The open timer's report does not
see nets missing from the partition's parasitics, which it reads onto the
instance: a copy of ``trellis`` with 20 nets cut from its slow corner
parasitics passed. The flat timing check reads the same files at the slow and
fast corners and fails on such a copy, but no check of the project reads the
partition's typical corner parasitics for completeness.

.. list-table:: Run 26, ``corner_currents.py``
   :header-rows: 1

   * - corner
     - core power
     - current per rail
     - against typical
   * - typical, 1.20 V, 25 °C
     - 67.62 mW
     - 56.35 mA
     - 1.0000
   * - fast, 1.32 V, -40 °C
     - 81.85 mW
     - 62.01 mA
     - 1.1005
   * - slow, 1.08 V, 125 °C
     - 55.29 mW
     - 51.19 mA
     - 0.9085

The fast corner draws the most. Leakage is 0.064 mW at the slow corner and
0.031 mW at the fast one, so even a leakage ten times the slow corner's would
add about 0.5 mA per rail to the fast corner's current. This bound for high
supply at high temperature is an estimate, not a view of the PDK.

``make akikiki-power-grid-worst`` runs ``power_grid.py`` with ``--scale-from``
on the typical analysis. Every current and every drop is multiplied by the
worst corner's ratio, and each drop is taken as a share of that corner's
supply. This assumes that the current spreads over the grid as it does at the
typical corner. The partition and the SRAMs change by 1.20 and 1.30 between
the two corners, against 1.21 for the whole core, so the error is small. In
run 26 at the fast corner every item passes: the top's drop is 0.520% of
1.32 V (6.87 mV on ``VDD``), the drop to the cells of ``trellis`` 0.518%, and
the pads carry 61.47 mA on each rail.

.. list-table:: Run 26, ``power_grid.py``, typical and scaled to the fast corner
   :header-rows: 1

   * - supply pad
     - side
     - typical
     - fast
     - share of the cell's rating at fast
     - core ring and straps near it at fast
   * - ``u_pads/pad_west_06_vdd``
     - west
     - 8.96 mA
     - 9.87 mA
     - 3.65%
     - 1.41%, TopMetal1
   * - ``u_pads/pad_west_16_vdd``
     - west
     - 6.84 mA
     - 7.53 mA
     - 2.79%
     - 0.97%, TopMetal2
   * - ``u_pads/pad_east_11_vdd``
     - east
     - 9.44 mA
     - 10.39 mA
     - 3.85%
     - 1.78%, TopMetal1
   * - ``u_pads/pad_east_07_vdd``
     - east
     - 6.57 mA
     - 7.23 mA
     - 2.68%
     - 1.44%, TopMetal1
   * - ``u_pads/pad_east_03_vdd``
     - east
     - 6.63 mA
     - 7.30 mA
     - 2.70%
     - 1.22%, TopMetal1
   * - ``u_pads/pad_south_07_vdd``
     - south
     - 8.86 mA
     - 9.75 mA
     - 3.61%
     - 3.63%, TopMetal2
   * - ``u_pads/pad_north_05_vdd``
     - north
     - 8.55 mA
     - 9.41 mA
     - 3.48%
     - 3.66%, TopMetal2
   * - ``u_pads/pad_west_07_vss``
     - west
     - 11.25 mA
     - 12.38 mA
     - 39.18%
     - 1.84%, TopMetal1
   * - ``u_pads/pad_east_12_vss``
     - east
     - 8.21 mA
     - 9.03 mA
     - 28.59%
     - 1.32%, TopMetal1
   * - ``u_pads/pad_east_08_vss``
     - east
     - 6.59 mA
     - 7.25 mA
     - 22.95%
     - 1.68%, TopMetal1
   * - ``u_pads/pad_east_04_vss``
     - east
     - 4.24 mA
     - 4.66 mA
     - 14.75%
     - 1.09%, TopMetal1
   * - ``u_pads/pad_north_06_vss``
     - north
     - 12.65 mA
     - 13.93 mA
     - **44.07%**
     - 0.31%, TopMetal2
   * - ``u_pads/pad_south_06_vss``
     - south
     - 8.59 mA
     - 9.46 mA
     - 29.93%
     - 0.20%, TopMetal2
   * - ``u_pads/pad_south_16_vss``
     - south
     - 4.33 mA
     - 4.76 mA
     - 15.07%
     - 0.50%, TopMetal2

Every supply pad stays below 50% of its rating at the fast corner. The north
and south pads carry 31% of the ``VDD`` current and 46% of the ``VSS``
current, and the highest share is that of the north ``VSS`` pad. The core
ring and the straps next to every pad carry at most 3.7% of their limit.

The grid was changed for release 1.2 to reach that spread. With the grid of
releases 1.0 and 1.1, the west and east pads carried 91% of the ``VDD``
current and 81% of the ``VSS`` current in run 21, and the one ``VSS`` pad on
the west side 61.75% of its rating. The grid generator had drawn no strap from the core
ring to the north and south pads, so these were fed only along the pad ring's
rails. Each upright stripe now runs on past the ring into the pad rails on
those sides (:doc:`floorplan`, Power grid), and
:doc:`../runs/24-grid-at-placement` gives the grids that were tried.

Temperature
~~~~~~~~~~~

The PDK states its DC current density limits for 105 °C only, and the checks
hold those limits. The specification's 125 °C condition is therefore not
checked, and no limit at 125 °C is assumed. For an integrator with a 125 °C
rule, the table gives the factor by which each limit could fall before its
item fails, at the fast corner's currents of run 26 (``power_grid.py`` and
``io_supply.py``). The factor of each core supply pad is 100 divided by its
share in the table above.

.. list-table:: Run 26, fast corner
   :header-rows: 1

   * - item
     - highest share of the 105 °C limit
     - factor
   * - ``sg13g2_IOPadVss`` (``u_pads/pad_north_06_vss``, Metal4 rail)
     - 44.07%
     - 2.27
   * - ``sg13g2_IOPadVdd`` (``u_pads/pad_east_11_vdd``, TopMetal1 rail)
     - 3.85%
     - 26
   * - grid, Metal1 in cell pins (``VDD``)
     - 42.54%
     - 2.35
   * - grid, Metal1 rails (``VDD``)
     - 40.87%
     - 2.45
   * - grid, vias (TopVia1, ``VSS``)
     - 6.04%
     - 17
   * - core ring and straps near a pad (``u_pads/pad_north_05_vdd``,
       TopMetal2)
     - 3.66%
     - 27
   * - ``sg13g2_IOPadIOVss`` (``u_pads/pad_north_08_iovss``, Metal2 strap)
     - 0.57%
     - 175
   * - ``sg13g2_IOPadIOVdd`` (``u_pads/pad_north_11_iovdd``, Metal3 to Metal5
       rails)
     - 0.49%
     - 206
   * - pad ring rails, IOVSS and IOVDD
     - 0.040%
     - 2,501

The chip passes a 125 °C rule whose limits are at least 44.1% of the 105 °C
ones. Below that, the ``VSS`` pad ``u_pads/pad_north_06_vss`` fails first and
the Metal1 of the standard cells' supply pins next, at 42.5%. In run 21 the
bound was 61.8%, set by the west ``VSS`` pad.

I/O supply
----------

The pad ring's IOVDD and IOVSS run through the pad cells, fillers and
corners themselves, on rails that every cell abuts, and the 6 IOVDD and IOVSS
pairs feed them. The drop analysis of sign-off covers only ``VDD`` and
``VSS``, so ``io_supply.py`` finds the currents, solves the ring and rates the
supply pads itself.

The current of every pad cell on IOVDD is taken from the PDK's pad library
(``sg13g2_io``) at each of its three corners: typical (3.3 V, 25 °C), fast
(3.6 V, -40 °C) and slow (3.0 V, 125 °C). The assumptions and their sources
are listed below.

.. list-table::
   :header-rows: 1

   * - quantity
     - taken as
     - source
   * - energy inside a pad per transition
     - the internal power tables of every pin that relate to ``iovdd``, read
       at the board load for the pad pin of an output and as the highest value
       elsewhere, and the highest over input slews. A rising and a falling
       transition are summed, and a pair below zero counts as zero
     - the pad library's Liberty views, one per corner
   * - leakage on IOVDD
     - the highest of the cell's leakage states that relate to ``iovdd``
     - as above
   * - board load
     - 10 pF at every output, charged from IOVDD on each rising transition
     - :doc:`interface`, its opening paragraph
   * - transitions
     - the activity of each pad's ``pad`` pin in the workload bench of the
       sign-off run (``test=workload`` at 20 Msym/s)
     - the run's ``activity/activity.tcl``
   * - IOVSS current of a pad
     - equal to its IOVDD current, because the charge drawn from IOVDD
       returns through the driver and the load to IOVSS
     - charge conservation
   * - supply
     - each supply pad holds the rails at the cell's centre at the supply.
       The bond pad, the bond wire and the package are outside the analysis
     - a limit of the method

The bench's activity is averaged over its whole run of 1,290.88 us, which
includes 171.58 us of start-up before the output runs. ``out_clk`` toggles
34.8 million times a second in that average against 40 million in steady
traffic at 20 Msym/s, so the steady load current of the outputs is about 15%
higher than the one used. The margins below are far larger than that.

Each cell of the ring is found in the final layout, and the ring must close
round the die from corner to corner with every cell abutting the next. Every
rail is measured in the PDK's GDS view of its cell as the narrowest total width
of the drawn metal along the cell, on each layer where the pad LEF gives the
pin a rail across the cell. IOVDD has two rails of 25.5 um on Metal3 to
TopMetal1 and two of 22.5 um on TopMetal2. IOVSS has 59 um on Metal3 to
TopMetal1 and 50 um on TopMetal2. A corner cell carries the rail round a path
of twice its size less the rail's distance from the outer edge (175.5 um for
IOVDD). The layers of a rail are taken in parallel, each by its sheet
resistance from the technology LEF (``RESISTANCE RPERSQ``), because the supply
pad cells tie them with 760 to 975 cuts per layer pair. The ties inside the
other cells were not checked. A layer left untied over a stretch would carry
less than its share there and raise the drop, which the margin below covers
many times over. The network is solved with nodes at every cell edge and
centre, the current of each pad entering at its centre. The drop at every pad
and the current of every supply pad follow. The drop is held to 3% of the
nominal 3.3 V at the corner that draws the most current. Each layer of a rail
carries its share of the current by its conductance and is held to its width
times its DC limit.

Each I/O supply pad is rated as the core supply pads are, from its own drawn
metal. From the strap that joins the bond pad edge to the rails, the current
is followed to the rail farthest from it, and every layer and cut layer on the
way is held alone to the whole current of the pad. ``sg13g2_IOPadIOVdd`` has a
TopMetal2 strap of 54.99 um (879.8 mA), and its Metal5, Metal4 and Metal3
rails (51 um, 102.0 mA) bind. ``sg13g2_IOPadIOVss`` has a Metal2 strap of
57.93 um, which binds at 115.9 mA, and climbs to a TopMetal2 rail of 50 um
(800.0 mA).

.. list-table:: Run 26, ``io_supply.py``
   :header-rows: 1

   * - item
     - IOVDD
     - IOVSS
   * - current of the signal pads, typical, fast, slow
     - 0.821, 0.904, 0.742 mA
     - the same
   * - of which into the 10 pF board loads, fast
     - 0.788 mA
     - the same
   * - highest drop, fast
     - 12.67 uV (0.00038%), at ``u_pads/pad_north_09_out_clk``
     - 9.06 uV (0.00027%), at ``u_pads/pad_north_09_out_clk``
   * - highest share of a rail's limit
     - 0.034%, Metal3 in a filler on the north side
     - 0.040%, Metal3 in the ``out_clk`` pad
   * - highest pad current and share of its rating
     - 0.494 mA, 0.485% (``u_pads/pad_north_11_iovdd``)
     - 0.661 mA, 0.570% (``u_pads/pad_north_08_iovss``)

The fast corner draws the most. Nearly all of the current is that of the
outputs on the north side, so the two north IOVDD and IOVSS pairs carry it,
and the other supply pads carry under 2 uA each. Run 21 gave the same
figures. The pinout chapter lists every pad's current and rating.

Utilization
-----------

The utilization counts the standard cells of both levels (no fill cells), the
six SRAMs, and the core less the 250 um keep-out, as ``flow/check_plan.tcl``
does for the placed levels. The core is the extent of the standard cell rows.
The floorplan check cannot serve the final layout: it stops on a routed
database at its search for signal wires above Metal5. ``trellis`` is held to
the bound of its placement check, 60%, and the chip to 52%.

Spare cells
-----------

Each level carries spare modules for changes in metal alone
(:doc:`floorplan`, Spare cells). A module is a block of 11 cells in three
rows, each named ``spare_NN_KIND`` after the module's index at its level, and
all of them are FIXED.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
   * - ``nand2``
     - ``sg13g2_nand2_1``
   * - ``nor2``
     - ``sg13g2_nor2_1``
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
   * - ``oai21``
     - ``sg13g2_o21ai_1``
   * - ``mux2``
     - ``sg13g2_mux2_1``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
   * - ``tielo_a``, ``tielo_b``
     - ``sg13g2_tielo``
   * - ``tiehi``
     - ``sg13g2_tiehi``

``spare_cells.py`` judges three items on the final DEF of a level.
``spare_modules`` counts the modules and fails when there are none, when a
module lacks a kind, holds one twice or has a cell on another master, when a
spare is not FIXED or a module spans more than three rows, and on an instance
named ``spare_`` that is no spare kind. ``spare_reach`` takes every standard
cell but fillers, decaps, antenna diodes and the spares as a logic cell, and
fails when the centre of any logic cell lies more than 220 um (make variable
``SPARE_REACH_UM``) from the centre of the nearest module. The flow aims at
200 um after global placement, and legalization later moves some cells
further. It prints the
largest distance, the cell where it occurs and the count of logic cells
beyond the limit. ``spare_clear`` fails on a spare cell that overlaps a
macro (the SRAMs, and ``trellis`` at the top) or, at the top, the 250 um
keep-out in the northeast corner of the core. The cells of ``trellis`` are
judged in its own run only. The same script writes the spare list of the
hand-off (:doc:`integration`).

Base layers
-----------

A change in metal alone must leave every layer up to and including the
contacts as it is. ``make base-layers`` compares the GDS of the release
(``BASE_GDS``) with that of the change (``ECO_GDS``) in KLayout, one layer
and datatype at a time. It reads these two files, not a sign-off run. The
PDK's layer map sorts the layers. Every datatype of Metal1 to Metal5, Via1
to Via4, TopVia1, TopVia2, TopMetal1 and TopMetal2 is left out, and every
other layer with a shape in either file is compared, a layer that the map
does not name included. The map does not name Passiv, so the passivation
openings are compared too. The names in the report come from the PDK's
KLayout layer properties.

Each layer is flattened into a region of KLayout's hierarchical mode, and
the two regions are compared by XOR, so a shape counts as changed only where
the drawn area of the layer changes. The labels on a layer are compared by
text and place. A layer that holds shapes in one file only fails. Each layer
prints its shape count with ``PASS`` or ``FAIL``, and a last line gives the
verdict. Each file must have exactly one top cell.

The fill on Activ and GatPoly is a base layer, so a change whose fill step
redraws it fails. ``make base-layers-test`` makes two copies of
``BASE_GDS``, one with a logic cell moved by one site (0.48 um) and one with
a Metal2 rectangle added. The release against itself and against the added
Metal2 must pass, and the moved cell must fail on Activ.

Routed netlists
---------------

Three checks run on the routed netlists of both levels (``6_final.v``), which
the flow writes and sign-off reads. ``make scan-shift-final`` shifts 512
random bits through every chain, runs one capture cycle and shifts again, once
with every input and ``scan_en`` driven 8 ns after each rising edge of the
test clock and once 12 ns after it (:doc:`verification`, Scan shift). ``make
xcheck-final`` runs the four-state reset check, in which no control output may
be unknown after reset, and ``make loop-latency-final`` measures the combining
loop on the gate-level netlists with the kit's cell models, against the limit
of 12 core cycles. The bench of the last names its probes by register, and
finds each register's cell kind in the netlists, since synthesis names a
register after its reset polarity too. Each was seen to fail on a bad input: a
broken chain and ``scan_en`` tied high at its loads (scan shift, on the placed
``trellis``), a register left without its reset in a copy of the RTL (reset
check, run 09), and two registers added on the decision nets (loop latency, 13
cycles). All three pass on the routed netlists of runs 17 and 18, when the
scan shift still shifted alone with its scan inputs driven at 10 ns. The scan
shift with its capture cycle passes at both drive times on the routed
netlists of runs 23 and 26, and in run 26 the reset check and the loop
latency (11 cycles) pass as well.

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
   * - every segment on the bond pad of ``u_pads/pad_west_07_vss`` in the top's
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
   * - fast corner parasitics of the top left out
     - corner power, ``inputs``
   * - 20 nets cut out of the top's slow corner parasitics
     - corner power, ``parasitics``, 20 drivers without parasitics (run 21)
   * - IOVDD pad ``u_pads/pad_north_11_iovdd`` left out of the top's layout
     - I/O supply, ``io_ring``, the ring open for 80 um on the north side
       (run 21)
   * - I/O drop share tightened to 0.0002%
     - I/O supply, ``io_ir``, 0.00038% on IOVDD and 0.00027% on IOVSS
       (run 21)
   * - every I/O current taken 250 times
     - I/O supply, ``io_pad_em``, 123.56 mA at 121.1% of the 102.0 mA rating
       (``u_pads/pad_north_11_iovdd``, run 21)
   * - every I/O current taken 3,000 times
     - I/O supply, ``io_em``, Metal3 at 102.6% on IOVDD and 119.9% on IOVSS
       (run 21)
   * - a delay cell put between the pad of ``lhcp_data[3]`` and one of its
       registers in a copy of the top's netlist
     - pad paths, ``lhcp_data[3]``, 1 delay cell (run 25's first routed
       layout)
   * - the 11 cells of spare module 00 taken out of the final layout of
       ``trellis``
     - spares, ``spare_reach``

Run 14 has the figures of both levels.

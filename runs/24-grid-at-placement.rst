Run 24: power grid at placement
===============================

Release 1.2 holds every core supply pad, I/O supply pad and grid item to 50%
of its 105 °C limit at the fast corner's current. In release 1.1 the one
``VSS`` pad on the west side (``u_pads/pad_east_vss_0``) carried 61.8% of the
31.6 mA rating of its cell, and the Metal1 of the cell rails 52.8%. Run 24
tried grids at placement, one change at a time, from commit 84f51e7.

Method
------

Each grid was built with ``make akikiki-place`` (4 threads) in a scratch build
folder, with the release's synthesized netlist and ``trellis``, and the grid
scripts given on the command line (``PDN_TCL``, ``POST_PDN_TCL``). The grid
does not move a cell: every candidate placed with the same legalized HPWL
(2,078,059 um).

Sign-off's power and drop analysis does not run on a placed DEF. With
``[files] def`` pointed at ``3_place.def`` through ``-D flow=``, ``signoff run
--only power,ir`` stops before the workload:

::

   ERROR power        0 of 1 items passed, 346 s
           error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log
   [WARNING RCX-0107] Nothing is extracted out of 57905 nets!

``scripts/grid_graft.py`` therefore puts the ``VDD`` and ``VSS`` wiring and
vias of each placed candidate in place of the grid of run 23's routed release
1.0 DEF (SHA-256 ``0b31e7f2...``), whose cells and signal wires stay. Grafting
the placed grid of 84f51e7 itself gives back that DEF byte for byte, so the
baseline rows are run 23's sign-off of release 1.0. Each candidate was then run
through ``signoff run signoff/akikiki.toml --only power,ir -j 4`` with
``trellis`` and its sign-off run from run 23, and through ``power_grid.py``
with run 23's corner scale (1.1008 to the fast corner), as ``make
akikiki-power-grid-worst`` runs it. Power was 69.72 mW for every candidate
against 69.69 mW in run 23.

These are estimates. The signal wires are those of run 23's routing, which
crosses the new shapes without regard to them, and no candidate was routed, so
DRC, LVS, antennas and timing of the new grid are not checked. The I/O supply
check was not run, since no grid change touches the I/O rails.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - name
     - change against release 1.1
   * - baseline
     - ring 5 um, stripes 2.2 um at 75.6 um, no strap on the north and south
       sides
   * - pitch
     - TopMetal1 stripes at 37.8 um
   * - pitch and ring
     - TopMetal1 stripes at 37.8 um, ring of 10 um
   * - pitch and ``VSS`` straps
     - TopMetal1 stripes at 37.8 um, ``VSS`` stripes carried on to the north
       and south pad rails
   * - ``VSS`` straps
     - ``VSS`` stripes carried on to the north and south pad rails
   * - straps (chosen)
     - ``VSS`` and ``VDD`` stripes carried on to the north and south pad rails

Cause
-----

The grid generator drew the ring's straps to the pad ring on the west and east
sides only (30 per net), where the ring is TopMetal1 and the straps TopMetal2.
On the north and south sides, where the ring is TopMetal2, it drew none, and
neither ``-connect_to_pad_layers`` nor swapping the ring's layers changed that.
The drop map of run 23 shows the step: the cells along the north edge sit 3.5
to 5.0 mV above ground on ``VSS`` while the north pad ring sits at 0.06 to
1.6 mV. The north and south pads were fed only along the pad ring's rails from
the corners, so current took the level paths to the west and east pads.

Halving the TopMetal1 pitch and widening the ring do not touch that gap, and
the pads barely moved. The Metal1 of the cell rails carries the level current
near the west and east rings, which the pitch of the via stacks does not set.
Carrying the ``VSS`` stripes into the pad rails moved the west pad from 61.8%
to 39.1% and the Metal1 of the ``VSS`` cells from 48.1% to 34.8%. With the
stripes at 37.8 um as well, the north pad drew 51.1%, since twice the straps
led to the one ``VSS`` pad on that side. The ``VDD`` straps then took the
Metal1 of the ``VDD`` cells from 52.8% to 42.0%.

The chosen grid keeps the stripes at 75.6 um and the ring at 5 um, and carries
44 ``VSS`` and 40 ``VDD`` stripes on to the pad rails. Its highest pad is the
north ``VSS`` pad at 44.3% (14.0 mA of 31.6 mA), and its highest grid item the
Metal1 of the ``VDD`` cells at 42.0%. Its global route has the baseline's
routing resource and overflow, because the straps lie outside the core.

Results
-------

Shares of the 105 °C limits at the fast corner, from ``power_grid.py``. The
``VSS`` pads are listed by side. Every ``VDD`` pad stays below 6% of its
270 mA rating in every candidate. Overflow is that of ``make akikiki-grt``
on the placed candidate (the flow through the clock tree and global route).

.. list-table::
   :header-rows: 1

   * - item
     - baseline
     - pitch
     - pitch and ring
     - pitch and ``VSS`` straps
     - ``VSS`` straps
     - straps (chosen)
   * - ``pad_east_vss_0``, west
     - **61.75%**
     - **61.25%**
     - **62.25%**
     - 32.00%
     - 39.09%
     - 39.13%
   * - ``pad_west_vss_0``, east
     - 40.47%
     - 39.65%
     - 40.41%
     - 26.25%
     - 29.83%
     - 29.83%
   * - ``pad_south_vss_1``, east
     - 30.29%
     - 29.56%
     - 28.89%
     - 18.01%
     - 22.38%
     - 22.39%
   * - ``pad_south_vss_0``, east
     - 25.58%
     - 26.93%
     - 26.67%
     - 11.96%
     - 14.12%
     - 14.15%
   * - ``pad_north_vss_0``, north
     - 18.65%
     - 18.09%
     - 17.49%
     - **51.14%**
     - 44.30%
     - 44.31%
   * - ``pad_east_vss_1``, south
     - 8.89%
     - 9.35%
     - 8.61%
     - 36.94%
     - 29.71%
     - 29.60%
   * - ``pad_east_vss_2``, south
     - 8.57%
     - 9.44%
     - 9.95%
     - 17.98%
     - 14.78%
     - 14.79%
   * - Metal1 in cells, ``VDD``
     - **52.84%**
     - **51.91%**
     - 46.45%
     - **51.91%**
     - **52.84%**
     - 42.02%
   * - Metal1 in cells, ``VSS``
     - 48.14%
     - 45.97%
     - 42.59%
     - 26.72%
     - 34.76%
     - 34.79%
   * - Metal1 rails, ``VDD``
     - 42.03%
     - 39.05%
     - 34.65%
     - 39.05%
     - 42.03%
     - 33.52%
   * - highest other grid item
     - 8.0%, TopVia2
     - 8.2%, TopVia2
     - 5.6%, Metal5
     - 33.2%, ``VSS`` strap at the north pad
     - 8.0%, TopVia2
     - 6.2%, TopVia1
   * - drop ``VDD``, ``VSS`` (2% at most)
     - 0.651%, 0.515%
     - 0.538%, 0.466%
     - 0.456%, 0.393%
     - 0.538%, 0.307%
     - 0.651%, 0.386%
     - 0.525%, 0.386%
   * - global route overflow
     - 1
     - 2
     - not run
     - 1
     - not run
     - 1
   * - Metal2 routing resource
     - 311,893
     - 296,849
     - not run
     - 296,849
     - not run
     - 311,893

The baseline is release 1.0's run 23 sign-off, whose pads match release 1.1's
within 0.04%. The first routes of the global router overflowed 5,211 tracks
in the baseline, 5,906 with the stripes at 37.8 um and 5,217 with the chosen
straps, which lie outside the core.

Open
----

- The chosen grid has not been routed or signed off. Its straps overlap the
  pad cells' TopMetal1 and TopMetal2 only on their own rails, as the west and
  east straps of the grid generator do, but the router's DRC and the kit's
  decks have not seen them.
- The estimate keeps run 23's placement and signal wires. Release 1.2 is routed
  afresh, so its own sign-off and ``make akikiki-power-grid-worst`` give the
  figures that count.
- The 105 °C limits are held, as in release 1.1. The 125 °C condition of the
  specification stays unchecked.

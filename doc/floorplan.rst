Floorplan
=========

``akikiki`` is a square die of 2,445 um with a 64-pad ring and a core of
1,725 um. ``trellis`` is a hardened block of 440 um square at the centre of
the core. The outline follows from the cell area of the routed chip, the six
SRAMs, the keep-out and the utilization target of 52%.

Outline
-------

The utilization counts the standard cells of both levels and the six SRAMs over
the core area less the keep-out, on the final layout. Fill cells and the pad
ring do not count.

The first outline (die 2,520 um, core 1,800 um) was derived from the first
synthesis with a growth of 20% for the clock tree and repair. The tree and
repair added less than that, so the routed chip filled 47.5% of it (run 16).
The outline was then derived again from that routed layout, whose areas change
little with the core size.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - ``akikiki`` standard cells, with scan, tree, repair and the hold ECO
     - 936,454
     - routed top on the 2,520 um die (run 16)
   * - ``trellis`` standard cells
     - 89,468
     - routed ``trellis`` (run 16)
   * - six SRAMs of 416.64 x 191.34 um
     - 478,319
     - SRAM LEF
   * - sum
     - 1,504,241
     -
   * - at 52%, plus the keep-out of 250 x 250 um
     - 2,955,271
     -

The square root gives a core side of 1,719 um, taken as 1,725 um so that the
routed area can grow by about 1% without passing 52%. The placement rows snap
the core to 1,724.6 x 1,719.9 um. From the die edge to the inner edge of the
pads is 320 um (70 um seal ring offset, 70 um bond pad and 180 um pad), and the
core ring and the pad routing take 40 um more, so the core starts 360 um
inside the die and the die is 2,445 um. Each side then holds 1,805 um of pad
row for 16 pads of 80 um, which leaves 525 um of I/O fillers between the pads.
The routed chip on this outline fills 51.8% of the core less the keep-out
(936,009 um2 of top cells, run 17). The outline is frozen with the RTL.

``trellis`` has 4,652 cells at 4 states. It is placed at 49.6% of its
419.5 x 419.6 um core. Its die is 440 um, with a 10 um margin round the core
for the pins.

Regions
-------

Coordinates are in um from the lower left corner of the die. The core spans
360 to 2,084.6 in x and 362.9 to 2,082.8 in y. The positions are those that
the macro script derives from the core edges, as placed in run 17.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left
     - orientation
     - pins face
   * - ``u_core/u_lhcp/u_delay/u_bank_even/u_sram``
     - 360.4, 931.5
     - MX
     - north, into the LHCP logic between the two banks
   * - ``u_core/u_lhcp/u_delay/u_bank_odd/u_sram``
     - 360.4, 1,322.8
     - R0
     - south, into the same channel
   * - ``u_core/u_rhcp/u_delay/u_bank_even/u_sram``
     - 880.3, 362.9
     - MX
     - north
   * - ``u_core/u_rhcp/u_delay/u_bank_odd/u_sram``
     - 1,356.9, 362.9
     - MX
     - north
   * - ``u_core/u_capture/u_bank_lhcp/u_sram``
     - 921.5, 1,891.4
     - R0
     - south
   * - ``u_core/u_capture/u_bank_rhcp/u_sram``
     - 1,398.2, 1,891.4
     - R0
     - south
   * - ``u_core/u_trellis``
     - 1,002.7, 1,003.0
     - R0
     - inputs south, decisions west, data bits north, clock, reset and scan east

The LHCP banks leave a 200 um channel between them at the height of the
``lhcp_clk`` pad, which is the eighth pad of the west side. The sample
capture registers are placed by the flow rather than by the placer: each
rising-edge register beside its data pad, and the falling-edge registers with
the sample clock's test multiplexer beside the clock pad, in that channel on
the west side and at the middle of the south side (:doc:`timing`, Sample
window). SRAMs sit 60 um
apart and flush with the core edge. Rows stop 20 um short of every macro. The
SRAM pins lie along one long edge, so each bank is mirrored rather than turned
to face its logic.

The northeast keep-out covers the core from 1,834.6 to 2,084.6 um in x and
from 1,832.8 to 2,082.8 um in y. It
has no rows, a placement blockage, and routing obstructions on Metal1 to
Metal5, so only TopMetal1 and TopMetal2 straps cross it. The fill keeps out of
it on every layer below TopMetal1 too.

Spare cells
-----------

Both levels carry spare modules, so that a functional fix after tape-out can
be wired in the metal and via layers alone (:doc:`flow`, Metal-only ECO). A
module holds what a typical late fix needs: two inverters, a two-input NAND
and NOR, an AOI21 and an OAI21 for a gate with a term more, a two-input
multiplexer for a select, and one scan register on ``core_clk`` for a new
state bit. Every input is held by a tie cell. The kit's fanout limit of 8
takes three tie cells for the 17 inputs, so the register's reset input and
the AOI and NAND share a tie-high cell and the other inputs two tie-low cells.

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - width (um)
   * - 1
     - ``sg13g2_sdfrbpq_1`` (data tied low, reset tied high), ``sg13g2_tiehi``
     - 18.72
   * - 2
     - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_nand2_1``, ``sg13g2_tielo``
     - 17.28
   * - 3
     - ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, ``sg13g2_tielo``
     - 6.72

The cells come to 146.97 um2. Three rows make the module 18.72 um wide, so
that it also fits between two macros whose rows stop 20 um short of each.

The modules stand on the fewest equal tiles whose half diagonal is within
200 um, at the tile's centre or at the nearest free place in the tile. A
tile without logic gets none. Macros with a 20 um margin, the keep-out and
60 um around each sample capture register and test multiplexer are not free.
The positions are taken after global placement, from the cells as placed
then. Where logic still lies beyond 190 um of every module, a module is added
at the free place nearest to its farthest cell.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - tiles
     - tile (um)
     - half diagonal (um)
     - modules
     - area (um2)
   * - ``akikiki``
     - 1,724.6 x 1,719.9
     - 6 x 7
     - 287.4 x 245.7
     - 189.1
     - 42
     - 6,173
   * - ``trellis``
     - 419.5 x 419.6
     - 2 x 2
     - 209.8 x 209.8
     - 148.3
     - 4
     - 588

The 6,761 um2 of both levels add 0.23% to the utilization. Release 1.2 stood
at 51.66% (run 26) against 52.0%, which left 9,870 um2. A tile grid of 280 um
at the top (7 x 7 tiles, 47 modules) was tried first and reached 51.95% with
the rest of the layout, too near the bound.

Legalization moves some cells after the modules are placed. At the foot of
the channel between the south SRAMs, where the RHCP sample capture registers
keep modules out, cells end up to about 215 um from the nearest module, so
the final layout is held to 220 um (:doc:`checks`, Spare cells). The spare
register of each module is taken into the clock tree and the scan chains like
any other register (:doc:`flow`, Spare cells).

Pad ring
--------

The pads stand in the order of the pad table in :doc:`interface`, spread
evenly over each side, with I/O fillers between all pads so that no two supply
pads abut. Every pad instance is named ``pad_<side>_<position>_<pin>``, where
the position counts from 01 along the side in the order of that table and the
pin is the port (``lhcp_data[4]`` as ``lhcp_data_4``) or the supply in lower
case. The pad placement takes each pad by that name and stops if it is
missing, is of the wrong kind, or is not the pad of its port. The floorplan
check of the placed top fails ``pad_names_<side>`` on any pad whose name does
not give its placed side and position, and ``make check-plan-test`` sees it
fail on a copy in which the sixth west pad carries another name.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
   * - both
     - Metal1
     - cell rails, 0.44 um
   * - ``trellis``
     - TopMetal1
     - upright straps of 2.2 um every 37.8 um, which are the block's supply pins
   * - ``akikiki``
     - TopMetal1, TopMetal2
     - core ring of 5 um joined to the supply pads, upright straps on TopMetal1
       and level straps on TopMetal2, 2.2 um every 75.6 um
   * - ``akikiki``
     - Metal5
     - level straps of 2.2 um every 20 um over each SRAM, across its upright
       Metal4 supply pins and up to TopMetal1
   * - ``akikiki``
     - TopMetal2 to TopMetal1
     - vias onto the ``trellis`` supply pins
   * - ``akikiki``
     - TopMetal1, TopMetal2
     - each upright stripe carried on past the ring into its rail in the pad
       cells on the north and south sides, ``VSS`` on TopMetal1 and ``VDD``
       on TopMetal2 with a column of TopVia2 cuts

Signals route on Metal2 to Metal5 at both levels, with Metal1 inside the cells.

The ring's straps to the pad ring are drawn by the grid generator on the west
and east sides only. There the ring runs on TopMetal1, and straps on TopMetal2
cross it to the TopMetal1 rails of the pad cells. On the north and south sides
the ring runs on TopMetal2 and no strap was drawn, so the supply pads there
were fed only along the pad ring's rails from the corners. The level paths of
the grid (TopMetal2 straps and the Metal1 rails) then carried most of the
current to the west and east pads. The one ``VSS`` pad on the west side drew
19.5 mA at the fast corner in release 1.1, 61.8% of the 31.6 mA rating of its
cell, and the Metal1 of the cell rails near the west and east rings carried up
to 52.8% of its limit.

Release 1.2 holds every supply pad and grid item to 50% of its 105 °C limit
at the fast corner, which is 15.8 mA for a ``VSS`` pad. The seven ``VSS`` pads
share 61.4 mA, 8.8 mA each on average, so a pad may draw 1.8 times its even
share. Joining the north and south pads to the grid is enough for that. Each
upright stripe is carried on past the ring to the rail of its net in the pad
cell beyond (``flow/akikiki/pad_straps.tcl``). A ``VSS`` stripe runs on in
TopMetal1 into the pad cells' ``vss`` rail, which lies next to the core. A
``VDD`` stripe would cross that rail, so it runs on in TopMetal2 from the
``VDD`` ring over the ``vss`` rail and drops onto the ``vdd`` rail through
eight TopVia2 cuts. No ``VDD`` strap is drawn over the ``VDD`` pad cells, whose
own TopMetal2 reaches that rail. The straps keep the stripes' 2.2 um, good for
33 mA on either metal. They lie outside the core and cost no routing track.
With them the highest ``VSS`` pad draws an estimated 44.3% of its rating (the
north pad) and the Metal1 of the cells 42.0%.

The stripes keep their 75.6 um pitch and the ring its 5 um. Halving the
TopMetal1 pitch moved the west pad from 61.8% to 61.3% and the Metal1 of the
cells from 52.8% to 51.9%, and took 4.8% of the Metal2 routing resource for its
via stacks. A ring of 10 um moved the west pad to 62.3%, because the ring is
not where the current is held back. :doc:`../runs/24-grid-at-placement` gives
the shares of every pad for each of these grids.

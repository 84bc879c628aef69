Floorplan
=========

``akikiki`` is a square die of 2,520 um with a 64-pad ring and a core of
1,800 um. ``trellis`` is a hardened block of 440 um square at the centre of
the core. The outline follows from the cell area of both levels at their first
synthesis, the six SRAMs, the keep-out and the utilization target of 52%.

Outline
-------

The utilization counts the standard cells of both levels and the six SRAMs over
the core area less the keep-out, on the final layout. The area at placement
is the synthesized area with every register swapped for its scan twin
(14.5 um2 more for each register). The clock tree and timing repair then add
15 to 20%, which the derivation takes at 20%.

The top's logic is that of the first synthesis of the whole chip with
``trellis`` as a black box (run 06), less its pads and SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - ``trellis`` after the scan swap and port buffers, 4 states
     - 87,216
     - placement (run 05)
   * - ``trellis`` final, with tree and repair
     - 104,659
     - 1.2 times the placed area
   * - ``akikiki`` logic at synthesis, 53,506 cells with 7,126 registers
     - 776,446
     - synthesis of the top (run 06)
   * - ``akikiki`` logic after the scan swap
     - 879,773
     - 14.5 um2 for each register
   * - ``akikiki`` logic final, with tree and repair
     - 1,055,728
     - 1.2 times the placed area
   * - six SRAMs of 416.64 x 191.34 um
     - 478,319
     - SRAM LEF
   * - sum
     - 1,638,706
     -
   * - at 52%, plus the keep-out of 250 x 250 um
     - 3,213,857
     -

The square root gives a core side of 1,793 um, taken as 1,800 um. The
placement rows snap it to 1,800.0 x 1,795.5 um. From the die edge to the
inner edge of the pads is 320 um (70 um seal ring offset, 70 um bond pad and
180 um pad), and the core ring and the pad routing take 40 um more, so the core
starts 360 um inside the die and the die is 2,520 um. Each side then holds
1,880 um of pad row for 16 pads of 80 um, which leaves 600 um of I/O fillers
between the pads. At placement the utilization is 46.3% (run 07), and the
outline is frozen with the RTL.

``trellis`` has 4,652 cells at 4 states. It is placed at 49.5% of its
419.5 x 419.6 um core and will be near 59% once its tree and repair are in.
Its die is 440 um, with a 10 um margin round the core for the pins.

Regions
-------

Coordinates are in um from the lower left corner of the die. The core spans
360 to 2,160 in x and 362.9 to 2,158.4 in y. The positions are those that the
macro script derives from the core edges, as placed in run 07.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left
     - orientation
     - pins face
   * - ``u_core/u_lhcp/u_delay/u_bank_even/u_sram``
     - 360.4, 969.3
     - MX
     - north, into the LHCP logic between the two banks
   * - ``u_core/u_lhcp/u_delay/u_bank_odd/u_sram``
     - 360.4, 1,360.6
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
     - 996.9, 1,967.0
     - R0
     - south
   * - ``u_core/u_capture/u_bank_rhcp/u_sram``
     - 1,473.5, 1,967.0
     - R0
     - south
   * - ``u_core/u_trellis``
     - 1,040.2, 1,040.8
     - R0
     - inputs south, decisions west, data bits north, clock, reset and scan east

The LHCP banks leave a 200 um channel between them at the height of the
``lhcp_clk`` pad, which is the eighth pad of the west side. SRAMs sit 60 um
apart and flush with the core edge. Rows stop 20 um short of every macro. The
SRAM pins lie along one long edge, so each bank is mirrored rather than turned
to face its logic.

The northeast keep-out covers the core from 1,910 to 2,160 um in x and from
1,908.4 to 2,158.4 um in y. It
has no rows, a placement blockage, and routing obstructions on Metal1 to
Metal5, so only TopMetal1 and TopMetal2 straps cross it.

Pad ring
--------

The pads stand in the order of the pad table in :doc:`interface`, spread
evenly over each side, with I/O fillers between all pads so that no two supply
pads abut. Signal pads are found by the top port on their ``pad`` pin. Supply
pads are taken in the order of their instance names, which is free, because
pads of one kind are alike.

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

Signals route on Metal2 to Metal5 at both levels, with Metal1 inside the cells.

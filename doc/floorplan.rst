Floorplan
=========

``akikiki`` is a square die of 2,320 um with a 64-pad ring and a core of
1,600 um. ``trellis`` is a hardened block of 600 um square at the centre of
the core. The outline follows from the cell area of both levels, the six SRAMs,
the keep-out and the utilization target of 52%.

Outline
-------

The utilization counts the standard cells of both levels and the six SRAMs over
the core area less the keep-out, on the final layout. The area at placement
is the synthesized area with every register swapped for its scan twin
(14.5 um2 more for each register). The clock tree and timing repair then add
15 to 20%, which the derivation takes at 20%.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - ``trellis`` logic at synthesis, 8,721 cells with 1,306 registers
     - 137,921
     - first synthesis, ``STATES`` = 8 (run 01)
   * - ``trellis`` after the scan swap and port buffers
     - 162,441
     - first placement (run 02)
   * - ``trellis`` final, with tree and repair
     - 194,900
     - 1.2 times the placed area
   * - ``akikiki`` logic final, 26,000 cells at 24 um2
     - 624,000
     - planned size, until the first synthesis of the whole chip
   * - six SRAMs of 416.64 x 191.34 um
     - 478,322
     - SRAM LEF
   * - sum
     - 1,297,222
     -
   * - at 52%, plus the keep-out of 250 x 250 um
     - 2,557,081
     -

The square root gives a core side of 1,599 um, taken as 1,600 um. The
placement rows snap it to 1,599.84 x 1,595.16 um. From the die edge to the
inner edge of the pads is 320 um (70 um seal ring offset, 70 um bond pad and
180 um pad), and the core ring and the pad routing take 40 um more, so the core
starts 360 um inside the die and the die is 2,320 um. Each side then holds
1,680 um of pad row for 16 pads of 80 um, which leaves 400 um of I/O fillers
between the pads.

The top's figure is the planned one until the whole chip has been
synthesized. The outline is derived again from that count, and frozen with the
RTL.

``trellis`` is placed at 48.4% of its 579.84 x 578.34 um core and will be near
58% once its tree and repair are in. Its die is 600 um, with a 10 um margin
round the core for the pins.

Regions
-------

Coordinates are in um from the lower left corner of the die. The core spans
360 to 1,960 on both axes.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left
     - orientation
     - pins face
   * - ``u_core/u_lhcp/u_delay/u_bank_even/u_sram``
     - 360, 877.3
     - MX
     - north, into the LHCP logic between the two banks
   * - ``u_core/u_lhcp/u_delay/u_bank_odd/u_sram``
     - 360, 1,260
     - R0
     - south, into the same channel
   * - ``u_core/u_rhcp/u_delay/u_bank_even/u_sram``
     - 880, 360
     - MX
     - north
   * - ``u_core/u_rhcp/u_delay/u_bank_odd/u_sram``
     - 1,356.6, 360
     - MX
     - north
   * - ``u_core/u_capture/u_bank_lhcp/u_sram``
     - 796.7, 1,768.7
     - R0
     - south
   * - ``u_core/u_capture/u_bank_rhcp/u_sram``
     - 1,273.4, 1,768.7
     - R0
     - south
   * - ``u_core/u_trellis``
     - 860, 860
     - R0
     - inputs south, decisions west, data bits north, clock, reset and scan east

The LHCP banks leave a 200 um channel between them at the height of the
``lhcp_clk`` pad, which is the eighth pad of the west side. SRAMs sit 60 um
apart and flush with the core edge. Rows stop 20 um short of every macro. The
SRAM pins lie along one long edge, so each bank is mirrored rather than turned
to face its logic.

The northeast keep-out covers the core from 1,710 to 1,960 um on both axes. It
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

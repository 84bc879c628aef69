Implementation flow
===================

Both levels are synthesized flat and placed by the layout flow of
OpenROAD-flow-scripts, with the project's hooks in ``flow/``. ``trellis`` is
built first, and its abstract and timing views join ``akikiki`` as a placed
macro. The tools that run each step, and their versions, are listed in
``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - what it adds
   * - synthesis
     - ``trellis-synth``, ``akikiki-synth``
     - a flat netlist in which every register keeps its RTL name and polarity
   * - floorplan
     - ``trellis-floorplan``, ``akikiki-floorplan``
     - outline, pads, SRAMs, keep-out, scan registers and the power grid
   * - placement
     - ``trellis-place``, ``akikiki-place``
     - global placement, spare modules, scan chains, repair, detailed
       placement and the placed timing report
   * - clock tree
     - ``trellis-cts``, ``akikiki-cts``
     - the clock tree, port buffers, and setup and hold repair against the
       built tree
   * - global route
     - ``trellis-grt``, ``akikiki-grt``
     - global routes, repair on their parasitics, and antenna repair
   * - detailed route
     - ``trellis-route``, ``akikiki-route``
     - detailed routes on Metal2 to Metal5 and filler cells
   * - hold ECO of the top
     - ``akikiki-eco``
     - hold repair in every mode on the extracted routes, and new routes for
       the nets that it touched
   * - final
     - ``trellis-final``, ``akikiki-final``
     - the final database and its DEF, extraction, and the GDS, which at the
       top holds the routed ``trellis`` and the kit's seal ring
   * - fill
     - ``akikiki-fill``
     - Activ, GatPoly and metal fill in the GDS of the top
   * - views
     - ``trellis-views`` (a prerequisite of the top's floorplan),
       ``akikiki-views``
     - abstract LEF of the routed level, and Liberty at the slow, fast and
       typical corners on extracted parasitics, each written in a session of
       its own (``flow/abstract.tcl``)
   * - hand-off
     - ``handoff``
     - GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in
       ``build/flow/handoff``, with their checksums in ``SHA256SUMS``. The
       netlist and the SPEF are written in one session from the final
       database (``flow/handoff_netlist.tcl``), so that both leave out the
       bond pads, which have no timing view, and both keep the antenna
       diodes. The chip's Liberty views are written without the forwarded
       clocks ``bit_clk`` and ``out_clk`` (``constraints/akikiki_views.sdc``),
       because a clock on the ``out_clk`` port leaves that pin without an
       arc

Synthesis aims at 0.88 of the clock period. The scan swap after synthesis adds
about 0.13 ns of setup to every register, and the 5% derates and the placed
wires take more, so a netlist built to the full period misses it once placed.

Synthesis turns register enables of 8 bits or more on ``core_clk`` into
``sg13g2_slgcp_1`` gates, chosen with a weight on power from the toggles of
the workload at the ports (145 gates for 5,698 bits at the top and 84 for 660
bits in ``trellis`` in run 33). The toggles come from the main bench's
``test=workload`` run beside ``flow/workload_activity.sv``, which dumps the
ports of the chip and of the partition. Without them synthesis took a gate of
about 8 registers at a time, 775 at the top (run 32). The tree behind each
gate is left to the layout. ``SYNTH_UNGATED_trellis`` keeps the partition's
port registers ungated. Gates
are inferred only where every clock starts at a port and no reset path carries
an exception, so synthesis reads the top's constraints with ``SYNTHESIS=1``,
which leaves out ``spi_frame``, ``bit_clk`` and ``out_clk`` and the bound on
``rst_n``, and gives ``test_mode`` an input delay. Without that it inferred no
gate at all. Synthesis ties the test pin of each gate low, and
``scripts/gate_test_pins.py`` then drives it from ``scan_en`` or the inverted
reset of the gate's registers, through one ``sg13g2_nand2b_1`` for each reset
net (four at the top, one in ``trellis``). Synthesis also writes the hints by
which the equivalence job reads the gates as enables.

After global placement the placement stage repairs slew, capacitance and
fanout, and then setup (``flow/place_repair.tcl``). Detailed placement follows,
so the repaired cells are legalized with the rest. Hold is not repaired until
the clock tree is built.

Settings
--------

The table lists every setting of ``flow/trellis`` and ``flow/akikiki`` that
departs from the flow's or the kit's default, except the file names of the
design, its views and its hooks, whose steps the sections below describe.
Settings that equal the default (the routing layers Metal2 to Metal5, five
rounds of antenna repair) are left out.

.. list-table::
   :header-rows: 1

   * - setting
     - level
     - value (default)
     - reason
   * - ``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``
     - both
     - slow and fast (one corner)
     - Setup is repaired at the slow corner and hold at the fast one in the
       same session. The lists carry the pads, the SRAM and the ``trellis``
       views at each corner.
   * - ``LOAD_ADDITIONAL_FILES``
     - top
     - 0 (1)
     - The configuration names the pad LEF and GDS itself, beside the SRAM
       and ``trellis`` views, and gives every corner's Liberty list whole.
   * - ``DONT_BUFFER_PORTS``
     - top
     - 1 (0)
     - Every port is a bond pad whose pad cell drives the core, so a port
       buffer would only lengthen the pad paths.
   * - ``MACRO_PLACE_HALO``
     - top
     - 20 20 (40 40)
     - Matches the 20 um rows that ``flow/akikiki/rows.tcl`` cuts round
       each macro. The macro placer that reads it does not run, because
       ``flow/akikiki/macros.tcl`` places the macros.
   * - ``PLACE_DENSITY``
     - top
     - 0.60 (0.65)
     - The same global route as 0.65 (no overflow, setup +0.340 against
       +0.320 ns) for 1.7% more routed wire (run 19). Run 18's layout,
       which passed sign-off, was built with it.
   * - ``PLACE_DENSITY``
     - ``trellis``
     - 0.70 (0.65)
     - 4% less placed wire than at 0.65, with no overflow at either and
       setup 13 ps apart at global route (run 19).
   * - ``GPL_TIMING_DRIVEN``
     - both
     - 0 (1)
     - At the top, timing-driven placement left setup at -0.032 ns at global
       route against +0.340 ns without it. In ``trellis`` it removes the
       scan output buffers that the scan stitching hook joins (run 19).
   * - ``SKIP_REPORT_METRICS``
     - both
     - 1 (0)
     - ``flow/stage_report.tcl`` writes each stage's report in its place.
   * - ``CTS_CLUSTER_SIZE``, ``CTS_BUF_DISTANCE`` (``trellis``), ``CTS_ARGS``
       (top)
     - both
     - 8 registers a leaf, 100 um between buffers, 0.3 ns skew at the top
     - The kit's fanout limit of 8 holds on clock nets. Unbounded, the tree
       builder of the top spends skew on setup paths.
   * - ``SKIP_CTS_REPAIR_TIMING``
     - both
     - 1 (0)
     - Port budgets count from the built tree, so repair runs in the tree
       hook after the constraints are read again.
   * - ``HOLD_SLACK_MARGIN``
     - top, ``trellis``
     - 0.1 and 0.08 ns (0)
     - Hold into the SRAM inputs at the top, and room for the lighter
       fast-corner extraction of sign-off.
   * - ``FILL_CELLS``
     - both
     - ``sg13g2_fill_1``, ``sg13g2_fill_2`` (with decap cells)
     - The kit's decap cells break its Metal1 spacing rule.
   * - ``MAKE_TRACKS``, ``FASTROUTE_TCL``
     - both
     - own tracks and layer adjustments
     - The platform's tracks miss the cells' grid, and a crowded Metal2
       slows detailed routing (below).

Spare cells
-----------

Right after global placement, and before the scan chains are stitched,
``flow/spare_cells.tcl`` places the spare modules of the level
(:doc:`floorplan`, Spare cells; ``SPARE_REACH`` in each level's
``config.mk``). Their cells are created FIRM, so nothing moves them, and the
detailed placer legalizes the other cells around them. The gates, the tie
cells and the tie nets are marked ``dont_touch`` at once, so that repair never
resizes, buffers or removes them. A ``dont_touch`` register would stop the tree
builder, so the spare register is marked once the tree is built
(``flow/tree_repair.tcl``). The spare outputs stay unconnected, and filler
cells stay plain fill.

The spare register's data input is tied low and its reset input high. Its
clock pin joins ``core_clk`` before the tree is built, at the core side of the
pad at the top, so the tree builder reaches it like any register, and an ECO
that uses it changes no part of the tree. Its scan enable joins the net of the
nearest register, which repair splits into the enable tree with the rest. The
scan stitching then takes it into a chain like any register, and the chains'
balance counts it (:doc:`checks`, Scan chains).

Clock tree and routing
----------------------

Each stage after placement saves its database and a DEF, and
``flow/stage_report.tcl`` writes its setup paths at the slow corner, its hold
paths at the fast corner, its electrical violators and a summary
(``REPORTS/STAGE_summary.txt``). The clock tree stage and the stages after it
start again when the settings of ``flow/trellis/route.mk``, the scripts after
placement or anything before them change, and placement is not repeated for
them.

The kit's fanout limit of 8 holds on clock nets too, so each leaf buffer of the
tree drives 8 registers at most. The port delays of ``trellis`` count from the
mean clock arrival at its registers, which exists only once the tree is built.
The tree stage therefore skips its own repair, and its hook
(``flow/tree_repair.tcl``) reads the constraints again, buffers every input
port that meets logic directly, and then repairs setup and hold with a hold
margin of 0.08 ns before it legalizes the cells. In run 10 three ports got a
buffer there: the two ``scan_in`` ports, which the scan stitching joins
straight to the first register of each chain, and ``scan_en``, which drove one
register beside its buffer tree.

Global routing fails on any overflow, so detailed routing starts only from a
global route that fits. The global route uses the layer adjustments of
``flow/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3 and 0.15 above) and the
tracks of ``flow/tracks.tcl``. Filler cells are plain fill, because the kit's
decap cells break its Metal1 spacing rule. The GDS keeps pins on datatype 2
with their labels on datatype 25, which the kit's decks read, so no layer is
copied.

The abstract of ``trellis`` states no antenna values, so the router of the top
can't see the gates behind the block's inputs. Before global routing of the
top, ``flow/block_antennas.tcl`` places a diode beside each ``trellis`` input
pin and beside each gate that a ``trellis`` output drives (124 in run 12). The
top takes a hold margin of 0.1 ns, for the SRAM inputs.

The status outputs and ``out_clk`` must leave within one core period of the
``core_clk`` pin, and the output pad alone takes about 4.8 ns into the board
load once extracted. Placement puts their five registers beside the logic that
feeds them, up to 900 um from their pads. Before the tree is built,
``flow/pad_registers.tcl`` traces each of these ports back from its pad through
buffers and inverters to its register, moves the register and those cells to
the pad, and gives the register's other loads a buffer of their own beside it.
The tree builder is bounded to 0.3 ns of skew, and still reaches the registers
2.1 ns after the pin on average at the slow corner, and up to 2.9 ns, because
the branches behind the two polarization clock gates set the latency of the
whole tree (run 13). Placement sees each of those gates only through its
enable, since its net to 2,401 registers weighs almost nothing, and in the
first layout of release 1.3 it left the RHCP gate 400 um north of the RHCP
registers, which made the whole tree 0.5 ns later. Before the tree is built,
``flow/clock_gates.tcl`` therefore moves each clock gate to the middle of the
registers that it clocks (run 27), at both levels since release 1.4, and the
tree of ``trellis`` is bounded to 0.15 ns of skew. Once the tree
is built, ``flow/early_clocks.tcl`` therefore clocks these five registers from
a net of their own branch that comes ``EARLY_CLOCK_SHIFT`` (0.4 ns) earlier,
through a buffer beside that net's driver, before the tree hook repairs hold
on the paths that leave them. Forwarded and pad paths are judged with the slow
corner alone loaded, as sign-off times them.

The sample capture registers are placed and clocked by design, as the timing
chapter derives (:doc:`timing`, Sample window). Right after global placement,
``flow/sample_registers.tcl`` moves each rising-edge sample register beside
its data pad, and the falling-edge ones and the test multiplexer of each
sample clock beside the clock pad, before the chains are stitched by
location. The nets from the sample pads are then closed to repair
(``dont_touch``), so that no buffer or delay cell joins a pad to its
registers. Once the tree is built, ``flow/sample_clocks.tcl`` (sourced by the
tree hook) takes up the tree cells between each clock pad and its
multiplexer, gives the clock-loss monitor a buffer of its own beside the pad,
and clocks the twenty sample registers and the chain head on a sample pad
from their own branches: a trunk buffer beside the multiplexer, which also
drives the domain's tree, a buffer at the middle of each half of the
rising-edge registers, and an inverter beside the multiplexer for each half of
the falling-edge ones. Each edge's registers are halved by their order along
the pad row, since the falling-edge ones stand in a stack that the legalizer
may put wholly on one side of the multiplexer (11 on one branch against the 8
allowed, in the first layout of release 1.3). Tree cells left without loads
are removed (run 25).

The constraints that the flow reads are those of ``func``, which leave out the
hold and removal checks of the tester's inputs and of the reset bypass in
``shift`` and ``capture``. At the top, ``flow/test_modes.tcl`` adds both test
modes, each at both corners, to the timing session before the hold repair
after the tree (with a margin of 0.05 ns) and before global routing, so that
the repairs on global routes see them too (run 13).

The final stage of the top streams the routed ``trellis`` GDS in place of its
abstract and places the kit's seal ring, drawn for the die of ``DIE_AREA``, at the
die edge. Fill is then added to that GDS, as described below, and sign-off
reads the filled GDS (``6_filled.gds``). The I/O fillers between the pads are
placed with the pad ring.

The flow's timer extracts its wires with the nominal rules, while sign-off
extracts the fast corner lighter, so a hold path that the flow reads at
0.07 ns can miss at sign-off (run 16). After detailed routing the top's ECO
stage (``flow/eco.tcl``) starts from the routed database, extracts it, and
repairs hold in all three modes at both corners with a margin of
``ECO_HOLD_MARGIN`` (0.08 ns). It records every cell's place first, and
afterwards takes up the wires of each net that joins a new or moved cell, so
that only those nets are routed again. It always starts from the database that
detailed routing left (``5_route_pre_eco.odb``), so it gives the same result
when it runs again.

The timing views of ``trellis`` are written from the final database with
extracted parasitics and the clock tree propagated, so the top reads the
block's routed clock-to-output and its real clock latency.

Fill
----

The fill of the top exists only in its GDS. ``flow/fill.py`` fills Activ and
GatPoly in one run and Metal1 to Metal5 in another, the kit's filler script
fills TopMetal1 and TopMetal2 in a third, and ``flow/join_fill.py`` copies the
three results into ``6_filled.gds`` (``flow/fill.mk``). Each fill shape of the
project's own runs is a rectangle on the filler datatype (22) in the top cell,
on the 5 nm grid, and is connected to nothing. Each run logs the density of
its layers, drawn shapes and fill together, over the die and in every window
of 800 um at a step of 400 um. These are the fill's own figures, and sign-off
judges the density with the kit's deck.

Fill keeps 5 um inside the seal ring, because Seal.b keeps Activ 4.9 um from
it. It stays out of the northeast keep-out on every layer below TopMetal1,
which must stay empty there, so only the kit's TopMetal1 and TopMetal2 fill
crosses it.

Activ and GatPoly
~~~~~~~~~~~~~~~~~

No device layer may lie over a cell, and the rows are full of cells and filler
cells, so the active fill goes only where there is no cell: between the seal
ring and the pads, between the pads and the core, and in the margins of 20 um
round the macros. The fill keeps 1.1 um from every cell outline, which meets
each spacing that the kit asks of it to Activ, GatPoly, Cont, pSD, NWell and
TRANS inside the cells. The free area is cut into rectangles, and these into
pieces of at most 5.4 um. Each piece takes an Activ:filler square 0.6 um
inside its edges under a GatPoly:filler square 0.4 um inside them.

.. list-table::
   :header-rows: 1

   * - rule
     - kit (um)
     - fill (um)
   * - AFil.a1, AFil.a: Activ:filler width
     - 1.0 to 5.0
     - 1.0 to 4.2
   * - AFil.b: Activ:filler space
     - 0.42 (1.0 in the kit's tech table)
     - 1.2 or more
   * - GFil.b, GFil.a: GatPoly:filler width
     - 0.7 to 5.0
     - 1.4 to 4.6
   * - GFil.c: GatPoly:filler space
     - 0.8
     - 0.8 or more
   * - GFil.j: GatPoly:filler end cap over Activ:filler
     - 0.18
     - 0.2
   * - AFil.c to AFil.e, GFil.d to GFil.f: space to the cells' layers
     - 0.42 to 1.1
     - 1.1 from each cell outline

Metal1 to Metal5
~~~~~~~~~~~~~~~~

The kit's metal filler puts squares of 1 um and of 3.5 or 4 um on fixed
rasters, 1.5 to 2 um apart and 0.42 um from any metal. The routes of the core
leave gaps of a few micrometres at every offset, and such squares seldom fit
into them. In run 13 the core therefore took 7 to 10% of Metal2 fill, and 31
of its windows on Metal2 to Metal5 stayed between 14.9 and 24.9% against the
25% of MFil.h, while the pad ring and the empty band round the core, which the
kit filled densely, held the global densities at 36 to 44%.

The project's filler works in tiles of 100 um on the free space of each
layer, which is the space 0.21 um or more from its metal. It cuts that space
into rectangles along one direction and fills them, then cuts what is left
along the other direction and fills that, and keeps whichever order fills
more. Rectangles are split into pieces of at most 5 um, and each piece is
filled 0.21 um inside its edges, so fill keeps 0.42 um from metal and from
other fill (MFil.b, MFil.c) and is 1.0 to 4.5 um wide (MFil.a1, MFil.a2).

A piece is filled to a share of its area at most. Drawn metal, most of it in
the pad ring, already covers 27 to 31% of the die on Metal3 to Metal5, and the
kit allows 60% over the die (M3.k to M5.k), so these layers take the smaller
shares. Metal2 leaves the narrowest gaps in the core and takes the largest.

.. list-table::
   :header-rows: 1

   * - layer
     - share of each piece
   * - Metal1
     - 0.5
   * - Metal2
     - 0.6
   * - Metal3, Metal4
     - 0.45
   * - Metal5
     - 0.4

Metal fill stays out of the pad ring's cells and, on Metal1 to Metal4, out of
the SRAMs, which have no Metal5. It does cross ``trellis``, whose routed metal
is in the GDS.

Densities
~~~~~~~~~

The table compares the final GDS of run 13 with the kit's metal fill and no
active fill against the same GDS with this fill. The figures over the die are
those of the kit's density deck. The deck reports only the windows that fail,
so the lowest window of 800 um is computed as the fill's own log computes it. With this fill the drc check of sign-off ran the kit's
main deck and its density rules and found no marker (3,039 s). The lvs check
on the same GDS found no open, no short and no device outside the cells, as on
run 13, and left only the open item of the ``trellis`` GDS. The active run
takes about 1.5 minutes and the metal run about 4 minutes on 4 threads, each
under 1 GB.

.. list-table::
   :header-rows: 1

   * - layer
     - limits over the die and in a window (%)
     - die, run 13 (%)
     - die, this fill (%)
     - lowest window, run 13 (%)
     - lowest window, this fill (%)
   * - Activ
     - 35 to 55, 25 to 65
     - 30.01
     - 37.96
     - 25.3
     - 29.9
   * - GatPoly
     - 15 at least
     - 10.07
     - 19.85
     - 4.3
     - 14.3
   * - Metal1
     - 35 to 60, 25 to 75
     - 40.28
     - 44.57
     - 26.4
     - 38.6
   * - Metal2
     - 35 to 60, 25 to 75
     - 36.28
     - 37.50
     - 15.7
     - 29.4
   * - Metal3
     - 35 to 60, 25 to 75
     - 42.43
     - 48.88
     - 14.9
     - 31.4
   * - Metal4
     - 35 to 60, 25 to 75
     - 42.92
     - 50.65
     - 15.2
     - 35.8
   * - Metal5
     - 35 to 60, 25 to 75
     - 43.94
     - 50.03
     - 19.7
     - 36.2

No window exceeds 43% on Activ or 58% on any metal. TopMetal1 and TopMetal2
keep the kit's fill at 46.12 and 39.65%. Sign-off runs the kit's main deck
only, so the fill rules of its full deck that the main one leaves out (AFil.a,
AFil.b, GFil.a to GFil.c, GFil.j, MFil.a1, MFil.b) are met by construction, as
the tables above give, and were not run.

Scan chains
-----------

Every register is swapped for its scan twin right after the floorplan, with
its scan input on its own output. The chains are stitched by location after
global placement (``flow/scan_stitch.tcl``), so that the placement repair
buffers them and detailed placement legalizes what the stitch adds. Each level
writes its chains to ``RESULTS/scan_chains.txt``, and the top reads the
lengths of the two ``trellis`` segments from the block's file.

``trellis`` splits its registers in two equal halves across the edge that
holds its scan pins, one half for each pin pair. The top splits its registers
along the diagonal of the core from the south-west corner to the north-east
one, because both chains start at the south-west corner (``lhcp_data[0]`` and
``rhcp_data[0]``, taken at the core side of the pad) and end on the east side.
Chain 0 takes the north-west half and the ``trellis`` segment 0, chain 1 the
south-east half and segment 1, and the split counts each segment as a run of
cells of its length.

Within a chain the falling-edge registers come first, in order of distance
from the pad. The rest follow a path that runs back and forth along strips
across the chain's region. Both strip directions, two strip counts and both
starting sides are tried, and the path with the least wire from the head to
the scan output is kept. A synchronizer's first stage, or any stage of a reset
synchronizer, must not leave a chain for a segment or for the scan output,
because the crossing check would see a second load on it. Such a register
changes places with the nearest rising-edge register before it.

The RTL ties ``scan_out`` low. The top replaces the tie of each scan output
pad with an ``sg13g2_and2_1`` of the chain end and ``test_mode``, placed next
to the pad, so ``scan_out`` stays low in ``func``. In ``trellis`` the buffer
that synthesis put on each ``scan_out`` port takes the chain end in place of
its tie. Right after the chains are stitched, ``flow/scan_enable_tree.tcl``
builds the trees of the scan enable and of the gates' test enables: it removes
the buffers that earlier repair put on each net, splits the loads by location
into clusters of 8 at most, and puts a buffer in the middle of each cluster,
level by level up to the driver. The capacitance repair had built chains of up
to 27 buffers on ``scan_en`` (run 30). The registers of the test clock branches
(``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` and the SPI frame clock) share the
chains with the core registers, since every register runs on ``core_clk`` in
test mode. No chain passes from a rising-edge register to a falling-edge one,
so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - cells
     - falling-edge registers at the head
     - shift cycles
   * - ``trellis``
     - 0
     - 375
     - 0
     - 375
   * - ``trellis``
     - 1
     - 374
     - 0
     - 374
   * - ``akikiki``
     - 0
     - 3,938, of which 375 in ``trellis``
     - 12
     - 3,937
   * - ``akikiki``
     - 1
     - 3,937, of which 374 in ``trellis``
     - 11
     - 3,936

The figures are those of run 11. In run 28, with the spare registers, the
top's chains hold 3,961 cells each, 377 and 376 of them in ``trellis``. A
chain whose head is a falling-edge register
takes its first bit at the falling edge of the cycle that drives it, so it
delivers each bit one shift cycle before its length.

``make trellis-check akikiki-check`` (``flow/check_plan.tcl``) traces each
chain in the placed database from its port or pad, through buffers and
inverters, and holds it to the items below. It also writes the traced chains
to ``REPORTS/scan_chains.txt``, from which the check of the top takes the
segment lengths.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``scan_chain_N``
     - the chain reaches its scan output with exactly one scan load on every
       net, no inversion and no register twice
   * - ``scan_edges_N``
     - every falling-edge register comes before every rising-edge one
   * - ``scan_exits_N``
     - no synchronizer stage leaves the chain for a segment or the scan output
   * - ``scan_output_N``
     - ``scan_out[N]`` is driven by the chain end through buffers, and at the
       top through an AND gate with ``test_mode``
   * - ``scan_coverage``
     - every scan register is on a chain
   * - ``scan_balance``
     - the two chains differ by 5% of the longer at most
   * - ``scan_enable``
     - every scan enable pin and the test pin of every clock gate, and at the
       top ``trellis``, hang on a buffer tree from ``scan_en`` with a fanout of
       8 at most, through the gates' test enable cells

``make scan-check-test`` plants two faults in a copy of the placed top (a
falling-edge register moved behind a rising one in chain 0, and a register in
the middle of chain 1 that takes its own output) and passes only when the check
fails ``scan_edges_0``, ``scan_chain_1``, ``scan_coverage`` and
``scan_balance``.

``make scan-shift`` (``tests/cases/scan_shift``) writes the placed netlists and
simulates them with the kit's cell models. With ``test_mode`` high, the
testbench shifts 512 random bits into both scan inputs, drops ``scan_en`` for
one capture cycle and shifts again, while every other input takes a random
level in every cycle. Each level runs twice, with every input and ``scan_en``
driven 8 ns and then 12 ns after the rising edge of the 40 ns test clock, and
``scan_out`` is strobed 35 ns after the edge. In both shifts each bit must
come out of its chain exactly its chain's shift cycles later, the number of
which the test takes from the stitch's chain file, whose lengths must add up
to the scan registers of the netlists. The capture must change at least one
bit of every chain. The same script runs on routed netlists.
``make scan-shift-test`` cuts one register out of chain 0 of a copy of the
placed ``trellis`` netlist and puts an inverter into chain 1, and ties
``scan_en`` high at its loads in a second copy. It passes only when the shift
fails on both chains of the first copy and the capture check fails on the
second, at both drive times. The netlists are simulated without delays. Run 11
passed the routed ``trellis`` netlist, behind its clock tree, with the earlier
shift alone.

Placement checks
----------------

``make trellis-place-check`` and ``make akikiki-place-check``
(``flow/placed_checks.tcl``) hold each placed level to the rules below. Each item prints ``PASS`` or ``FAIL``, and the run
exits with an error when any item fails. A missing log, report or database
also ends the run with an error.

.. list-table::
   :header-rows: 1

   * - item
     - how it is found
   * - ``constraint_names``
     - every stage log from synthesis to detailed placement is read for a
       timing message that an object was not found, that an exception does
       nothing, or that a library cell does not exist
   * - ``constrained``
     - ``check_setup -verbose`` on the placed database, with the constraints
       that placement wrote, must report nothing: no unconstrained endpoint,
       no port without a delay, no unclocked register and no loop
   * - ``macros``
     - every block instance is fixed, turned by 0 or 180 degrees or mirrored
       only, inside the core, and clear of every other block
   * - ``placement``
     - ``check_placement`` finds no overlap or off-row cell
   * - ``supply_pins``
     - every supply pin of every instance is on a net of its own kind
   * - ``grid_VDD``, ``grid_VSS``
     - ``check_power_grid`` finds every shape of the net connected

The stage logs see the constraints in mode ``func`` only. Names that only
``shift`` or ``capture`` use are judged by the early sign-off run, which reads
every mode.

``make place-check-test`` plants four faults in a copy of the placed block (a
name that matches nothing in a stage log, constraints without output delays,
an SRAM turned by 90 degrees and half outside the core, and a cell whose ground
pin is open) and passes only when the check fails on each.

Equivalence
-----------

``make trellis-equivalence`` writes the netlist of the placed block and proves
it equal to the RTL, with ``scan_en`` held low. The held enable removes the
scan inputs, and ``scan_out``, which the RTL ties low and the stitched chains
drive, is left out of both designs. Registers are matched freely,
because placement rebuilds small cones of logic during repair. A netlist with
one ``nand2`` cell changed to a ``nor2`` was found not equal.

The spares are placed before the netlist that sign-off compares with the
RTL, so its ``equiv`` and ``rtl`` checks read them. Both match registers by
name and prove the next state of every register and output of the
synthesized netlist or the RTL with ``scan_en`` held low. A spare register
has no counterpart there, and with the scan enable low its output reaches no
compared register or output, since it feeds only the scan input of the next
register in its chain. The spare gates drive nothing. So the comparison
leaves the spares out and passes with them in (``trellis``: 749 of 749
registers proved in ``equiv``, run 27).

Functional ECO
--------------

Release 1.1 changed the RTL of release 1.0 by an ECO on its routed top (tag
``v1.1``). Its fix is part of ``rtl/`` from release 1.2 on, which was laid
out again, and the ECO's patches and sign-off configuration went with it. The
stage that made it stays for the next change that has to be made on a routed
top without a new layout. It is driven by ``ECO_NAME``: the patches
``eco/NAME/check.patch`` (the failing test) and ``eco/NAME/fix.patch`` (the
RTL change), the list of registers whose fan-in cones change
(``eco/NAME/registers.txt``) and a sign-off configuration of its own,
``signoff/akikiki_eco.toml``, with a ``[frozen]`` table against the release's
final DEF. The release's sources stay as they are, so that ``make`` still
builds its database, and ``make eco-sources ECO_NAME=NAME`` applies the
patches to a copy in ``build/eco/src``. ``make eco-check-on-release`` runs the
ECO's bench on the release's RTL, where it must fail.

The ECO runs in a flow folder of its own, ``akikiki_eco``, whose settings are
those of ``akikiki``:

.. list-table::
   :header-rows: 1

   * - step
     - make target
     - what it does
   * - synthesis
     - ``eco-synth``
     - synthesizes the patched RTL with the top's own script and settings,
       clock gating included
   * - cones
     - ``eco-cones``
     - ``flow/eco_cones.py`` compares the copy's clock gates with the
       release's, walks back from the D pin of each listed register whose
       data cone differs from the release's, and from the enable pin of each
       gate whose enable changed, to registers, pads, macros and ports, and
       writes those cones as data for the layout step
   * - ECO
     - ``eco-route``
     - ``flow/functional_eco.tcl`` on the release's final database, below
   * - final
     - ``eco-final``, ``eco-fill``, ``eco-views``
     - the final stage, GDS, fill and timing views, as for the release

``flow/functional_eco.tcl`` disconnects the D pin of each named register, and
the enable pin of each clock gate whose enable is built anew, and
removes every gate that nothing reads any more, round after round, with the
antenna diodes of the nets that go with them. It then builds the new cones:
register names match between the two netlists, so each leaf of a new cone is
joined to the net of the same register's pin, while gates and internal nets
are new (``eco_cell_N``, ``eco_net_N``). Each new cell starts at the mean
place of the old cells that it meets, spreads into the free sites around by
an incremental global placement, and is legalized. Every old cell is locked
during both and put back where it stood after them. Repair of slew, load and
setup then runs on placement estimates, with every old cell and every
unchanged net held untouched, so that only new cells are sized and buffers go
only on the nets that changed. The nets that changed are routed again by an
incremental global route and a detailed route over the routed top, with
antenna repair after it where ``check_antennas`` finds a violation. The step
stops with an error when any old cell outside the old cones has moved, been
resized or been lost, and its report (``5_6_functional_eco.rpt``) lists each
removed cell. ``make eco-except`` writes those cells into
``signoff/akikiki_eco_except.toml`` for the ``[frozen]`` check.

In release 1.1 the new cones of the 64 timing integrator registers took 999
cells against the 845 that they replaced, and the change could not be made in
metal alone, because release 1.0 has no spare cells, nor has release 1.2.
Release 1.3 carries them, and a small change goes through the metal-only ECO
stage below.

Metal-only ECO on spare cells
-----------------------------

A release with spare modules can take a small change of its RTL in the metal
layers alone. The change is given as a patch to the RTL (``rtl.patch``) and a
list of the registers whose fan-in cones or load conditions it changes
(``registers.txt``), both in one folder, which ``SPARE_ECO_CHANGE`` names. A
change that ships also holds its bench and model change (``check.patch``),
the bench runs that the release's RTL must fail (``release_failures.txt``) and
the checksums of the release's final DEFs (``base.sha256``).
``eco/frequency-bound`` is
release 1.5's change, which release 1.6 holds in its RTL; it stays outside
the build and runs at commit 80536b2, where it is the default of
``SPARE_ECO_CHANGE``. The default is now empty.
``tests/cases/metal_eco``
holds a planted change of this kind, kept as a test of the stage: the
interrupt output ``out_irq`` is taken from the status register
(``irq_status & irq_mask``) in place of its next state, so that only the
cone of ``u_core/u_lock/irq``, an ungated register, changes.
``tests/cases/metal_eco_gated`` holds a second one on gated registers: the
held response data ``u_core/u_spi/rsp_data_held`` is no longer loaded on a
busy response, while the held status and toggle still are. In the release
all 41 share one enable and one gate, so the change would split them, and the
cone step refuses it. ``tests/cases/metal_eco_enable`` holds a third, which
leaves all 41 unloaded on a busy response: the gate keeps its registers, so
the cone step builds the new enable on spares and the gate's enable pin moves
to it. The stage runs in the flow folder
``akikiki_spare_eco`` on a copy of the final database of ``akikiki``, or of
the flow folder that ``SPARE_ECO_RELEASE`` names.

.. list-table::
   :header-rows: 1

   * - step
     - make target
     - what it does
   * - sources
     - ``spare-eco-sources``
     - applies the patch to a copy of the sources in ``build/spare_eco/src``
       (``SPARE_ECO_WORK`` names another folder than ``build/spare_eco``)
   * - synthesis
     - ``spare-eco-synth``
     - synthesizes the copy with the top's own script and gating settings,
       with every combinational cell that no spare module holds, and every
       drive above the weakest, on the dont-use list (``SPARE_ECO_DONT_USE``)
   * - cones
     - ``spare-eco-cones``
     - ``flow/eco_cones.py`` against the synthesis of the release that
       ``SPARE_ECO_RELEASE`` names, as for the functional ECO
   * - ECO
     - ``spare-eco-route``
     - ``flow/spare_eco.tcl`` on the release's final database, below
   * - final
     - ``spare-eco-final``, ``spare-eco-fill``
     - the final stage, GDS and fill, as for the release

The synthesis can't run without a buffer, so ``sg13g2_buf_1`` stays usable.
The cone step joins the loads of every buffer and inverter pair of the copy
to the net that it repeats, so no new cone spends spares on a fan-out tree,
and the stage stops if a cone still holds a buffer. A listed register whose
data cone computes the release's function keeps the release's cone, so a
change of a load condition alone takes spares only for the new enable. The
cones are compared over their leaves on every pattern up to 20 leaves and on
4,096 random patterns above, and sign-off's equivalence check proves the
result. ``flow/spare_eco.tcl`` takes the
mean place of the old cells that each new cell meets, by the same procedure
as the functional ECO (``flow/eco_common.tcl``), and gives each gate the free
spare of its kind nearest that place, by Manhattan distance. A NAND2 may also
take an OAI21 spare and a NOR2 an AOI21 spare. The spare's A2 then stays on
its tie, low for the OAI21 and high for the AOI21, which makes it the
two-input gate, and the stage checks that tie before wiring. Gates with no
such stand-in choose first. A spare is free while its output is unconnected. A constant of a new cone joins the nearest
spare tie net of its kind that keeps at most 8 loads. When no free spare lies
within ``SPARE_ECO_REACH`` (400 um by default, against tiles of 287 x 246 um
at the top), the stage stops and names the cell, its kind, the nearest free
spare and its distance. The cells of the old cones stay in place, and an old
D or enable net keeps its driver. A pin that is already on its new net, such
as a D pin that another register drives directly in both netlists, is left as
it is. The spares' inputs leave their tie nets, the cones
are wired, and the wires of every changed net are taken up before an
incremental global route and a detailed route. The dont_touch of the spares,
their tie nets and the leaf nets is lifted only while they are wired. No
filler, diode or buffer is added, so a router marker, an antenna violation on
a changed net, or more violations in all than at the start, stops the stage.
At the end every cell is compared with the start database by name, master, place,
orientation and status, and any difference stops the stage. The report
``5_6_spare_eco.rpt`` lists each spare used with its distance, the wire
length added, and the worst slack of every mode at both corners on the
flow's extraction.

The ECO's sign-off configuration, ``signoff/akikiki_spare_eco.toml``, reads
the patched copy and its synthesis, and holds a ``[frozen]`` table against the
release's final DEF with no exception.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - passes when
   * - frozen
     - ``spare-eco-frozen``
     - ports, pins, pin order, outline, clock tree, placement and base
       layers are those of the release
   * - equivalence
     - ``spare-eco-equivalence``
     - sign-off's ``equiv`` and ``rtl`` pass against the patched RTL and its
       synthesis
   * - equivalence against the release
     - ``spare-eco-equivalence-on-release``
     - both fail against the release's RTL and synthesis
   * - base layers
     - ``spare-eco-base-layers``
     - every base layer of the ECO's filled GDS equals the release's
   * - a moved cell
     - ``spare-eco-moved-cell-test``
     - the base-layer check fails on a copy of the ECO's GDS with one cell
       moved by one site
   * - reach
     - ``spare-eco-reach-test``
     - the stage stops with a reach of 5 um, naming the nearest free spare
   * - a gated register
     - ``spare-eco-gated-test``
     - the cone step refuses ``tests/cases/metal_eco_gated``, naming the
       registers, the release's gate and the copy's, in a folder of its own
       (``SPARE_ECO_GATED_WORK``); it needs no ``SPARE_ECO_CHANGE``
   * - the change's bench on the release
     - ``spare-eco-check-on-release``
     - the bench with ``check.patch`` alone on the release's RTL fails
       exactly the runs of ``release_failures.txt``
   * - the release's layouts
     - ``base-checksums``
     - the final DEFs of both levels, rebuilt from the sources, match
       ``base.sha256``
   * - a gate's enable
     - ``spare-eco-enable-test``
     - the cone step builds the changed enable of ``tests/cases/metal_eco_enable``
       anew for the gate of the 41 registers, in a folder of its own
       (``SPARE_ECO_ENABLE_WORK``)

Clock gates in an ECO
---------------------

From release 1.4 on, synthesis turns the enables of 8 register bits or more
into clock gates. A gated register's D pin then carries only its data, and its
load condition is the enable of its gate, which it shares with every register
on the same enable net. Both ECO stages keep every gate of the release, so
each synthesizes its patched copy with the release's gating settings, and the
cone step (``flow/eco_cones.py``) reads the release's synthesized netlist
beside the copy's and compares the registers behind each enable. A copy whose
changed registers were left ungated would not serve, because in the layout
they stay behind the release's gate and its old enable would still hold them.

For every listed register the cone step requires the same gating in both
netlists, and refuses the change otherwise, with a line that names the
registers, the gates and the reason:

.. list-table::
   :header-rows: 1

   * - copy against release
     - cone step
   * - same registers behind the enable, same enable function
     - only the D cones that differ from the release's are built
   * - same registers behind the enable, enable changed
     - the copy's enable cone is built too, and the enable pin of every
       release gate on that enable is moved to it
   * - the register changes enable group, so gates would be split or joined
     - refused
   * - the release gates the register and the copy does not, or the reverse
     - refused
   * - an enable changes, or a group differs, and none of its registers is
       listed
     - refused

Two enables are compared over their leaves, which have the same names in both
netlists, on every input pattern when they have 20 leaves or fewer. A larger
enable is only simulated on 4,096 random patterns, so it is never taken as
equal: a listed register's larger enable is always built anew, and the count
of unlisted ones is printed. The stage exits with an error on any refusal.

Continuous integration
----------------------

``make ci`` runs the steps below in order and stops at the first that fails.
Every step reads only files of the repository and the installed tools, so a
step whose input is missing fails with the name of that input. The times are
those of one run from a fresh clone with an empty build folder, each step
started alone, on 8 threads pinned to processors 0 to 7.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (s)
   * - lock, design files and testbench
     - ``signoff run signoff/akikiki.toml --only lock,design,bench``
     - 38
   * - reference model self-check
     - ``python3 model/demod.py --check``
     - 12
   * - unit tests
     - every ``tests/cases/*/run.sh``; all run, and the step fails if any
       failed
     - 60
   * - ``trellis`` through placement, with the placement checks
     - ``make trellis-place-check``
     - 15
   * - equivalence of the placed ``trellis``
     - ``make trellis-equivalence``
     - 7
   * - early sign-off of ``trellis`` on its placed DEF
     - ``signoff run signoff/trellis.toml --early``
     - 9
   * - ``trellis`` from clock tree to GDS, its views, and synthesis of
       ``akikiki``
     - ``make trellis-views akikiki-synth``
     - 67
   * - ``akikiki`` through placement, with the placement checks
     - ``make akikiki-place-check``
     - about 80
   * - early sign-off of ``akikiki`` on its placed DEF
     - ``signoff run signoff/akikiki.toml --early``
     - 111
   * - floorplan and scan checks of both levels
     - ``make trellis-check akikiki-check``
     - 2
   * - scan shift through every chain of both placed levels
     - ``make scan-shift``
     - 7

At commit ee97f31 (release 1.6) ``.ci/run`` took 11 minutes 44 seconds from a fresh
clone with an empty home folder (14 minutes 57 seconds at release 1.5, whose
patched copy ran its own bench and mutants). The whole target took 12.6 minutes from a fresh clone at commit 8d34ca7
(release 1.2's records), with an empty home folder, against the aim of 20,
and 15.5 minutes at commit b3e9bda, when it also ran release 1.1's ECO
sources; the mutant run takes about 5 minutes. The times in the
table are those of b3e9bda; the scan shift now runs each level at two drive
times and takes about 45 s. It took 4 to 5 minutes before mutants joined it, when the views
were written from the placed ``trellis``. Routing the block
first adds about 45 s (run 10). The top is placed but not proved equal
to its RTL in CI. Its early sign-off reads the placed DEF, because the
exceptions for the scan paths of the SPI drop flag match only once the chains
are stitched (run 11). Every tool run takes at most ``THREADS`` (8) threads on
the processors ``CPUS`` (0-7).

Sign-off from the sources
-------------------------

``make signoff`` builds both levels from the sources to their hand-off views,
runs the sign-off command on ``trellis`` and then on ``akikiki`` (with the
``trellis`` run as its block run), and then the project's own checks on those
runs and on the routed netlists. Every step runs whatever an earlier one gave,
so the target also serves while some results are dirty. Each step's output is
in ``build/signoff/STEP.log``, and the target fails at the end when any step
failed.

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
   * - ``handoff``
     - the flow of both levels to the filled GDS and the views, and the
       hand-off folder
   * - ``handoff-check``
     - the read-back of every hand-off view in the tool that consumes it
       (see the integration chapter)
   * - ``trellis-signoff``, ``akikiki-signoff``
     - ``signoff run`` of each level into ``build/signoff/LEVEL``;
       ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``
   * - ``project-checks``
     - flat timing, port skew, drop and current density, and utilization
       (see the checks chapter)
   * - ``chip-timing``
     - the timing of every pin against its board budget, which writes the
       tables of the chip timing chapter
   * - ``scan-shift-final``
     - a shift, a capture and a shift through every chain of the routed
       netlists, with the inputs driven 8 and then 12 ns after the edge
   * - ``xcheck-final``
     - the four-state reset check on the routed netlists
   * - ``loop-latency-final``
     - the combining loop's latency on the routed netlists
   * - ``previous-release-bench``
     - the bench on release 1.7's RTL (``rtl/`` of commit f7b6412, tag
       ``v1.7``), which must fail exactly the runs of
       ``tests/cases/previous_release/failures.txt``

A release adds ``make release-check``, the sign-off command's release bars at
both levels on the same build, into ``build/signoff/LEVEL-release``. A release
run compares its figures with ``runs/signoff.csv`` and cannot write them, so
the record comes from ``make signoff SIGNOFF_ARGS=--record`` first.

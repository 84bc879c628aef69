Integration
===========

``akikiki`` is delivered as a finished chip in IHP SG13G2: a 2,445 um square
die with a 64-pad ring, seal ring and fill, and inside it the hardened
partition ``trellis``. The pins, the pad order and the board budgets are in
:doc:`pinout`, and the timing of the whole chip from its pins through the pad
cells is in :doc:`chip_timing`.

The views are those of release 1.8, run 42 (commit 188dbe1), in which both
levels are signed off (SIGNOFF PASS) and every project check passes. Release
1.8 lays both levels out again on the pins, pad ring and outline of release
1.3 with two faults of release 1.7 mended in the RTL: a rate window in which
the bits pause while the detector lock holds ends without a result, and a
polarization whose signal fades while the other's holds leaves the sum before
its lock flag falls, with the weights set at each entry and exit of the sum
(:doc:`interface`, Output bit clock; :doc:`datapath`, Combiner). ``LOOP_CONFIG``
resets to 0x00134D28. Release 1.7 (run 37, commit 74769ef) mended five faults
of release 1.6: the combiner judges a polarization's flags against a residual
that it learns and keeps, sums a returning polarization only once it is
locked on the master's flags, and hands the master role on from a
polarization that loses its lock; the output refills after an underflow
without discarding bits and follows a new symbol rate after a short stop.
Release 1.6 (run 36, commit ee97f31) mended eight faults of
release 1.5: the combiner keeps the master's symbols whole while the other
polarization restarts, refills or fades; the sample period is learnt at every
symbol rate; the AGC returns from below its reach without a bit error; and
each frequency word saturates at the bound of the carrier range. Release 1.5 (run 35)
made its frequency bound as a metal-only change of release 1.4, whose cells
and base layers it kept. Release 1.4 gates idle registers by their own enables at both
levels and lays both levels out again on release 1.3's pins, pad ring and
outline. Release 1.3 (run 28, commit 7c037e5) lays both levels out again with
spare cells, with the pins, pad order, pad cells, outline, clocks, modes and
RTL of release 1.2. Release 1.2 (run 26, commit 4ffc0cd, tag ``v1.2``) changed the
following against release 1.1:

- The fix of release 1.1 is part of the RTL.
- Every tester input is driven 8 to 12 ns after the rising edge of the test
  clock, and ``scan_en`` is timed in ``capture`` (Test mode and scan below).
- The sample capture registers are placed and clocked by design, and no cell
  stands between a sample pad and its registers (:doc:`timing`, Sample
  window).
- The pad instances are named by side and position (:doc:`floorplan`, Pad
  ring).
- The core grid is strapped from the core ring to the north and south pads,
  which holds every supply pad and grid item under 50% of its 105 C limit at
  the fast corner (:doc:`floorplan`, Power grid).

Release 1.0 is run 21 (commit 71168ac). Release 1.1 is run 23 (commit
4c3fd03), which is release 1.0 with one functional ECO on its routed top: the
timing loop integrator is held within 64 steps of its step adjustment, so that
the timing loops pull in again after a loop setting has been changed and set
back (:doc:`interface`, Loop settings). Its ``trellis``, pins, pad ring,
outline and clock tree are those of release 1.0. ``make signoff`` builds and
signs off the one layout of the current sources, so releases 1.0 and 1.1 are
built from the tags ``v1.0`` and ``v1.1``.

Size
----

The figures are those of run 42, as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trellis``
     - ``akikiki`` (without ``trellis``)
   * - cells at synthesis
     - 3,562 (749 registers, 84 clock gates)
     - 46,752 (7,532 registers, 148 clock gates), 64 pads, 6 SRAMs
   * - standard-cell area, final layout
     - 84,827 um2
     - 927,763 um2
   * - utilization, final layout
     - 48.2% of its core
     - 51.3% of the core less the keep-out (52% at most)

The chip holds 49,597 cells at synthesis against the 32,000 or so of the
first estimate. The two polarization pipelines hold most of the difference
(run 06).

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/flow/handoff``
and lists their checksums in ``SHA256SUMS``. The chip's views are in
``akikiki/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - use
     - corner and source
   * - ``akikiki.gds``
     - tape-out stream: the routed top with the routed ``trellis``, the kit's
       seal ring, and fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1
       and TopMetal2
     - no corner; the filled GDS of run 28
   * - ``akikiki.lef``
     - abstract for the package or the next level: a 2,445 x 2,445 um
       block with the 38 signal pins on their bond pads (TopMetal2) and the
       supply pins ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
     - no corner; written from the final database of run 28
   * - ``akikiki_slow.lib``, ``akikiki_typ.lib``, ``akikiki_fast.lib``
     - timing model of the chip in mode ``func``, with the board's drivers
       left to the user
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C; each written from
       the final database of run 28 with the extraction of the kit's RC
       rules and ``akikiki_views.sdc``
   * - ``akikiki.v``
     - routed netlist, for gate-level simulation and timing
     - no corner; run 28. Cells without a signal pin (fillers, corner and
       pad fillers) are left out, and so are the bond pads, which have no
       timing view. The antenna diodes stay, because they load their nets
   * - ``akikiki.spef``
     - parasitics of the routed top, written in the same session as the
       netlist, so that both name the same instances
     - one extraction with the kit's RC rules, as at the typical corner,
       not one per corner; run 28
   * - ``akikiki.sdc``
     - constraints of every mode, chosen by the variable ``SIGNOFF_MODE``
       (``func`` when unset, ``shift``, ``capture``)
     - the file that sign-off read in run 28
   * - ``akikiki_views.sdc``
     - ``akikiki.sdc`` without the board's driving cells and without the
       generated clocks ``bit_clk`` and ``out_clk``, as the Liberty views
       were written. ``out_clk`` is then an output of ``core_clk`` with an
       arc of its own, like the status outputs
     - as above
   * - ``akikiki_spares.csv``
     - the spare cells of the top for a change in metal alone: instance,
       cell, lower left corner in um, orientation and module, one cell a
       line under a comment line that names its generator
     - no corner; written from the final DEF by ``scripts/spare_cells.py``,
       which stops the hand-off on a layout without spares or with an
       incomplete module

The ``trellis/`` folder holds the same set for the partition. Its GDS has no
seal ring and no fill of its own, because the top places both. Its
constraints compute the port delays from the mean clock arrival at its
registers with ``at_mean_arrival``, a procedure that the sign-off command
installs, so ``trellis.sdc`` can be sourced only where that command is
installed.

Read-back
~~~~~~~~~

``make handoff-check`` reads every view once in the tool that consumes it and
prints one ``PASS`` or ``FAIL`` line per view. It exits with an error on any
failed view and on a view that gives no figure. The make variables
``FLOW_BUILD`` and ``HANDOFF`` choose the build and the hand-off folder.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - read and judged
   * - checksums
     - every file of the folder listed in ``SHA256SUMS`` and matching its sum
   * - GDS
     - read in KLayout. The top cell has the level's name, its placed cells
       (every instance but vias, the seal ring and the TopMetal fill cells)
       match the components of the final DEF in number and per master, and
       no placed master is empty. The box equals the DEF's die. At the chip,
       one seal ring spans the die and every fill layer holds shapes
   * - LEF
     - read in the timer with the technology LEF. The macro is a block of
       the die's size, and its signal pins match the netlist's ports by name
       and direction
   * - Liberty
     - each corner read in the timer with the LEF and linked as one instance
       in a wrapper. The library is named for its corner and has its voltage
       and temperature, its pins match the netlist's ports, and every output
       has a timing arc. The scan outputs are exempt, because the views are
       written in ``func``, where ``test_mode`` holds them low. A warning of
       the reader fails the view, unless its code is listed in the make
       variable ``HANDOFF_ARC_MESSAGES`` as the timer's message for an
       output without arcs, which the check then judges pin by pin
   * - netlist
     - linked at each corner with the kit's LEF and Liberty and the
       partition's own views. No instance may lack a LEF master or a timing
       model. The bond pads, which have no timing view, are not in the
       netlist
   * - SPEF
     - read onto the linked netlist. No warning, and no driver without
       parasitics or with them in part
   * - SDC
     - sourced in ``func``, ``shift`` and ``capture`` at every corner, and
       the views' file in ``func``, with no warning or error
   * - spares
     - the list parses, with its comment line and header. Every listed cell
       is in the level's final DEF with the same cell, place and
       orientation, belongs to the module that the line names, and every
       spare cell of the DEF is listed

A read that stops, and any warning of the timer or of KLayout on a hand-off
view, fails that view. Warnings on the kit's own LEF files are not judged.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - frequency
     - requirement
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - within 100 ppm. In test mode the same pad takes the 25 MHz shift
       clock
   * - ``lhcp_clk``, ``rhcp_clk``
     - 4 to 40 MHz
     - twice the symbol rate, forwarded with the data, each asynchronous to
       the core and to the other. The symbol rate must lie within 500 ppm of
       half the sample clock rate, and the sample clock must not exceed
       40.02 MHz. Sample data is valid 4 ns either side of each edge at the
       pins (I on the rising edge, Q on the falling edge)
   * - ``spi_sclk``
     - 25 MHz at most
     - mode 0, low when idle. ``spi_csn`` stays high for at least 50 ns
       between frames
   * - ``out_clk``
     - mean equal to the symbol rate, 20 MHz at most
     - output. High for 3 core cycles (25.5 ns) and low for 2 or more, so a
       single period can be 23.5 MHz above 19.58 Msym/s

In run 28 every sample window has a margin of 2.82 ns or more to those 4 ns
on each side of the edge, at both corners (:doc:`chip_timing`, Sample
windows).

A sample clock with no edge for 64 core cycles (545 ns) is declared lost,
and its polarization is held as in soft reset until the clock has run again
for 64 core cycles. The bench has run the chip with the core clock 100 ppm
slow and the symbol rate 100 ppm fast (``test=tolerance``), at 20.01 Msym/s
(``test=bitclock``), and with the sample clocks 200 ppm either side of twice
the symbol rate (``test=residual``).

Reset and start-up
------------------

``rst_n`` is asynchronous and low active. It releases through a synchronizer
in the core and in each sample clock domain, and every register field takes
its reset value. The reset state needs no register write for a link at the
reset loop settings: ``CONTROL`` is 0 (automatic combining, both
polarizations running) and ``LOOP_CONFIG`` is 0x00134D28. An SPI frame during
any part of which ``rst_n`` was low is dropped whole, and the first frame after
``rst_n`` rises is accepted.

The sequence below is the one of the testbench's ``test=workload`` run, with
the RHCP feed 37.3 samples behind LHCP. Every clock runs throughout.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - step
     - action
     - in run 21's bench
   * - 1
     - ``rst_n`` low, then high
     - low from 1 ns to 200 ns (about 23 core cycles)
   * - 2
     - write ``LHCP_DELAY`` (0x0002) with the feed path difference by which
       LHCP arrives first, in samples, rounded to the nearest whole sample
     - 37, from 300 ns
   * - 3
     - write ``RHCP_DELAY`` (0x0003) with the feed path difference by which
       RHCP arrives first, in samples, rounded to the nearest whole sample
     - 0
   * - 4
     - wait for ``out_lock`` to read 111
     - 27.28 us; the bench allows 800 us
   * - 5
     - wait for the output. It starts once the rate estimator has counted
       bits for 16,384 core cycles (139 us) from the first bit after lock
     - ``out_data`` matched the sent bits from 171.58 us
   * - 6
     - write 0x1F to ``IRQ_STATUS`` (0x0008) to clear the events of start-up,
       then set ``IRQ_MASK`` (0x0009) for the events that should drive
       ``out_irq``
     - ``IRQ_STATUS`` cleared; ``IRQ_MASK`` left at 0

Once running, ``STATUS`` reads 0xE7 (both polarizations and the detector
locked, both feeding, the output running), and ``OUTPUT.FILL`` stays near 32.
The bench's 1 ms window after start-up then carried 20,000 bits at
20.00 Msym/s with no error. The register map is in :doc:`interface`, and
reading ``ID`` (0x0000, 0x414B4B31) is a simple first check of the SPI
wiring.

Supplies and power
------------------

The core runs from ``VDD`` at 1.2 V (1.08 to 1.32 V over the corners) on
7 ``VDD`` and ``VSS`` pairs, at least one on every side. The pad ring's
drivers run from ``IOVDD`` on 6 ``IOVDD`` and ``IOVSS`` pairs, at 3.3 V in
the pad library's typical corner.

In run 42 the chip draws 44.64 mW on the testbench's ``test=workload`` run
at the typical corner (1.20 V, 25 C), with its registers clock-gated by their
enables. Of this, 3.16 mW is in ``trellis``, counted with the power of its
own bench's workload. Release 1.3 drew 70.46 mW. A workload that keeps the
stages busier, or the functional clock running without samples, draws
between these, since a gate opens only on its registers' enable. The static
drop at the top is 0.300% (3.60 mV), and 0.319% from the pads to the cells of
``trellis``.

The drop analysis of run 42 puts 2.41 to 7.50 mA through each core supply
pad, 34.69 mA in all on each rail, which is the analysis' power at 1.2 V
without the pads' own power. The current density check holds each pad to a
rating from its own drawn metal: 270 mA for ``sg13g2_IOPadVdd`` and 31.6 mA
for ``sg13g2_IOPadVss``, whose Metal4 rail binds. The highest share is 23.7%
(7.50 mA on the ``VSS`` pad ``u_pads/pad_north_06_vss``), and the core ring
next to every pad stays under 3% of its limit. These ratings use the kit's
current density limits, which hold for 105 C. The pinout chapter (section
Supply pins) lists every pad with its pin, side, current and rating, and the
next section gives every rail at its worst corner, ``IOVDD`` and ``IOVSS``
among them.

Supply currents
---------------

Each core supply pair carries the workload's current, which is highest at the
fast corner (1.32 V), 1.10 times that of the typical corner. The I/O supply
pairs carry the pad drivers' current and the charge of the board load at the
outputs. The figures are those of run 42 (``corner_currents.py``,
``power_grid.py`` and ``io_supply.py``, :doc:`checks`).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - rail
     - all pads, typical
     - all pads, fast
     - highest pad, fast, and share of its rating
   * - ``VDD``, 7 pads
     - 34.69 mA
     - 38.33 mA
     - 6.83 mA, 2.5% (``u_pads/pad_east_11_vdd``)
   * - ``VSS``, 7 pads
     - 34.69 mA
     - 38.33 mA
     - 8.29 mA, 26.2% (``u_pads/pad_north_06_vss``)
   * - ``IOVDD``, 6 pads
     - 0.87 mA
     - 0.95 mA
     - 0.52 mA, 0.5% (``u_pads/pad_north_11_iovdd``)
   * - ``IOVSS``, 6 pads
     - 0.87 mA
     - 0.95 mA
     - 0.70 mA, 0.6% (``u_pads/pad_north_08_iovss``)

Every side's core pads take a part of the current, because the grid's upright
stripes run on into the pad rails on the north and south sides. In run 26
those pads carried 31% of the ``VDD`` current and 46% of the ``VSS``
current; later runs' shares were not worked out. The static
drop at the fast corner is 0.302% of 1.32 V on ``VDD``, and the drop along the
pad ring is 13 uV on IOVDD, against 3% of each supply. The I/O currents take
10 pF at every output and the toggle rates of the bench's workload run at
20 Msym/s. A heavier board load raises them nearly in proportion, and the I/O
pads' ratings would be reached only at about 200 times this current.

The ratings use the PDK's current density limits, which are stated for
105 °C only. The chip stays within them as long as a 125 °C limit is at least
32.0% of the 105 °C one. The grid's Metal1 rails are then the first item to
fail, and the ``VSS`` pad ``u_pads/pad_north_06_vss`` the next, at 26.2%. :doc:`checks` (Temperature) lists the factor of every rated
item.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - functional
     - 0
     - 0
     - 117.5 MHz
   * - scan shift
     - 1
     - 1
     - 25 MHz
   * - scan capture
     - 1
     - 0
     - 25 MHz

In test mode every register runs on ``core_clk`` through the clock
multiplexers, and the reset synchronizers pass ``rst_n`` straight through.
Every register is a scan register. The tester drives every input, ``rst_n``
and ``scan_en`` included, 8 to 12 ns after a rising edge of ``core_clk`` at
the pins, and strobes the outputs in the last quarter of the 40 ns period
(:doc:`interface`, Board budgets). ``test_mode`` stays static through a test.
``scan_en`` changes between shift and capture in the same window as the other
inputs, and the constraints time it in ``capture`` to every scan multiplexer
and clock gate. In functional mode both scan outputs are held low.

Runs 26 and 28 are signed off against these limits. In run 26 the worst
tester input at the pins is ``rst_n``, which must settle 3.30 ns before the falling edge of
``core_clk`` at the slow corner, 4.70 ns inside the 8 ns that the window
leaves. ``scan_en`` keeps 2.45 ns of setup and 6.51 ns of hold in
``capture`` in run 28 (4.97 and 6.60 ns in run 26), and the outputs are valid 8.89 ns after the falling edge, 1.11 ns
before the strobe (:doc:`chip_timing`, Test pins).

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - registers
     - falling-edge registers at the head
     - shift cycles
   * - 0
     - ``lhcp_data[0]``
     - ``scan_out[0]``
     - 3,961, of which 377 in ``trellis``
     - 11
     - 3,960
   * - 1
     - ``rhcp_data[0]``
     - ``scan_out[1]``
     - 3,961, of which 376 in ``trellis``
     - 12
     - 3,960

The falling-edge head register takes each bit at the falling edge of the
cycle in which the tester drives it, so a chain delivers each bit one shift
cycle before its length in registers. The scan shift simulation shifts 512
random bits through both chains, runs one capture cycle and shifts again,
with every input driven once at 8 ns and once at 12 ns after the edge. Run
26's routed netlists pass at both drive times (:doc:`verification`, Scan
shift). That simulation has no delays, so timing inside the window rests on
static timing alone. No test patterns are delivered with the chip.

Spare cells
-----------

Both levels carry spare modules for a functional fix in the metal and via
layers alone (:doc:`floorplan`, Spare cells): 42 at the top and 4 in
``trellis``, each with two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a
two-input multiplexer and a scan register, every input held by a tie cell.
``akikiki_spares.csv`` and ``trellis_spares.csv`` list every spare cell with
its master, place, orientation and module. A gate is free while its output
pin is unconnected. A fix takes the free gates nearest the logic that it
changes, lifts their inputs off the tie nets and wires them, and routes again
only the nets that change. The project's metal-only ECO stage does this from
an RTL patch (:doc:`flow`, Metal-only ECO on spare cells), and the change is
accepted only when sign-off's ``[frozen]`` check against the release's DEF
passes with no exception and every base layer of the new GDS equals the
release's (:doc:`checks`, Base layers).

Release 1.6 uses no spare gate. The spare lists of the hand-off name every
spare.

The spare registers are clocked by ``core_clk`` from the tree like any other
register and are on the scan chains, so a test program counts them: each
shifts like any chain register and captures 0, its data input being tied low.
A fix that uses one as a new state bit rewires its data input and output, and
keeps its clock and its place in the chain. Each tie cell drives 8 inputs at
most, the kit's fanout limit, which a fix that takes a constant from a spare
tie net must keep.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - limitation
     - figure
     - source
   * - the gain accumulator above the weight's top
     - driven to its top, the accumulator holds the weight at 4,095 for up to
       0.7 us once the signal is back, with no bit error
     - the bench's ``test=workload`` (a return in one step from 8 LSB, 60 us
       judged), probed in run 42
   * - one polarization alone makes bit errors
     - LHCP alone at Eb/N0 12 dB gave 2 errors in 11,076 bits (near 1e-4),
       because the detector works on unfiltered interpolants. Both
       polarizations combined gave none in 11,065
     - the reference model's check (Reference model, Receiver)
   * - the chip is larger than planned
     - the cells of Size above against about 32,000 planned; the two
       polarization pipelines hold most of the difference
     - run 06
   * - current limits at 125 C
     - the kit gives its current density limits for 105 C only; the share
       that a 125 C limit must keep is given in Supplies and power
     - :doc:`checks`, Temperature
   * - the fast corner's SRAM view
     - the kit has no SRAM view at -40 C, so the fast corner reads it at
       -55 C. The top's worst hold path ends at an SRAM input
     - :doc:`timing` (Corners)
   * - ``trellis`` timing views
     - rest on the flow's nominal extraction rules
     - run 21

Release 1.0's timing loop wound up: after ``TIMING_KI`` had been held at 15
and set back to 4, the integrators rested at their limit with every lock flag
high and the interpolants 1.6% slow, a false lock. Release 1.1 re-acquires
within 2,000 symbols (the bench's ``test=spi``, run 23), and release 1.2
holds the same fix in its RTL. With release 1.0 a
soft reset of each polarization (``CONTROL`` bits 0 and 1) after such a
change restarts its loops; this follows from the specification and was not
simulated.

Release record
--------------

``make signoff`` runs ``make handoff-check`` on the hand-off folder of the
build. In run 28 all 19 views of release 1.3 passed, the spare lists of
both levels among them, as all 17 of release 1.2 did in run 26.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - view
     - result
     - figures
   * - checksums
     - PASS
     - 18 files match ``SHA256SUMS``
   * - ``trellis`` GDS
     - PASS
     - 29,710 placed cells as the DEF, die 440 x 440 um
   * - ``trellis`` LEF
     - PASS
     - block 440 x 440 um, 86 signal pins as the netlist's ports, ``VDD``
       and ``VSS``
   * - ``trellis`` Liberty
     - PASS
     - slow, typical and fast, 86 pins, linked in a wrapper
   * - ``trellis`` netlist
     - PASS
     - 5,298 instances linked at every corner
   * - ``trellis`` SPEF
     - PASS
     - every driver of 5,347 nets annotated, no warning
   * - ``trellis`` SDC
     - PASS
     - one clock in each mode, sourced without warning
   * - ``akikiki`` GDS
     - PASS
     - 382,517 placed cells as the DEF, die 2,445 x 2,445 um, seal ring,
       fill on every fill layer
   * - ``akikiki`` LEF
     - PASS
     - block 2,445 x 2,445 um, 38 signal pins as the netlist's ports,
       ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
   * - ``akikiki`` Liberty
     - PASS
     - slow, typical and fast, 38 pins, every output with an arc but the
       scan outputs, which ``func`` holds low
   * - ``akikiki`` netlist
     - PASS
     - 60,259 instances linked at every corner
   * - ``akikiki`` SPEF
     - PASS
     - every driver of 60,381 nets annotated, no warning
   * - ``akikiki`` SDC
     - PASS
     - 7 clocks in ``func``, 1 in ``shift`` and ``capture``, sourced without
       warning

Run 18's hand-off, read the same way, failed two views: its Liberty gave
``out_clk`` no arc, because the views kept the generated clock on that port,
and its SPEF named 169 instances (131 antenna diodes and 38 bond pads) that
its netlist left out. The views now drop the forwarded clocks, and the
netlist and the SPEF are written from one session (:doc:`flow`).

``make handoff-check-test`` plants one fault per view in copies of the
hand-off folder and needs each to fail its own view with its own cause. On
run 21's hand-off and on run 26's every fault failed as listed. It is not
part of ``make signoff``. On the build of run 27's trial sign-off every
fault failed as listed, that of the spare list included; it was not run on
run 28's build.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - failure
   * - ``trellis.gds`` cut in half
     - ``trellis/gds``: KLayout stopped at an unexpected end of file.
       ``checksums``: 1 file differs from its sum
   * - the chip's GDS before fill in place of ``akikiki.gds``
     - ``akikiki/gds``: no fill on Activ, GatPoly, Metal1 to Metal5,
       TopMetal1 and TopMetal2
   * - ``trellis.lef`` cut in half
     - ``trellis/lef``: the timer stopped and discarded the LEF
   * - ``trellis_fast.lib`` in place of ``trellis_slow.lib``
     - ``trellis/lib_slow``: library ``trellis_fast`` at 1.32 V and -40 C,
       expected ``trellis_slow`` at 1.08 V and 125 C
   * - one register of ``trellis.v`` on a master that no library holds
     - ``trellis/netlist``: the link stopped on the missing master
       ``sg13g2_sdfrbpq_missing``
   * - ``trellis.spef`` cut in half
     - ``trellis/spef``: 2,229 drivers without parasitics
   * - ``core_clk`` renamed ``core_clock`` in ``trellis.sdc``
     - ``trellis/sdc``: one warning, port ``core_clock`` not found
   * - the first inverter of ``trellis_spares.csv`` listed as
       ``sg13g2_inv_2``
     - ``trellis/spares``: listed as ``sg13g2_inv_2``, ``sg13g2_inv_1`` in
       the DEF

Not checked: the GDS against the kit's DRC and LVS decks (sign-off ran both
on the same layout) and the Liberty views' figures against flat timing.

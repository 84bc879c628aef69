Integration
===========

``akikiki`` is delivered as a finished chip in IHP SG13G2: a 2,445 um square
die with a 64-pad ring, seal ring and fill, and inside it the hardened
partition ``trellis``. The pins, the pad order and the board budgets are in
:doc:`pinout`, and the timing of the whole chip from its pins through the pad
cells is in :doc:`chip_timing`.

The views come from run 18 (commit a9a3393), whose top ended SIGNOFF OPEN on
one item, so the chip is not signed off (see Known limitations).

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
     - no corner; the filled GDS of run 18
   * - ``akikiki.lef``
     - abstract for the package or the next level: a 2,445 x 2,445 um
       block with the 38 signal pins on their bond pads (TopMetal2) and the
       supply pins ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
     - no corner; written from the final database of run 18
   * - ``akikiki_slow.lib``, ``akikiki_typ.lib``, ``akikiki_fast.lib``
     - timing model of the chip in mode ``func``, with the board's drivers
       left to the user
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C; each written from
       the final database of run 18 with the extraction of the kit's RC
       rules and ``akikiki_views.sdc``
   * - ``akikiki.v``
     - routed netlist, for gate-level simulation and timing
     - no corner; run 18. Physical cells (fillers, taps, decoupling cells,
       bond pads and antenna diodes) are left out
   * - ``akikiki.spef``
     - parasitics of the routed top
     - one extraction with the kit's RC rules, as at the typical corner,
       not one per corner; run 18
   * - ``akikiki.sdc``
     - constraints of every mode, chosen by the variable ``SIGNOFF_MODE``
       (``func`` when unset, ``shift``, ``capture``)
     - the file that sign-off read in run 18
   * - ``akikiki_views.sdc``
     - ``akikiki.sdc`` without the board's driving cells, as the Liberty
       views were written
     - as above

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
       model, except the bond pads, which are metal only
   * - SPEF
     - read onto the linked netlist. No warning, and no driver without
       parasitics or with them in part
   * - SDC
     - sourced in ``func``, ``shift`` and ``capture`` at every corner, and
       the views' file in ``func``, with no warning or error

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
polarizations running) and ``LOOP_CONFIG`` is 0x00154D28. An SPI frame during
any part of which ``rst_n`` was low is dropped whole, and the first frame after
``rst_n`` rises is accepted.

The sequence below is the one of the testbench's ``test=workload`` run, with
the RHCP feed 37.3 samples behind LHCP. Every clock runs throughout.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - step
     - action
     - in run 18's bench
   * - 1
     - ``rst_n`` low, then high
     - low from 1 ns to 200 ns (about 23 core cycles)
   * - 2
     - write ``LHCP_DELAY`` (0x0002) with the whole samples by which LHCP
       arrives first
     - 37, from 300 ns
   * - 3
     - write ``RHCP_DELAY`` (0x0003) with the whole samples by which RHCP
       arrives first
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

In run 18 the top draws 69.5 mW on the testbench's ``test=workload`` run at
the typical corner (1.20 V, 25 C), of which 8.47 mW is in the SRAMs and
2.82 mW in the pads. The top's timing view of ``trellis`` carries no power,
and ``trellis`` draws 5.48 mW in its own run on the same bench and corner.
The chip's total is therefore about 75.0 mW, the sum of the two runs. The
static drop at the top is 0.655% (7.86 mV), and 0.617% from the pads to the
cells of ``trellis``.

The drop analysis of run 18 puts the following currents through the core
supply pads. Their sum is 55.57 mA, against the 55.58 mA of the analysis'
power at 1.2 V, which leaves out the pads' own 2.82 mW and the 4.57 mA of
``trellis``.

.. list-table::
   :header-rows: 1

   * - side
     - ``VDD`` pads (mA)
     - ``VSS`` pads (mA)
   * - west
     - 8.54, 12.08
     - 11.70
   * - south
     - 8.25
     - 7.28, 9.00
   * - north
     - 1.87
     - 5.32
   * - east
     - 12.61, 9.36, 2.86
     - 17.35, 2.49, 2.43

The pad library gives no current rating, so these currents are reported and
not judged. The ``IOVDD`` and ``IOVSS`` currents were not analyzed.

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
Every register is a scan register. The tester's inputs and outputs are
constrained to 25% of the 40 ns period (10 ns) against ``core_clk``.
``test_mode`` stays static through a test, and ``scan_en`` changes only in
the window after a rising edge of ``core_clk`` that :doc:`interface` gives
(Board budgets), because the scan enable tree is faster than the clock tree.
In functional mode both scan outputs are held low.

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
     - 3,938, of which 375 in ``trellis``
     - 11
     - 3,937
   * - 1
     - ``rhcp_data[0]``
     - ``scan_out[1]``
     - 3,938, of which 374 in ``trellis``
     - 12
     - 3,937

The falling-edge head register takes each bit at the falling edge of the
cycle in which the tester drives it, so a chain delivers each bit one shift
cycle before its length in registers. Run 18 shifted 512 random bits
through both chains of the routed netlists. No test patterns are delivered
with the chip.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - limitation
     - figure
     - source
   * - the chip is not signed off
     - the top's routing check counts the 38 signal ports, whose pins are
       bond pads on TopMetal2, as nets above Metal5. The router laid no
       signal wire above Metal5 (0 um on TopMetal1 and TopMetal2)
     - run 18
   * - the timing loop integrator winds up
     - after 100 us with ``TIMING_KI`` at 15 and a return to 4, both
       integrators stayed near 1.1e9 and ``adj`` at 1,023 for the next
       100 us with every lock flag high, and the interpolants ran 1.6% slow.
       ``TIMING_KI`` at 8 kept the integrator within 2^23 of zero
     - a probe of the bench (Verification, Mutants and coverage); not a
       check
   * - one polarization alone makes bit errors
     - LHCP alone at Eb/N0 12 dB gave 2 errors in 11,076 bits (near 1e-4),
       because the detector works on unfiltered interpolants. Both
       polarizations combined gave none in 11,065
     - the reference model's check (Reference model, Receiver)
   * - the chip is larger than planned
     - 58,174 logic cells against about 32,000. The two polarization
       pipelines hold 44,721 of them against about 17,000 planned
     - runs 18 and 06
   * - the chip's Liberty has no arc to ``out_clk``
     - ``out_data`` is modeled against ``core_clk`` only, so its budget
       against ``out_clk`` cannot be timed from the Liberty view. Use the
       constraints and :doc:`chip_timing`
     - read-back of run 18
   * - the netlist and the SPEF differ
     - the SPEF names 169 instances that the netlist leaves out, 131
       antenna diodes and 38 bond pads, and the timer warns 719 times when it
       reads it. The diodes' pin loads are lost from timing on the netlist
     - read-back of run 18
   * - ``trellis`` timing views
     - rest on the flow's nominal extraction rules
     - run 18

After ``TIMING_KI`` has been set above 8 and lowered again, a soft reset of
each polarization (``CONTROL`` bits 0 and 1) restarts its loops. This
follows from the specification and has not been simulated.

Release record
--------------

``make handoff-check FLOW_BUILD=...`` on the hand-off folder of run 18 gave
the following, in 38 s on 4 processors.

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
     - every driver of 5,347 nets annotated
   * - ``trellis`` SDC
     - PASS
     - one clock in each mode
   * - ``akikiki`` GDS
     - PASS
     - 382,196 placed cells as the DEF, die 2,445 x 2,445 um, seal ring,
       fill from 19,157 shapes (TopMetal2) to 188,350 (Metal5) per layer
   * - ``akikiki`` LEF
     - PASS
     - block 2,445 x 2,445 um, 38 signal pins as the netlist's ports,
       ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
   * - ``akikiki`` Liberty
     - FAIL
     - at every corner the timer warns that outputs have no timing arc.
       Given the code of that message (``HANDOFF_ARC_MESSAGES``), the check
       names ``out_clk`` alone, since the scan outputs are exempt
   * - ``akikiki`` netlist
     - PASS
     - 60,378 instances linked at every corner
   * - ``akikiki`` SPEF
     - FAIL
     - 719 warnings: 169 instances named in the parasitics are not in the
       netlist (131 antenna diodes, 38 bond pads)
   * - ``akikiki`` SDC
     - PASS
     - 7 clocks in ``func``, 1 in ``shift`` and ``capture``

The two failures are open. The netlist is written without the cells that the
layout tool counts as physical only, which include the antenna diodes, while
the SPEF keeps their pins. The Liberty views are written in ``func``, where
``out_clk`` carries a generated clock that the timing model does not keep.

``make handoff-check-test`` plants one fault per view in copies of the same
folder and needs each to fail its own view with its own cause. Every fault
failed as listed.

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

Not checked: the GDS against the kit's DRC and LVS decks (sign-off ran both
on the same layout), the Liberty views' figures against flat timing, and the
``IOVDD`` supply.

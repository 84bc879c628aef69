Timing constraints
==================

Each level has one constraint file, ``constraints/akikiki.sdc`` and
``constraints/trellis.sdc``. The mode (``func``, ``shift`` or ``capture``) is
read from the variable ``SIGNOFF_MODE`` and is ``func`` when it is unset, as
in synthesis and layout. Every clock has 250 ps of setup and 50 ps of hold
uncertainty, and cell and net delays are derated by 5% early and late.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - pads
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V I/O, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V I/O, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V core, 3.6 V I/O, -40 C
     - 1.32 V, -55 C

The kit gives the 512x32 SRAM no fast view at -40 C, so the fast corner reads
the SRAM at -55 C beside standard cells and pads at -40 C. The kit does not
state how far the SRAM's timing moves between the two temperatures. Every
fast-corner figure on a path that starts or ends at an SRAM pin rests on that
view, and the documents mark such figures with "(SRAM at -55 C)".

In run 18 this is the top's worst hold path in every mode, +0.097 ns (SRAM at
-55 C), from ``u_core/u_rhcp/u_delay/bank_write`` to ``A_WEN`` of the even
SRAM of the RHCP delay line. The next four hold paths also end at SRAM inputs
(+0.107 to +0.112 ns). The worst fast-corner hold path between registers is
+0.152 ns. ``trellis`` has no SRAM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - defined on
     - waveform
   * - ``core_clk``
     - all
     - port ``core_clk``
     - 8.51 ns in ``func``, 40 ns in ``shift`` and ``capture``
   * - ``lhcp_clk``, ``rhcp_clk``
     - ``func``
     - their ports
     - 25 ns
   * - ``spi_sclk``
     - ``func``
     - port ``spi_sclk``
     - 40 ns
   * - ``spi_frame``
     - ``func``
     - ``u_core/u_spi/u_frame_clk_mux/u_cell/A0``
     - 1,970 ns, rising as ``spi_csn`` falls and falling 50 ns before the
       next frame
   * - ``bit_clk``
     - ``func``
     - ``u_core/u_bitout/u_bit_clk_buf/u_cell/X``, generated from ``core_clk``
     - edges 1, 7 and 11 of ``core_clk``: high for 3 core cycles, low for 2
   * - ``out_clk``
     - ``func``
     - port ``out_clk``, generated from ``bit_clk``
     - as ``bit_clk``

``bit_clk`` is generated on the output of the clock buffer after the bit clock
register rather than on the register itself, and its edge list names the
rising, falling and next rising edge of the master, as "Generated clock
constraints: create_generated_clock, divided and multiplied clocks, phase
relations" (in Chinese), section 4.5.2, describes. Its source is the
``core_clk`` port, which is where the master is defined (section 4.6 of the
same chapter). The forwarded clock is a second generated clock on the output
port, so that ``out_data`` is timed against the clock that the host sees, not
against a virtual clock as in the thread "Derived clock constraints".

``spi_frame`` clocks only the drop flag of the SPI slave, which is set by the
falling edge of ``spi_csn``. Its period is the shortest whole frame, a 48-bit
write at 25 MHz followed by the 50 ns gap, and its low phase is that gap, so
the pulse width checks of the flag see the shortest ``spi_csn`` high time.

In the test modes every register runs on ``core_clk`` through the clock
multiplexers, so the sample, SPI, frame and bit clocks are not defined there,
and ``out_clk`` is an ordinary output.

Board budgets
-------------

The budgets of the pin table in :doc:`interface` are given at the pins of
``akikiki``, from the clock ports, with 10 pF on every output. Sample data
carries a delay on both edges of its clock, because the I and Q registers
take opposite edges. The SPI inputs and ``spi_miso`` count from the falling
edge of ``spi_sclk``. In ``shift`` and ``capture`` every input has an input
delay of 8 to 12 ns against ``core_clk`` (20% to 30% of the 40 ns period), and
every output an output delay of 0 to 10 ns.

Every input, clocks included, is driven by ``sg13g2_IOPadOut16mA`` in every
mode, as the board is taken to drive the chip with outputs like its own.

``out_clk`` is held like the status outputs, to leave within one core period
of the ``core_clk`` pin, so that its pin is an endpoint of its own besides
being the reference of ``out_data``. ``rst_n`` has a zero input delay on
``core_clk`` only to give its paths a start, and its bound below replaces the
check.

Sample window
-------------

A sample is valid from 4 ns before to 4 ns after each edge of its clock at
the pins. Of those 8 ns the capture register takes its setup and hold time
and the clock uncertainty (0.25 ns against setup, 0.05 ns against hold), so
the window is centred when the register's clock pin sees the edge as long
after the pin as its data arrive on average, plus half the setup time less
the hold time and half the difference of the uncertainties:

.. math::

   t_{clock} = \frac{t_{data,rise} + t_{data,fall}}{2} + \frac{t_{setup} - t_{hold} + 0.2}{2}

The input pad sets both sides. At the slow corner ``sg13g2_IOPadIn`` passes a
rising edge in 0.12 to 0.18 ns and a falling one in 0.86 to 1.11 ns, with the
slew that the 16 mA board driver gives; at the fast corner 0.05 to 0.07 ns
and 0.39 to 0.49 ns. The scan register ``sg13g2_sdfrbpq`` needs 0.43 to
0.48 ns of setup and -0.28 ns of hold at the slow corner, 0.15 to 0.19 and
-0.11 ns at the fast one. The clock must therefore reach a capture register
about 1.0 to 1.2 ns after its pin at the slow corner and 0.4 to 0.5 ns at the
fast one, and a margin of 1.5 ns a side, with the sides within 1 ns of each
other, leaves it about 0.5 ns of play at the slow corner.

A register on the rising edge takes the pad's rising edge, so its clock has
that time for the test multiplexer and a branch. A register on the falling
edge takes the pad's falling edge, which already spends 0.86 to 0.95 ns of it,
and sees the pin about 0.8 ns late through the pad alone. The layout places
the registers and builds their clocks from these figures:

- Each rising-edge register sits beside its data pad, so that its data
  arrive within 0.03 ns of the pad. Its clock comes from the test
  multiplexer beside the clock pad through a buffer beside the multiplexer
  and one buffer at the middle of each half of the pads, 0.9 to 1.0 ns after
  the pin at the slow corner.
- The falling-edge registers sit beside the multiplexer, and one inverter
  beside it drives each half of them, so that their clock leaves the
  multiplexer 0.07 to 0.14 ns before it reaches them. Their data cross up to
  about 750 um from the pads, which adds up to 0.14 ns to the late side.
- The clock pad drives the multiplexer alone, the clock-loss monitor through
  a buffer of its own, so that the pad's load and its falling edge stay
  short. The nets from the sample pads are closed to repair, so no buffer or
  delay cell joins a pad to its registers.
- The head of each scan chain takes its scan input from a sample pad, and
  is clocked from the same branches, so that its scan input has the same
  window.

The domain's own tree, 1.5 ns or more, clocks the rest of each sample clock
domain, and the paths from the capture registers into it are repaired like
any other. With every cell placed and the tree built, the chip timing script
read margins of 2.85 to 3.70 ns a side, with the sides at most 0.58 ns apart
(run 25). The routed figures are those of :doc:`chip_timing`.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - all, but ``scan_en`` of ``akikiki`` in ``capture``
     - the mode sets both. The tester changes the chip's ``scan_en`` in the
       window of its other inputs, so ``capture`` times it to every scan
       multiplexer and clock gate
   * - ``set_max_delay`` of 8.51 ns with ``-ignore_clock_latency`` and a
       hold false path between ``core_clk`` and each of ``lhcp_clk``,
       ``rhcp_clk`` and ``spi_sclk``, both ways
     - ``func``
     - every such path ends in a synchronizer, a Gray pointer or held data:
       the sample FIFOs, the clock-loss monitors and the SPI handshake
   * - the same bound from ``rst_n``
     - ``func``
     - ``rst_n`` is asynchronous and, with ``test_mode`` low, reaches only
       the core reset synchronizer and the SPI registers that it resets alone
   * - ``set_max_delay`` of 8.51 ns with ``-ignore_clock_latency`` and a
       hold false path from the ``lhcp_clk`` and ``rhcp_clk`` ports to the
       first stage of their clock-loss synchronizers
     - ``func``
     - each monitor samples its pad clock as data on ``core_clk``, and the
       two are asynchronous
   * - ``set_max_delay`` of 8 ns with ``-ignore_clock_latency`` and a hold
       false path from ``spi_frame`` to ``spi_sclk``
     - ``func``
     - the drop flag rises as ``spi_csn`` falls and releases the reset of
       the shift logic, and the first rising edge of ``spi_sclk`` comes at
       least 10 ns later by the host's budget, of which 2 ns are left for
       the pad and the frame clock mux
   * - ``set_max_delay`` of 8.51 ns with ``-ignore_clock_latency`` and a
       hold false path between ``spi_frame`` and ``core_clk``, both ways
     - ``func``
     - the only such paths are the scan chain into and out of the drop
       flag, which moves data only in ``shift``, where the flag runs on
       ``core_clk``
   * - multicycle to ``out_data``: setup from 2 core cycles before the rising
       edge of ``out_clk``, hold from 4 core cycles later
     - ``func``
     - ``out_data`` is loaded only in the core cycle in which the bit clock
       falls

The multicycle path holds only if ``out_data`` changes in no other core
cycle. The output checker of the testbench fails any run in which
``out_data`` changes more than once in a bit period or away from the core
cycle of a falling edge of ``out_clk``, and all twelve runs pass with it.

Clock-domain crossings
----------------------

Every crossing of ``akikiki`` stands in its sign-off configuration with the
structure that makes it safe. The crossings check finds them in the final
netlist with each mode's case analysis and confirms the structure of every
synchronizer, reset synchronizer and qualified word. A crossing of the kind
"other" rests on its written reason, which the check does not verify. The
counts below are those of that check on the routed layout of run 18. Each bit
counts once, and a held word once for every register that it reaches.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - structure
     - kind
     - crossings
   * - clock-loss monitors
     - ``lhcp_clk`` and ``rhcp_clk`` pads, ``core_clk``
     - two-register synchronizer
     - synchronizer
     - 2
   * - sample FIFO pointers
     - each sample clock and ``core_clk``, both ways
     - Gray-coded pointer registers, a two-register synchronizer per bit
     - synchronizer
     - 16
   * - sample FIFO words
     - each sample clock, ``core_clk``
     - read only when the synchronized write pointer shows the word
     - qualified
     - 320
   * - SPI request and response toggles
     - ``spi_sclk`` and ``core_clk``, both ways
     - two-register synchronizer
     - synchronizer
     - 2
   * - SPI request fields
     - ``spi_sclk``, ``core_clk``
     - held until the next frame, taken on ``req_valid``
     - qualified
     - 1,668
   * - SPI read answer
     - ``core_clk``, ``spi_sclk``
     - held until the next request, loaded at frame bit 23 when the toggles
       agree
     - qualified
     - 40
   * - chip reset
     - ``rst_n``, ``core_clk``
     - reset synchronizer
     - reset
     - 2
   * - polarization resets
     - ``core_clk``, each sample clock
     - reset synchronizer
     - reset
     - 4
   * - SPI registers on ``rst_n``
     - ``rst_n``, ``spi_sclk`` and ``spi_frame``
     - released while ``spi_sclk`` is stopped, or during a frame whose shift
       logic is held in reset
     - other
     - 45
   * - SPI shift reset
     - ``spi_frame``, ``spi_sclk``
     - released at least 10 ns before the first ``spi_sclk`` edge
     - other
     - 95
   * - test reset bypass (``capture``)
     - ``rst_n``, ``core_clk``
     - ``rst_n`` straight to every reset pin, timed as a tester input
     - other
     - 6,360

Every test bypass of a reset is one mux cell (``reset_mux``), so with
``test_mode`` low ``rst_n`` reaches only the core reset synchronizer and the
SPI registers listed above. The check does not search ``shift``, in which the
chains only shift.

``trellis`` port budgets
------------------------

Every ``trellis`` port is registered next to its pin, so the route between the
block and the logic of the top owns a whole core cycle. The block keeps
1.5 ns of each cycle for itself: a port buffer, the wire to the register, and
the register's clock-to-output (0.45 ns at the slow corner) or setup (0.38 ns
for a scan register). The rest goes to the top, and the top's repair buffers
each route close to the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - budget in ``func`` (ns)
     - budget in ``shift`` and ``capture`` (ns)
     - reason
   * - ``in_*``, ``scan_in*``, ``scan_en``
     - input delay 0.1 to 7.01
     - 0.1 to 38.5
     - the cycle less the block's 1.5 ns; the shortest path is a register's
       clock-to-output at the fast corner
   * - ``dec_*``, ``out_*``, ``scan_out*``
     - output delay 0.0 to 7.01
     - 0.0 to 38.5
     - the cycle less the block's 1.5 ns
   * - ``rst_n``
     - input delay 0.1 to 4.0
     - 0.1 to 4.0
     - the reset synchronizer and the top's reset tree take 4 ns, and the
       block's own tree to 749 registers takes the rest
   * - every output
     - 25 fF load
     - 25 fF
     - a buffer and 100 um of wire at the top
   * - every input
     - driven by ``sg13g2_buf_4``
     - the same
     - a repair buffer of the top

The delays count from the mean clock arrival at the block's registers, which
``at_mean_arrival`` finds once the clock tree is built. ``trellis`` has no
pads, so none of its ports is timed against the clock pin.

The timing views of ``trellis`` are written from
``constraints/trellis_views.sdc``, which reads the same file without the
driving cells, because the timing model would add the driver's delay to every
arc.

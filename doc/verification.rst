Verification
============

The top-level testbench ``akikiki_tb`` (tb/akikiki_tb.sv) drives every port of
``akikiki`` by its pins and checks what the chip returns against
:doc:`specification` and :doc:`interface`. It was written from those documents
alone, without the RTL or the reference model. The design is instantiated once
as ``dut``. The bench overrides no parameter, reaches inside no instance of the
design, and uses no DPI and no file output. Every run ends with ``BENCH PASS``
or ``BENCH FAIL`` and has a watchdog on simulated time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/soqpsk_pkg.sv``
     - SOQPSK-TG waveform, transmitted bits and the settings of the link
   * - ``tb/sample_driver.sv``
     - forwarded sample clock and DDR sample words of one polarization
   * - ``tb/spi_host.sv``
     - SPI mode 0 host: write and read frames, frames cut short
   * - ``tb/bit_checker.sv``
     - alignment of ``out_data`` with the transmitted bits, error count
   * - ``tb/output_checker.sv``
     - ``out_clk`` shape, ``out_data`` change times, ``scan_out``
   * - ``tb/akikiki_tb.sv``
     - clocks, reset, the runs and the verdict

The source follows IRIG Standard 106, Telemetry Standards, Chapter 2
(SOQPSK-TG). Random data bits pass through the ternary precoder, and the
phase is the sum of the precoded symbols times the integrated TG frequency
pulse (8 bit times, rho 0.7, B 1.25, T1 1.5, T2 0.5), with h = 1/2. The phase
pulse is tabulated at 128 points per bit and interpolated. A test of the
source on its own showed that an ideal offset-QPSK detector at the symbol
instants recovers every bit in one of the four forms that the specification
allows, with an eye opening of 0.63 of the envelope.

Each polarization samples the waveform on its own clock, at twice the symbol
rate with its own offset in ppm, after its own feed delay. The link adds a
carrier phase and a DC offset to each polarization, a common carrier offset,
and Gaussian noise (Box-Muller from ``$urandom``). The words are rounded to
10-bit two's complement. I is valid from 4 ns before to 4 ns after the rising
edge and Q likewise around the falling edge, and random words fill the rest
of each half period, so a capture on the wrong edge or outside the budget
shows up as bit errors.

.. list-table::
   :header-rows: 1

   * - link setting
     - LHCP
     - RHCP
   * - amplitude (LSB of 512 full scale)
     - 230
     - 160
   * - noise, standard deviation per component (LSB)
     - 9
     - 7
   * - carrier phase (rad)
     - 0.7
     - -2.1
   * - DC offset on I and Q (LSB)
     - 6 and -6
     - -4 and 4
   * - feed delay (samples)
     - 0
     - 37.3, or 1022.3 in ``test=delays``
   * - carrier offset
     - 10 kHz
     - 10 kHz

The bit checker samples ``out_data`` on every rising edge of ``out_clk``. It
aligns itself by searching the last 4,096 transmitted bits for the 64 bits
just received, in each of the four forms (the data, its complement, and the
data with alternate bits complemented either way round). From then on every
bit must equal the next transmitted bit in that form. A run may hold the
checker over a disturbance that the specification lets interrupt the combined
stream (a reset, a delay change, a clock loss, a mode change). While it is
held, mismatches are counted apart and the checker aligns itself again. Each
run prints the bits checked, the errors, the realignments and the bits lost.

The output checker requires every high time of ``out_clk`` to be exactly
3 core cycles and every low time to be 2 core cycles or more. ``out_data``
may change only at a falling edge of ``out_clk``, at most once a period, and
never before the first bit clock after reset. ``out_clk`` must not rise while
``rst_n`` is low, and ``scan_out`` must stay low.

Runs
----

Every run is given ``+period_ns`` (the core clock period, 8.51 ns) last. The
symbol rate is 20 Msym/s unless stated, and 20 output bits are expected each
microsecond. A run starts with ``rst_n`` low for 200 ns, sets the alignment
delays and waits for all three lock flags, and fails if the output is not
aligned within 400 us of lock. "Clean" below means no bit error, no
realignment, no lost bit and at least 90% of the expected bits checked.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - run
     - drives
     - checks
     - passes when
   * - ``test=workload``
     - both polarizations at 20 Msym/s, sample clocks at +15 and -15 ppm,
       RHCP 37.3 samples behind, delays 37 and 0
     - 1 ms of output after lock, the mean bit rate between the first and
       last rising edge of the window (``FIGURE msym_per_s``), FIFO events,
       ``STATUS``, weights, frequency words, ``OUTPUT.FILL``
     - clean; mean rate no more than 100 ppm below the symbol rate; no
       overflow or underflow; ``STATUS`` 0xE7; both weights at least 128;
       frequency words within 40% of the carrier offset; the figure of at
       least 20.00 is judged by sign-off
   * - ``test=spi``
     - first frame 5 ns after ``rst_n`` rises with ``spi_csn`` high
       throughout; every register; short, long and cut frames; ``rst_n``
       pulsed in a write, in a read header and in read data; ``rst_n`` alone
       in mid-traffic with a read in the next core cycle; ``spi_csn`` cutting
       a write in mid-traffic
     - reset values, field widths, read-only and unused addresses, the
       turnaround and status bits, ``out_irq`` on a lock change and its
       clear, outputs in reset, the stream after ``rst_n``
     - every read as specified; a frame cut by ``rst_n`` or ``spi_csn``
       writes nothing and reads 0 without status bit 7; clean after each
       reset
   * - ``test=restart``
     - LHCP alone, then RHCP started late on a clock 50 ppm from LHCP;
       each polarization's soft reset set and released
     - lock flags, ``STATUS``, weights, the stream on one polarization and
       after the release, a capture after each release
     - clean on one polarization and after each release; lock and feeding
       back; both weights at least 128; capture of 512 words each, cophased
   * - ``test=clockloss``
     - each sample clock stopped for 1 us; the LHCP clock stopped 3 us into
       a capture
     - ``out_irq`` and ``CLOCK_LOSS``, the lock flag, ``STATUS`` once the
       clock is back, the stream, capture counts and flags
     - clean after each stop; LHCP part short with 1 to 511 words, RHCP
       part 512 words
   * - ``test=clockloss_long``
     - each sample clock stopped for 1 ms in turn
     - ``STATUS`` during the stop, the stream on the other polarization,
       relock
     - clean for 850 us on one polarization and after each return
   * - ``test=residual``
     - RHCP 37.3 samples behind with a delay of 37, sample clocks at -200
       and +200 ppm from twice the symbol rate, 12 sample slips in the
       window
     - 800 us of output, FIFO events, ``STATUS``
     - clean; no FIFO event
   * - ``test=tolerance``
     - core clock 100 ppm slow, symbol rate 100 ppm fast, sample clocks at
       +10 and -10 ppm
     - 800 us of output, lost bits, FIFO events, ``STATUS``, weights,
       capture
     - clean with no lost bit; no FIFO event
   * - ``test=bitclock``
     - 20.01 Msym/s (sample clock 40.02 MHz); both sample clocks stopped
       for 10 us
     - every ``out_clk`` high and low time, the mean bit rate, 5-cycle
       periods, ``out_clk`` while the output is empty, restart
     - mean rate within 100 ppm of the symbol rate; 5-cycle periods seen;
       ``out_clk`` low with no input; clean after the restart
   * - ``test=capture``
     - captures in automatic mode, rearmed while filling, stopped, with
       RHCP in soft reset, and in LHCP-only mode with RHCP running
     - busy status of a memory read while filling, ``CAPTURE.ARM``, done
       interrupt, counts and short flags, the first and last 16 words
     - the capture restarts from word 0 when rearmed; counts and flags as
       specified; words sign-extended and LHCP with RHCP correlation above
       0.8
   * - ``test=delays``
     - RHCP 1022.3 samples behind; delays 1022 and 0, then 1023 and 1
       written while samples flow
     - read-back, relock, the stream, capture
     - clean with each pair of delays; capture 512 words each
   * - ``test=modes``
     - the twelve changes between the four combiner modes, in the order 0,
       1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0
     - detector lock, the stream, a capture after each change
     - clean in every mode; the left-out part of a single-polarization
       capture ends at once with no words

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings.

- A polarization soft reset, a clock loss, a delay change, a mode change, a
  polarization that starts or restarts and ``rst_n`` may interrupt the
  combined stream. The bench holds the bit checker over each of them until the
  lock flags are back and 20 us have passed, and then requires a clean stream.
  The bits lost are printed and not judged.
- A read frame cut by ``rst_n`` must return data 0 without status bit 7. The
  frame table gives status 0, and the status bit table gives bit 5, so
  either is accepted.
- ``STATUS.LHCP_FEEDING`` and ``RHCP_FEEDING`` are checked only in automatic
  mode, because the combiner modes define feeding by reset and clock alone,
  while the capture rules count a polarization left out by a
  single-polarization mode as not feeding.
- The reset value of ``LHCP_TRACK`` and ``RHCP_TRACK`` is not checked. The
  register map gives 0, while the weight resets to 1,024.
- The sample instant of a complex word is the rising edge of its clock. Q of
  the same instant is presented at the following falling edge.
- A weight of at least 128 (1/16) counts as combined. The frequency word is
  expected within 40% of the carrier offset, scaled to one step per
  interpolant.
- ``LOCK_CHANGE`` is set by the first lock after reset.
- Any address outside the register map and the two memories is unused.

Limits of the bench
-------------------

The lowest symbol rate (2 Msym/s) is not run, because a run there takes ten
times the simulated time of one at 20 Msym/s. The clock-loss threshold that it
sets is exercised only by the 1 us and 1 ms stops. A status update from the
core in the same cycle as a write of 1 to its ``IRQ_STATUS`` bit cannot be
placed from the pins and is not tested. The 20 ppm and 10 ppm offsets of the
review case R1 are replaced by 200 ppm either side, so that the check window
holds 12 slips instead of needing 1.25 ms for each.

Reset check
-----------

``tests/cases/xcheck/xcheck.sh`` starts ``akikiki`` from an unknown state in
the four-state simulator and fails if any control output (``out_clk``,
``out_data``, ``out_lock``, ``out_irq``, ``spi_miso``, ``scan_out``) is
unknown or undriven in any core cycle from 8 core cycles after ``rst_n`` falls
to the end of the run. Every reset is asserted asynchronously, and the
deepest path behind ``rst_n`` is the sample domain reset: the polarization
reset register (one core cycle) and a two-register synchronizer on a 40 MHz
sample clock (50 ns), 6.9 core cycles in all. ``rst_n`` is held low for 16
core cycles. The run is in mode ``func`` with the SPI idle (``spi_sclk`` low,
``spi_csn`` high), and both polarizations carry the testbench link with the
feeds aligned, so the detector locks and the bit output runs. The run must
also see all three lock flags and at least one ``out_clk`` edge, so that
``out_data`` carries detected bits.

The script takes the views to run. ``rtl`` reads the sources of
``design.json``, ``synth`` the synthesized netlists of both levels, and
``place`` netlists written from the placed DEF of both levels. Cell, pad and
SRAM models come from the PDK. ``make ci`` runs ``rtl`` and ``synth``, because
the top is not yet placed at that step.

.. list-table::
   :header-rows: 1

   * - view
     - unknown output samples
     - result (run 09)
   * - RTL
     - 0 in 23,054 core cycles, lock at 26.05 us, 583 ``out_clk`` edges
     - pass
   * - synthesized netlists
     - 0, with the same lock time and edges
     - pass
   * - placed netlists
     - 0, with the same lock time and edges
     - pass
   * - RTL with the reset of ``out_data`` removed
     - 19,635, from the first judged cycle
     - fails, as it must

The read-data registers of the six SRAM wrappers have no reset and stayed
unknown throughout, because the alignment banks are bypassed at the reset
delays and no capture is armed. The check says nothing about them, nor about
the modes ``shift`` and ``capture`` or SPI traffic.

Status
------

The bench has not yet run against the RTL, because the capture, SPI slave,
register file, bit output, lock and interrupt, and pad ring units are not yet
written. Its stimulus and checkers were run against a behavioural stand-in of
the pins, which also showed that each kind of check fails on a faulty
response (a drop flag that discards the first frame after reset, a read cut
by ``rst_n`` that still returns data, a 6-cycle bit clock at 20.01 Msym/s,
captures that never finish). With that stand-in the bench itself takes about
7 s of Verilator time for all eleven runs. The simulated time per run is 0.7
to 3 ms, and ``test=clockloss_long`` is the longest.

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
     - forwarded sample clock and DDR sample words of one polarization, from
       the link or from a fixed pattern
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
``rst_n`` is low, and ``scan_out`` must stay low while ``test_mode`` is low.
In test mode the chain ends reach ``scan_out`` even with ``scan_en`` low, so
it is not judged there. Changes of ``out_data`` made
by the reset itself count towards no period, and nothing is judged before
``rst_n`` first falls.

Runs
----

Every run is given ``+period_ns`` (the core clock period, 8.51 ns) last. The
symbol rate is 20 Msym/s unless stated, and 20 output bits are expected each
microsecond. A run starts with ``rst_n`` high, drives it low at 1 ns, before
the first core clock edge, and releases it at 200 ns. The falling edge is
needed because the simulators apply an asynchronous reset on its edge, so a
reset held from time 0 would leave registers without a running clock in
their power-up state. Each link run then sets the alignment
delays and waits for all three lock flags, and fails if the output is not
aligned within 400 us of lock. "Clean" below means no bit error, no
realignment, no lost bit and at least 90% of the expected bits checked. The
last run, ``test=exact``, drives fixed patterns in place of the link and
judges no bits (see Exact run).

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - run
     - drives
     - checks
     - passes when
   * - ``test=workload``
     - both polarizations at 20 Msym/s, sample clocks at +15 and -15 ppm,
       RHCP 37.3 samples behind, delays 37 and 0; then both at Eb/N0 26 dB
       dropped to 8 LSB with 0.5 LSB of noise until both weights read
       4,095, and back to 300 LSB in one step
     - 1 ms of output after lock, 60 us of bits sent from the return on, the mean bit rate between the first and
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
       a write in mid-traffic; then, on the locked link, ``TIMING_KI`` at 15
       for 100 us and back to 4 (release 1.1), and ``PHASE_KI`` at 15 for
       100 us and back to 2
     - reset values, field widths, read-only and unused addresses, the
       turnaround and status bits, ``out_irq`` on a lock change and its
       clear, outputs in reset, the stream after ``rst_n``; from 2,000
       symbols after ``TIMING_KI`` is set back, 2,000 symbols of output bits
       against the symbols sent, the bits, the lock flags and FIFO events;
       the same over 4,000 symbols from 2.5 ms after ``PHASE_KI`` is set back
     - every read as specified; a frame cut by ``rst_n`` or ``spi_csn``
       writes nothing and reads 0 without status bit 7; clean after each
       reset; in each window one output bit for each symbol within 8, clean,
       lock flags high throughout, no FIFO event
   * - ``test=restart``
     - LHCP alone, then RHCP started late on a clock 50 ppm from LHCP;
       each polarization's soft reset set and released; RHCP reset and
       released with a delay of 237, LHCP with its feed moved to a delay of
       337; ``RHCP_DELAY`` rewritten from 237 to 637 while both run; started
       afresh at a feed difference of -50.586 samples (delay 51) on clocks
       at +40 and -30 ppm, LHCP soft reset eight times for 30 us, then after
       a reset RHCP's delay rewritten from 6 to 557 with its feed path
       shortened by 551 samples at the frame's 48th SCLK edge
     - lock flags, ``STATUS``, weights, the stream on one polarization and
       after the release, a capture after each release
     - clean on one polarization and after each release; lock and feeding
       back; both weights at least 128; capture of 512 words each, cophased;
       the long releases and the first 15 us after the delay write judged
       clean with ``out_clk`` never stopped for 8 symbols and no FIFO event;
       at each of the eight returns and at the refill no bit lost and no
       ``out_clk`` stop, and clean from 512 symbols (two lock blocks) after
       the return
   * - ``test=clockloss``
     - each sample clock stopped for 1 us; the LHCP clock stopped 3 us into
       a capture; then each sample clock stopped for 1 ms in turn
     - ``out_irq`` and ``CLOCK_LOSS``, the lock flag, ``STATUS`` once the
       clock is back, the stream, capture counts and flags; ``STATUS``
       during the long stops, the stream on the other polarization, relock
     - clean after each stop; LHCP part short with 1 to 511 words, RHCP
       part 512 words; clean for 850 us on one polarization and after each
       return
   * - ``test=fade``
     - on the locked link, LHCP's signal replaced by noise of 40 LSB for
       1.5 ms, then both polarizations' for 1.5 ms; after a reset, LHCP's
       signal ramped to nothing over 50 us with its noise kept, 1.8 ms at
       Eb/N0 25 dB; LHCP back, then ``RHCP_DELAY`` rewritten while LHCP is
       weighted below a quarter; after a reset with LHCP as master, RHCP's
       signal ramped to nothing likewise; started afresh with LHCP 45
       samples behind (RHCP master from the start) on clocks at +28 and -115
       ppm, RHCP's signal ramped to nothing over 50 us and faded 1.8 ms;
       then, each started afresh, fades of the polarization with the larger
       weight: LHCP over 54 us 1 ms after RHCP's return from a 1.5 ms fade
       (Eb/N0 21.0 and 29.6 dB), the other over 80 us 0.7 ms after a 40 us
       soft reset of each in turn (25 dB), and RHCP over 50 us after 3 ms of
       a steady link at 18 and 28 dB
     - the lock flags at the end of each fade, and 4,000 symbols of output
       from 1 ms after each return, as for ``test=spi``; the weights and lock
       flags before each larger-weight fade, every bit of it
     - each faded polarization's flag low at the end of the fade; each
       window as for ``test=spi``; each deep fade clean with no ``out_clk``
       stop and no FIFO event, the other weight at least 128; the refill 400
       bits within 8 for 400 symbols, ``out_clk`` never stopped; the master
       fade clean with LHCP's flag high and its weight at least 128; each
       larger-weight fade clean with the other's flag and the detector flag
       high throughout and the faded flag low at the end, and, on the steady
       link, the fading polarization carrying the larger weight
   * - ``test=residual``
     - RHCP 37.3 samples behind with a delay of 37, sample clocks at -200
       and +200 ppm from twice the symbol rate, 12 sample slips in the
       window; after a reset, 300.45 samples with a delay of 300 on clocks
       at -150 and +150 ppm; started afresh at 46.474 samples on clocks at
       +120 and -290 ppm, Eb/N0 27 and 24 dB, carrier 0.26% of the symbol
       rate, RHCP (the master) ramped to noise over 120 us and faded 1 ms
     - 800 us of output, FIFO events, ``STATUS``; 1 ms at the wide residual;
       150 us before the fade and the fade itself
     - clean; no FIFO event; ``STATUS`` 0xE7; at 0.47 no lock flag falling
       before the fade, clean through it with LHCP's flag high
   * - ``test=tolerance``
     - core clock 100 ppm slow, symbol rate 100 ppm fast, sample clocks at
       +10 and -10 ppm
     - 800 us of output, lost bits, FIFO events, ``STATUS``, weights,
       capture
     - clean with no lost bit; no FIFO event
   * - ``test=bitclock``
     - 20.01 Msym/s (sample clock 40.02 MHz); both sample clocks stopped
       for 10 us; then both stopped for 200 us and back at 10 Msym/s;
       started afresh at 10 Msym/s, both clocks stopped for 100 us, then for
       1.5 us and back at 18 Msym/s; started afresh in mode both at
       20 Msym/s (Eb/N0 24.6 and 23.4 dB, clocks -13 and +323 ppm), RHCP
       held in soft reset for 30 us twice, the second inside the window that
       the first asked for; at 17.26 Msym/s with a feed difference of
       -74.564 samples, both held to drop the detector lock, then RHCP held
       102 us inside the window of the relock
     - every ``out_clk`` high and low time, the mean bit rate over 1 ms,
       5-cycle periods, ``out_clk`` while the output is empty, restart; after
       the held RHCP returns, 300 us of output, FIFO events, ``STATUS``
     - mean rate within 100 ppm of the symbol rate; 5-cycle periods seen;
       ``out_clk`` low with no input; clean after the restart, which measures
       the rate again; at the new rate 300 us clean from 300 us after lock,
       ``STATUS`` 0xE7; after the 100 us stop ``out_clk`` running again
       within 20 us of the clocks' return and at most 32 bits lost beyond
       the stop; at 18 Msym/s 200 us clean from 300 us after lock; after
       each RHCP hold at most 32 bits lost beyond the symbols sent while it
       was held, then 300 us clean with no FIFO event and ``STATUS`` 0xE7
   * - ``test=capture``
     - captures in automatic mode, rearmed while filling, stopped, with
       RHCP in soft reset, and in LHCP-only mode with RHCP running; after a
       reset, a link at 3.1 Msym/s with clocks at +75 and -75 ppm and 20
       samples of feed difference
     - busy status of a memory read while filling, ``CAPTURE.ARM``, done
       interrupt, counts and short flags, the first and last 16 words
     - the capture restarts from word 0 when rearmed; counts and flags as
       specified; words sign-extended and LHCP with RHCP correlation above
       0.8; at 3.1 Msym/s locked within 800 us, 600 us clean with no flag
       falling, ``STATUS`` 0xE7
   * - ``test=delays``
     - RHCP 1022.3 samples behind; delays 1022 and 0, then 1023 and 1
       written while samples flow; then four more such changes 2^14 core
       cycles apart; then at Eb/N0 28 dB ``PHASE_KI`` at 15 for 100 us and
       back to 2
     - read-back, relock, the stream, capture; after each of the four
       changes, a capture armed 40 us later
     - clean with each pair of delays; capture 512 words each; each later
       capture fills both parts within 25.6 us, twice its own time, with
       cophased words; lock flags 111 2.5 ms after ``PHASE_KI`` is set back
       and 4,000 symbols clean
   * - ``test=modes``
     - the twelve changes between the four combiner modes, in the order 0,
       1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0
     - detector lock, the stream, a capture after each change
     - clean in every mode; the left-out part of a single-polarization
       capture ends at once with no words
   * - ``test=exact``
     - fixed patterns and the noiseless link in seven parts, with a reset
       of the chip before the third, fourth and sixth
     - first capture words after a restart, zero and noise input, a frame
       across a test mode exit, a late SPI answer, the RHCP tracker while
       LHCP alone is combined, captures of one link on both polarizations,
       also with both timing integrators at their lower limit, and the
       output after the timing loops pull in from that limit
     - every part passes as given in the table of the exact run

Runs on release 1.7's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The phases added for the faults that release 1.8 mends stand at the end of
``test=bitclock`` and ``test=fade`` and fail on release 1.7's RTL, and ``make
previous-release-bench`` holds the bench to that: on rtl/ of tag ``v1.7``,
exactly ``test=bitclock``, ``test=fade`` and ``test=spi`` must fail
(``tests/cases/previous_release/failures.txt``). ``test=spi`` fails there
only on the reset value of ``LOOP_CONFIG``. Release 1.7 gave 613 bits lost, a
resync and a FIFO overflow after the two RHCP holds in mode both, and 3,666
bits lost with no alignment after the hold inside the window of a relock
(845 bits counted, a third of the rate loaded). In the larger-weight fades it
gave 1 resync and a fall of the detector flag 1 ms after RHCP's return, 2
and 1 resyncs after the soft resets, and 2 resyncs on the steady link
(weights 643 and 1,575), in the bench of run 42.

The phases for release 1.6's faults stay at the end of ``test=restart``,
``test=residual``, ``test=fade`` and ``test=bitclock``. Each starts afresh:
both sample clocks stop, start again together 10 ns after a falling core
clock edge, the link starts again at symbol 0 with the run's noise seed and
carrier phase, and ``rst_n`` is low from 1 to 200 ns. The LHCP return fault
of release 1.6 depends on where the sample clocks stand against the core
clock at the reset (after a plain reset in mid-run none of the eight returns
failed in 48 noise seeds), and the master fade failed on release 1.6 in 11
of 48 noise seeds at its place, so an edit of an earlier phase can make them
pass on release 1.6 again. ``make previous-release-bench`` no longer runs on
release 1.6.

The phases for release 1.7's faults also start afresh, and the soft reset phases use
noise seeds at which release 1.7 failed (7 of 16 seeds failed there). The
mean rate of ``test=bitclock`` is judged over 1 ms, the span for which
:doc:`specification` (Clocks) states 100 ppm; over the 300 us of release
1.7's bench, release 1.7 itself failed at seeds 2 and 7 of 1 to 7.

The weak return of ``test=workload`` counts only the bits sent from the
return on. Judged that way, release 1.5's RTL passes it (0 of 300 noise
seeds failed), so release 1.5's AGC fault is caught only by the AGC's unit
test.

The fade noise of the first two fades is 40 LSB a component, about that of a
link at Eb/N0 12 dB at the bench's amplitudes, the noise of the reference
model's channel. At the link's own 9 and 7 LSB the AGC stops at its gain
limit of 256 and the words walk too slowly for a fade of a few milliseconds
to show a fault. The weight of a polarization after those fades is not
judged.

The gate-level runs of sign-off start from different random states, but the
bench's noise follows its own ``+seed``, which is 1 in every run, so they
repeat the RTL run's noise.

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
- The link runs do not check the reset value of ``LHCP_TRACK`` and
  ``RHCP_TRACK``. ``test=exact`` reads 0x00000400 from both after zero input,
  and from ``RHCP_TRACK`` after RHCP has run left out, which is the register
  map's reset value (weight 1,024, frequency 0).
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

Exact run
---------

The link runs judge the bits, and the tracking loops absorb a small error in
the numbers before it becomes a bit error. ``test=exact`` therefore drives
fixed sample patterns in place of the link and checks results that the
specification makes exact. The sample driver sends zero words, two fixed
words in turn, Gaussian noise or the LHCP link, always with the board timing
of the link. The parts below run in this order, and the chip is reset
(``rst_n`` low for 200 ns) before the zero input, the first words and the
symmetry part. The bit checker is enabled only in the timing limit part, while
the output checker runs throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - part
     - drives
     - checks
     - passes when
   * - late read
     - zero samples; one read of ``ID`` with the core clock at a tenth of its
       rate, then a 72-bit read of ``ID`` at full rate
     - data and status, ``spi_miso`` in the turnaround and after the status
     - the late read gives data 0 with status 0x20, and the long read gives
       the ID with status 0x80 and ``spi_miso`` low outside them
   * - test mode exit
     - mode ``capture`` with a 40 ns core clock, ``spi_csn`` low and
       ``rst_n`` low. ``rst_n`` rises 5 ns after a rising edge of
       ``core_clk``, and ``test_mode`` falls 5 ns later, when the core clock
       returns to 8.51 ns. The same frame then carries a write of 0x1F to
       ``IRQ_MASK``
     - ``scan_out`` 20 ns after the exit, ``IRQ_MASK``, then a write and
       read of it
     - ``scan_out`` is low, the frame is dropped and the next one is
       accepted
   * - zero input
     - zero samples on both polarizations for 60 us, then Gaussian noise of
       120 LSB per component for 80 us
     - every lock flag throughout, ``LOCK_CHANGE``, ``LHCP_TRACK``,
       ``RHCP_TRACK``
     - no lock flag rises, and both track registers read 0x00000400 after
       the zero input
   * - first words
     - each polarization restarted alone in its single-polarization mode,
       with a delay of 200 samples and a capture armed straight after the
       release. The pins alternate between two fixed words, in three pairs
       with ``AGC_SHIFT`` 1, 0 and 4
     - ``CAPTURE``, ``CAPTURE_COUNT``, capture words 0 and 1
     - 512 words in the restarted part and none in the other, and words 0
       and 1 equal the datapath arithmetic for one order of the two words
   * - left out
     - LHCP on the link and RHCP on noise of 120 LSB in mode 2 (LHCP only).
       RHCP is held in soft reset with a delay of 0 and the reset loop
       settings, then released for 20 us
     - ``RHCP_TRACK``
     - ``RHCP_TRACK`` still reads 0x00000400
   * - symmetry
     - the LHCP link without noise on both polarizations, on sample clocks
       with the same edges, delays 0, automatic mode, once from 100 ns after
       a reset of the chip and once running through a reset
     - all three lock flags within 400 us, then a capture armed 20 us after
       lock, ``CAPTURE_COUNT`` and capture words 0 to 31 of both memories
     - 512 words in each part, and every LHCP word equal to the RHCP word
       at its address
   * - timing limit
     - the symmetry part's link goes on, with both sample clocks 980 ppm
       slow for 400 us, the reset loop settings for the first 100 us and
       ``TIMING_KP`` and ``TIMING_KI`` at 0 after them. The clocks then
       return to their rate with ``TIMING_KP`` at 15 for 200 us, and the
       reset loop settings follow
     - a capture, ``CAPTURE_COUNT`` and capture words 0 to 63 of both
       memories, then the lock flags 2,000 symbols after the reset settings
       and, in the 2,000 symbols after that, the output bits against the
       symbols sent, the bits, the lock flags and FIFO events
     - 512 words in each part, every LHCP word equal to the RHCP word at
       its address, all three lock flags high 2,000 symbols after the reset
       settings and throughout the window, 2,000 output bits within 8 for
       the 2,000 symbols, clean, and no FIFO event

The first capture words after a restart are exact because nothing has yet
returned to the polarization. The restarted delay must take 200 samples
(5 us at 40 MHz) before its first output, while the arming frame ends about
2 us after the release, so capture words 0 and 1 are interpolants 0 and 1.
These are samples 0 and 1 themselves (``pos`` and ``adj`` still 0), after DC
removal and AGC from their reset values, derotated at phase 0
(``c = SINE_TABLE[255] = 2047``, ``s = SINE_TABLE[0] = 6``, computed by the
bench from the table's formula) and weighted by 1,024, because the first
decision and the first timing error follow interpolant 1. The bench does
this arithmetic as :doc:`datapath` gives it. Which of the two alternating
words is sample 0 depends on the sample reset synchronizer, so either order
is accepted. The words pass through the alignment banks, which the link runs
bypass on the side whose delay is 0 or 1.

With zero samples every branch metric is ``-ENERGY[b] >>> 9``, all states
tie, the lowest state wins and every early decision is -1. An on-axis value
of 0 counts as positive, so no decision agrees, every error is a whole
``REF0`` value of at least 412, and every phase and gain error is 0. No lock
flag may rise and both trackers keep their reset values. With noise alone
the share of errors below 256 stays far below 224 in 256, so the detector
lock must not rise either.

In the symmetry part both pipelines take the same words on the same edges
and leave reset in the same core cycle. The specification gives the two
polarizations the same arithmetic and latencies, and the one rule that
tells them apart, the master of the on-time flag, acts only on heads that
do not pair, which identical streams never present. Each captured pair must
therefore hold two equal words. Only 32 pairs are read, to keep the run
short. In trials on the separate exact bench (commit f5d4f5c), a pipeline
that takes its samples one cycle after the other's left 43 to 83 of all 512
pairs differing by a few LSB with data seeds 1 to 5, and 6 of the first 32
from each start that the sign-off runs use.

The test mode exit part reads the rule that a frame during any part of which
``rst_n`` was low is dropped whole as holding when the chip leaves test mode
during that frame. The drop flag is clocked by ``core_clk`` in test mode and
sees no rising edge between ``rst_n`` rising and the mode change, so it is
still set when the frame goes on. The late read runs the core clock far
outside its range only to reach the late-answer status.

In the left-out part no decision uses an RHCP sample, because LHCP alone is
combined, so RHCP's loops must keep their reset values although its pipeline
runs on noise.

The timing limit part rests both timing integrators on their lower limit of
-2^22. At 980 ppm slow the input lies just past the 977 ppm that the
integrator covers alone, and outside the input rate tolerance, which the
symmetry rule does not depend on. With both timing gains at 0 an update
moves the integrator by the error itself, not by a multiple of 16 of it, and
at the limit ``adj`` follows the sign of the error, so the integrator leaves
the limit by a few LSB and returns to it many times. A limit compared a few
LSB off would then move ``adj`` of one polarization alone by one step now and then, and its interpolants by a
fraction of a step of ``mu``. ``TIMING_KP`` at 15 turns such a small timing
offset into larger steps of ``adj``, so that more captured words show it.
The catch is a matter of chance for each seed. On a copy of the RTL with the
LHCP limit compared at -2^22 + 16, 2 to 10 of the 64 pairs differed with
seeds 1 to 8 in Verilator, and the RTL as it stands passed with the same
seeds.

When the reset loop settings return, the sample clocks are back at their
rate, so both timing loops start 977 ppm from the input and must pull in as
after any change of ``TIMING_KI`` or ``TIMING_KP`` (:doc:`interface`, Loop
settings). The bit checker is enabled with the write and held, and 2,000
symbols later the part judges a window of 2,000 symbols exactly as the last
part of ``test=spi`` does. The output bits carry the check, not the lock
flags. Both polarizations carry the same words, so the sign of each agrees
with the combined decision whatever the timing, and without noise the
detector's error stays below 256 for most decisions even while the
interpolants slip. On a copy of the RTL that holds ``adj`` at -1,024 from
the first time the integrator reaches its lower limit, the window held 6 bit
errors and realignments, and all three flags stayed high throughout it. A
loop that does not pull in slips a symbol about once in 1,000 symbols at
977 ppm, and each slip is a bit error and a realignment of the checker.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - copy (seed 1 unless stated)
     - timing limit part
   * - RTL as it stands, seeds 1 to 8
     - passes, with 2,000 output bits, a clean window and flags 111
       throughout
   * - ``adj`` no longer updated once the integrator has reached -2^22
       (tests/cases/timing_limit_lock/held_adj.patch)
     - fails, as it must. ``adj`` stays at -113, and the window has 5 bit
       errors and 5 realignments (3 to 5 with seeds 2 to 8), 2,003 output
       bits and the detector flag low at its end
   * - the bench with zero samples on both polarizations from the return of
       the reset settings (tests/cases/timing_limit_lock/zero_input.patch)
     - fails, as it must. The lock flags read 011 2,000 symbols after the
       reset settings, because the detector flag has fallen
   * - integrator held at -2^22 once it has reached it
     - passes, because the proportional term alone keeps pace and the
       window is clean
   * - lower integrator limit removed
     - passes. At 980 ppm the integrator settles just past the limit (about
       -4.5e6 at most) and pulls in as the design does
   * - lower integrator limit set to +2^22 in place of -2^22
     - passes. The loop slips at 980 ppm, where no bit is judged, and pulls
       in from inside the limits after the return

``tests/cases/timing_limit_lock/run.sh`` builds the first two copies with the
options of sign-off, runs ``test=exact`` on each, and fails unless the first
prints the bit error line of the window and the second the lock flag line.
No copy of the RTL was found that makes the lock flag check fail. Faults of
the timing loop leave the flags high, as above, and a flag that stays low
from reset makes each symmetry part wait out its 400 us, so the watchdog ends
the run at 2,500 us before it reaches the check (seen with the detector's
error limit compared without its minus sign).

Mutants and coverage
--------------------

``signoff run signoff/akikiki.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic. A mutant counts as caught when a run fails.
The checks of the separate exact bench that run 18 used now run as
``test=exact``, the twelfth run of the link bench (see Exact run), so the
figures that bind at a release are those of the link bench.
The last row is from ``signoff run signoff/akikiki.toml -j 6 --only
lock,design,bench,coverage,mutants`` at commit 689ccf5 (365 s for the
mutants), and the rows above it are from run 18, which still had the two
benches. Because the exact checks are now part of the link bench, the
gate-level runs of sign-off run them as well. ``signoff run
signoff/akikiki.toml -j 6 --only gatesim`` at commit 689ccf5 passed all 12
runs on the synthesized and routed netlists of run 18, from three random
starts and from all ones (562 s).

.. list-table::
   :header-rows: 1

   * - benches
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - link bench alone, before ``test=exact``
     - 16 (53%)
     - 13 (65%)
   * - link and exact benches
     - 26 (87%)
     - 17 (85%)
   * - link bench with ``test=exact``
     - 26 (87%)
     - 18 (90%)

``test=exact`` catches the RHCP pad bit 1 stuck at 0, bit 6 of the RHCP
sample FIFO's read word stuck at 1, the RHCP pair flag of the sample capture
stuck at 1, a partial product bit of the RHCP derotator and the read enable of
an RHCP alignment bank (all by its first-words part), the mid product of the
branch metrics and a term of the detector's good-decision condition (by its
idle part), the test clock of the SPI frame clock mux (by its mode-exit
part), and by its symmetry part the two pipeline clock gate
mutants (the RHCP gate with its test pin inverted, the LHCP gate enable
stuck at 1), the LHCP phase error register loaded outside its valid cycles,
and both faults of the decision-free timing error (a pass flag of RHCP stuck
at 1, the last product pass of LHCP never flagged). Each of these leaves one
polarization's words different from the other's.

The left-out part of ``test=exact`` catches the RHCP error detector taking
every decision as its own (bit 8 of the decision tag stuck at 1 at its
arrival register), which survived both benches. RHCP is released from its
soft reset on noise of 120 LSB while LHCP alone is combined on the link, so
every tag carries an RHCP count of 0. With the fault, the first 32 counts
after the release find the history entry of count 0 and steer the RHCP
loops. In the mutant run above ``RHCP_TRACK`` read 0x000803F1 where it must
keep 0x00000400.

Release 1.5's bench (the patched copy) catches 27 of 30 mutants of all
modules and 18 of 20 in control, with one and two others proved equivalent.
The survivor of release 1.4, bit 43 of the word written into slot 5 of the
RHCP skew FIFO stuck at 0, is caught by the delay restarts of ``test=delays``.
Bit 43 is bit 19 of the RHCP stamp, so the fault acts in alternate spans of
279 us, and slot 5 fills only when RHCP waits six deep for LHCP after a
restart. In such a span the FIFO stays full and nearly every RHCP head is
removed as too old. Release 1.4's bench waited up to 400 us for the stream
after each delay change, and the stream came back once the span ended (586 us
with the mutant against 325 us without). The capture after each restart must
now fill both parts within 25.6 us, and with the mutant the RHCP parts of the
second and third restarts held 115 and 104 words.

Six survivors of the main bench remain in each release, five of them in
both. No proof was run for any of them. Each is argued, not proved,
but for release 1.1's new bound, which the error detector's unit test
catches and the timing limit part of ``test=exact`` now catches too:

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - mutant
     - why no run catches it
     - status
   * - LHCP skew FIFO, write enable of a slot stuck at 1
     - it writes only the slot just past the fill level, which is written
       again before any read, so no input can show it
     - argued, not proved
   * - state 2 of the add-compare-select, bit 0 of one path metric stuck at
       1 in its lower candidate
     - it adds 1 to one path metric, which changes a decision only on an
       exact tie, and no pin shows path metrics. A search of 9,000 periodic
       mid values with zero on-time values, in a model of the 4-state
       recursion, found none that changes whether a lock flag rises
     - argued, not proved
   * - RHCP gain tracker, bit 0 of the stamp stuck at 1
     - it moves stamps by 1/16 core cycle, against pairing windows of about
       23 and 47 sixteenths and a stamp jitter of about 3. In the
       symmetry part of ``test=exact`` the two stamps are equal, and the
       fault moves their difference from 0 to -1 at most
     - argued, not proved
   * - LHCP timing loop filter, bound of the negative saturation moved by
       2^24 (release 1.0)
     - only an integrator within 2^24 of -2^31 differs, ``adj`` is clamped
       at -1,024 there either way, and the timing loop removes the offset
       left when the integrator returns. An input that holds the
       integrator there for long enough could still show it. Trials of
       the symmetry check with ``TIMING_KI`` at 14 or 15 for 40 to 100 us,
       at sample clock periods from 23 to 27.5 ns, drove both integrators
       towards the positive bound, and none caught the fault
     - argued, not proved; gone in release 1.1
   * - LHCP timing loop filter, lower bound compared at -2^22 + 16
       (release 1.1)
     - the bound moves by 16 LSB of the integrator, and with ``TIMING_KP``
       at 4 or more ``adj`` is the same either way
     - caught by the error detector's unit test, and by ``test=exact``
       since its timing limit part
   * - LHCP squaring pass flag without reset
     - a power-up value of 1 lasts one cycle after reset and starts one pass
       on zero operands, which adds nothing
     - argued, not proved
   * - trellis on-time flag without reset
     - the first interpolant after reset is an on-time one and sets the flag
       either way
     - argued, not proved

The symmetry part first starts the link 100 ns after the reset of the chip
ends, as the separate exact bench did, and then resets the chip with the
link running. In the second case the first heads of both polarizations
reach the combiner in the same core cycle. With the combiner of the first
RTL freeze (commit e974e09) the two captures then differed by 1 LSB in 3 to 15 of the 32 pairs (13
in the bench as it stands), in every trial with the reset released at seven
different times, from zero and random starts. The cause was in the
combiner: its held sample periods and its pairing window reset to 0, not to
the estimate of 47 that the alignment delay resets to, so the first pair
after a reset saw a window of 0 and did not pair. The RHCP head was removed
as the later of two equal stamps, the LHCP head went out alone, and the
decision on that lone interpolant moved the LHCP loops alone, first visible
as ``dec_mine`` at core cycle 44 or 46. With a zero sample in that head, as
in the first case, the loops do not move, which is why the first case
passed. The three registers now reset to 47, and both cases pass.

The trials for the loop filter bound of release 1.0 also showed that its
timing loop wound up: after 100 us with ``TIMING_KI`` at 15 and a return to 4,
the integrators stayed near 1.1e9 with ``adj`` at 1,023 and every lock flag
high. Release 1.1 holds the integrator to 64 steps of ``adj`` (specification,
Timing recovery), and the last part of ``test=spi`` checks the
re-acquisition. On release 1.0's RTL that part fails (2,021 output bits for
2,000 symbols, 5 bit errors, lock flags 001; run 22), and with seeds 2 to 6
it delivered 1,972 to 1,975 bits with every lock flag high. The reference
model's case ``TIMING_KI 15 and back`` and the error detector's unit test
fail on release 1.0's limits as well.

Release 1.1's bench is release 1.0's with the ECO's check patch
(:doc:`flow`, Functional ECO). On the patched sources it catches 26 of 30
mutants over all modules and 18 of 20 in control logic (run 23). The draw
differs from release 1.0's where the loop filter changed: the survivor of
the old negative bound is gone, and a new one takes its place, the LHCP
lower bound compared at -2^22 + 16 (bit 4 of the constant inverted). With
``TIMING_KI`` and ``TIMING_KP`` both 4 or more, as every run of the bench
sets them, that bound differs by at most 15 LSB, which never changes ``adj``.
The error detector's unit test brings the integrator within 16 LSB of each
limit with ``TIMING_KP`` at 0 and catches it (``adj at cycle 1588: -65,
model -64``), but sign-off counts the main bench alone. The timing limit
part of ``test=exact`` now brings the main bench there too.
``signoff run signoff/akikiki.toml -j 4 --only lock,design,bench,mutants``
on commit ec5005b, which adds that part, catches 27 of 30 mutants over all modules
and 18 of 20 in control logic, against 26 and 18 on commit 271616b without
it, with the same draw. ``test=exact`` catches the bound, and the five other
survivors are those of the table. On commit aaef537, which adds the pull-in
window to the timing limit part, the same command gave 27 of 30 and 18 of 20
again (300 s for the mutants, run on the same sources before one comment of
the bench was reworded), with the bound caught by ``test=exact`` and the same
five survivors.

Release 1.4 removes the two pipeline clock gates, whose two mutants ``test=exact``
caught. The draw gives their places to two new mutants: a constant bit of the
RHCP error detector's last-pass compare, which ``test=exact`` catches, and
bit 43 of a word written into the RHCP combiner FIFO stuck at 0, which
survives. Sign-off of run 33 catches 26 of 30 over all modules, the bar
exactly, and 18 of 20 in control logic. The bench was held at release 1.3's
for that release. Release 1.5's bench catches it (above), and sign-off of
run 35 catches 27 of 30 and 18 of 20 on the patched RTL, with survivors 4,
14, 15, 98 and 99, and reaches 98.8% of lines (1,337 of 1,353) and 97.7% of
branches (560 of 573).

Sign-off of run 36 (release 1.6) catches 26 of 30 mutants of all modules,
the bar exactly, and 16 of 20 in control logic, with survivors 4, 14, 15 and
30, and 101, 102, 108 and 110, and reaches 98.6% of lines (1,405 of 1,425)
and 97.7% of branches (590 of 604). The deep RHCP fade and the refill of RHCP
while LHCP returns from a fade at the end of ``test=fade`` catch three new
control mutants of the combiner: its quiet count of LHCP running ahead (95),
LHCP judged faded while it is not (96), and a hand-over to RHCP while RHCP
delivers nothing (109). Two others of the flag judgement survive: a close
head of the other flag taken as no event (108) and a swap sent to LHCP while
it is the master (110). No legal case at the ports was found that shows
them, because with right flags and LHCP as master close heads of the other
flag do not come. Survivor 30, release 1.4's bit 43 of the RHCP skew FIFO
word, was caught by release 1.5's delay restarts and by this bench on the
RTL before commit b2fff60 (the bit output's held-rate refill and the AGC's
two-output rule), and survives after it. Why that commit hides it was not
traced.

Sign-off of run 42 (release 1.8) catches 26 of 30 mutants of all modules and
17 of 20 in control logic, with survivors 4, 14, 15 and 30, and 97, 102 and
103, and reaches 99.1% of lines (1,562 of 1,576) and 98.6% of branches (680 of
690). Survivor 15 (bit 0 of the RHCP gain tracker's held stamp) and survivor 97
(``l_faded`` inverted in the combiner, read by the handover by weight and by
the split) are new in this draw and have no better test yet. The branches left
open are clamp and saturation arms of the bit output, the AGC, the error
detector, the gain tracker and the timing loop filter, and one arm of the
clock-loss counter; every line and branch of the new rules is reached.

The run at commit 689ccf5 reaches 97.9% of the RTL's lines (1,330 of 1,358)
and 96.7% of its branches (556 of 575) with the link bench alone (bar 90%).
No exclusion is used. Every branch still open is a saturation or
clamp arm that the specified inputs do not reach: the rate and step clamps of
the bit output, the gain floor of the AGC, the frequency word of the
derotator, the decision-free error, the weight accumulator and the weighted
sample of the gain tracker, both clamps of the timing loop filter, and the
end stops of the combiner's wait counter and of the clock-return counter.

Trellis partition bench
-----------------------

``signoff run signoff/trellis.toml`` judges ``trellis`` with a bench of its
own, ``trellis_exact_tb`` (tests/cases/trellis_exact/trellis_exact_tb.sv),
which instantiates ``trellis`` alone as ``dut`` and compares all seven
decision and data pins in every core cycle with vectors from the reference
model. A held value after a decision and the reset value after a restart are
compared as well. ``scan_out`` is not judged, because the netlist drives it
from the chains. Each run drives ``rst_n`` low at 1 ns, before the first
edge of ``core_clk``, clocks the partition at ``+period_ns`` (8.51 ns) and
stops at a watchdog after 2 ms of simulated time. The run is chosen by
``+test``, and an unknown name fails.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - run
     - vectors
     - drives
   * - ``test=workload``
     - ``trellis_workload.hex``, 23,511 cycles
     - 200 us of the detector's input in the model's dual-polarization
       case, with both polarizations locked, at 20 Msym/s
   * - ``test=exact``
     - ``trellis_vectors.hex``, 15,113 cycles
     - the cases in the stimulus table below

A run passes when every pin equals its vector in every cycle. The workload
run also prints ``FIGURE msym_per_s``, the data bits per microsecond between
the first and the last data bit, which sign-off reports as
``bench_msym_per_s`` (20.0007 at 8.51 ns, commit 7b4cb06).

The link bench, in which the partition is ``dut.u_core.u_trellis``, stays in
the configuration as an extra bench with its run ``test=workload``. It
counts for coverage and mutants but not at a release. It is listed without
the instance path, because an extra bench takes no ``instance`` key.

``tests/cases/trellis_exact/gen_vectors.py`` writes both files. It runs the
model's detector (``Trellis`` in ``model/demod.py``) behind the input and
output registers of the partition, with the latencies of :doc:`datapath`
(Trellis detector): the decision leaves 3 cycles after its mid interpolant is
in the input register, and the data bit 4 cycles after. Each line holds the
inputs driven before one rising edge of ``core_clk`` and the outputs expected
after it. The vectors hold one detector size (``STATES`` 4) and must be
generated again after any change of ``STATES``, the tables or the loop
model.

Workload
~~~~~~~~

``gen_vectors.py --test workload`` runs the receiver model on the case that
its own check calls "both polarizations" (12,000 bits at 20 Msym/s, Eb/N0
12 dB, amplitudes 240 and 120, sample clocks at +10 and -10 ppm, RHCP 37.3
samples behind with delays 37 and 0). It records every interpolant that the
combiner passes to the detector, with its core cycle. All three lock flags
of the model are up at 27.2 us. The vectors start at the first on-time
interpolant after 100 us that opens a symbol of parity 0 (model cycle
11,751), after four cycles of reset, so that the partition's parity after
reset agrees with the link's. Between interpolants the inputs hold their last
values, as the combiner's output register does. Every one of the 8,000
interpolants in the window carries both polarizations, the partition makes
4,000 decisions, and after the first 64 each decision bit equals the one
that the model's link made for the same symbol.

The workload run gives the activity for the partition's power. Sign-off
takes it from the run named ``test=workload`` on the final netlist of run 18
(``signoff run signoff/trellis.toml -D flow=build/release/flow --only
power``, at commit 7b4cb06), at the typical corner and a period of 8.51 ns.

.. list-table::
   :header-rows: 1

   * - workload
     - length
     - total (mW)
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
   * - the link bench's, through the top (run 18)
     - 1,290.9 us
     - 5.476
     - 1.109
     - 3.478
     - 0.889
   * - the partition bench's ``test=workload``
     - 200.1 us
     - 5.483
     - 1.109
     - 3.477
     - 0.897

The partition has no clock gate, so the clock tree and the clock pins of all
749 registers switch in every cycle with either workload, and they make most
of the total. The two totals differ by 0.007 mW (0.13%), nearly all of it in
the combinational part, which is 0.008 mW higher on the model's case. That
difference is in the data. The model's case has other amplitudes, noise and
carrier offset than the link bench, and the top's run also holds the time
before lock. It was not broken down further. Glitches are not counted in
either figure.

Exact vectors
~~~~~~~~~~~~~

Idle cycles carry random words, flags and tags throughout, and interpolants
are 1 to 5 cycles apart, with one gap of 20 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stimulus
     - aim
   * - a mid interpolant with no on-time one, two on-time ones in a row, two
       mid ones in a row, 40 symbols with the mid interpolant in the cycle
       after its on-time one
     - the rules for unpaired interpolants, and the on-time terms and tag at
       the shortest spacing
   * - the tables' own channel without noise and with Gaussian noise of 64,
       128, 200, 300 and 500 LSB
     - decisions, errors and data bits with the survivors merged and not
   * - 60 symbols of zeros, 150 within 6 LSB of zero
     - every state's metric tied, survivors that stay apart for more than 32
       symbols, so the data bit depends on the state selected
   * - 720 rounding cases
     - each of the 8 branch patterns with its total 2^j below or above a
       step of the ``>>> 9`` (j from 0 to 8), where its state's compare ties
       or leads by one LSB, or where its state ties the best state or misses
       it by one LSB. A one-LSB error anywhere in the metric path then moves
       a decision, the best state or the error. Where no symbol fits, the one
       that draws the path metrics closest is sent, and the case is tried up
       to four times
   * - 150 symbols at full scale, 200 uniform over the whole range
     - errors clamped at both ends, path metrics wrapping modulo 2^18
   * - four restarts with the survivors filled: two with a symbol between
       its mid interpolant and its decision, one with an on-time interpolant
       held, and one between sections
     - reset of every output, the fill count and the parity

The file holds 15,113 cycles with 3,581 decisions and 3,420 data bits. The
generator counted 20 exact ties in the add-compare-select, 1,216 ties for
the best state, 66 errors clamped high and 47 low, and found 314 of the 720
rounding cases.

``signoff run signoff/trellis.toml --only lock,design,bench`` took 8 s for
the build and both runs, which take 0.12 s of Verilator time together. Both
runs pass in the simulator as well. These inputs were seen to fail: a
flipped expected decision bit in a copy of each vector file (the 1,000th
decision of the workload gave one mismatch in Verilator and in the
simulator), a missing vector file and an unknown run name.

Trellis mutants
~~~~~~~~~~~~~~~

``signoff run signoff/trellis.toml -j 4 -D flow=build/release/flow --only
lock,design,bench,coverage,mutants,gatesim`` at commit 7b4cb06 gave these
figures, with the default draw and seed. The mutant check runs both benches,
and its notes give the partition bench alone, which is what counts at a
release. The link bench alone is from run 18.

.. list-table::
   :header-rows: 1

   * - benches
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - link bench alone (run 18)
     - 15 (50%)
     - 12 (60%)
   * - partition bench alone
     - 29 (97%)
     - 20 (100%)
   * - both
     - 29 (97%)
     - 20 (100%)

The same run passes coverage with 100% of lines (125 of 125) and branches
(46 of 46) by the partition bench alone, and gate-level simulation of both
runs on the synthesized and final netlists of run 18, from three random
starts and from all ones, with ``scan_en`` held at 0. The check itself
proved 3 mutants of the draw over all modules and 1 in control logic
equivalent and replaced them.

The one survivor holds bit 3 of the on-time term of pattern 3 at 1 where it
enters the branch metric sum (``trellis_branch``, ``g_metric[3].total``).
The term is ``608 * y0 - 299,074``. 608 is a multiple of 32 and 299,074
leaves 2, so bits 0 to 4 of every term loaded are 11110 and bit 3 is already
1. The reset value 0 differs, but the sum reaches a pin only through
``branch_metric``, which is loaded only when ``take_mid`` is true, and that
needs ``ontime_held``, which is set only together with a load of the term.
The check's own equivalence proof stopped at its limit without a result.

``tests/cases/trellis_exact/ontime_term_proof.sh`` proves this by induction
in Yosys's SAT solver, from the reset state. Two assertions are bound into
``trellis_branch`` (tests/cases/trellis_exact/ontime_term_check.sv): the
bit is 1 whenever an on-time term is held, and a term is held whenever a mid
interpolant reads it. The proof takes about a second. It also holds for bits
1, 2 and 4, and fails in its base case for bit 0, which is always 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - mutant (draw)
     - status
     - reason
   * - bit 3 of the on-time term of pattern 3 stuck at 1 in the sum with
       its mid product (default draw, the one survivor of this bench)
     - proved
     - the bit is 1 wherever it is read
   * - bit 4 of the on-time term register of pattern 3 stuck at 1
       (``--seed 4``, at commit 11db39a)
     - proved
     - the same proof with bit 4. The register feeds only the sum
   * - the negative clamp of the error of a candidate with ``REF0`` of -608
       read as -1 instead of -2,048 (``--seed 5``, at commit 11db39a)
     - argued, not proved
     - the clamp needs ``y0`` above 1,440. The candidates are pattern 1 at
       state 0 and pattern 4 at state 2, and at such ``y0`` the candidate
       of ``REF0`` -416 from the same predecessor (pattern 5 at state 2, or
       pattern 0 at state 0) has a branch metric at least 379 larger. The
       clamped candidate then never wins the best state, and only the best
       state's error reaches ``dec_err``

The draws of ``--seed`` 2 to 5 were run at commit 11db39a with both benches,
when the partition bench held the exact vectors alone, and caught 30, 30, 29
and 29 of 30 and 20 of 20 each. They have not been run with the partition
bench as the main bench.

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

Scan shift
----------

``tests/cases/scan_shift/shift.sh`` runs a level's netlists in the
four-state simulator with the kit's cell, pad and SRAM models and their
specify blocks off. The testbench takes the tester's part. It drives every
input, ``scan_en`` included, at one drive time after each rising edge of the
40 ns test clock, and strobes ``scan_out`` 35 ns after the edge. The scan
inputs carry 512 random bits, and every other input takes a random level in
every cycle. With ``test_mode`` high the bench shifts, runs one capture cycle
(``scan_en`` low from the drive time of one cycle to that of the next), and
shifts again. Each bit must come out of its chain exactly its shift cycles
later in both shifts, the number of which comes from the stitch's chain file,
whose lengths must add up to the scan registers of the netlists. The first
shift leaves every chain full of ones, so the run also fails when the capture
cycle changes no bit of a chain. Every level runs twice, with the drive at
8 ns and at 12 ns, the two ends of the tester's window.

.. list-table::
   :header-rows: 1

   * - netlists
     - at 8 ns
     - at 12 ns
     - bits changed by the capture (chain 0, chain 1)
   * - placed ``trellis``
     - pass
     - pass
     - 104, 43
   * - placed ``akikiki`` and ``trellis``
     - pass
     - pass
     - 895 (96 unknown), 706
   * - routed ``trellis`` of run 23
     - pass
     - pass
     - 104, 43
   * - routed ``akikiki`` of run 23, release 1.0 and release 1.1
     - pass
     - pass
     - 895 (96 unknown), 706 in both
   * - placed ``trellis`` with a register cut out of chain 0 and an inverter
       in chain 1
     - fails, as it must
     - fails, as it must
     - not judged
   * - placed ``trellis`` with ``scan_en`` tied high at its loads
     - fails, as it must
     - fails, as it must
     - 0, 0

The placed netlists were written from the placed databases of the working
build, whose routed netlists are those of run 23. ``make scan-shift-test``
runs the two planted faults. A drive at 25 ns, after the falling edge, was
run once on the placed top and lost 536 of the 1,024 bits of each chain,
because the falling-edge registers at the chain heads then take each bit a
cycle late.

The simulation has no delays, so a change at 8 ns and one at 12 ns both
settle before the falling edge at 20 ns, and the two runs give the same
figures. They show that the chains shift, capture and shift again with every
input and ``scan_en`` changed anywhere in the window, that the falling-edge
heads take the tester's bit in the cycle that drives it, and that no other
input disturbs the shift. They do not show setup or hold at any register or
scan enable. Those rest on static timing in ``shift`` and ``capture`` with
the input delay of 8 to 12 ns. The captured values are not compared with
anything, and the 96 bits of chain 0 that are unknown after the capture have
not been traced to their registers.

Combining loop on the routed netlists
-------------------------------------

``tests/cases/loop_latency/netlist.sh`` measures the combining loop on the
routed netlists of ``akikiki`` and ``trellis`` in the four-state simulator,
with the kit's cell, pad and SRAM models and their specify blocks off
(``make loop-latency-final``). The testbench drives the stimulus of the RTL
loop latency check for 40,000 core cycles and reads the ``trellis`` input
register and the error detectors' arrival, phase and gain registers by their
flat names. The check fails on a missing netlist or probe, an unknown probe
value after reset or too few decisions, and when the loop takes more than 12
cycles.

.. list-table::
   :header-rows: 1

   * - netlists (run 13)
     - phase accumulator
     - weight register
     - result
   * - routed ``akikiki`` and ``trellis``, 6,127 decisions per polarization
     - 8 to 10 cycles
     - 9 to 11 cycles
     - 11 cycles, pass
   * - the same with two registers added on the decision nets
     - 10 to 12 cycles
     - 11 to 13 cycles
     - 13 cycles, fails, as it must

The figures equal those of the RTL. The simulation has zero delays, so it
counts the loop's register stages and leaves their timing to static timing.
One run takes about 2 minutes.

Status
------

Every run of the top's bench passed on the RTL at commit 689ccf5, and every
run of the partition bench at commit 7b4cb06. At commit c8e8b50 the twelve
runs of the top's bench took 11.8 s of Verilator time together, within the
40 s that sign-off allows. A release counts only these two benches and
leaves out the link bench where it is an extra bench of the partition. Each
meets its mutant and coverage bars alone. The top's bench caught 26 of 30
mutants and 18 of 20 in control logic and reached 97.9% of lines and 96.7%
of branches at commit 689ccf5, where all twelve runs also passed on the
synthesized and routed netlists of run 18. The partition bench caught 29 of
30 and 20 of 20 and reached 100% of lines and branches at commit 7b4cb06,
where both of its runs also passed on the netlists of run 18. Run 21, the
release at commit 71168ac with the combiner's reset fix and the second
symmetry case, repeated all of them on one commit with the same figures: the
top's twelve runs and the partition's two pass on the RTL and, from three
random starts and all ones, on the synthesized and routed netlists of run 21,
and the release bars pass at both levels. Run 23, release 1.1 at commit
4c3fd03, ran the same on the ECO release's sources: the top's twelve runs
pass on the RTL and, from three random starts and all ones, on the
synthesized and routed netlists of the ECO, its bench catches 26 of 30 and 18
of 20 mutants and reaches 98.2% of lines and 97.0% of branches, and the
release bars pass at both levels. With the timing limit part, on commit
ec5005b, the twelve runs took 11.2 s of Verilator time together, of which
``test=exact`` took 1.6 s for 1,955 us of simulated time (7.6 s and 0.5 s
for 891 us in the same kind of run without it, at another load of the
machine). On commit aaef537, which adds the pull-in window to that part,
``signoff run signoff/akikiki.toml -j 4 --only lock,design,bench`` passed
all twelve runs in 6.2 s of Verilator time together, of which
``test=exact`` took 0.9 s for 2,060 us of simulated time. With that bench,
``--only lock,design,bench,coverage,gatesim`` on run 30's build of release
1.3 passed every run on the RTL and, from three random starts and all ones,
on the synthesized and routed netlists, with 98.2% of lines and 97.0% of
branches as before.

These weaknesses and misses are open:

- A deep fade of the polarization with the larger weight gave one wrong bit
  before its lock flag fell in 1 of 3 probes of the RHCP master fade at other
  weights (``tb/pending``).
- A polarization paired but not summed follows an error from a sum without
  it, and within a few hundredths of a sample of a residual of one half the
  first start can learn the residual on wrong flags (``tb/pending``); neither
  is run by the bench.
- No bench run moves the residual by a fraction of a sample without
  ``rst_n``, which the combiner learns again (design review V2).
- The return and master fade phases fail on release 1.6 only at their exact
  settings (see Runs on release 1.7's RTL).
- No bench run lies between 5.4 and 8.2 Msym/s, where the sample period is
  tracked rather than loaded.
- Five survivors of the top and one mutant of an earlier draw of the
  partition are argued, not proved. The partition's draws of ``--seed`` 2
  to 5 have not been run with the partition bench as the main bench.
- The timing limit part catches a lower integrator limit compared a few LSB
  off only by chance on each seed. Seeds 1 to 8 caught it.
- The timing limit part's check that all three lock flags are high 2,000
  symbols after the reset settings has been seen to fail only on a copy of
  the bench. No copy of the RTL was found that reaches it (see Exact run).
- The timing limit part passes an integrator held at its lower limit once
  reached, a lower integrator limit removed, and one set to +2^22, because
  the output stays clean after the return in each (see Exact run).
- The limits of the bench above stand, among them the lowest symbol rate,
  which is not run.
- The scan shift simulation has no delays, so it says nothing of timing at
  either end of the tester's window, and it does not judge the captured
  values.

Before the RTL was complete, the link bench's stimulus and checkers were
run against a behavioural stand-in of the pins, which showed that each kind
of check fails on a faulty response (a drop flag that discards the first
frame after reset, a read cut by ``rst_n`` that still returns data, a
6-cycle bit clock at 20.01 Msym/s, captures that never finish). Mutants of
the run at commit 689ccf5 make the test mode exit, zero input, first words,
left-out and symmetry parts of ``test=exact`` fail. The late read's checks
were seen to fail on a mutant whose held SPI answer is never loaded while
they were a run of the separate exact bench, and have not been seen to fail
since they moved into ``test=exact``. The timing limit part fails on the
copy of the RTL with the LHCP lower limit compared at -2^22 + 16, with 6 of
64 pairs differing under sign-off's bench and 4 in the simulator (seed 1).
Its pull-in window fails on ``held_adj.patch`` and its lock flag check on
the bench copy of ``zero_input.patch`` (see Exact run).

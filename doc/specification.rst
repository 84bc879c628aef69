akikiki-demod specification
===========================

akikiki-demod is a dual-polarization combining SOQPSK-TG demodulator. It takes
left-circular (LHCP) and right-circular (RHCP) complex baseband from a dual
downconverter at two samples per symbol, up to 20 Msym/s, tracks carrier
phase, gain and symbol timing on each polarization, combines the two streams
and detects the data with one trellis detector. The core clock is 117.5 MHz
(8.51 ns). The chip is built in IHP SG13G2 at ``STATES`` = 4 with six 512x32
single-port SRAMs and a 64-pad ring. The cell counts, areas and utilization
of the current release stand once, in the integration notes (Size).

The first estimate was about 32,000 cells. The two polarization pipelines
alone take 44,721 cells against the 17,000 or so that the estimate allowed
them (run 06), mostly in the complex multipliers of the error detectors,
derotators and interpolators. The estimate under-counted these multipliers,
because the kit has no full-adder cell and each adder bit of a product is
built from several simple gates. The state
count is the one lever on the size that the specification leaves open, and
``STATES`` = 4 is its smallest value.

The modulation is SOQPSK-TG as defined in IRIG Standard 106, Telemetry
Standards, Chapter 2 (SOQPSK-TG): ternary precoding, modulation index 1/2, and
the TG frequency pulse of length 8 bit times (rho 0.7, B 1.25, T1 1.5, T2 0.5).
A symbol here is one bit interval, so the output bit rate equals the symbol
rate.

The ports, the SPI frame and the register map are in :doc:`interface`.
The number formats and arithmetic of every stage are in :doc:`datapath`.

Operating range
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - symbol rate
     - 2 to 20 Msym/s
   * - sample clock (``lhcp_clk``, ``rhcp_clk``)
     - twice the symbol rate, 4 to 40 MHz, each asynchronous to the core and
       to the other
   * - input rate tolerance
     - the symbol rate lies within 500 ppm of half the sample clock rate, and
       the sample clock within 40.02 MHz
   * - core clock
     - 117.5 MHz within 100 ppm
   * - SPI clock
     - 25 MHz at most
   * - feed path difference
     - 0 to 1,023 samples, removed by the alignment delays
   * - output bit clock
     - mean rate equal to the symbol rate, 20 MHz at most for inputs within
       20 Msym/s

The lowest symbol rate sets the clock-loss threshold: at 2 Msym/s each level of
the sample clock lasts 125 ns (14.7 core cycles), and a clock is declared lost
after 64 core cycles (545 ns) with no edge.

Design levels
-------------

The design has two levels. ``akikiki`` is the chip: pad ring, both polarization
front ends, the combiner, control, capture, output and all six SRAMs.
``trellis`` is a hardened partition at the centre of the core that holds the
detector. It has one clock, is instantiated once, and carries the state count,
so a derivative with another state count closes only this block again.

The state count is the package parameter ``STATES`` in ``demod_pkg`` (4, 8 or
16). It is chosen from the logic cell counts of the first synthesis of both
levels so that their sum comes nearest the estimate of 32,000 cells. The
choice and the counts are recorded in the project's run records.

Data flow
---------

Every unit runs on ``core_clk`` unless stated. Each polarization pipeline
accepts one sample in every core cycle, so the core has nearly three times the
40 Msps peak in hand. Samples move with valid strobes, and idle stages are
clock-gated.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - pad ring
     - ``pad_ring``
     - 38 signal pads and 26 supply pads
   * - sample capture (x2)
     - ``sample_capture``, ``async_fifo``
     - DDR input registers on the forwarded sample clock (I on the rising
       edge, Q on the falling edge, 10 bits each) and a Gray-pointer FIFO
       into the core clock
   * - DC and AGC (x2)
     - ``dc_agc``
     - DC removal and power-normalizing gain, 10-bit in, 16-bit out
   * - alignment delay (x2)
     - ``align_delay``
     - 0 to 1,023 samples of delay in two 512x32 banks, and the arrival
       time stamp
   * - interpolator (x2)
     - ``interpolator``
     - linear interpolator and timing NCO, two interpolants per symbol, each
       with a count, an on-time flag and a time stamp
   * - derotator (x2)
     - ``derotator``
     - phase NCO, sine and cosine table, 12-bit complex multiply
   * - gain tracker (x2)
     - ``gain_tracker``
     - combining weight applied to I and Q
   * - error detectors (x2)
     - ``error_detector``, ``loop_filter``
     - phase, gain and timing error detectors and their loop filters
   * - combiner
     - ``combiner``
     - pairs the two streams by time stamp through skew FIFOs, sums them,
       single-polarization modes
   * - capture
     - ``capture``
     - writes cophased LHCP and RHCP interpolants into the two capture
       SRAMs, read back over SPI
   * - SPI and registers
     - ``spi_slave``, ``register_file``
     - SPI slave in the SPI clock domain, register file, crossings
   * - bit output
     - ``bit_output``
     - output FIFO, fill-paced bit clock generator, data output
   * - lock and interrupt
     - ``lock_irq``
     - three lock detectors, interrupt status and mask
   * - clock, reset and test
     - ``clock_reset``
     - test clock muxes, reset synchronizers, clock-loss monitors
   * - trellis
     - ``trellis``
     - branch metrics, add-compare-select, survivor paths, early decision

Library cells and macros are reached only through wrappers:
``sram_512x32`` (the SRAM), ``clock_mux`` (``sg13g2_mux2_2``), ``reset_mux`` (``sg13g2_mux2_2``, the test
bypass of each reset), ``clock_buffer`` (``sg13g2_buf_8``) and ``sync_cell`` (a
two-register synchronizer). A reset bypass is one mux cell because synthesis
builds a multiplexer from gates that can keep a redundant product of
``rst_n``, through which ``rst_n`` would reach the registers behind a reset
synchronizer.

Receiver algorithm
------------------

SOQPSK-TG with its precoder behaves as offset QPSK with intersymbol
interference. At the decision instant of symbol *k* the signal lies on an
axis that alternates between the real axis (even parity) and the imaginary
axis (odd parity), and its sign there carries the data bit. The component at
right angles to that axis is the other axis in mid-transition. For a symbol of
parity *p* the on-axis and off-axis parts of a complex sample *x* are

.. list-table::
   :header-rows: 1

   * - parity
     - on-axis part ``on(x)``
     - off-axis part ``off(x)``
   * - 0
     - ``Re(x)``
     - ``Im(x)``
   * - 1
     - ``Im(x)``
     - ``-Re(x)``

Each interpolator produces two interpolants per symbol: the on-time
interpolant at the decision instant and the mid interpolant half a symbol
later. The on-time flag marks the first. The parity of a symbol is that of the
detector's own symbol count, so the receiver can lock at any of four phases:
the output then equals the data, its complement, or the data with alternate
bits complemented, after a fixed delay. Frame synchronization downstream
resolves this, as for any SOQPSK receiver.

The detector is a Viterbi detector over the combined samples. Its expected
values come from the tables in ``demod_tables_pkg``, which the reference
model computes from the SOQPSK-TG waveform.

Timing recovery
~~~~~~~~~~~~~~~

Each polarization's timing loop starts on a timing error detector that needs
neither decisions nor carrier phase. SOQPSK-TG has a constant envelope, so
the Gardner form on the complex interpolants,
``Re(conj(m[k-1]) * (x[k] - x[k-1]))``, is zero on average at every timing
offset and cannot be used. The square of the signal has a mean that
alternates in sign from one symbol to the next, so the detector averages
``s[k] * x[k]^2`` and ``s[k] * m[k]^2`` over about 16 symbols, with ``s[k]``
alternating, and forms

``e = NDA_SIGN * Re(avg(s * m^2) * conj(avg(s * x^2)))``,

where ``x`` are on-time and ``m`` mid interpolants. The mid average crosses
zero at the decision instant, and the product removes the carrier phase.
Once the polarization's lock detector reports lock, the loop changes to the
decision-directed form

``e = DD_SIGN[p] * off(x[k]) * (d[k-1] - d[k+1])``,

with ``x[k]`` the polarization's derotated on-time interpolant, ``d`` the
early decisions (+1 or -1), ``DD_SIGN[0] = DD_SIGN`` and
``DD_SIGN[1] = -DD_SIGN``. It changes back when lock is lost. The timing loop
has no latency limit.

The timing loop filter steps the interpolator by ``65536 + adj`` for each
input sample, so one step of ``adj`` is 15.3 ppm of the interpolant rate, and
``adj`` is clamped to -1,024 to 1,023 (1.56%). The input rate tolerance of
500 ppm needs 33 steps. The integrator is held within -2^22 and 2^22 - 1,
which is 64 steps (977 ppm) on its own, twice the tolerance. The proportional
term can still take ``adj`` to either clamp for one update. While ``adj`` is
held at a clamp the integrator goes on integrating, but only up to its own
limits.
In release 1.0 the integrator ran to its 32-bit limits, 16 times the range of
``adj``, and after ``TIMING_KI`` had been 15 for 100 us both integrators rested
near 1.1e9 with ``adj`` at 1,023, the interpolants 1.6% slow and every lock
flag high.

When ``TIMING_KI`` or ``TIMING_KP`` is changed and later set back to its
reset value, with the input inside the operating range, each timing loop
starts from at most 977 ppm off and pulls in again. From 2,000 symbols after
the second write (100 us at 20 Msym/s) the interpolants keep pace with the
input, so the output carries one bit for each symbol sent and no bit error,
and the lock flags are high. The reference model pulls in from the clamp in about 1,000
symbols.

Carrier and gain recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

For every early decision ``d[k]`` of the combined stream, each polarization
that fed that symbol finds its own derotated on-time interpolant ``x[k]`` by
the interpolant count carried with the decision. Its phase error is
``d[k] * off(x[k])``, and its gain error is ``err[k] * on(x[k])``, where
``err[k]`` is the detector's reference on-axis value less the combined
on-axis value. The gain loop is therefore a least-mean-squares combiner: it
converges to weights in proportion to each polarization's signal amplitude
over its noise, and holds the combined amplitude at the detector's reference
level. A polarization without signal is weighted towards zero.

The frequency word of each phase NCO is 24 bits wide, and the NCO uses it
whole, so it spans half a turn per interpolant either way (one unit is
2^-23 of the symbol rate). The chip tracks carrier offsets within 0.5% of
the symbol rate either way (100 kHz at 20 Msym/s, a word of 41,943). Each
word saturates at -2^16 and 2^16 - 1 (0.78% of the symbol rate), so no
update at any ``PHASE_KI`` takes it further out. The proportional term and
``theta`` are not bounded.

From either bound, one polarization alone, with no locked partner, pulls in
to a carrier at either edge of the range within 10,000 symbols at the reset
loop settings, and both polarizations together from opposite bounds within
4,000 symbols. In the reference model the slowest cases took 5,131 and 1,318
symbols. The bound follows from the range: 2^16 is the smallest power of two
above 41,943, and a bound of 2^17 took up to 19,761 symbols for one
polarization alone. Without the bound one polarization alone pulls in from
about 90,000 (1.07% of the symbol rate), so a word thrown out by a
``PHASE_KI`` excursion, or walked away by noise while its polarization
faded, could rest beyond that range with its polarization unlocked.

When one polarization fades to noise and the other stays clean, the clean one
carries every bit. A fading polarization's own noise, which its AGC holds at
the normal level, would outweigh the other's signal well before its lock flag
can fall, because the gain loop lowers a weight only as fast as the noise
allows. The combiner therefore compares the two polarizations' signal against
the decisions and leaves out of the sum one whose signal has fallen below half
the other's, and the polarization that stays takes half its weight. A
polarization that enters the sum after a fade or a restart takes half the
master's weight (:doc:`datapath`, Combiner). ``GAIN_SHIFT`` resets to 3, so
that the gain loop follows the weights that an entry or a fade leaves. The bench's fade
run judges every bit through fades over 50 to 80 us at 20 Msym/s: on a steady
link at Eb/N0 18 and 28 dB, 1 ms after the other polarization's return, and
0.7 ms after its soft reset.

The gain accumulator has 24 bits and the weight follows bits 22 to 11, so the
weight is held at 4,095 while the accumulator lies above 2^23. After a signal
of 8 LSB has driven both weights to 4,095, both leave it within 0.7 us of the
signal's return to its normal level, with no bit error (the bench's workload
run, probed in run 42).

Pairing the polarizations
~~~~~~~~~~~~~~~~~~~~~~~~~

The two sample clocks are asynchronous and each polarization has its own
timing loop, so the streams are paired by time, never by sample index or
count. Each alignment delay stamps every sample that leaves it with one shared
free-running core cycle counter, smoothed by a first-order tracking filter to
remove the jitter of the sample FIFO. The interpolator adds its fractional
interval times the smoothed sample period to the stamp of the sample before
it. Both streams then carry times on one base, after the whole samples of
the feed path difference have been removed. The fraction of a sample that
remains, up to half a sample, stays between the stamps of the two
interpolants of one instant.

The combiner holds up to eight interpolants of each polarization in a skew
FIFO. It pairs the two heads when their on-time flags agree and their stamps
differ by less than one measured sample period. Where the flags differ and
the stamps lie within half a period, the head of the other polarization is
dropped. Any other head that cannot be paired is removed, the older first,
and a lone head is removed once the other polarization has delivered nothing
for four sample periods. While the master's FIFO holds six interpolants or
more, its heads go out alone and the other's are dropped. In automatic mode a
removed head of the master still goes out alone, so the master's symbol
sequence stays whole while the other polarization restarts.

The master is the polarization whose on-time flags the combined stream
carries. It keeps the role while it delivers, and the role passes to the
other polarization when the master stops delivering (a restart, a delay
refill or a clock loss). It also passes to a locked other polarization when
the master has lost lock, is weighted below a quarter of the other, or below
half of it while the other is joined.

The other polarization is summed into the combined sample while it is joined
and locked, or while the master has no lock, but it is paired and receives
decisions throughout. A joined polarization that loses its lock, as in a deep
fade, leaves the sum and its weight decays towards zero. Its flags are
judged in blocks of 32 pairs and close heads against the residual, the stamp offset that its
interpolants of the master's flag keep when its flags are right. The residual
is learned after reset from a locked polarization and kept until the next
``rst_n``, because a restart, a delay refill and a clock loss leave the feed
path difference as it was, and near half a sample of residual the stamps
alone cannot tell right flags from wrong ones. A block that lies a period
away from the residual sends the other polarization's interpolator a swap of
its flag. A polarization that returns after a restart, a delay refill or a
clock loss is paired with the master at once and summed only once it is
locked and its offsets lie steady within a quarter period of the residual, so
it takes the master's flags before it changes the combined stream, and the
stream keeps its flag phase. Pairing needs no count offset, so it survives a
polarization restart, a change of alignment delay and sample clocks of
different frequency. The count of each interpolant is used only inside its own
polarization, to find the sample that matches a returning decision.

Combiner modes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - value
     - combined sample
   * - automatic
     - 0
     - both polarizations while both are feeding, otherwise the one that is
   * - both
     - 1
     - paired sum only; unpaired interpolants are dropped
   * - LHCP only
     - 2
     - LHCP interpolants
   * - RHCP only
     - 3
     - RHCP interpolants

A polarization is feeding while it is out of soft reset, its sample clock is
present and the combiner mode selects it (automatic and both select either
polarization). ``STATUS``, the capture and the combiner use this one
definition. A mode change takes effect at the next interpolant that reaches
the combiner head. The skew FIFOs are emptied at a mode change, so no
interpolant from before the change is combined with one from after it.

The combining loop
------------------

The loop runs from a combined sample registered at the detector input to
corrected phase and gain in both polarizations, and takes at most 12 core
cycles. A decision needs both interpolants of its symbol, so the loop is
counted from the first of them. At the 40 Msps peak the second follows about
3 cycles later.

.. list-table::
   :header-rows: 1

   * - cycle
     - register stage
     - where
   * - 0
     - on-time interpolant at the detector input
     - ``trellis`` input register
   * - 3
     - mid interpolant of the same symbol
     - ``trellis`` input register
   * - 4
     - branch metrics (the on-time terms are formed while the mid
       interpolant is awaited)
     - ``trellis``
   * - 5
     - path metrics and decision bits (one-cycle add-compare-select)
     - ``trellis``
   * - 6
     - early decision, parity, error and tags at the partition output pins
     - ``trellis`` output register
   * - 7
     - decision after the route across the core
     - arrival register in each polarization
   * - 8
     - history read by count, phase error
     - error detector
   * - 9
     - gain error product; phase NCO accumulator with the proportional term
       added directly
     - error detector, derotator
   * - 10
     - combining weight
     - gain tracker

Every ``trellis`` port is registered next to its pin, so the routes across the
core own a whole cycle each way. The latency is measured in simulation at the
40 Msps peak by the project's loop latency check, on the RTL and on the routed
netlists of both levels, from the detector input register to the phase and
weight registers of both polarizations, and must not exceed 12 cycles.

Memories
--------

All six SRAMs are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``sram_512x32``,
which ties the BIST inputs low, the bit mask high and ``A_DLY`` high, and
registers the read data next to the macro. The macro's clock-to-output is 6.4
to 6.7 ns at the slow corner, so read data is used two cycles after the read.

.. list-table::
   :header-rows: 1

   * - instances
     - use
     - word
   * - 2 per polarization
     - alignment delay, even and odd sample banks
     - I[31:16], Q[15:0], 16 bits each
   * - 2
     - capture, one for LHCP and one for RHCP cophased interpolants
     - I[31:16], Q[15:0], 12-bit values sign-extended

Each alignment bank is single-port. Samples are written as even and odd pairs,
so a pair goes to both banks at one address in one cycle, and the delayed pair
is read from both banks in another cycle. An odd delay takes one extra sample
register. Each polarization therefore moves one sample in and one out every
cycle on average, and no bank sees two accesses in a cycle at any delay. A
delay change takes effect on the next pair. The delayed stream then carries no
valid samples until the new delay has filled.

A capture is armed over SPI and fills 512 paired interpolants of each
polarization from the combiner's output. A polarization's part of the capture
ends when it has 512 words, or whenever that polarization is not feeding the
combiner (soft reset, clock loss, or a single-polarization mode that leaves it
out), including at the moment of arming. Each part keeps a word count and a
flag that says whether it ended early. The capture-done interrupt fires when
both parts have ended. A stop bit ends both parts at once. Arming while a
capture runs restarts it from word 0. While a capture fills, SPI reads of the
capture memories are not performed and return the busy status.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``core_clk``
     - pad ``core_clk``
     - 8.51 ns in ``func``, 40 ns in ``shift`` and ``capture``
     - every core register, the trellis, and every register in the test
       modes
   * - ``lhcp_clk``, ``rhcp_clk``
     - pads of the same names
     - 25 ns, both edges
     - DDR capture and the FIFO write side only
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 40 ns
     - SPI shift registers only
   * - ``spi_frame``
     - falling edge of pad ``spi_csn``, through the frame clock mux
     - 1,970 ns (a 48-bit frame and the 50 ns gap)
     - the SPI drop flag only
   * - ``bit_clk``
     - bit clock generator register, through ``clock_buffer``
     - 5 core cycles at the shortest
     - generated from ``core_clk``
   * - ``out_clk``
     - pad ``out_clk``
     - as ``bit_clk``
     - forwarded clock on the output port

The data output carries one bit per symbol, and no whole divider of
117.5 MHz gives 20 MHz (divide by 6 gives 19.58 MHz). The bit clock generator
is an accumulator that paces the output FIFO, and a proportional-integral
correction from the FIFO's fill level sets its rate, so the mean bit clock
rate equals the data rate whatever the tolerance of the two oscillators. Each
bit clock period is high for exactly 3 core cycles and low for 2 or more, so
5-cycle periods (23.5 MHz) occur only above 19.58 Msym/s. The limit of 20 MHz
applies to the mean rate. ``out_data`` changes with the falling edge of
``out_clk``, so it is valid at least 17 ns before and 25.5 ns after each
rising edge. The constraints time the shortest shape as a generated clock
with ``-edges {1 7 11}``, which bounds both checks. No register is clocked by
``bit_clk``: the generator and the data register run on ``core_clk``.

The pace is computed in core cycles. ``rate`` is an unsigned 32-bit register
with 8 fractional bits and ``pace`` an unsigned 24-bit accumulator, so a step
of 2^24 is one bit per core cycle. ``fill`` is the FIFO fill level (0 to 64)
and ``e = fill - 32``. The rate estimator's window of 16,384 cycles opens with
the first bit that arrives while the detector lock is set. A window is asked
for at reset and, after the first start, by every fall of the detector lock,
every FIFO overflow and every underflow, because the link may have come back
at a new symbol rate. Bits without lock arrive with the gaps of acquisition
and of alignment delays written after reset, so a fall of the detector lock
inside a window ends it without a result. The window also counts its bits in
four quarters of 4,096 cycles, and it ends without a result when the largest
and smallest quarter counts differ by more than 3 bits. A pause of the bits
while the lock holds (one polarization in soft reset in mode both, a refill)
would otherwise shorten the count. In the bench's runs the quarters of
windows without a pause differed by 3 bits at most (run 42), and a window
dropped for its own spread only delays the first start by one window. A window that ends without a result leaves the request set,
so the next bit that arrives with the lock set opens another. At the first
start the output waits for a window with a result, and the bits that arrive
before it has closed are discarded. A later window runs while the output
keeps running or refilling. Once a window has closed with a result and ``n``
bits counted:

.. code-block:: text

   m    = min(n << 18, STEP_MAX << 8)
   rate = m            at the end of the first window, and of a later one
                       when m > rate + (rate >> 6) or m + (m >> 6) < rate
   step = clamp((rate >> 8) + (e << 10), 0, STEP_MAX)   registered every cycle
   STEP_MAX = 3,355,443                             floor(2^24 / 5)

and in every cycle while the output runs:

.. code-block:: text

   {due, pace} = pace + step                        due is the carry
   rate        = clamp(rate + (e << 2), 0, STEP_MAX << 8)

Each bit of fill error changes the bit rate by 2^-14 bits per core cycle
(7.2 kbit/s) through the proportional term, and the integral term removes
the remaining offset. The loop is
critically damped with a natural time of 2^15 cycles (279 us). ``STEP_MAX``
keeps every carry at least 5 cycles from the one before. At a carry with a
bit presented, ``out_clk`` rises for 3 cycles, and the next bit is taken from
the FIFO in the cycle in which ``out_clk`` falls. A carry that finds no bit
presented (the FIFO was empty at the last falling edge) is an underflow: the
output stops with ``out_clk`` low and starts again once the FIFO holds 32
bits, at the rate and integral term that it holds, with no bit discarded. A
later window replaces the rate only when it has moved by more than 1/64, so
that the rounding of ``n`` (one bit in 2,789 at 20 Msym/s) never steps a rate
that the loop has trimmed, and a new symbol rate is followed within one
window of the relock without ``rst_n``. The
first period after a start carries the
``out_data`` that is already there (0 after reset, the last bit sent after an
underflow), so that ``out_data`` never changes away from a falling edge.

In the bit output's unit testbench the mean output rate stays within 22 ppm
of the input at 20 Msym/s over 1 ms, the fill level stays within 31 to 33,
and a step of 1,000 ppm in the input rate moves it to 35 at most. Because
the fill level moves by one or two bits across any window, a rate measured
over ``N`` bit periods can differ from the input rate by up to 2/``N``
(100 ppm over 1 ms at 20 Msym/s).

Crossings are the two sample FIFOs (Gray-coded pointers), the SPI to register
file requests and read data (a toggle handshake with held data), the
clock-loss monitors and the reset synchronizers. Each is bounded by
``set_max_delay -ignore_clock_latency`` and no clock group cuts it.

Resets
------

``rst_n`` asserts asynchronously and releases through a synchronizer in the
core and in each sample clock domain. Each domain can also be reset alone.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - all
     - the whole chip to its reset state; every register field to its reset
       value
   * - polarization soft reset (``CONTROL.LHCP_RESET``, ``CONTROL.RHCP_RESET``)
     - that polarization's sample domain and core pipeline
     - the polarization stops and drops its samples, its FIFO, delay, loops,
       counts and stamps restart, it stops feeding the combiner, and the
       combiner runs on the other polarization in automatic mode
   * - ``spi_csn`` high
     - SPI shift logic
     - held in reset asynchronously and released by ``spi_csn`` falling, so
       every frame starts clean
   * - sample clock loss (per polarization)
     - that polarization
     - as its soft reset, until the clock has run again for 64 core cycles

The SPI domain has no ``rst_n`` synchronizer, because its clock does not run
between frames. A frame during any part of which ``rst_n`` was low is dropped
whole: a drop flag is set asynchronously while ``rst_n`` is low and cleared
when ``spi_csn`` falls with ``rst_n`` high. The shift logic is held in reset
while ``spi_csn`` is high or the flag is set, so the first frame after
``rst_n`` rises is accepted even when ``spi_csn`` was high throughout the
reset. The flag is a register clocked by the falling edge of ``spi_csn``
(``core_clk`` in test mode). The first ``spi_sclk`` rising edge after
``rst_n`` also takes the bit count and the read flag as 0, because the shift
reset is low from power-up until the first frame, and a simulator applies an
asynchronous reset only on its edge. The SPI request toggle and the held address and
data are reset by ``rst_n`` alone, never by ``spi_csn``.

A read request crosses into the core when its header is complete, and the
answer must be back in the SPI domain, through a two-register synchronizer on
``spi_sclk``, by the rising edge of frame bit 22. That leaves 6 SCLK periods
(240 ns at 25 MHz) for the crossing, the register or capture memory read and
the return. The slowest answer, a capture memory read, takes 10 core cycles
(85 ns) in the unit testbench of the SPI port.

The clock-loss monitor of each polarization samples the pad clock through a
synchronizer on ``core_clk`` and is reset by ``rst_n`` alone, outside the
polarization reset, so it sees the clock return. A clock is lost after 64 core
cycles with no edge, and present again once edges have arrived with no gap of
32 cycles or more for 64 core cycles. Both counts start from the edge as seen
after the synchronizer, so at the pin the flag rises 66 to 68 core cycles
after the last edge and falls 66 to 68 cycles after the first edge of a clean
return. The monitor starts with the clock present when ``rst_n`` rises, so a
clock that is absent from reset on is declared lost 64 cycles later and sets
``CLOCK_LOSS``.

No port accepts a transfer while the logic behind it is in reset. Sample
words of a polarization in reset are dropped, SPI frames cut by ``rst_n`` are
dropped (writes discarded, reads return zero), and the output FIFO holds no
bits while the core is in reset.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - ``func``
     - 0
     - 0
     - 8.51 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns
   * - ``capture``
     - 1
     - 0
     - 40 ns

``capture`` exists so that hold on the functional paths between the test
clock branches (sample FIFOs, SPI handshake) is timed and repaired. Every
register is a scan register. In test mode the clock muxes put every register
on ``core_clk``, the reset synchronizers pass ``rst_n`` straight through, and
``scan_out`` is driven by the chains; in functional mode ``scan_out`` is held
low. Clock gates are ``sg13g2_slgcp_1``. Each gate's test pin takes
``scan_en`` or the inverted reset of its registers, so every register shifts,
and in ``capture`` each gate follows its enable.

There are two chains, ``lhcp_data[0]`` to ``scan_out[0]`` and ``rhcp_data[0]``
to ``scan_out[1]``, balanced within 5% and stitched by location. Each passes
through one of the two chain segments that ``trellis`` declares in its RTL
(``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``). Falling-edge registers (the
DDR Q capture and the MISO register) head their chains, so no chain goes from
a rising-edge to a falling-edge register, and no lockup latch is used. No
synchronizer's first stage, and no stage of a reset synchronizer, ends a chain
or leaves it for a ``trellis`` segment. Chain n enters ``trellis`` at
``scan_in[n]`` and leaves it at ``scan_out[n]``.

A chain whose head is a falling-edge register delivers each bit one shift
cycle before its length in registers, because the head takes the bit at the
falling edge of the cycle in which the tester drives it. The RTL ties
``scan_out`` low, and the layout drives each scan output pad through an AND
gate of the chain end and ``test_mode``.

Floorplan
---------

The die is square and set by the core, not by the pads. Each side of the ring
holds 16 pads of 80 um between two 180 um corners, 1.92 mm in all. From the
die edge to the inner edge of the pads is about 320 um (70 um seal ring
offset, 70 um bond pad, 180 um pad), and the core ring and pad routing take
about 40 um more. The outline is derived in :doc:`floorplan` from the first
synthesis and is frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band, about 0.5 mm wide
     - LHCP capture near the ``lhcp_clk`` pad, its front end, and its two
       alignment SRAMs stacked against the west core edge with their pins
       facing the logic
   * - south band, about 0.5 mm high
     - RHCP likewise, its two alignment SRAMs side by side along the south
       core edge, oriented so that their pins face north
   * - centre
     - ``trellis`` and the combiner, between the two bands
   * - north band
     - the two capture SRAMs along the north core edge west of the keep-out,
       pins facing south, with SPI, registers, bit output and lock logic by
       the north pads
   * - northeast corner
     - 250 um square keep-out: no cells, no rows and no metal below
       TopMetal1, for the probe pads of the process monitor

SRAMs take R0, MX, MY or R180 only, never a 90-degree turn, because their
Metal4 supply pins must cross the top's Metal5 straps. Signals route on
Metal1 to Metal5 at both levels. The core ring and grid are on TopMetal1
(vertical) and TopMetal2 (horizontal). ``trellis`` has its supply pins on
TopMetal1 and leaves TopMetal2 to the top's grid, which joins it by a macro
grid. Each SRAM gets Metal5 straps across its Metal4 supply pins.

Power
-----

Registers are clock-gated by the enables that they have in the RTL. Synthesis
turns enables that load 8 register bits or more on ``core_clk`` into
``sg13g2_slgcp_1`` gates, chosen on the workload's activity, in place of the
hold multiplexers, so every register
holds the same value in every cycle as without gates. Registers on the pad
clocks and ``spi_sclk`` (the sample registers and the capture FIFO write side)
are not gated. The configuration registers keep their multiplexers, because
their enables decode the SPI request held across the clock crossing. In
``trellis`` the port registers (``dec_*``, ``out_*``) are not gated, so no gate
adds to the partition's port skew.

Each gate is open while the reset of its registers is asserted. A reset that is
low from power-up gives a register no edge of its own, and without an open gate
a register whose enable resets to 0 would keep its power-up value.

.. list-table:: Workload power before gating, and the estimate after it
   :header-rows: 1

   * - part
     - release 1.3 (run 28)
     - estimate with gating
   * - register groups of the top, with their multiplexers and gates
     - 25.0 mW in gated groups
     - 17.2 mW saved
   * - clock tree of the top, leaf level
     - 14.1 mW in all
     - 5.4 mW saved
   * - ``trellis`` as a whole
     - 5.51 mW
     - 2.67 mW
   * - ``akikiki`` workload
     - 70.46 mW
     - 44.9 mW

The estimate takes each gated group's register internal power times the share
of cycles in which its enable is low, adds its multiplexers' power, and takes
off one gate. It reads run 30's activity of ``test=workload`` at the typical
corner, and counts a register's whole internal power as stopping with its
clock. ``scripts/power_groups.py`` prints it by unit and by enable. The workload
limit is 56.4 mW, 20% below release 1.3.

Static IR drop is within 3% per rail, shared as 2% at ``akikiki`` (pads to
every cell and to the partition's pins) and 1% inside ``trellis``. Every grid
segment, via and supply pad stays inside the kit's DC electromigration limits
at the workload's power.

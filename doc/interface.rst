Interface
=========

This chapter gives what is seen at the pins and through the registers of
``akikiki``. Times are at the pins. Every output drives 10 pF.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - pad
     - clock
     - function
   * - ``lhcp_data[9:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``lhcp_clk``, both edges
     - LHCP sample, I on the rising edge and Q on the falling edge, 10-bit
       two's complement; ``lhcp_data[0]`` is scan input 0 in test mode
   * - ``lhcp_clk``
     - in
     - ``sg13g2_IOPadIn``
     -
     - LHCP forwarded sample clock, 4 to 40 MHz
   * - ``rhcp_data[9:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``rhcp_clk``, both edges
     - RHCP sample as for LHCP; ``rhcp_data[0]`` is scan input 1 in test
       mode
   * - ``rhcp_clk``
     - in
     - ``sg13g2_IOPadIn``
     -
     - RHCP forwarded sample clock
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     -
     - SPI clock, 25 MHz at most, low when idle
   * - ``spi_csn``
     - in
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - SPI chip select, low during a frame
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - ``spi_sclk`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``spi_sclk`` falling
     - SPI data out, low outside the data and status phases of a read
   * - ``out_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     -
     - bit clock, high for 3 core cycles in each period
   * - ``out_data``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk`` falling
     - detected data, one bit per ``out_clk`` period
   * - ``out_lock[2:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     -
     - lock flags: 0 LHCP, 1 RHCP, 2 detector
   * - ``out_irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     -
     - interrupt, high while any enabled status bit is set
   * - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     -
     - core clock, 117.5 MHz, or 25 MHz in test mode
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     -
     - chip reset, low active, asynchronous
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     -
     - test mode, low in functional mode
   * - ``scan_out[1:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``core_clk``
     - scan chain outputs in test mode, low in functional mode

Pad order
---------

The west and east lists run south to north, the north and south lists west to
east. Corner cells sit between the sides.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west
     - ``lhcp_data[0:4]``, VDD, VSS, ``lhcp_clk``, IOVDD, IOVSS,
       ``lhcp_data[5:9]``, VDD
   * - south
     - ``rhcp_data[0:4]``, VSS, VDD, ``rhcp_clk``, IOVSS, IOVDD,
       ``rhcp_data[5:9]``, VSS
   * - north
     - ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVDD,
       IOVSS, ``out_clk``, ``out_data``, IOVDD, IOVSS, ``out_lock[0:2]``,
       ``out_irq``
   * - east
     - IOVDD, IOVSS, VDD, VSS, ``scan_en``, ``test_mode``, VDD, VSS,
       ``core_clk``, ``rst_n``, VDD, VSS, ``scan_out[0:1]``, IOVDD, IOVSS

That is 38 signal pads, 7 core supply pairs and 6 I/O supply pairs, with a
core pair on every side. Package pin numbers and pad positions are in
:doc:`pinout`.

Board budgets
-------------

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - budget
   * - ``lhcp_data*``, ``rhcp_data*``
     - ``func``
     - valid 4 ns either side of each edge of their own clock: input delay
       4.0 to 8.5 ns from the launching edge, on both edges
   * - ``spi_mosi``, ``spi_csn``
     - ``func``
     - driven within 10 ns of ``spi_sclk`` falling, sampled on the rising
       edge
   * - ``spi_miso``
     - ``func``
     - valid within 15 ns of ``spi_sclk`` falling: output delay 25 ns to the
       next falling edge
   * - ``out_data``
     - ``func``
     - valid 10 ns either side of the rising edge of ``out_clk``
   * - ``out_lock[2:0]``, ``out_irq``
     - ``func``
     - status outputs read without a clock, held to one core period from the
       ``core_clk`` pin
   * - ``rst_n``
     - all
     - asynchronous, bounded by a maximum delay to its synchronizers
   * - every input but ``core_clk``, ``scan_en`` included
     - ``shift``, ``capture``
     - driven 8 to 12 ns after the rising edge of ``core_clk`` (10 ns within
       2 ns): input delay 8 to 12 ns, 20% to 30% of the 40 ns period
   * - every output
     - ``shift``, ``capture``
     - strobed in the last quarter of the period: output delay 0 to 10 ns
   * - ``test_mode``
     - ``shift``, ``capture``
     - static through a test

The drive window and the strobe count from the rising edge of ``core_clk`` at
its pin. ``scan_en`` changes between ``shift`` and ``capture`` in the same
window as the other inputs, and in ``capture`` it is timed to every scan
multiplexer and clock gate that it reaches. In ``shift`` the constraints hold
it high by case analysis, and they hold ``test_mode`` high in both test modes.

Output bit clock
----------------

``out_clk`` is high for exactly 3 core cycles (25.5 ns) and low for 2 or more
in each period. Periods of 5 core cycles (23.5 MHz) occur only above
19.58 Msym/s; the mean rate equals the symbol rate. ``out_data`` changes with
the falling edge of ``out_clk``, so at its register it is valid from 2 core
cycles (17 ns) before to 3 core cycles (25.5 ns) after each rising edge. At the
pins it changes about 2 ns after ``out_clk`` falls, and the window there is
14.73 ns before to 25.20 ns after each rising edge, with the clock
uncertainty counted against it (:doc:`chip_timing`, run 21). The host samples
it on the rising edge.

The output starts once the detector has locked, the rate estimator has
measured its bits in a window of 16,384 core cycles (139 us) from the first
bit after lock that ends with a result, and the FIFO then holds 32 bits. The bits of the window are discarded,
and until the start ``out_clk`` stays low and ``out_data`` is 0. When the FIFO runs
empty the bit clock stops (low) and starts again once the FIFO holds 32 bits,
at the rate held, with no bit discarded. After the first start each fall of
``out_lock[2]``, each FIFO overflow and each underflow asks for a new window,
which opens with the first bit that arrives while ``out_lock[2]`` is high and
runs while the output keeps running or refilling. At its end the measured
rate replaces the rate held if the two differ by more than 1/64, so that the
output follows a new symbol rate without ``rst_n``. Until then a higher rate
overflows the FIFO and a lower one runs it empty. A window ends without a
result if ``out_lock[2]`` falls inside it, or if the bits counted in its four
quarters of 4,096 core cycles differ by more than 3, as they do when the bits
pause while the lock holds. Another window then opens with the next bit that
arrives while ``out_lock[2]`` is high. At an unchanged symbol rate the FIFO
therefore does not overflow once the bits are back.
The first
period after a start carries the value already on ``out_data`` (0 after
reset, the last bit sent after a stop), and the FIFO's bits follow from its
falling edge.

SPI frame
---------

The SPI port is mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. A frame is framed by
``spi_csn`` low, and bits go most significant first. ``spi_csn`` must stay
high for at least 50 ns between frames.

.. list-table::
   :header-rows: 1

   * - bits
     - write frame (48 bits)
     - read frame (64 bits)
   * - 0 to 15
     - header: bit 15 is 0, bits 14 to 0 the word address
     - header: bit 15 is 1, bits 14 to 0 the word address
   * - 16 to 23
     - data bits 31 to 24
     - turnaround: ``spi_miso`` low
   * - 24 to 55
     - data bits 23 to 0 (to bit 47)
     - read data, bits 31 to 0, on ``spi_miso``
   * - 56 to 63
     -
     - read status on ``spi_miso``

A write takes effect only when all 48 bits have arrived; a frame that ends
earlier writes nothing, and bits after the 48th are ignored. A read request
leaves the SPI domain after bit 15 and is answered within the 8 turnaround
bits. A read frame may end after bit 55 without its status.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 7
     - the read was performed and the data is valid
   * - 6
     - a capture memory was read while a capture filled; data is 0
   * - 5
     - no answer arrived within the turnaround bits; data is 0
   * - 4 to 0
     - 0

Requests that meet
~~~~~~~~~~~~~~~~~~

- A frame during any part of which ``rst_n`` was low is dropped whole: a write
  is discarded, and a read drives ``spi_miso`` low from the bit in which
  ``rst_n`` fell to the end of the frame, so its remaining data bits and its
  status read 0. Bits already shifted out before that cannot be recalled. The
  first frame after ``rst_n`` rises is accepted.
- A read of a capture memory while a capture fills is not performed. It
  returns 0 with status bit 6.
- A write to ``CAPTURE`` that arms while a capture fills restarts the capture
  from word 0. A write with both ``ARM`` and ``STOP`` set arms. The SPI read of
  a capture memory and the core's writes never meet, because reads are refused
  while a capture fills.
- A part that fills its 512th word in the cycle of a stop ends full, not
  short. The done event of a capture whose parts have ended fires even when
  the next capture is armed in the same cycle.
- A write that changes an alignment delay while samples flow takes effect on
  the next sample pair. The delayed stream then carries no valid samples until
  the new delay has filled, and the combiner pairs the streams again by time.
- A mode change takes effect at the next interpolant at the combiner head,
  and the skew FIFOs are emptied.
- A soft reset written while a capture fills ends that polarization's part.
- Writes to read-only registers and to unused addresses are ignored, and
  reads of unused addresses return 0 with status bit 7.
- Register writes and status updates from the core meet only in ``IRQ_STATUS``:
  an event in the same cycle as a write of 1 to its bit leaves the bit set.

Register map
------------

Word addresses. Every register is 32 bits; unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
   * - 0x0000
     - ``ID``
     - read
     - 0x414B4B31
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0x00000000
   * - 0x0002
     - ``LHCP_DELAY``
     - read, write
     - 0x00000000
   * - 0x0003
     - ``RHCP_DELAY``
     - read, write
     - 0x00000000
   * - 0x0004
     - ``LOOP_CONFIG``
     - read, write
     - 0x00134D28
   * - 0x0005
     - ``CAPTURE``
     - read, write
     - 0x00000000
   * - 0x0006
     - ``CAPTURE_COUNT``
     - read
     - 0x00000000
   * - 0x0007
     - ``STATUS``
     - read
     - 0x00000000
   * - 0x0008
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0x00000000
   * - 0x0009
     - ``IRQ_MASK``
     - read, write
     - 0x00000000
   * - 0x000A
     - ``LHCP_TRACK``
     - read
     - 0x00000400
   * - 0x000B
     - ``RHCP_TRACK``
     - read
     - 0x00000400
   * - 0x000C
     - ``OUTPUT``
     - read
     - 0x00000000
   * - 0x1000 to 0x11FF
     - LHCP capture memory
     - read
     -
   * - 0x1200 to 0x13FF
     - RHCP capture memory
     - read
     -

Register fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - function
   * - ``CONTROL``
     - 0
     - ``LHCP_RESET``
     - 1 holds LHCP in soft reset
   * -
     - 1
     - ``RHCP_RESET``
     - 1 holds RHCP in soft reset
   * -
     - 3:2
     - ``MODE``
     - combiner mode: 0 automatic, 1 both, 2 LHCP only, 3 RHCP only
   * - ``LHCP_DELAY``, ``RHCP_DELAY``
     - 9:0
     - ``DELAY``
     - alignment delay in samples, 0 to 1,023: the feed path difference by
       which this polarization arrives first, in samples of its own clock,
       rounded to the nearest whole sample
   * - ``LOOP_CONFIG``
     - 3:0
     - ``PHASE_KP``
     - left shift of the phase error into the phase accumulator, reset 8
   * -
     - 7:4
     - ``PHASE_KI``
     - left shift of the phase error into the frequency word, reset 2
   * -
     - 11:8
     - ``TIMING_KP``
     - left shift of the timing error into the loop filter, reset 13
   * -
     - 15:12
     - ``TIMING_KI``
     - left shift of the timing error into the integrator, reset 4
   * -
     - 19:16
     - ``GAIN_SHIFT``
     - right shift of the gain error into the weight, reset 3
   * -
     - 23:20
     - ``AGC_SHIFT``
     - right shift of the AGC error, reset 1
   * - ``CAPTURE``
     - 0
     - ``ARM``
     - write 1 to arm (or restart) a capture; reads 1 while a capture fills
   * -
     - 1
     - ``STOP``
     - write 1 to end both parts now; reads 0
   * -
     - 2
     - ``LHCP_DONE``
     - LHCP part ended (read only)
   * -
     - 3
     - ``RHCP_DONE``
     - RHCP part ended (read only)
   * -
     - 4
     - ``LHCP_SHORT``
     - LHCP part ended before 512 words (read only)
   * -
     - 5
     - ``RHCP_SHORT``
     - RHCP part ended before 512 words (read only)
   * - ``CAPTURE_COUNT``
     - 9:0
     - ``LHCP_WORDS``
     - words written in the LHCP part, 0 to 512
   * -
     - 25:16
     - ``RHCP_WORDS``
     - words written in the RHCP part
   * - ``STATUS``
     - 0
     - ``LHCP_LOCK``
     - LHCP lock, as ``out_lock[0]``
   * -
     - 1
     - ``RHCP_LOCK``
     - RHCP lock, as ``out_lock[1]``
   * -
     - 2
     - ``DETECTOR_LOCK``
     - detector lock, as ``out_lock[2]``
   * -
     - 3
     - ``LHCP_CLOCK_LOST``
     - LHCP sample clock absent
   * -
     - 4
     - ``RHCP_CLOCK_LOST``
     - RHCP sample clock absent
   * -
     - 5
     - ``LHCP_FEEDING``
     - LHCP feeds the combiner
   * -
     - 6
     - ``RHCP_FEEDING``
     - RHCP feeds the combiner
   * -
     - 7
     - ``OUTPUT_RUNNING``
     - the bit clock runs
   * - ``IRQ_STATUS``
     - 0
     - ``CAPTURE_DONE``
     - both capture parts have ended
   * -
     - 1
     - ``FIFO_OVERFLOW``
     - a bit arrived at a full output FIFO while the output ran
   * -
     - 2
     - ``FIFO_UNDERFLOW``
     - a bit period fell due with the output FIFO empty while the output ran
   * -
     - 3
     - ``LOCK_CHANGE``
     - any of the three lock flags changed
   * -
     - 4
     - ``CLOCK_LOSS``
     - a sample clock was lost
   * - ``IRQ_MASK``
     - 4:0
     - ``ENABLE``
     - 1 lets the ``IRQ_STATUS`` bit drive ``out_irq``
   * - ``LHCP_TRACK``, ``RHCP_TRACK``
     - 11:0
     - ``WEIGHT``
     - combining weight ``w``
   * -
     - 31:16
     - ``FREQUENCY``
     - phase NCO frequency word, bits 23 to 8
   * - ``OUTPUT``
     - 6:0
     - ``FILL``
     - output FIFO fill, 0 to 64

Capture memory words hold I in bits 31 to 16 and Q in bits 15 to 0, each a
12-bit weighted, derotated interpolant sign-extended to 16 bits. Words past
the part's word count keep what an earlier capture wrote, and are undefined
after power-up.

Loop settings
~~~~~~~~~~~~~

A write to ``LOOP_CONFIG`` takes effect at the next update of each loop, and
no loop state is cleared by it. The timing loop's ``adj`` spans -1,024 to
1,023 steps of 15.3 ppm, and its integrator alone spans -64 to 64 steps
(977 ppm), twice the input rate tolerance. After ``TIMING_KI`` or
``TIMING_KP`` has been changed and set back to its reset value, with the input
inside the operating range, the timing loops are back within 2,000 symbols
(100 us at 20 Msym/s). From then on the output carries one bit for each
symbol sent and no bit error, and the lock flags are high.

Each frequency word saturates at -2^16 and 2^16 - 1, the carrier range of
0.5% of the symbol rate with margin (:doc:`specification`,
Carrier and gain recovery). After ``PHASE_KI`` has been raised to any value
and set back to its reset value, or after one or both polarizations have faded to noise
and returned, with the carrier inside that range, each polarization pulls in
again. At 20 Msym/s, from 2.5 ms after the write or 1 ms after the return, the output
carries one bit for each symbol sent and no bit error, and the lock flags
are high. A weight held at 4,095 by a weak
signal leaves it within 0.7 us once the signal is back.

Lock detectors
--------------

Each lock detector counts over blocks of 256 decisions. A polarization
counts the decisions that carried its count and for which the sign of its own
on-axis value agreed with the decision; it is locked after a block with 240
or more and unlocked after a block with fewer than 200, or at once when it
stops feeding. The detector counts the decisions whose error ``|err|`` is below
256; it is locked after a block with 224 or more and unlocked after a block
with fewer than 192, or at once when neither polarization is feeding.

A flag that falls at once is low from the second ``core_clk`` rising edge
after its polarization's ``CLOCK_LOST`` bit rises, and from at most the
seventh ``core_clk`` rising edge after the 48th ``spi_sclk`` rising edge of a
``CONTROL`` write that resets the polarization or leaves it out (six edges
through the request synchronizer, the register and the flag, and one more
when the synchronizer's first stage misses the request). The detector flag
falls at the same edge as the flag of the polarization that stopped last.

While one polarization stops, restarts or returns, the other polarization's
flag and the detector flag follow their own block counts. The detector flag
can fall for a block or two after one polarization stops or returns, while
the weights settle. Bits can be wrong during those blocks (at most two after
one polarization stops or returns), and no symbol is lost.

A block ends with its 256th decision. A polarization's agreement reaches the
lock detector a few cycles after the decision it belongs to, so the last
agreements of a block are counted in the next one. Lock flags hold their
state while no decisions arrive.

Interrupts
----------

Each ``IRQ_STATUS`` bit is set by its event and stays set until a write of 1
to it clears it. ``out_irq`` is high while ``IRQ_STATUS & IRQ_MASK`` is not zero,
from a register on ``core_clk``.

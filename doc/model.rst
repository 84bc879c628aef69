Reference model
===============

The reference model in ``model/`` is written in Python with numpy. It has
three parts: an SOQPSK-TG transmitter and channel (``soqpsk.py``), the table
generator (``gen_tables.py``), and a bit-true receiver run in core cycles
(``demod.py``).

Transmitter
-----------

``soqpsk.py`` follows IRIG Standard 106, Telemetry Standards, Chapter 2: the
ternary precoder, modulation index 1/2 and the TG frequency pulse over 8 bit
intervals (rho 0.7, B 1.25, T1 1.5, T2 0.5). The phase pulse is integrated
numerically at 2,048 points per bit and the complex envelope is evaluated at
any sample time, so delay, sample and symbol rate offsets, carrier phase and
frequency, gain and noise are applied per polarization. Data bit 1 is
``a = +1``.

Tables
------

``python3 model/gen_tables.py`` writes ``rtl/demod_tables_pkg.sv``. The
expected on-axis values are exact conditional means over every window of 13
bits around the symbol, for each parity, scaled so that the mean on-axis
magnitude of the on-time interpolant is 512 (envelope 608.4).

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - axis sign of symbol ``n`` at its decision instant
     - data bit ``a[n]``, at both parities, for every one of 200,000 random
       symbols
   * - largest difference of the tables between parities
     - 0.000 at 4, 8 and 16 states
   * - ``REF0`` (8 states)
     - +/-608 when the other axis changes sign, +/-412 to +/-420 when it
       does not
   * - ``REF1`` (8 states)
     - +/-304 to +/-526
   * - ``EARLY_INDEX``
     - 0 at every state count (the decision belongs to the symbol just
       received)
   * - ``NDA_SIGN``, ``DD_SIGN``
     - +1, +1 (positive error for early interpolants at each of the four
       lock phases)

The residual spread of the on-axis values around the tables, from the pulse
overlap that the patterns do not cover, is 0.072, 0.031 and 0.023 of the
envelope at 4, 8 and 16 states.

Receiver
--------

``python3 model/demod.py --check`` runs the closed loops at 20 Msym/s with
both polarizations (LHCP 37.3 samples ahead and delayed by 37, phases 0.4
and 2.3 rad, 6 dB amplitude difference, 50 kHz carrier offset, sample clocks
+10 and -10 ppm, Eb/N0 12 dB each), then LHCP alone. It exits with 1 when a
case fails to lock or makes bit errors.

.. list-table::
   :header-rows: 1

   * - case (``demod.py --check``, reset loop settings)
     - lock
     - bit errors
   * - both polarizations, 12,000 bits
     - 117 us
     - 2,560 in 7,828 (fails)
   * - LHCP alone, 6,000 bits
     - 168 us
     - 0 in 2,254

The check fails at present. The receiver locks, runs without errors for
about 5,000 bits and then loses the carrier and timing together once the
timing loop has changed to the decision-directed detector. With that
detector held off, the same case runs 11,000 bits without error. The loop
settings of :doc:`interface` have not been tuned, and the bit output pacing
is not modelled.

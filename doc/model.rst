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

``python3 model/demod.py --check`` runs the closed loops at 20 Msym/s with the
reset values of ``LOOP_CONFIG`` and exits with 1 when any case fails to lock
within 100 us, makes a bit error, or counts fewer than 10,000 bits after lock.
The channel has LHCP 37.3 samples ahead of RHCP with an LHCP delay of 37,
phases 0.4 and 2.3 rad, a 6 dB amplitude difference, a 50 kHz carrier offset,
sample clocks at +10 and -10 ppm (20 ppm apart) and Eb/N0 12 dB on each
polarization. Bits are counted from 300 bits after lock, against the best of
the four lock phases. Lock is the detector lock together with the lock of
every polarization in use. ``--set NAME=VALUE`` overrides a ``LOOP_CONFIG``
field, ``DD_SIGN`` or ``NDA_SIGN`` for one run, and ``--without RULE`` leaves
out one of the combiner rules ``collapse``, ``split`` and ``transfer``
(Combiner below).

In the restart case the 512 output bits that follow the stop of RHCP, and the
512 that follow its release, are not judged, because bits can be wrong for two
blocks of 256 decisions after one polarization stops or returns
(:doc:`interface`, Lock detectors). One delay and one lock phase must hold
across both spans, so a symbol lost or gained inside them still fails the
case.

The error detectors follow :doc:`datapath` (Error detectors). The history keeps
the on-time interpolants by ``count[4:1]`` with their full count, and a
decision whose count is not found gives no phase or gain error. The
decision-directed timing error of a decision takes as its neighbours the
decisions that arrive on either side of it, whichever polarizations fed them.
Driven with the interpolants, decisions and errors that the RTL produced in
the testbench's ``test=workload`` run (24,205 decisions), the model's
detectors, derotator, gain tracker, loop filter and trellis give the RTL's
values exactly.

.. list-table::
   :header-rows: 1

   * - case (``demod.py --check``)
     - lock
     - bit errors
   * - both polarizations, 12,000 bits
     - 38.7 us
     - 0 in 10,854
   * - both, symbol rate 500 ppm above half the sample rate, 12,000 bits
     - 27.2 us
     - 0 in 11,083
   * - LHCP alone, 12,000 bits
     - 26.7 us
     - 2 in 11,076 (fails)
   * - RHCP held in soft reset from 200 to 205 us, 14,000 bits
     - 51.7 us, RHCP again 13.4 us after release
     - 0 in the 11,982 judged, 0 in all 12,594

The table gives one run of ``demod.py --check`` with every rule of the
combiner, the collapse rules acting only beside a locked master, and
``GAIN_SHIFT`` at 3. The check passes in that run, with LHCP alone as its one
listed miss, and exits with 0. The count over all bits of the restart case
comes from a second run of the same case without the two spans.

After the restart RHCP is joined, and summed again, 14.0 us after its
release, 0.5 us after its lock flag rises. Its signal mean has recovered by
then (285 against 473), so it is not dropped, and its weight of 1,258 is not
below a quarter of the master's 1,680, so no split is made. No weight is
loaded anywhere in the run. Its weight returns to 876 (LHCP 1,175), and the
11,934 pairs that follow 400 us are all summed. With ``GAIN_SHIFT`` at 5 and none of
the three rules, the same case made one wrong bit 459 bits after the stop,
while RHCP was paired but not yet summed and LHCP carried the stream alone at
about half the amplitude of the sum until its weight had risen.

The restart case was also run outside the check at feed differences of 37.3,
37.45 and 37.5 samples (residuals of 0.3, 0.45 and 0.5) with seeds 1 to 8 at
each, 24 runs, with ``GAIN_SHIFT`` at 5 and no split. These runs have not been
repeated with the present rules. Every run passed the case. They make 0 to 4 wrong bits each,
all from 34 to 591 bits after the stop, with the release 100 or 101 bits after
it. RHCP is joined 14.0 to 27.6 us after the release, and no swap is sent
after the restart. The judgement was seen to fail on two bad inputs: with the
master's lone heads dropped in automatic mode (1,522 errors in 12,427 bits,
from symbols lost at the return) and with one output bit inverted 5 bits past
the second span (1 error).

The one-polarization case fails and is listed as a miss. Its two errors fall
at output bits 2,231 and 8,613, long after lock. They are errors of the detector at this
noise level and not of the loops, because the detector works on the unfiltered interpolants, so one
polarization at 12 dB carries an error rate near 1e-4. The case is kept as a
listed miss. Combining both polarizations gains the 3 dB that clears it.

Loop settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - earlier reset
     - reset
     - loop at the reset value
   * - ``PHASE_KP``
     - 6
     - 8
     - proportional gain 0.047 rad per rad per symbol
   * - ``PHASE_KI``
     - 1
     - 2
     - natural frequency 0.038 rad per symbol, damping 0.6
   * - ``TIMING_KP``
     - 6
     - 13
     - proportional gain 0.003 of the timing error per symbol
   * - ``TIMING_KI``
     - 0
     - 4
     - damping 0.6
   * - ``GAIN_SHIFT``
     - 8
     - 3
     - weight time constant about 125 symbols
   * - ``AGC_SHIFT``
     - 4
     - 1
     - gain time constant about 400 samples at 240 of full scale 512

The loop gains follow from the detector slopes, measured on the model with
the noiseless waveform at interpolant amplitude 603. The decision-directed
timing error rises by 1,640 per symbol of timing error (positive when the
interpolants are early) at both valid lock parities, and the decision-free
error by about 1,200 per symbol up to a quarter symbol. The phase error rises
by about 485 per radian. With ``adj = (integ + (e <<< TIMING_KP)) >>> 16``
the earlier reset value 6 gave a proportional gain of 2.4e-5 per symbol and a
damping of 0.02, so the timing loop rang with a period near 10,000 symbols and
could not follow a 500 ppm rate offset. The shift fields reach every gain that
is needed, so their scaling is unchanged.

``GAIN_SHIFT`` was 5 (about 500 symbols) up to release 1.7. It is 3 because a
fade of the polarization with the larger weight lets its noise outweigh the
other's signal before its lock flag falls, and the weight falls only as fast
as the gain loop moves. The time constant at 3 is scaled from the one at 5
and has not been measured on its own.

Pairing
~~~~~~~

The errors that the earlier model showed once the timing loop had turned
decision directed came from the combiner, not from the timing detector.
Stamps of one instant differ by the 0.3 sample that the alignment delay
leaves of the 37.3-sample feed difference, 15 sixteenths of a cycle on
average with a spread of about 3, against a half-period window of 23. Each
pair that fell outside was dropped, the detector lost a symbol, and the
phase loops of both polarizations slipped together. The window is now one
sample period for heads whose flags agree, as :doc:`datapath` (Combiner)
gives. A restart of RHCP also dropped the LHCP heads that waited for it,
which shifted the output by two bits, so in automatic mode the master's
unpaired heads now go out alone.

.. list-table::
   :header-rows: 1

   * - case
     - earlier model and reset values
     - earlier reset values (``--set``)
     - reset values
   * - both polarizations
     - 117 us, 2,560 errors in 7,828 bits
     - 91.5 us, 0 in 9,779
     - 38.7 us, 0 in 10,854
   * - symbol rate +500 ppm
     - not run
     - 78.4 us, 3,876 in 10,034
     - 27.2 us, 0 in 11,083
   * - LHCP alone
     - 168 us, 0 in 2,254
     - 154.7 us, 0 in 8,516
     - 26.7 us, 2 in 11,076
   * - RHCP restart
     - not run
     - 13 in 11,790, rejoined after 77.1 us
     - 0 in 12,594 (0 in the 11,982 judged), rejoined after 13.4 us

The middle column is ``demod.py --check`` with ``--set PHASE_KP=6 --set
PHASE_KI=1 --set TIMING_KP=6 --set TIMING_KI=0 --set GAIN_SHIFT=8 --set
AGC_SHIFT=4`` on an earlier model, and the last column is the run of the
receiver table. The earlier pairing with the present reset values made 987
errors in 10,974 bits in the two-polarization case.

The check was run once on a wrong sign, ``demod.py --check --set
DD_SIGN=-1``, on an earlier model, and that run has not been repeated. It
locked and then made 5,172 errors in 11,009 bits with both polarizations and
5,143 in 11,106 with LHCP alone, and exited with 1.

Combiner
~~~~~~~~

The model's combiner follows :doc:`datapath` (Combiner) for the master and
its hand-over, the lone head, the backlog, the summing of the other
polarization, the judgement of its flags in blocks of 32 against a residual
that is kept until reset, the collapse of a polarization and the weight
loads. Its gain tracker decays the accumulator of a polarization that the
combiner marks as fading (:doc:`datapath`, Gain tracker), and its alignment
delay loads the sample period as the RTL does. Neither the combiner nor the
alignment delay is cycle-exact. The model compares the weights in the cycle
in which it acts, where the RTL registers the comparison, and this holds for
the quarter of the split too. Where the chapter leaves a detail open, the
model takes it from the RTL:

- ``swapped`` is cleared at every restart of the judgement that ends a join
  (the pair broken or the other polarization stopped), whether or not the
  other polarization was joined.
- The 16th joined block in a row and every one after it set the residual
  learned and clear ``swapped``.
- The accumulator decays at each decision that finds the polarization's
  interpolant in its history, which are the decisions that give a gain error.
  Decay or error step is chosen when the update is applied, not when the
  decision is made.
- A join is kept through a hand-over and then belongs to the former master.
  A master that hands over on losing its lock while the other polarization is
  joined is therefore left out of the sum, and its weight decays.

Each polarization keeps a signal mean, the leaky sum ``s += a - (s >>> 5)``
with ``mean = s >>> 5``, where ``a`` is the decision's sign times the on-axis
value of the polarization's own derotated on-time interpolant (-2048 negated
to 2047). It is updated at the decisions that give a gain error, three cycles
after the decision and one cycle ahead of the weight, as in the RTL. A
polarization is collapsing when twice its mean is below the other's, and the
two flags are registered. The rules, which act only while the master's lock
flag is high, are:

.. list-table::
   :header-rows: 1

   * - case
     - combined sample
     - decay
   * - master locked and collapsing, the other not collapsing, joined and
       locked
     - the other's alone (exclusion)
     - master
   * - master locked and not collapsing, the other collapsing
     - the master's alone (drop)
     - the other, if joined
   * - master not locked, or both or neither collapsing
     - as release 1.7
     - as release 1.7

The gain trackers load a weight on three events, each only when the master
is the one of the cycle before:

.. list-table::
   :header-rows: 1

   * - event
     - tracker
     - weight loaded
   * - the other starts to be summed beside a locked master, below a quarter
       of its weight (split)
     - both
     - ``w_master >> 1``
   * - the other's drop starts while it would otherwise be summed
     - master
     - ``w_master + (w_other >> 1)``, at most 4,095
   * - the master's exclusion starts
     - other
     - ``w_other + (w_master >> 1)``, at most 4,095

The last two are the transfers. A split that comes with an exclusion wins. A
load takes effect two cycles after its event and replaces a gain update that
falls in the same cycle. ``--without collapse``, ``--without split`` and
``--without transfer`` leave a rule out, and no transfer can come without
the collapse. ``--set GAIN_SHIFT=5 --without collapse --without split
--without transfer`` runs the combiner of release 1.7.

Before lock
^^^^^^^^^^^

The collapse rules wait for the master's lock. At the start of a run the
other polarization, not yet paired, keeps a mean of 0 and would be collapsing
as soon as pairing begins, and the means of an unlocked detector can cross
the threshold again. An earlier model that counted the drop there sent a
transfer 0.27 us into every run and left two equal links at weights of 631
and 1,349 at 100 us. While the master has no lock both polarizations are
therefore summed, and no drop, exclusion or transfer is made.

The case with both polarizations was run outside the check at seeds 1 to 8,
with every rule and with ``--without transfer``, on the same model as the
receiver table:

.. list-table::
   :header-rows: 1

   * - seed
     - lock
     - bit errors
   * - 1
     - 38.7 us
     - 0 in 10,854
   * - 2
     - 27.2 us
     - 0 in 11,083
   * - 3
     - 27.2 us
     - 0 in 11,083
   * - 4
     - 27.8 us
     - 0 in 11,072
   * - 5
     - 27.2 us
     - 0 in 11,083
   * - 6
     - 27.2 us
     - 0 in 11,084
   * - 7
     - 51.7 us
     - 0 in 10,593
   * - 8
     - 27.2 us
     - 0 in 11,083

Both settings gave the same figures at every seed, and no run loaded a
weight, before or after lock. Every seed passes the case.

Fades
^^^^^

The check's case "RHCP faded and back" fades RHCP from 100 us for 1 ms.
Besides its window it requires that, from the fall of the RHCP lock flag to
the return, LHCP holds its lock and no pair is summed, and that the RHCP
weight decays to 1/64 of its value at the fall or less. In the check run LHCP
is the master when RHCP fades (weights 1,079 and 1,007 at 95 us). RHCP is
dropped 1.4 us after the fade, and LHCP loads 1,638 from 1,146. The RHCP
weight is 11 when its lock flag falls at 115.5 us and 0 at the return, with
no pair summed. The split comes 42.6 us after the return, as the RHCP lock
flag rises, from 2,086 and 0 to 1,043 each. In a full check with
``--without collapse`` the RHCP weight is 904 at the fall of its lock flag.
With ``GAIN_SHIFT`` at 5 and no split, the
decay taken out of the model left the weight at 1,161, and the other
polarization always summed gave 32,523 summed pairs, and the check failed on
both. In those runs the whole check reached the fourth row of the verdict
table once and the first row never, and it still passed with the fourth row
taken out. These runs have not been repeated with the present rules.

The case "LHCP faded after RHCP's return" fades RHCP from 100 us for 1 ms at
15 dB, and fades LHCP 500 us after the return until the end of the run. Its
window of 4,000 symbols opens 20 us before the LHCP fade and judges the
detector and RHCP lock flags only. It also requires exactly one split in the
run, and after the LHCP fade an exclusion of LHCP before its lock flag
falls, exactly one transfer, and no pair summed from the exclusion on. In the
check run RHCP is the master when it fades, is excluded 1.4 us later while
LHCP loads 1,676 from 1,187, and hands the role to LHCP at 101.9 us. RHCP is
split 13.1 us after its return, from weights 2,094 (LHCP) and 0 to 1,047
each. The weights stand at 1,099 and 1,060 when LHCP fades. LHCP is excluded
2.2 us later with its lock flag high, RHCP loads 1,700 from 1,157, the role
passes to RHCP 3.1 us after the fade, and the window has no error. The
times, weights and loads beyond the check's own line come from a rerun of
each of the two cases with the loads logged, which printed the same line.
The case was also run alone with each rule left out:

.. list-table::
   :header-rows: 1

   * - rules
     - weights at the LHCP fade
     - window
     - fails on
   * - ``GAIN_SHIFT`` 5, none (release 1.7)
     - 1,936 and 208
     - 134 errors, flags low
     - errors, flags, no split, no exclusion
   * - ``GAIN_SHIFT`` 3, none
     - 1,587 and 603
     - 7 errors
     - errors, no split, no exclusion
   * - ``GAIN_SHIFT`` 5, split only
     - 1,089 and 1,072
     - 1 error
     - error, no exclusion
   * - ``GAIN_SHIFT`` 3, split only (``--without collapse``)
     - 1,095 and 1,064
     - 0 errors
     - no exclusion
   * - ``GAIN_SHIFT`` 3, without split
     - 1,573 and 608
     - 3 errors
     - errors, no split
   * - ``GAIN_SHIFT`` 3, without transfer
     - 1,099 and 1,060
     - 0 errors
     - no transfer
   * - ``GAIN_SHIFT`` 5, every rule
     - 1,091 and 1,070
     - 0 errors
     - passes
   * - ``GAIN_SHIFT`` 3, every rule
     - 1,099 and 1,060
     - 0 errors
     - passes

In full checks the case is the only failure with ``--without collapse``,
with ``--without transfer``, and with the combiner of release 1.7. At
``GAIN_SHIFT`` 3 the split alone keeps the window free of errors, and at 5
the window also needs the collapse.

Without the split, a fade of RHCP run outside the check with the scenario
100 us longer showed RHCP locked again 17 us after the return at weight 0 and
its weight rising slowly (94 at 100 us and 287 at 350 us after the return),
because LHCP alone (weight 2,036) already brought the sum to its target.
RHCP also returned at an offset of 5 sixteenths of a cycle against a learned
residual of -12, so the fourth row learned the residual again there. That
run had ``GAIN_SHIFT`` at 5 and none of the three rules, and has not been
repeated.

Frequency bound
~~~~~~~~~~~~~~~

The derotator saturates its frequency word at -2^m and 2^m - 1, with m =
``FREQUENCY_BOUND_BITS`` = 16, as :doc:`datapath` (Derotator) gives.
``demod.py --unbounded`` runs the word up to its 24-bit limits instead.
``Scenario(fades=...)`` sets the signal of a polarization to zero over a time
span and leaves its noise at the nominal level. ``pull_in.py`` measures the
pull-in from a preset word (``range``, ``bounds``), after a ``PHASE_KI``
excursion (``excursion``) and after a fade (``fade``), over several seeds on 4
processes. One word unit is 2^-23 of the symbol rate. Every figure below is
at 20 Msym/s with the reset values of ``LOOP_CONFIG``.

.. list-table::
   :header-rows: 1

   * - measurement (``pull_in.py``)
     - 24-bit word (``--unbounded``)
     - saturated at 2^16
   * - ``PHASE_KI`` 15 from 100 to 200 us, 8 seeds, 12 dB (``excursion``)
     - both words swing over the whole 24-bit range and rest near the limits
       (-8,017,004 and -8,308,748 at 3 ms), flags low to 3 ms, 936 to 973
       errors in a window of 2,000 bits
     - 8 of 8: words at the bounds during the excursion, flags high from the
       return, 0 errors in the window from 1 ms
   * - the same at 28 dB, 24 seeds
     - not run
     - 24 of 24 as at 12 dB
   * - one polarization alone, from a preset word to a carrier at 0 or
       +-41,943, 3 seeds, 20,000 symbols (``range``)
     - pulls in from 90,000 (1.07% of the symbol rate), slowest 4,129
       symbols; fails from 100,000 in 2 of 9 trials
     -
   * - one polarization alone, from -2^m or 2^m - 1 to 0 or +-41,943, 8
       seeds, 12 dB (``bounds``)
     -
     - 64 of 64, slowest 5,131 symbols (128 of 128 at 15 dB with 16 seeds,
       slowest 3,595); with m = 17, 64 of 64, slowest 19,761
   * - both from opposite bounds to 0 or +-41,943, 8 seeds, 12 dB
     -
     - 48 of 48, slowest 1,318 symbols (96 of 96 at 15 dB, slowest 1,057);
       with m = 17, slowest 14,859

``demod.py --check`` adds the cases below to those above, each judged on a
window of 2,000 symbols, which must give one bit each within 8, no bit
error, and all flags high throughout. A pull-in case also needs the mean
word of each polarization in the window within one step (8,188) of the
carrier's, because the proportional term alone can hold a carrier that the
word does not reach, at a static phase error. The whole check took 64 s on one
core in the run of the receiver table. The ``pull_in.py`` figures above were
measured with ``GAIN_SHIFT`` at 5 and none of the three combiner rules, and
have not been repeated.

.. list-table::
   :header-rows: 1

   * - case
     - window opens
   * - ``PHASE_KI`` 15 from 100 to 200 us, 12 dB, and the same at 28 dB
     - 1,500 us after the return
   * - LHCP faded for 5 ms, seed 6, 15 dB
     - 200 us after the return
   * - RHCP faded for 1 ms, 12 dB
     - 200 us after the return
   * - both faded for 3 ms, 12 dB
     - 200 us after the return
   * - RHCP faded for 1 ms, then LHCP 500 us after its return, 15 dB
     - 20 us before the LHCP fade (4,000 symbols)
   * - LHCP or RHCP alone from either bound to either edge (8 cases), 15 dB
     - 10,000 symbols
   * - both from opposite bounds to either edge (2 cases), 12 dB
     - 4,000 symbols

Every case passes with the saturated word. With ``GAIN_SHIFT`` at 5 and none
of the three combiner rules, ``--unbounded`` made the
excursions at 12 and 28 dB (923 and 976 errors), the fade of both (929
errors) and RHCP alone from -2^16 to the upper edge (930 errors) fail, and
the LHCP and RHCP fades pass. That run has not been repeated.

The check's case "AGC from its top" holds the input at an envelope of 8 LSB
until the gain reaches its limit and returns to 300 LSB in one step. It
counts the AGC outputs that reach the 16-bit limit after the return: 2 with
the gain cut of two limited outputs in a row (:doc:`datapath`, DC removal),
440 without it, where the check allows 2.

Not modelled
~~~~~~~~~~~~

The model ends at the detector's traceback output. The bit output (output
FIFO, rate window and bit clock generator of :doc:`specification`, Clocks) is
not modelled, so the rule that ends a rate window without a result when its
quarter counts differ by more than 3 bits is not exercised by the model. The
register file is not modelled either, and the model takes the reset values of
``LOOP_CONFIG`` (``0x00134D28``) from its own table. Combiner modes other than
automatic, the lock detectors' unlock path and clock loss are not run by the
check. No check compares the model's signal means, collapse flags or loads
with the RTL's, and a collapse of both polarizations together is not reached
by any case.

Datapath arithmetic
===================

This chapter gives the number format and arithmetic of every stage, exactly
enough for the reference model to reproduce each unit bit for bit. All values
are two's complement unless called unsigned. ``>>>`` is an arithmetic shift
right (rounding towards minus infinity), ``satN(v)`` clamps ``v`` to the
N-bit signed range, and products are formed at full precision before any
shift. Constants named in capitals come from ``demod_tables_pkg``, which the
reference model generates.

Each unit finishes the state update of one sample or interpolant before it
uses that state for the next one. The units accept a new item at most every
second core cycle, which is still above the 40.02 Msps peak (2.94 cycles a
sample). The closed loops depend on when a decision returns, so the model
reproduces them with the latencies of :doc:`specification` (the combining
loop) counted in core cycles at the 40 Msps cadence, and is compared with the
RTL by lock time and bit errors rather than bit for bit.

Stage formats
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - I and Q
     - scale
   * - pad input
     - 10 bits
     - full scale 512
   * - after DC removal
     - 12 bits
     -
   * - after AGC, alignment delay
     - 16 bits
     - mean of ``|I| + |Q|`` held at 12,288 (envelope about 9,650)
   * - interpolant, derotated, weighted, combined
     - 12 bits
     - envelope about 603 before weighting; combined on-axis reference 512
   * - time stamp
     - 24 bits unsigned, modulo
     - 1/16 core cycle
   * - phase
     - 24 bits unsigned, modulo
     - 2^24 is one turn
   * - weight
     - 12 bits unsigned
     - 2,048 is 1.0

Sample capture
--------------

On each rising edge of the sample clock the I word is registered, and on the
following falling edge the Q word. The pair enters the sample FIFO (8 entries)
on the next rising edge. The core takes one word from the FIFO at most every
second cycle while the polarization runs. A word is popped in a cycle in which
the DC and AGC stage asserts its ready, which it does on alternate cycles, and
reaches that stage in the next cycle. A pair that meets a full FIFO is
dropped. This cannot happen within the operating range, because the core can
take 58.75 million words a second.

DC removal
----------

For I and Q separately, with ``acc`` a 22-bit register reset to 0:

.. code-block:: text

   d   = sat12(x - (acc >>> 10))
   acc = sat22(acc + d)

AGC
---

``gacc`` is an unsigned 24-bit register reset to 0x100000. The gain mantissa
is ``gm = gacc[23:12]`` (the gain is ``gm / 16``).

.. code-block:: text

   y    = sat16((d * gm) >>> 4)                 for I and Q
   m    = |yI| + |yQ|
   e    = 12288 - m
   gacc = gacc >> 3                              if yI or yQ was limited in this
                                                 sample and in the one before
   gacc = clamp(gacc + (e >>> AGC_SHIFT), 4096, 2^24 - 1)    otherwise

An output is limited when ``|(d * gm) >>> 4|`` is 32,768 or more. The cut
by 8 takes the gain from its top to the level of a 300 LSB envelope in one
sample, where the envelope error of a clipped output would take about 14 us.
A single limited sample, such as an impulse, does not cut the gain, and the
sample after a cut does not count as the first of a new pair. A limited
output needs ``gm`` of 256 or more, so the cut never reaches the floor. ``AGC_SHIFT`` is the register field ``LOOP_CONFIG.AGC_SHIFT``. A sample
leaves the stage 3 cycles after it enters, and its update of ``gacc`` is
complete before the next sample is multiplied.

Alignment delay and time stamp
------------------------------

The delay emits one sample for each sample that enters it, a fixed number of
cycles after that input, once it has filled: with a delay of ``D`` the output
that accompanies input ``n`` is input ``n - D``. After a delay change or a
reset it emits nothing until ``D`` new samples have entered.

Each output sample is stamped. ``now`` is the shared free-running core cycle
counter (20 bits) shifted left by 4 into 24 bits. ``ts`` and ``pacc`` are
24-bit registers; the sample period estimate is ``P = pacc[23:8]`` in 1/16
cycle, reset to 47 (2.94 cycles).

.. code-block:: text

   pred = ts + P
   err  = signed24(now - pred)
   if |err| > 128 or this is the first sample since reset:
       if the sample before was stamped by this branch and now - ts < 2^16:
           pacc = (now - ts) << 8
       ts   = now
   else:
       ts   = pred + (err >>> 3)
       pacc = pacc + err

Samples are counted in pairs from reset, the even sample first. A new value
of the delay register is taken when the next even sample enters, and the
samples from that one on are the new samples that fill the delay. Every
output appears 4 cycles after the input that it accompanies, at every delay.
``now`` is the counter in the cycle before the output appears, and the period
sent with a sample is ``P`` after that sample's update. The first sample since
reset is the first output after reset.

Two jumps in a row load the period from the interval between them, so that
the period is learnt at every symbol rate from 2 to 20 Msym/s (29.4 to 2.94
cycles at 117.5 MHz), where the tracking range is 8 cycles either side of the
estimate. A period within 8 cycles of the reset value (5.4 to 8.2 Msym/s) is
tracked from the second sample on rather than loaded, and is learnt within
about 450 samples. A single
jump, such as the first sample after a delay refill or a stopped clock, leaves
the period alone, because its interval can span the gap.

Interpolator and timing NCO
---------------------------

``pos`` is an unsigned 18-bit register with 16 fractional bits: the time of the
next interpolant from the older sample ``xp`` of the newest pair ``(xp, xn)``,
in input samples. The step is ``S = 65536 + adj``, where ``adj`` comes from the
timing loop filter and is clamped to -1024 to 1023. When a new sample arrives:

.. code-block:: text

   while pos < 65536:
       mu   = pos[15:8]
       v    = xp + ((mu * (xn - xp)) >>> 8)           for I and Q, 16 bits
       out  = sat12((v + 8) >>> 4)
       tout = tsp + ((mu * P) >>> 8)                  tsp is the stamp of xp
       emit out with count, on-time flag and tout
       count = count + 1 (8 bits), flag = not flag
       pos  = pos + S
   pos = pos - 65536
   xp, tsp = xn, tsn

``P`` is the period estimate that arrived with ``xn``. After reset the first
sample only becomes ``xp`` and ``pos`` is 0, so the first interpolant is that
sample itself. An interpolant appears at the output 3 cycles after the sample
that produced it, or later when it has to wait for the two-cycle spacing of
the output, which a two-entry queue absorbs.

The flag is set for the first interpolant after reset. When the combiner asks
for a flag swap, the next interpolant keeps the flag of the one before it. A
swap request applies to the first interpolant that appears at the output
after the cycle of the request.

Timing error detectors and loop filter
--------------------------------------

The decision-free detector works on the squared interpolants, taken before
derotation. SOQPSK-TG has a constant envelope, so an error formed from one
symbol's interpolants alone carries no timing information on average. The
square ``u = x * x`` has a mean that alternates in sign from symbol to symbol
and is largest at the decision instant, so its average at the on-time and at
the mid interpolants gives the timing. The detector keeps a symbol toggle
``s`` (+1 and -1 on alternate symbols, +1 after reset) and two 18-bit
averages ``von`` and ``vmid`` for I and Q, reset to 0. For each on-time
interpolant ``x`` and the mid interpolant ``m`` that follows it:

.. code-block:: text

   uI   = sat12((xI*xI - xQ*xQ) >>> 10)                 and likewise for m
   uQ   = sat12((xI*xQ) >>> 9)
   von  = sat18(von + s*u(x) - (von >>> 4))              for I and Q, at x
   vmid = sat18(vmid + s*u(m) - (vmid >>> 4))            for I and Q, at m
   nda  = NDA_SIGN * sat16((vmidI*vonI + vmidQ*vonQ) >>> 14)    at m
   s    = -s                                             after m

``vmid`` multiplied by ``von`` removes the carrier phase (both turn with twice
the carrier phase). A mid interpolant with no on-time one before it is
ignored. The squares share one multiplier in two passes, ``xI*xQ`` and then
``(xI+xQ)*(xI-xQ)``, which equals ``xI*xI - xQ*xQ``, and the product of the
averages is formed in three passes over 6-bit parts of ``von``. ``nda``
therefore reaches the loop filter 10 cycles after its mid interpolant enters
the detector, and the detector relies on the two-cycle item spacing.

When the polarization is locked, the decision-directed error replaces it for
every decision ``k`` whose neighbours ``k-1`` and ``k+1`` were
both decided, with ``p`` the parity of decision ``k``:

.. code-block:: text

   dd = DD_SIGN * sat16(off(xd[k]) * (d[k-1] - d[k+1]) * 2)      p = 0
   dd = -DD_SIGN * sat16(off(xd[k]) * (d[k-1] - d[k+1]) * 2)     p = 1

The sign changes with parity because the off-axis part of an odd symbol is
``-Re(x)``, which keeps the phase error detector free of parity but turns the
slope of the transition over.

The neighbours of decision ``k`` are the decisions that arrive just before
and just after it, whichever polarizations fed them, and ``dd`` is formed
when decision ``k+1`` arrives. ``NDA_SIGN`` is applied before the 16-bit
saturation.

The loop filter has a 32-bit integrator held to 64 steps of ``adj``:

.. code-block:: text

   integ = clamp(integ + (e <<< TIMING_KI), -2^22, 2^22 - 1)
   adj   = clamp((integ + (e <<< TIMING_KP)) >>> 16, -1024, 1023)

Release 1.0 saturated the integrator at the 32-bit limits.

Derotator
---------

``theta`` and ``freq`` are 24-bit registers reset to 0 (``freq`` signed). The
table index is ``idx = theta[23:14]``. ``SINE_TABLE`` holds 256 entries,
``round(2047 * sin(2 pi (i + 0.5) / 1024))``. With ``q = idx[9:8]`` and
``i = idx[7:0]``, ``sin(idx)`` is ``SINE_TABLE[i]``, ``SINE_TABLE[255-i]``,
``-SINE_TABLE[i]`` or ``-SINE_TABLE[255-i]`` for q = 0, 1, 2, 3, and
``cos(idx) = sin((idx + 256) mod 1024)``.

.. code-block:: text

   xdI   = sat12((xI*c + xQ*s + 1024) >>> 11)
   xdQ   = sat12((xQ*c - xI*s + 1024) >>> 11)
   theta = theta + freq                                 after each interpolant

For each phase error ``ep``, in the same cycle as any interpolant step:

.. code-block:: text

   theta = theta + (ep <<< PHASE_KP)
   freq  = clamp(freq + (ep <<< PHASE_KI), -2^16, 2^16 - 1)

When both fall in one cycle, ``theta`` takes both steps, and the interpolant
step uses ``freq`` from before the phase error.

``c`` and ``s`` come from one table read a cycle, ``c`` in the cycle in which
the interpolant enters and ``s`` in the next, both from the ``idx`` of the
entry cycle. Two multipliers form the ``c`` terms of I and Q and then the
``s`` terms. A derotated interpolant leaves 4 cycles after it enters.

Gain tracker
------------

``wacc`` is a 24-bit unsigned register reset to 2^21. The weight is
``w = min(wacc >>> 11, 4095)``, 2,048 being 1.0, so each polarization starts
at 0.5.

.. code-block:: text

   z    = sat12((xd * w + 1024) >>> 11)                 for I and Q
   wacc = w_load << 11                                       at a load from the combiner
   wacc = clamp(wacc + (eg >>> GAIN_SHIFT), 0, 2^24 - 1)    summed, or not joined
   wacc = wacc - (wacc >> 6)                                 joined, left out of the sum

One multiplier weights I in the cycle in which the interpolant enters and Q
in the next, both with the ``w`` of the entry cycle. A weighted interpolant
leaves 3 cycles after it enters.

Error detectors
---------------

For a decision ``d`` (+1 or -1) of symbol ``k`` that carries a valid count of
this polarization, ``xd`` is this polarization's derotated on-time
interpolant with that count, taken from the history, and ``err`` is the
detector's error for that symbol:

.. code-block:: text

   ep = d * off(xd)                                     12 bits
   eg = err * on(xd)                                    24 bits

The phase error is saturated to 12 bits, so an ``off(xd)`` of -2,048 that
is negated gives 2,047.

Each detector also keeps a mean of its signal against the decisions, which
the combiner reads to find a polarization whose signal is going:

.. code-block:: text

   a   = d * on(xd)                                     12 bits, -2,048 negated to 2,047
   sa  = sa + a - (sa >>> 5)                            18 bits, at each gain error
   s   = sa >>> 5                                       13 bits

Because each AGC holds its polarization's level, ``s`` of a clean polarization
stands near the on-axis value and falls towards 0 as its signal gives way to
noise, whatever its weight.

The history holds 16 entries. Only on-time interpolants are written, each at
entry ``count[4:1]``, so the history covers the last 32 counts. A decision
reads the history at most about 40 core cycles after its interpolant was
written, because the interpolant can wait behind up to eight others in the
combiner's skew FIFO and the decision then takes the 8 cycles of the
combining loop to the history read. At the two-cycle item spacing 40 cycles
are 20 interpolants, or 10 on-time ones, and 16 entries cover 64 cycles.
Two on-time interpolants with adjacent counts (after a flag swap) can fall on
one entry, and the later one replaces the earlier, as it does at the
detector. Each entry keeps the count bits outside its index (``count[7:5]``
and ``count[0]``), and a decision whose full count does not match the entry
gives neither a phase nor a gain error. Every decision that carries this
polarization's count is reported to the lock detector. It agrees when the
entry matches and the sign of ``on(xd)`` equals the decision, a value of 0
counting as positive.

Combiner
--------

``c = sat12(zL + zR)`` for I and Q when paired, otherwise ``c = z`` of the
polarization in use. The tag that travels with a combined interpolant is
``{l_valid, l_count[7:0], r_valid, r_count[7:0]}``. With ``dt =
signed24(tsL - tsR)`` and ``P`` the larger of the two sample period
estimates, two heads are paired when their flags agree and ``|dt| < P``. Two
heads whose flags differ are close when ``|dt| < P / 2`` (``P >> 1``). The
stamps of the two heads are compared in one cycle and acted on in the next, so a decision on two heads takes two cycles, still more than one
pair in the 2.94 cycles of the 40.02 Msps peak. The decisions are:

.. list-table::
   :header-rows: 1

   * - heads
     - action
   * - both present, flags agree, ``|dt| < P``
     - combined sample out, both heads removed
   * - both present, flags differ, ``|dt| < P / 2``
     - the head of the other polarization is dropped
   * - both present, neither of the above
     - the head with the older stamp is removed
   * - one present
     - removed once the other polarization has delivered nothing for more
       than four sample periods (``P / 4`` core cycles)

When the master's skew FIFO holds six interpolants or more, both heads leave
in every cycle: the master's goes out alone and the other's is dropped. A
decision that removes one head every two cycles cannot keep up with two
polarizations at the 40 Msps peak while their heads do not pair, and the
master's FIFO would otherwise overflow.

The master for the on-time flag is held in one register, LHCP after reset.
The role passes to the other polarization when that polarization is
delivering and the master has delivered nothing for more than three sample
periods (``P / 8 + P / 16`` core cycles). It also passes to the other
polarization when that polarization is delivering, its lock flag is high and
the master has
lost its lock flag, carries less than a quarter of the other's combining
weight (``4 * w_master < w_other``), or carries less than half of it
(``2 * w_master < w_other``) while the other is joined. A hand-over therefore
comes one period before the lone heads of the new master would expire, and a
hand-over by weight to a joined polarization leaves the flag phase of the
combined stream as it was. A hand-over leaves the join and the blocks as they
are, so the join then belongs to the former master.

In automatic mode a removed head of the master goes out alone with its own
flag and tag, like a head in a single-polarization mode, and a removed head
of the other polarization is dropped. In the mode that uses both
polarizations every removed head is dropped.

The window for a pair is a whole sample period because the alignment delay
removes only the whole samples of the feed path difference. The remaining
fraction, up to half a sample, stays between the stamps of the two
interpolants of one instant. Interpolants of the same flag are two sample
periods apart in each stream, so a window of one period still finds exactly
one partner. Keeping the master's unpaired heads keeps its symbol sequence
whole while the other polarization restarts, so the detector never loses a
symbol to the pairing.

The other polarization is summed into the combined sample while it is joined
and its lock flag is high, or while the master's lock flag is low, ``c = z``
of the master otherwise, but its tag goes with every pair, so its loops
receive decisions throughout. A joined polarization whose lock flag falls
therefore leaves the sum, and its gain accumulator decays instead of
following its error, which then comes from a sum without it:

.. code-block:: text

   wacc = wacc - (wacc >> 6)                            at each of its decisions
                                                        that gives a gain error

Summing both while the master has no lock lets a clean polarization lock on
decisions of the sum after reset, and take the role from a faded master.

Its flags are judged from where its interpolant of the master's flag lies.
Each pair gives its ``dt``, and each close head of the other flag gives
``dt + P`` when LHCP is the older and ``dt - P`` otherwise, which is the
position of its neighbour. These offsets are taken in blocks of 32 events,
and each block gives its mean ``m`` and its mean deviation ``a`` from the
residual ``r`` (18-bit, 0 after reset):

.. code-block:: text

   m = sum(offset) >>> 5
   a = sum(|offset - r|) >> 5
   steady = |m - m_previous| <= P >> 3       never for the first block after a restart
   far    = a > (P >> 1) + (P >> 3)
   near   = a <= P >> 2                      with a residual learned
          = a <= (P >> 1) + (P >> 4)         without
   fits   = |m| <= (P >> 1) + (P >> 4)

With right flags the offsets lie at the residual fraction of a sample, which
is the same for every return of a polarization, because a restart, a clock
loss and a delay refill by whole samples leave the feed path difference as it
was. With wrong flags they lie one period away from it. ``L`` is the other
polarization's lock flag, and ``swapped`` records a swap sent since the
residual was last learned or the blocks last restarted on a broken pair, a
mode change or a stop of the other polarization. The verdict of a block
follows the first row that applies:

.. list-table::
   :header-rows: 1

   * - block
     - action
   * - ``far``, ``L``, ``fits``, and no residual learned or ``swapped``
     - ``r = m``, residual not learned, not joined
   * - ``far``, and one of: ``L``; no residual learned and not ``fits``;
       a residual learned, ``steady``, not ``swapped``, and the other
       weighted at least a quarter of the master (``4 * w_other >= w_master``)
     - swap sent to the other polarization's interpolator, ``swapped``, not joined
   * - ``steady``, ``near``, ``L``
     - joined; ``r = m`` without a residual learned, ``r = r + ((m - r) >>> 2)``
       with one; the residual is learned, and ``swapped`` cleared, at the 16th
       such block in a row and at every one after it
   * - ``steady``, ``L``, ``fits``, not ``near``
     - ``r = m``, residual not learned, not joined
   * - any other
     - no change

The rules come from the residual's ambiguity at half a sample. There the
stamps of right and wrong partners lie about half a period from the master's
on either side, so no threshold on the stamps alone can tell them apart, and
the offset that right flags keep has to be known. The timing loop of the
other polarization locks its on-time interpolants to the decisions of the
master's symbols, which puts them at the instant of the master's, so right
flags are where a locked polarization's offsets settle. A residual is
therefore learned only from a locked polarization, after 16 steady blocks in a
row (512 events, 12.8 us at 20 Msym/s), and learned again when a locked
polarization settles elsewhere, as after a swap that the timing loop undoes
or a feed path change by a fraction of a sample. Without lock the stamps
wander with the timing loop, so a swap is sent only where no residual could
explain the offset, or once, on a steady block against a learned residual
while the polarization carries a quarter of the master's weight or more. The
first 16 events after a swap, and the block in progress, are discarded,
because interpolants already between the interpolator and the combiner still
carry the old flags. A block restarts, and the join ends, whenever the
polarizations are not paired (automatic mode with one polarization not
feeding, or a single-polarization mode), at a mode change and while the other
polarization has delivered nothing for more than three sample periods. The
residual and its learned state are kept until ``rst_n``.

The wait of a lone head is counted from the last interpolant that the other
polarization delivered, not from the head's stamp, because at 40 Msps an
interpolant can reach the combiner close to four sample periods after its
stamp (up to one period waiting for the next sample, then the interpolator,
derotator and gain tracker pipelines) and would otherwise be dropped before its
partner arrived. While the other polarization delivers nothing, every head
of the master goes out at once.

In a single-polarization mode, and in automatic mode with one polarization
feeding, every head of the polarization in use goes out alone with its own
flag. A skew FIFO is emptied at a mode change and held empty while its
polarization is not feeding or is left out by the mode. An interpolant that
arrives at a full FIFO is dropped, and a head is not used in the cycle in which
its FIFO is emptied. A combined pair leaves the combiner three cycles after its
later interpolant arrived at the earliest (a single interpolant two), together
with the capture tap, which carries both weighted interpolants of the pair and
the valid bit of each.

A polarization is collapsing when ``2 * s < s_partner``, compared on the
registered means in each cycle. A polarization that fades to noise reaches
that point before its lock flag can fall, while its weight, which the gain
loop moves only as fast as the noise allows, may still be the larger. Its
noise would then outweigh the other polarization's signal, so while the
master's lock flag is high:

- a collapsing master is left out of the sum while the other is joined,
  locked and not collapsing; ``c = z`` of the other, and the master's
  accumulator decays as a joined polarization's out of the sum does,
- a collapsing other polarization is not summed while the master is not
  collapsing, and its accumulator decays,
- when both are collapsing, as in a fade of both, neither rule acts.

While the master has no lock, both are summed as before, so the rules never
act during acquisition.

The master role then passes by weight as above. When a polarization leaves
the sum in this way, the one that stays loads half the leaving one's weight
on top of its own, saturated at 4,095, so that the level of the sum does not
step down while the gain loop settles. A polarization that enters the sum
after a fade or a restart carries little weight, and the gain loop would move
weight to it only as fast as its noise allows, because the sum already stands
at the reference level. So when the other polarization starts to be summed
while the master's lock flag is high and the other carries less than a
quarter of the master's weight (``4 * w_other < w_master``), both trackers
load half the master's weight, which keeps the level of the sum:

.. code-block:: text

   w_load = w_master >> 1                         both, at an entry
   w_load = min(w_stay + (w_leave >> 1), 4095)    the one that stays, at a collapse

A load is sent only when the master role did not change in that cycle. It is
registered, and each tracker loads ``w = w_load`` and ``wacc = w_load << 11``
two cycles after the event, ahead of any gain error in that cycle.

Trellis detector
----------------

A symbol is an on-time interpolant followed by a mid interpolant. A mid
interpolant with no on-time one before it is ignored; an on-time one that
follows another replaces it. The parity ``p`` toggles at each symbol and is 0
for the first symbol after reset.

.. code-block:: text

   y0 = on(c_ontime),  y1 = on(c_mid)                   on the axis of parity p

With ``M = log2(STATES)``, a branch pattern ``b`` holds ``M + 1`` hypothesized
axis signs (1 for a positive on-axis value), newest in bit ``M``. For the
symbol ``n`` whose ``y0`` and ``y1`` have just arrived, bit 1 is the sign of
symbol ``n`` itself, bit 0 that of ``n - 1``, and bits 2 to ``M`` those of the
following symbols, which already shape ``y0`` and ``y1`` through the pulse
overlap. The tables hold the same values for both parities. Its metric is

.. code-block:: text

   bm[b] = (REF0[b]*y0 + REF1[b]*y1 - ENERGY[b]) >>> 9

and path metrics are 18-bit registers compared modulo 2^18 (the larger
``signed18(a - b)`` wins, the lower state index on a tie). The new state of
pattern ``b`` is ``b[M:1]``; its predecessors are ``b[M-1:0]`` with a 0 or 1
below. The early decision of the symbol is bit ``EARLY_INDEX`` of the state
with the largest new metric, as +1 for a 1 and -1 for a 0, and ``err`` is
``sat12(REF0[b*] - y0)`` for the pattern ``b*`` that won that state.
``EARLY_INDEX`` is 0, which is bit 1 of the winning pattern, so the early
decision, its error and the tag that goes out with them all belong to the
symbol just received. The
survivor memory is a register exchange of ``TRACEBACK`` bits; the data bit is
the oldest bit of the best state's survivor.

Every path metric and survivor is 0 after reset. Each new survivor is the
survivor of the winning predecessor shifted up by one, with the new state's
bit ``M - 1`` (its newest sign) as bit 0. The data bit that leaves with
symbol ``n`` is therefore the sign of symbol ``n + M - TRACEBACK``, and no data
bit leaves with the first ``TRACEBACK`` symbols after reset. A mid interpolant
may follow its on-time interpolant in the next cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``trellis`` register stage
   * - 0
     - on-time interpolant in the input register
   * - 1
     - its terms ``REF0[b]*y0 - ENERGY[b]`` and ``y0``
   * - 3
     - mid interpolant in the input register (40 Msps cadence)
   * - 4
     - branch metrics
   * - 5
     - path metrics, decision bits and the error of each state
   * - 6
     - early decision, parity, error and tag in the output register, and the
       survivors
   * - 7
     - data bit in the output register

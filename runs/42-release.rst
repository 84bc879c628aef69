Run 42: release 1.8
===================

Release 1.8 lays both levels out again from ``rtl/`` with the two faults of
release 1.7 that run 41 found mended in the bit output, the error detectors,
the combiner and the gain trackers. ``make signoff SIGNOFF_ARGS=--record
THREADS=8 CPUS=0-7`` ran on a clean clone of commit 188dbe1 with an empty
build folder, and ``make release-check`` followed on the same build.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS chip_timing: 28 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki at 12 ns: 512 bits through chains of 4163 and 4162 cycles before and after a capture cycle that changed 1011 and 907 bits
   PASS xcheck: no control output unknown in 23055 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12
   FAIL  bench        15 of 18 items passed, 45 s        (previous-release-bench: release 1.7's RTL, as it must)
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` took 77 minutes on 8 threads. ``.ci/run`` on a fresh clone
of commit 188dbe1, with an empty home folder, passed in 16 minutes 27 seconds on 7 other cores beside the sign-off.
The pinout chapter was written by ``make pinout PINOUT_RUN=42`` and the chip
timing chapter by the sign-off's ``chip-timing`` step on the same build.
The last two lines are ``make release-check`` on the same build (61 minutes on
8 threads, with the pictures and the pinout made beside it).

The faults and their mends
--------------------------

Each fault was reproduced on release 1.7's RTL (tag ``v1.7``) by phases of
the bench written from the specification and the fault report, at the end of
``test=bitclock`` and ``test=fade``, and each phase passes on the mended RTL
and on the synthesized and routed netlists of this run. ``make
previous-release-bench`` runs the new bench on release 1.7's RTL, where
exactly ``test=bitclock``, ``test=fade`` and ``test=spi`` fail (the last only
on ``LOOP_CONFIG``'s new reset value).

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - fault
     - cause
     - mend
     - bench phase, release 1.7's failure
   * - a rate window that spans a pause of the bits loads a short rate, and
       the FIFO overflows at an unchanged symbol rate
     - after the first start a window counted cycles while the bits paused
       with the detector lock held (one polarization in soft reset in mode
       both), and the 1/64 rule loaded the short count
     - each window also counts its bits in four quarters of 4,096 cycles and
       ends without a result when they differ by more than 3 bits; the
       request stays set, so the next bit opens another window
     - ``test=bitclock``: 613 bits lost and a FIFO overflow after two RHCP
       holds in mode both; 845 bits counted in a window of a relock, a third
       of the rate loaded, 3,666 bits lost
   * - a fade of the polarization with the larger weight gives wrong bits
       while the other stays clean
     - the fading polarization stays in the sum until its lock flag falls,
       and the gain loop first raises its weight to hold the level of the
       sum, then lowers it only as fast as the noise allows; a polarization
       back from a fade or a restart gains weight slowly for milliseconds
     - each error detector keeps a mean of its signal against the
       decisions; while the master is locked a polarization whose mean falls
       below half the other's leaves the sum at once, the master too, and
       the one that stays takes half its weight; a polarization that enters
       with less than a quarter of the master's weight takes half the
       master's; ``GAIN_SHIFT`` resets to 3
     - ``test=fade``: 1 resync and a fall of the detector flag 1 ms after
       RHCP's return (weights 1,932 and 199), 2 and 1 resyncs 0.7 ms after a
       soft reset, 2 resyncs on a steady link at 18 and 28 dB (weights 643
       and 1,575)

The mend of the fade was reached in steps, each judged on the bench's new
phases and on probes of the RTL with hierarchical prints (not part of the
bench). The weights set to half the master's at an entry and ``GAIN_SHIFT``
3 mended the fade after a return and a probe of the steady link, but the
bench's phases still gave one resync after each soft reset and on its steady
link, and ``GAIN_SHIFT`` 2 left one. The prints showed why: over most of a
fade ramp the fading polarization's signal is still clean, and the gain loop
raises both weights to hold the level of the sum, the fading one too; its
signal then falls to noise within a few microseconds, faster than any gain
loop step. A mean of each polarization's signal against the decisions, with
the collapse rule against the other's mean, left the fading polarization out
in time. Leaving it out alone stepped the level of the sum down (to 37% on the
steady link) and gave a wrong bit at the switch, which the transfer of half
its weight mended. The reference model then showed a transfer 0.27 us into
every run, before lock, which left equal links at unequal weights; the rules
now act only while the master is locked (commit 29896d9). With the rules in
place, ``GAIN_SHIFT`` 5 still failed the faded LHCP refill's precondition and
one soft reset phase (the detector flag fell), so the reset stays at 3.

The mean output rate of ``test=bitclock`` was judged over 300 us against
100 ppm, though the specification states 2/N over N bit periods, 100 ppm over
1 ms. Release 1.7's own RTL failed that 300 us check at noise seeds 2 and 7
of 1 to 7 (20.0137 Mbit/s for 20.0100 Msym/s, one bit of fill level), and so
did the mended RTL at seed 1. The bench now judges 1 ms, where both RTLs gave
20.0105 to 20.0110 Mbit/s at seeds 1 to 7.

Probes of the mended RTL outside the bench (commit 29896d9's RTL, with the
probe bench of run 41 rebuilt): fades of the cleaner polarization after 3 to
6 ms of a steady link at 18/28 and 21/29.6 dB over 20 and 50 us, fades 1 ms
after the other's return at three pairs of Eb/N0 over 30 and 54 us, and four
fades after a soft reset of the other at 25 dB over 20 to 100 us gave no
wrong bit (release 1.7 failed 8 of these 11). In a probe of
``test=workload``'s weak return both weights left 4,095 within 0.65 us of the
signal's return. The quarter counts of windows without a pause differed by 3
bits at most in the bench's runs (one window at 3, at the first start of
``test=delays``).

Figures against release 1.7
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 37 (release 1.7)
     - run 42 (release 1.8)
   * - setup / hold, top at sign-off (ns)
     - +0.518 / +0.100
     - +0.788 / +0.105
   * - setup / hold, ``trellis`` (ns)
     - +0.541 / +0.111
     - +0.545 / +0.134
   * - flat chip timing, setup / hold (ns)
     - +0.500 / +0.101
     - +0.646 / +0.105
   * - worst pin slack: status, data, test (ns)
     - 0.518, 0.500, 0.649
     - 0.836, 0.646, 0.866
   * - sample windows: smallest side, sides apart (ns)
     - 2.80, 0.79
     - 2.85, 0.73
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.667, 0.613, 0.756
     - 0.583, 0.388, 0.748
   * - across ``trellis``: offset, between registers (ns)
     - 0.259, 0.227
     - 0.495, 0.476
   * - ``scan_en`` in ``capture``: setup, hold (ns)
     - 4.79, 6.09
     - 3.85, 6.32
   * - workload power (mW)
     - 44.41
     - 44.64
   * - supply pads, grid, I/O pads: highest share at the fast corner
     - 27.12%, 31.46%, 0.62%
     - 26.22%, 32.04%, 0.60%
   * - static drop: top at the fast corner, ``trellis``, total
     - 0.312%, 0.029%, 0.323%
     - 0.302%, 0.024%, 0.320%
   * - cells at synthesis, top and ``trellis``
     - 46,014 and 3,583
     - 46,752 and 3,562
   * - registers and clock gates, top
     - 7,407 and 149
     - 7,532 and 148 (gates as synthesis counts them)
   * - utilization, top
     - 51.0%
     - 51.3%
   * - signal wire (um)
     - 2,176,590
     - 2,241,670
   * - scan chains (cells)
     - 4,100 and 4,100
     - 4,163 and 4,162
   * - mutants, top: all, control
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - coverage, top: lines, branches
     - 98.8%, 98.1%
     - 99.1%, 98.6%
   * - gate-level runs, loop latency, hand-off
     - 24 of 24, 11 cycles, 19 of 19
     - 24 of 24, 11 cycles, 19 of 19

The top gained 738 cells and 125 registers at synthesis: the bit output's
quarter counts, the error detectors' signal means, and the combiner's collapse
flags, weight loads and their registers. The layout is new, so every figure
moved. Setup improved at the top, the pins and flat, with the new placement
of the output registers and their early clocks (a trial layout of the same
RTL the hour before read +0.189 ns at the status outputs, so these figures
vary from layout to layout by some tenths of a nanosecond). Two figures came
closer to their limits: the offset across ``trellis`` rose from 0.259 to
0.495 ns against 0.5 (the ``out_lock[2]`` register, clocked early for its pad
path, against ``trellis``'s output registers), and ``scan_en``'s capture
setup fell from 4.79 to 3.85 ns with its new tree. The grid's highest current
share rose by 0.6 points with the power. ``trellis`` kept its RTL; its cells
and hold moved with the workload's new activity, which chooses its clock
gates. ``rtl`` compares 596 of 23,636 points on random cycles. Mutant
survivors of the top are 4, 14, 15, 30 of all modules and 97, 102, 103 in
control; 15 (bit 0 of the RHCP gain tracker's held stamp) and 97 (``l_faded``
inverted, which the handover by weight and the split read) are new, and
neither has a better test yet. Coverage leaves out the clamps of the bit
output's rate and step (``rtl/bit_output.sv`` 211 to 214, branches at 173 and
201) among others; the new lines are covered.

What stays open
---------------

- A rate window ends without a result only when its quarter counts differ
  by more than 3 bits, so pauses that take the same number of bits from
  every quarter would still shorten it (reasoned, not run).
- After both sample clocks return at the same rate, a polarization can join
  on wrong flags and give a wrong bit at some noise seeds: 2 of seeds 1 to
  20 on release 1.7's RTL and 1 of 20 on the mended RTL, in
  ``test=bitclock``'s same-rate phase, which passes at the bench's seed. A
  first form of the entry rule, which split the weights at every entry,
  raised it to 6 of 20 and was not taken.
- The paused-window phase lost 738 bits for 640 symbols sent while RHCP was
  held at noise seed 4, on both RTLs, where other seeds lose 645 to 648.
- The combiner's collapse, exclusion and transfer rules have no unit test;
  the bench and the reference model exercise them.
- The weight of a polarization that is paired but not yet summed still
  follows an error from a sum without it (review V4), and the residual near
  one half at the first start stays as in release 1.7.

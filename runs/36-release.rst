Run 36: release 1.6
===================

Release 1.6 lays both levels out again from ``rtl/`` with eight faults of
release 1.5 mended: release 1.5's frequency bound is in the RTL, now as a
saturating word, and seven faults of the combiner, the alignment delay, the
bit output and the AGC that lost or corrupted data on legal input are gone.
``make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7`` ran on a clean
clone of commit b80c4eb with an empty build folder, and ``make
release-check`` followed on the same build.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS chip_timing: 28 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki at 12 ns: 512 bits through chains of 4011 and 4010 cycles before and after a capture cycle that changed 852 and 910 bits
   PASS xcheck: no control output unknown in 23055 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12
   FAIL  bench        11 of 18 items passed, 28 s        (previous-release-bench: release 1.5's RTL, as it must)
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

The last two lines are ``make release-check`` on the same build (43 minutes
on 8 threads).

``make signoff`` took 56 minutes on 8 threads, part of it beside a CI run of
the same commit, which passed in 11 minutes 44 seconds from a fresh clone with
an empty home folder.

The faults and their mends
--------------------------

Each fault was reproduced on release 1.5's RTL (tag ``v1.5`` with
``eco/frequency-bound/rtl.patch``) by a phase of the bench written from the
specification and the fault's description, and each phase passes on the
mended RTL. ``make previous-release-bench`` (a step of ``make signoff``)
runs the new bench on release 1.5's RTL, where exactly the seven runs that
hold the phases fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - fault
     - cause
     - mend
     - bench phase, release 1.5's failure
   * - the master's symbols lost while the other polarization feeds but
       delivers nothing (delay refill, soft reset, clock loss)
     - the lone-head wait was cleared by every pop, so each lone head of the
       master waited about 12 cycles while the master delivered every 2.94;
       its skew FIFO filled and interpolants were dropped
     - a lone head goes once the other polarization has delivered nothing
       for four sample periods, counted from its last delivery
     - ``test=restart``: ``out_clk`` stopped 5.2 and 12.7 us, 105 bits lost
   * - LHCP made master before it delivers
     - ``master_l = l_feeding``, so the master changed at LHCP's release
       while its delay still filled, and RHCP's heads were dropped
     - the master is a register: it keeps the role while it delivers, and
       the role passes only when the master has delivered nothing for three
       periods or is weighted below a quarter of the other
     - ``test=restart``: 174 bits lost, ``out_clk`` stopped 8.6 us
   * - a polarization faded to noise stays the master
     - as above: the faded polarization kept the flag, and the judgement sent
       the other flag swaps as its timing loop wandered on noise
     - the weight rule of the hand-over (the gain trackers' weights are
       wired to the combiner)
     - ``test=fade``, deep LHCP fade: 8 bit errors, 8 realignments
   * - right flags swapped at a residual of 0.2 to 0.5 sample
     - a pair with ``|dt| >= P / 2`` counted as a flag error, where the true
       pairs of such a residual lie
     - flags are judged from a running mean of the partner's offset, with a
       limit of 11/16 of a period after 32 events
     - ``test=residual``, 300.45 samples on clocks 300 ppm apart: 2 bit
       errors, 2 realignments
   * - the sample period never learnt below about 5.4 Msym/s
     - the period estimate was updated only within 8 cycles of its reset
       value of 2.94 cycles
     - two stamp jumps in a row load the period from the interval between
       them
     - ``test=capture``, 3.1 Msym/s: lock flags 101, ``STATUS`` 0xE5
   * - the output keeps the old bit rate after a new symbol rate
     - the rate was measured once after ``rst_n``; an underflow only
       refilled the FIFO
     - an underflow after a fall of the detector lock starts a new rate
       window; a fall of the lock inside a window drops it
     - ``test=bitclock``, back at 10 Msym/s: 75 bits for 3,000 symbols,
       ``out_clk`` stopped
   * - a wrong bit after a fast return from below the AGC's reach
     - from its gain limit the AGC clipped its output for about 14 us while
       the gain fell, and the first symbols were detected from clipped
       samples
     - two limited outputs in a row cut the gain by 8 in one step
     - ``test=workload``: one wrong bit 3.4 us after the return
   * - the frequency word stalls after ``PHASE_KI`` 15 and back
     - release 1.5's bound refused every outward update of a word outside
       it, and near a quarter turn per interpolant every update points
       outward
     - the word saturates at -2^16 and 2^16 - 1, in a 17-bit register
     - ``test=delays``: lock flags 001 after the excursion at 28 dB

The model follows the combiner, the alignment delay, the AGC and the
derotator. Its check passes with one listed miss (LHCP alone at 12 dB), the
28 dB excursion now among the passing cases. With the saturated word it
pulls in one polarization alone from either bound within 5,131 symbols and
both within 1,318 (stated 10,000 and 4,000), and 24 of 24 seeds at 28 dB and
8 of 8 at 12 dB keep their flags after the excursion. Unit tests of the
alignment delay, bit output, derotator and the new one of the AGC fail on
release 1.5's units and pass on the mended ones.

A review of the changed rules (design review W1 to W7) led to two more
changes before this run: an underflow with the detector lock held refills
at the held rate instead of measuring again (139 us and 2,789 bits at 20
Msym/s per underflow otherwise), and a single limited AGC output no longer
cuts the gain (a single full-scale sample had cut it from 6,290,124 to
802,566 in the unit test).

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 35 (release 1.5)
     - run 36 (release 1.6)
   * - setup / hold, top at sign-off (ns)
     - +0.548 / +0.103
     - +0.611 / +0.099
   * - setup / hold, ``trellis`` (ns)
     - +0.439 / +0.122
     - +0.523 / +0.126
   * - flat chip timing, setup / hold (ns)
     - +0.397 / +0.103
     - +0.600 / +0.097
   * - worst pin slack: status, data, test (ns)
     - 0.547, 0.613, 0.779
     - 0.610, 0.600, 0.713
   * - sample windows: smallest side, sides apart (ns)
     - 2.82, 0.71
     - 2.83, 0.71
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.468, 0.416, 0.783
     - 0.343, 0.525, 0.791
   * - across ``trellis``: offset, between registers (ns)
     - 0.232, 0.270
     - 0.235, 0.257
   * - ``scan_en`` in ``capture``: setup, hold (ns)
     - 5.20, 6.27
     - 5.09, 6.41
   * - workload power (mW)
     - 43.67
     - 43.15
   * - supply pads, grid, I/O pads: highest share at the fast corner
     - 26.55%, 34.08%, 0.57%
     - 25.91%, 30.26%, 0.62%
   * - static drop: top at the fast corner, ``trellis``, total
     - 0.348%, 0.035%, 0.332%
     - 0.321%, 0.021%, 0.314%
   * - cells at synthesis, top and ``trellis``
     - 43,343 (patched copy 53,814) and 3,579
     - 44,599 and 3,547
   * - utilization, top
     - 49.5%
     - 50.1%
   * - signal wire (um)
     - 2,090,074
     - 2,126,920
   * - scan chains (cells)
     - 3,960 and 3,960
     - 4,012 and 4,011
   * - mutants, top: all, control
     - 27 of 30, 18 of 20
     - 26 of 30, 16 of 20
   * - coverage, top: lines, branches
     - 98.8%, 97.7%
     - 98.6%, 97.7%
   * - gate-level runs, loop latency, hand-off
     - 24 of 24, 11 cycles, 19 of 19
     - 24 of 24, 11 cycles, 19 of 19

The top gained 1,256 cells and 103 registers at synthesis against release
1.4's, whose cells release 1.5 kept: the combiner's
quiet counters, master register, weight comparisons and offset mean, the
alignment delay's period load, the bit output's lock flag and the AGC's
second limited flag, less the 14 frequency bits that the 17-bit word drops.
The layout is new, so every figure moved. Three figures worsened. Setup at
``out_data`` fell from 0.613 to 0.600 ns and the top's hold from 0.103 to
0.099 ns with the new placement and clock tree. The ``rhcp_clk`` port skew
rose from 0.416 to 0.525 ns (limit 0.75) with the placement of the RHCP
capture registers. The mutant draw of all modules fell from 27 to 26 (its
bar) because survivor 30, bit 43 of a word of the RHCP skew FIFO, which
release 1.5's delay restarts caught, survives the new bench, and the
control draw from 18 to 16 because two new flag-judgement mutants (108, 110)
survive; the release 1.6 bench's new fade phases catch three other new ones
(95, 96, 109). ``rtl`` compares 597 of 22,724 points on random cycles (594
of 22,415 in release 1.5).

What stays open
---------------

- Flag judgement. With the mean of the offset, wrong flags are put right
  only below a residual of about 0.31 sample, and near 0 the signed offsets
  of wrong flags can cancel for thousands of events (W1, W2). On several
  links with a residual of 0.38 to 0.5 the combiner sends a swap about
  every 18 us, without a bit error in 3 ms runs. Measured at 570.38 samples:
  the stamps are steady (period estimates 47.9 to 48.1), but after the first
  swap LHCP's timing loop runs near its integrator limit (mean adjustment
  -72 to -76 against +13 expected) and overshoots the right offset after
  each swap, so the next swap follows. The first swap comes while RHCP's loop
  moves at LHCP's join. Blocking swaps removed the cycle at seed 1 but gave
  wrong bits at 502.47 samples at other seeds, as did a steadiness gate on
  the mean, so neither went in.
- A deep RHCP fade gave one realignment of the output, with no bit error,
  in probes of ``test=fade`` at other places in the run, with RHCP and with
  LHCP as master. A hand-over on the polarization lock flags as well as the
  weights did not change the probe. The bench's own RHCP fade passes.
- A higher symbol rate that comes without an underflow after a loss of lock
  is followed only by the integral term (about 24 ms).
- Control mutants 108 and 110 of the flag judgement survive; no legal case
  at the ports was found that shows them.

Run 37: release 1.7
===================

Release 1.7 lays both levels out again from ``rtl/`` with five faults of
release 1.6 mended in the combiner, the gain tracker and the bit output. ``make
signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7`` ran on a clean clone of
commit 74769ef with an empty build folder, and ``make release-check``
followed on the same build.

.. code-block:: text

   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS chip_timing: 28 pin rows in 6 tables, every slack and margin at least 0
   PASS scan_shift akikiki at 12 ns: 512 bits through chains of 4100 and 4100 cycles before and after a capture cycle that changed 945 and 901 bits
   PASS xcheck: no control output unknown in 23055 core cycles from reset
   LOOP LATENCY 11 cycles, limit 12
   FAIL  bench        14 of 18 items passed, 40 s        (previous-release-bench: release 1.6's RTL, as it must)
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 31 passed; not applicable: frozen, rebuilt, faults

The last two lines are ``make release-check`` on the same build (56 minutes
on 8 threads, part of it beside a CI run). ``make signoff`` took 69 minutes on
8 threads, beside probes of the RTL and the reference model's check on other
cores. ``.ci/run`` on a fresh clone of commit 9489b4c with an empty home
folder passed in 14 minutes 54 seconds on 7 other cores, beside the release
check. The pinout chapter was written by ``make pinout PINOUT_RUN=37`` on the
same build.

The faults and their mends
--------------------------

Each fault was reproduced on release 1.6's RTL (tag ``v1.6``) by a phase of
the bench written from the specification and the fault's description, at the
end of the run named below, and each phase passes on the mended RTL and on
the synthesized and routed netlists of this run (gate-level items 24 of 24).
``make previous-release-bench`` runs the new bench on release 1.6's RTL,
where exactly the four runs that hold the phases fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - fault
     - cause
     - mend
     - bench phase, release 1.6's failure
   * - a returning polarization combined on wrong flags, and the master's
       symbols lost (restarts, a delay refill)
     - a returning polarization was summed at once on the flags it carried,
       and the judgement's signed mean saw wrong flags late or not at all
       near a residual of 0 or of one half; while heads did not pair, the
       decisions removed one head every two cycles, so the master's FIFO
       overflowed
     - the other polarization is summed only once it is locked and its
       blocks of 32 offsets lie steady near a residual learned from a locked
       polarization and kept until ``rst_n``; a block a period away sends a
       swap; a master FIFO of six drains two heads a cycle
     - ``test=restart``: 19, 13 and 16 bits lost at LHCP returns 1, 5 and 6,
       5 at the RHCP refill from 6 to 557
   * - right flags swapped near half a sample of residual
     - right and wrong partners lie about half a period from the master's on
       either side, and the mean wandered over its limit of 11/16
     - flags are judged against the learned residual, not against 0, and a
       polarization without lock is sent no swap on a moving offset
     - ``test=residual``: 3 bit errors in the RHCP fade at a residual of
       0.47
   * - a fading master keeps its role until its weight falls to a quarter
     - the role passed on the weights alone, which fall slowly
     - the role passes to a locked polarization when the master loses its
       lock, or falls below half the weight of a joined one; a joined
       polarization that loses its lock leaves the sum and its weight decays
       by 1/64 at each decision
     - ``test=fade``: 2 bit errors (sent bits 5,347 and 6,260) in the RHCP
       master fade
   * - a short stop returning at a higher rate keeps the old rate
     - the rate was measured again only after an underflow that followed a
       fall of the lock
     - every fall of the lock, overflow and underflow opens a rate window
       that runs while the output runs; its rate is loaded when it moved by
       more than 1/64
     - ``test=bitclock``: no alignment after a 1.5 us stop returning at 18
       Msym/s, FIFO overflow
   * - 2,800 bits discarded after a stop at an unchanged rate
     - every underflow after a fall of the lock emptied the FIFO and opened a
       window whose bits were discarded
     - an underflow always refills to 32 bits at the held rate
     - ``test=bitclock``: ``out_clk`` back 144.48 us after the clocks
       returned, 1,408 bits lost beyond the stop

The first draft of the combiner, judged on probes of the RTL with hierarchical
prints (not part of the bench), mended the returns but summed the master
alone while a faded polarization was out of the sum and held its weight; the
bench's earlier runs then failed on a capture near zero after delay
restarts, on the exact run's symmetry and on the weight that the deep LHCP
fade must leave below a quarter, and were kept as they were. The rules went
through a review (V1 to V6, :doc:`../doc/design_review`), which gave the
summing of both while the master has no lock, the relearning of a moved
residual and the windows on FIFO events. The reference model follows the
rules and its check passes; its restart check now leaves out the 512 bits
after a stop and a return, where the interface chapter allows wrong bits.

Probes of the RTL at the fault report's settings, outside the bench: 17
links with LHCP or RHCP soft reset six or eight times at residuals of 0 and
0.40 to 0.49 lost no symbol and gave no wrong bit at a return (three single
wrong bits came within 6 us of a master's stop, which the interface chapter
allows); 17 links at residuals of 0.45 to 0.49 with one polarization fading
sent no swap after the first start and gave no wrong bit; five deep RHCP
fades with RHCP as master gave none.

Figures against release 1.6
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 36 (release 1.6)
     - run 37 (release 1.7)
   * - setup / hold, top at sign-off (ns)
     - +0.611 / +0.099
     - +0.518 / +0.100
   * - setup / hold, ``trellis`` (ns)
     - +0.523 / +0.126
     - +0.541 / +0.111
   * - flat chip timing, setup / hold (ns)
     - +0.600 / +0.097
     - +0.500 / +0.101
   * - worst pin slack: status, data, test (ns)
     - 0.610, 0.600, 0.713
     - 0.518, 0.500, 0.649
   * - sample windows: smallest side, sides apart (ns)
     - 2.83, 0.71
     - 2.80, 0.79
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.343, 0.525, 0.791
     - 0.667, 0.613, 0.756
   * - across ``trellis``: offset, between registers (ns)
     - 0.235, 0.257
     - 0.259, 0.227
   * - ``scan_en`` in ``capture``: setup, hold (ns)
     - 5.09, 6.41
     - 4.79, 6.09
   * - workload power (mW)
     - 43.15
     - 44.41
   * - supply pads, grid, I/O pads: highest share at the fast corner
     - 25.91%, 30.26%, 0.62%
     - 27.12%, 31.46%, 0.62%
   * - static drop: top at the fast corner, ``trellis``, total
     - 0.321%, 0.021%, 0.314%
     - 0.312%, 0.029%, 0.323%
   * - cells at synthesis, top and ``trellis``
     - 44,599 and 3,547
     - 46,014 and 3,583
   * - registers and clock gates, top
     - 7,228 and 146
     - 7,407 and 149
   * - utilization, top
     - 50.1%
     - 51.0%
   * - signal wire (um)
     - 2,126,920
     - 2,176,590
   * - scan chains (cells)
     - 4,012 and 4,011
     - 4,100 and 4,100
   * - mutants, top: all, control
     - 26 of 30, 16 of 20
     - 27 of 30, 18 of 20
   * - coverage, top: lines, branches
     - 98.6%, 97.7%
     - 98.8%, 98.1%
   * - gate-level runs, loop latency, hand-off
     - 24 of 24, 11 cycles, 19 of 19
     - 24 of 24, 11 cycles, 19 of 19

The top gained 1,415 cells and 179 registers at synthesis: the combiner's
block sums, residual, block mean and verdict, the two FIFO backlog flags,
the bit output's window flags and rate comparison, and the gain trackers'
decay. The layout is new, so every figure moved, and several worsened, each
within its limit. Setup at ``out_data`` fell from 0.600 to 0.500 ns and the
status outputs from 0.610 to 0.518 ns, and the top's setup from +0.611 to
+0.518 ns, with the new placement of the output registers and the larger
combiner. The ``lhcp_clk`` port skew rose from 0.343 to 0.667 ns (limit 0.75)
and ``rhcp_clk`` from 0.525 to 0.613 ns with the placement of the capture
registers. ``scan_en`` lost 0.3 ns each way in ``capture`` with its new
tree. Power rose by 1.26 mW, the current shares by about a point each with
it, and the utilization by 0.9 points. ``trellis`` kept its RTL; its cells
and hold moved with the workload's new activity, which chooses its clock
gates. ``rtl`` compares 595 of 23,261 points on random cycles. The mutant
survivors are 4, 14, 30 of all modules and 102, 103 in control, none in the
new logic.

What stays open
---------------

- A deep fade of the polarization with the larger weight gave one wrong bit
  before its lock flag fell in 1 of 3 probes of an RHCP master fade at
  weights of 1,377 and 833; until its lock falls the faded polarization stays
  in the sum at a weight that the gain loop lowers slowly.
- The weight of a polarization that is paired but not yet summed follows an
  error from a sum without it (review V4). Holding it broke the symmetry of
  the exact run, so it was not done.
- Within a few hundredths of a sample of a residual of one half, the first
  start can learn the residual on wrong flags; the rules then send one swap
  of right flags and learn again when the timing loop undoes it. Reasoned,
  not seen.
- No bench run moves the residual by a fraction of a sample without
  ``rst_n`` (review V2).
- With the weak return judged from the return on, release 1.5's RTL passes
  ``test=workload``, so its AGC fault is caught only by the AGC's unit test.

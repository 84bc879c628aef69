Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements, the plan and the locked limits. Each finding below came with a
failing case, and the plan was corrected for every one except R12. A second
reading of the plan against the requirements gave cases S1 to S5. The last
column names the bench run or flow run that covers each case; the runs are
listed in :doc:`verification` and the flow runs in the project's run records.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Pairing by input sample index fails. With 37.3 samples of feed
       difference, a delay of 37 and a 10 ppm symbol rate offset, the
       fractional interval sweeps a sample every 2.5 ms, and for 0.75 ms of
       that the two interpolants of one index belong to different
       half-symbols. Sample clocks 20 ppm apart slip an index every 1.25 ms.
     - high
     - Interpolants are paired by time stamps on one core time base, and each
       error detector finds its sample by the interpolant's own count.
     - bench ``test=residual``
   * - R2
     - The first SPI frame after ``rst_n`` loses two bits, because a reset
       synchronizer on SCLK releases only after two SCLK edges.
     - high
     - No reset synchronizer in the SPI domain. ``spi_csn`` high resets the
       shift logic, and a drop flag set by ``rst_n`` discards only a frame
       that ``rst_n`` cut.
     - bench ``test=spi``
   * - R3
     - At 20 Msym/s the output FIFO overflows with ordinary oscillator
       tolerance, and 5-cycle bit periods conflict with a per-period reading
       of 20 MHz at most.
     - high
     - The bit clock pace is measured from the data and corrected by the
       FIFO fill. The 20 MHz limit is the mean rate. Sticky overflow and
       underflow bits raise the interrupt.
     - bench ``test=workload`` and ``test=tolerance``
   * - R4
     - Counted from the first interpolant of a symbol, the loop took 12 of
       12 cycles.
     - medium
     - The early decision is registered at the partition pins and the
       proportional term goes straight into the phase accumulator; the loop
       takes 10 cycles.
     - loop latency check
   * - R5
     - One ``-edges`` pattern could not time both 5-cycle bit clock shapes.
     - medium
     - The bit clock is high for exactly 3 core cycles and low for 2 or
       more, timed as ``-edges {1 7 11}``.
     - sign-off timing of ``out_data``; bench ``test=bitclock``
   * - R6
     - A clock-loss monitor inside its own polarization reset never sees the
       clock return.
     - medium
     - The monitor is reset by ``rst_n`` alone, with its threshold from the
       lowest stated symbol rate.
     - bench ``test=clockloss``
   * - R7
     - A capture never finishes if a polarization stops while it fills, and
       every capture read then returns busy.
     - medium
     - A polarization that stops feeding ends its part with a word count and
       flag. Done fires when both parts end, and arming restarts.
     - bench ``test=capture``
   * - R8
     - Hold on functional paths between the test clock branches is timed in
       no mode.
     - medium
     - The ``capture`` mode (``test_mode`` high, ``scan_en`` low, 40 ns)
       times and repairs those paths.
     - sign-off slack in mode ``capture`` at both corners
   * - R9
     - A 2.2 mm die cannot hold a 1.6 mm core once the seal ring, bond pad
       and pad depth are counted.
     - medium
     - The die is derived from the ring depth in :doc:`floorplan`.
     - floorplan check on the placed top
   * - R10
     - ``trellis`` at 8,000 cells in a 0.5 mm square would not route on
       Metal1 to Metal5.
     - medium
     - ``trellis`` is sized from its synthesis near 58% utilization.
     - placement and global route of ``trellis``
   * - R11
     - Multiplier-heavy units were under-estimated, since the kit has no
       full-adder cell.
     - medium
     - ``STATES`` is set from real cell counts at the first synthesis.
     - first synthesis record
   * - R12
     - The locked cell ceilings are twice each level's estimate, so the size
       check passes three times the plan.
     - medium
     - No change. Synthesis settings alone move the count by half. The size
       is held by the first count and ``STATES``, and the area by the
       outline frozen with the RTL.
     - first synthesis record

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With timing lock waiting for pairing and pairing waiting for timing
       lock, a restarted polarization never rejoins, and a cold start with
       both polarizations selected produces no decisions at all.
     - high
     - Each timing loop starts on a detector that needs neither decisions
       nor carrier phase, and changes to the decision-directed detector once
       its polarization is locked. Pairing needs no lock.
     - bench ``test=restart``
   * - S2
     - A count offset found from sample indices with no common origin
       pairs different symbols once the clocks differ by 50 ppm or start at
       different times.
     - high
     - Both streams are stamped after their alignment delays with one shared
       core cycle counter, smoothed against FIFO jitter, and paired by
       stamp.
     - bench ``test=restart``
   * - S3
     - A delay change or a one-symbol slip leaves an old count offset in
       use, so every later pair is wrong.
     - high
     - There is no count offset. Pairing by stamp follows a delay change or
       a slip at the next interpolant.
     - bench ``test=delays``
   * - S4
     - A capture armed with one polarization left out of the combiner never
       finishes.
     - medium
     - A part ends whenever its polarization is not feeding, including at
       arming, and ``CAPTURE.STOP`` ends both.
     - bench ``test=capture``
   * - S5
     - A drop flag cleared by the rising edge of ``spi_csn`` discards the
       first frame after every reset, because ``spi_csn`` is already high
       when ``rst_n`` rises.
     - high
     - The flag is cleared by the high level of ``spi_csn`` once ``rst_n``
       is high, so only a frame that ``rst_n`` cut is dropped.
     - bench ``test=spi``

Review of the area recovery plan
--------------------------------

A plan to shrink the top to about 27,300 cells by cheaper arithmetic and to
lay both levels out on a smaller outline with spare cells was reviewed once,
by a reviewer who had the requirements, the plan, the first review, the
locked limits and the released design. It was set aside on these findings
and replaced by release 1.3, spare cells and a metal-only ECO stage in the
released outline.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Three of the six levers are already in the RTL (one quarter-wave
       table with sign folding, one interpolator product with an 8-bit
       ``mu``, ``abs(I) + abs(Q)`` in the AGC), so the top would stay near
       36,400 cells.
     - high
     - area recovery set aside
     - none, plan withdrawn
   * - T2
     - 17.5 um2 a cell misjudges the mix: scan flip-flops stay at 63.5 um2,
       so 27,300 cells need a 1,500 um core, not 1,450.
     - medium
     - set aside with the plan; an outline is derived only from a routed
       layout
     - none, plan withdrawn
   * - T3
     - A skew FIFO of 1 or 2 entries drops interpolants, since one can wait
       nearly four sample periods at 40 Msps.
     - medium
     - set aside with the plan
     - none, plan withdrawn
   * - T4
     - Spare flip-flops outside the chains break full scan and the chain
       checks, and spares written as RTL would be logic with no function.
     - high
     - every spare register is a scan register with its data input tied
       low, stitched into a chain and counted in the balance; the spares are
       placed by the flow after global placement, and the comparison with
       the RTL passes with them in
     - run 28: chain checks, scan shift at 8 and 12 ns, ``equiv`` and
       ``rtl`` at both levels
   * - T5
     - A smaller die moves every bond pad and the keep-out, so the test
       program's probe card no longer lands.
     - high
     - release 1.3 keeps the die, core, keep-out and pad ring
     - run 28: outline goals and the floorplan check

Review of the clock gating plan
-------------------------------

The plan of release 1.4, to gate registers by their own enables at both
levels for the workload's power, was reviewed once by a reviewer who had the
requirements, the plan, the released design's documents, RTL, constraints,
flow and sign-off configurations. The reviewer read only and ran nothing. The
plan stands with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - A gate whose enable is low during reset stays shut while the reset
       is low. Registers that load on valids that reset to 0 (gain tracker
       weight and accumulator, AGC gain, alignment period estimate) then get
       no edge from a reset that is low from power-up, and keep their random
       start values.
     - high
     - every gate's test pin takes ``scan_en`` or the inverted reset of its
       registers (``scripts/gate_test_pins.py``), so the gate is open while
       that reset is asserted
     - run 33: sign-off's gate-level runs from three random starts and all
       ones on the synthesized and final netlists at both levels, and the
       four-state reset check
   * - U2
     - ``trellis`` keeps 0.118 ns of its 0.5 ns port skew budget. A gate adds
       0.22 to 0.59 ns at the slow corner, the partition's tree had no skew
       bound, and the gate placement step ran only at the top, for gates of
       64 registers or more.
     - high
     - the partition's port registers stay ungated
       (``SYNTH_UNGATED_trellis``), its tree is bounded to 0.15 ns of skew,
       and every gate at both levels is moved to the middle of its
       registers before the tree
     - run 32 placed and routed, then run 33: port skew across ``trellis``,
       setup of the parity to branch metric path, sign-off's gating checks
   * - U3
     - The project's equivalence job for the placed ``trellis`` compared
       clock gates as cells and had no synthesis hints, so it failed once
       ``trellis`` had inferred gates.
     - medium
     - the job reads gates as enables with the hints that synthesis writes,
       and holds ``rst_n`` high, because the checker does not pair the gates'
       reset opening with the registers' asynchronous reset; the reset is
       left to sign-off's ``equiv`` and ``rtl``
     - ``make ci`` from a clean clone (``trellis-equivalence``)
   * - U4
     - The metal-only ECO stage walked back from each register's data pin,
       treated a gate as a register, and synthesized its copy with gates of
       its own choosing, so a change to a gated register's load condition
       was not mapped, and the planted change on the ungated ``irq`` would
       still pass.
     - high
     - both ECO stages synthesize the copy with the release's gating
       settings, and the cone step compares the copy's gates with the
       release's: an enable that changes on the same registers is built on
       spares and rewired, and a change that splits or joins a gate is
       refused with the registers, the gates and the reason
     - the planted change on ``irq`` again, and
       ``make spare-eco-gated-test`` on ``tests/cases/metal_eco_gated``
       (refused) and ``make spare-eco-enable-test`` on
       ``tests/cases/metal_eco_enable`` (mapped, run 33)
   * - U5
     - The configuration registers' enables decode the SPI request held
       across the clock crossing, on paths with constraint exceptions, where
       synthesis keeps the hold multiplexer, so the plan counted gates that
       synthesis will not make.
     - low
     - dropped from the gate list and from the estimate
     - the gate list of the synthesis (no gate on the configuration
       registers) against the estimate of the specification's power section

Review of the frequency bound plan
----------------------------------

The plan of release 1.5, to bound each derotator's frequency word and to
deliver the change as a metal-only ECO of release 1.4, was reviewed once by a
reviewer who had the requirements, the plan, and the released design's RTL,
documents and ECO scripts. The reviewer read only and ran nothing, and did
not read the model, the bench, the constraints or the release's netlist. The
plan stands with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The stage rebuilds the whole cone of a changed enable back to
       registers and ports. A test on the word's next value (bits 23 to m of
       ``sat24(freq + (ep <<< PHASE_KI))``) has 41 leaves and takes the
       shifter, the adder and the saturation with it, several hundred cells a
       derotator against 294 spare gates, so the stage stops for want of
       spares at any reach.
     - high
     - the enable reads register outputs only, bits 23 to 16 of ``freq`` and
       the sign of ``ep``; the cone step keeps a data cone that computes the
       release's function, so only the enable is built (33 cells for both
       derotators), and the cells were counted against the spares within
       reach before the release was built
     - run 34: cells and spares within reach; run 35: the stage's cells,
       spares and nets, ``[frozen]``, base layers and equivalence of the
       patched top
   * - V2
     - With ``rtl/`` patched, a clean ``make signoff`` lays out a design that
       was never released, the patch step finds its patch applied, the
       comparison against the release cannot fail, and a changed workload
       bench shifts the activity that chose release 1.4's gates.
     - high
     - ``rtl/``, the constraints, the flow and the workload activity stay at
       release 1.4's; the RTL patch, the register list and the bench and model
       change stand in ``eco/frequency-bound``, applied to a copy
     - run 35: the rebuilt base DEFs against run 33's checksums
       (``base-checksums``), and ``equiv`` and ``rtl`` of the patched top
       passing against the patched RTL and failing against release 1.4's
   * - V3
     - A bound sized for one polarization returning beside a locked partner
       fails when both fade or when one runs alone: no correct decisions come
       from a partner, so the loop pulls in from a much smaller range.
     - high
     - m is chosen in the model so that one polarization alone pulls in from
       either bound plus one step to either edge of the range, and both from
       opposite bounds, within stated numbers of symbols (10,000 and 4,000)
     - run 34 and the model's check (10 pull-in cases); the bench's fade
       runs (``test=fade``)
   * - V4
     - A range test on the word's next value is fooled at ``PHASE_KI`` = 15,
       where the sum passes multiples of 2^24, and a rule that refuses every
       update leaving the bound then refuses every later one, so the word
       stays at its limit.
     - high
     - the rule refuses only an outward update while the word itself lies
       outside the bound, so a word outside walks back on inward updates
     - the ``PHASE_KI`` excursion of ``test=spi``, failing on release 1.4's
       RTL and passing on the patch; the derotator's unit test at the bound
       and at the limits
   * - V5
     - A test on the late sum adds a tree of weak spare cells, tiles apart,
       to the word's data path, captured at the gate's clock pin 0.22 to
       0.59 ns ahead of its registers, 1.5 to 2.5 ns that the plan never
       budgeted.
     - medium
     - the enable starts at register outputs; its slack was read from
       release 1.4's sign-off first (6.766 and 6.954 ns)
     - run 35: sign-off timing of the patched top, and the new enable paths
       named with their slack at the gates' clock pins

Review of the release 1.6 rules
-------------------------------

Release 1.6 changes the rules of the combiner, the alignment delay's period
estimate, the bit output's restart, the AGC and the frequency word. The
changed rules were reviewed once by a reviewer who had the requirements and
the changed chapters, read only, and worked the cases with small arithmetic
models of their own. The reviewer did not run the bench, the model or the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - Wrong flags at a residual near 0: the offsets of wrong flags lie near
       ``+P`` and ``-P`` with the sign set by stamp jitter, so their signed
       mean stays below the limit; the reviewer's model took 67 to 15,234
       events to swap, and in that time on-time interpolants are paired
       with mid ones.
     - medium
     - none in this release; a mean of the offset's size would remove the
       cancellation, but the swap cycles measured at residuals of 0.38 to
       0.5 (run 36) follow the same mean, and that change was not run. Open
       item
     - none
   * - W2
     - Wrong flags at a residual of about 0.31 to 0.5 sample give a mean of
       0.5 to 0.69 of a period, under the limit, so they are never swapped;
       at 0.5 stamps alone cannot tell right from wrong flags.
     - medium
     - the band is stated in the specification (Pairing the polarizations)
       and the datapath chapter (Combiner); closing it needs a test on the
       data, not the stamps. Open item
     - none
   * - W3
     - Every underflow started a new rate window, so an underflow with the
       detector locked (a delay written in the mode that uses both
       polarizations) cost 139 us and 2,789 bits, and a second gap inside
       the window left the rate 10.8% low.
     - medium
     - the window restarts only after an underflow that follows a fall of
       the detector lock; otherwise the output refills at the held rate. A
       second gap inside a window after a loss of lock still biases the
       rate. Open item
     - the bit output's unit test (a restart with the lock held and one
       after the lock fell)
   * - W4
     - A higher new symbol rate that arrives without an underflow is never
       measured, and the integral term takes about 24 ms to follow it.
     - medium
     - stated in the specification (Clocks); a change of rate that stops
       both sample clocks empties the FIFO after a loss of lock and is
       measured. Open item
     - the bench's ``test=bitclock`` (return at a new rate after both
       clocks stop)
   * - W5
     - One full-scale sample on a 100 LSB envelope cut the gain by 8 and
       left it more than 6 dB low for about 14 us.
     - medium
     - the gain is cut only on two limited outputs in a row
     - the AGC's unit test (a single full-scale sample keeps the gain)
   * - W6
     - The loop settling times of the interface chapter are in
       milliseconds, while the loops settle per symbol: at 2 Msym/s the
       model's slowest pull-in from a bound takes 2.57 ms.
     - medium
     - the times are stated at 20 Msym/s beside the bounds in symbols
     - the model's check at 20 Msym/s
   * - W7
     - A period within 8 cycles of the reset value (5.4 to 8.2 Msym/s) is
       tracked rather than loaded, and took 289 to 434 samples to learn.
     - low
     - stated in the datapath chapter; the polarization is unlocked for
       longer than that after a start
     - none (no bench run between 5.4 and 8.2 Msym/s)

Review of the release 1.7 rules
-------------------------------

Release 1.7 changes the rules of the combiner's flag judgement, its master
role and its sum, the gain tracker's weight outside the sum, and the bit
output's restart and rate windows. A reviewer who had the requirements, the
plan and the changed chapters, read only, worked the cases through the rules
by hand and with a small script of arithmetic. The reviewer did not run the
bench, the model or the RTL. V1 to V3 and V5 were found on a draft, and the
rules were changed before the release was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - A faded master with the other polarization not joined (after its
       return, or a fade of both): the sum is the master's noise, the other
       agrees with about half of the decisions and never locks, and every
       hand-over but the one on a stop needs its lock.
     - high
     - while the master's lock flag is low the other polarization is summed
       as well, so it locks on the sum and takes the role by the lock rule
     - the bench's master fade (``test=fade``)
   * - V2
     - A residual that moves by a fraction of a sample without ``rst_n``
       (a feed path change that is not a whole number of samples, or a new
       symbol rate): offsets between a quarter and five eighths of a period
       from the learned residual neither join nor swap, until ``rst_n``.
     - high
     - a steady block from a locked polarization whose mean could be a
       residual, but not near the learned one, learns the residual again
     - none (no bench run moves the residual by a fraction)
   * - V3
     - The draft summed both polarizations until the other first joined
       after reset, so one that arrived after the output had started (held
       in soft reset, or its clock not yet running) was summed unlocked at
       a rotating phase.
     - medium
     - replaced by the rule of V1, which sums both only while the master
       has no lock
     - the bench's ``test=restart`` (RHCP joins late)
   * - V4
     - A polarization paired but not summed follows an error from a sum
       without it, so a steady bias (10 dB, +47 on the error) drives its
       weight to 4,095 in about 0.36 ms, and the sum steps by 3.3 times
       when it joins.
     - medium
     - none: holding its weight broke the symmetry of the exact run, where
       both polarizations carry the same samples. Listed in the bench's
       pending items. A joined polarization out of the sum after its lock
       fell decays its weight instead
     - none
   * - V5
     - A new symbol rate that keeps every lock flag high (a sample clock
       that changes with the symbol rate without a gap) is never measured,
       and the integral term takes about 24 ms to follow it.
     - medium
     - an overflow or an underflow of the output FIFO also opens a rate
       window
     - the bit output's unit test (a step to twice the rate)
   * - V6
     - The rules rested on values the chapters did not give: the reset value
       of the residual, the first block after a restart, what ends a pair,
       how the limits round, how the swap row groups, and blocks of pairs
       against events.
     - low
     - the datapath chapter (Combiner) gives each as a formula with its
       reset value, and the specification counts events
     - none

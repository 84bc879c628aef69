Run 41: probes of two faults of release 1.7
===========================================

Run 41 is a set of short simulations, not a layout run. Release 1.7's RTL
(commit 63c4239) and a candidate RTL with two mends were each built with the
project's bench and a probe test that is not committed (it reads weights,
lock flags and the bit output's window through hierarchical references, which
the committed bench may not use). Every figure below comes from these runs.
No layout, no sign-off and no previous-release bench was run, so release 1.7
stays the signed-off release and the faults stay open.

Faults seen on release 1.7
--------------------------

*A rate window across a pause of the bits.* Mode both at 20 Msym/s, Eb/N0
24.6 and 23.4 dB, sample clocks -13 and +323 ppm, output running. RHCP was
held in soft reset for 32 us, released, and held again for 36 us 60 us
later. No pair is made while RHCP is held, so the bits pause, and LHCP's and
the detector's lock flags hold. The window that opened when the bits came
back spanned the second pause::

   WINDOW end at 634.82 us bits 2020 state 3 rate 730930520 measured 529530880
   PROBE after pauses: ... locks 111 ... errors 3 resyncs 3 lost 2187 ... ovf 734 unf 2

The count is 28% short of the 2,788 bits of a whole window, the rate moved by
more than 1/64 and was loaded, and the output FIFO overflowed 734 times with
all three lock flags high until the window that the first overflow asked for
put the rate back 145 us later. The window closes early only when the
detector lock falls, so a pause while the lock holds counts as window time.

*A fade of the polarization with the larger weight.* 20 Msym/s, feed path
difference 10.648 samples, Eb/N0 21.0 dB on LHCP and 29.6 dB on RHCP, sample
clocks -209 and +69 ppm, carrier -42 kHz. RHCP faded over 51 us, stayed
faded for 1.5 ms and returned in one step. 1 ms later the weights read 1,953
(LHCP) and 202 (RHCP), and a fade of LHCP over 54 us gave one resync and
took the detector flag down, although RHCP carried 29.6 dB. At 25 dB on both,
one polarization held in soft reset for 20 to 80 us and released, and the
other faded 0.3 to 1.5 ms later over 20 to 100 us, gave one resync in 2 of 4
probes (weights 854 and 1,377 after 1 ms, 1,488 and 735 after 0.5 ms).

Candidate mends
---------------

The candidate counts each window's bits also in quarters of 4,096 cycles and
ends a window whose quarters differ by more than 3 bits without a result,
at the first start and later, so that a pause or a rate change inside a
window never loads a rate. When a polarization enters the sum beside a locked
master, both weights are set to their mean, because the gain loop moves
weight between two clean polarizations only as fast as their noise allows.

.. list-table::
   :header-rows: 1

   * - probe
     - release 1.7
     - candidate
   * - rate window across two pauses
     - 734 overflows, window of 2,020 bits loaded
     - no overflow, the window's quarters differ by 603 bits and it ends
       without a result
   * - LHCP fade 1 ms after RHCP's return (21.0 and 29.6 dB)
     - 1 resync, weights 1,953 and 202
     - no error, weights 993 and 1,168
   * - fade after a soft reset of the other (25 dB, 4 settings)
     - 1 resync in 2 of 4
     - no error in 4
   * - fade of the cleaner polarization after 3 ms steady (18 and 28 dB)
     - not run
     - 2 resyncs, weights 651 and 1,530
   * - as above, 8 ms steady (21.0 and 29.6 dB)
     - not run
     - 1 resync, weights 582 and 1,633

The mean of the weights mends the return, but a fade of the polarization
that the gain loop has weighted more, on a steady link, still gives wrong
bits: its weight falls only as fast as its rising noise allows, and it leaves
the sum only when its lock flag falls. The mean magnitude of each
polarization's phase error cannot tell a fade early, because on SOQPSK-TG it
stays between 205 and 250 from 12 to 29.6 dB. With ``GAIN_SHIFT`` at 3 in
place of its reset value of 5, the steady 18 and 28 dB and 21.0 and 29.6 dB
fades gave no error (weights 240 and 1,909, 295 and 1,921), and 12 and 14 dB
on both still gave one to three resyncs in the fade.

Why nothing was changed
-----------------------

On the candidate with ``GAIN_SHIFT`` at 5, 11 of the bench's 12 runs pass.
``test=fade`` fails in the phase that rewrites RHCP's delay while LHCP's
weight lies below a quarter of RHCP's after a deep fade (weights 1,064 and
1,068), because with the mean on entry that weight is no longer small, so the
phase needs another way to hold LHCP's weight low. With ``GAIN_SHIFT`` at 3
as its reset value, ``test=bitclock`` also measured 20.0137 Mbit/s for
20.0100 Msym/s (outside its 100 ppm), and ``test=spi`` and ``test=delays``
read the old reset value of ``LOOP_CONFIG``. These, the bench phases of the
two faults, the unit tests, the reference model and a new layout are the
next work. The RTL, the bench and the layout of release 1.7 are unchanged.

Run 34: the frequency bound measured on release 1.4, and metal or all layers
==========================================================================

Release 1.4 lets each derotator's frequency word integrate up to its 24-bit
limits. This run measured the fault on release 1.4's model and RTL, chose the
bound in the model, read release 1.4's netlist and sign-off for the gate that
loads the word, and counted the spares that the new enable needs. It then
decided the delivery, before release 1.5 was built (run 35). The netlist,
layout and timing figures are those of run 33's clean build, whose final DEFs
equal the working build's byte for byte (top ``d4207c8d...``, ``trellis``
``eb81e69c...``).

The fault on release 1.4
------------------------

In the reference model (``pull_in.py --unbounded``, 20 Msym/s, reset loop
settings, 8 seeds) ``PHASE_KI`` at 15 for 100 us swings both words over the
whole 24-bit range, and after it is set back to 2 they rest near the limits
(-8,017,004 and -8,308,748 at 3 ms). Every lock flag stays low to 3 ms, and
a window of 2,000 bits from 1 ms holds 936 to 973 errors. In a fade, noise
alone carries a word more than 90,000 from the carrier word in 52 to 707 us
at Eb/N0 12 dB (261 to 8,503 us at the bench's cleaner link), and the words
reach millions when both polarizations fade. After a fade of both for 3 ms,
8 of 8 seeds stay unlocked; after an LHCP fade of 3 to 5 ms, 2 of 8, since the
other polarization's decisions keep pulling the faded one in.

On the RTL, release 1.5's bench (``eco/frequency-bound/check.patch``) on
release 1.4's RTL fails its two new runs and passes the other ten (``make
spare-eco-check-on-release``). The words are read as ``LHCP_TRACK`` and
``RHCP_TRACK`` give them (bits 23 to 8), so 32,629 is near the 24-bit limit:

.. code-block:: text

   phase gain, settled: weights LHCP 70 RHCP 92, frequency words 32629 -32760
   ERROR phase gain: output bits not found in the transmitted data at 3555.89 us
   ERROR phase gain: lock flags 000, seen low 111 at 3751.15 us
   LHCP fade, settled: weights LHCP 69 RHCP 2022, frequency words 19 12
   fade of both, settled: weights LHCP 176 RHCP 118, frequency words -27474 -25381
   ERROR fade of both: output bits not found in the transmitted data at 5417.31 us
   ERROR fade of both: lock flags 000, seen low 111 at 5612.57 us

The LHCP fade alone passes on release 1.4: at the sign-off seed its word
walks only to about 1,660 in 3 ms, and RHCP's decisions pull it back in. No
fade length from 500 to 3,000 us failed it at seed 1.

The bound
---------

One polarization alone, with no locked partner, at the reset loop settings
pulls in from a word 90,000 away (1.07% of the symbol rate, one unit being
2^-23 of it), slowest 4,129 symbols, and fails from 100,000 in 2 of 9 trials
(``pull_in.py range --unbounded``). The chip's carrier range is taken as 0.5%
of the symbol rate either way (100 kHz at 20 Msym/s, a word of 41,943), under
half of that. B must be at least 41,943, so m is 16 or more:

.. list-table::
   :header-rows: 1

   * - m
     - one polarization alone, from +-(B + one step) to either edge
     - both, from opposite bounds
   * - 15
     - 0 of 64 (B is below the edge of the range)
     - 16 of 48
   * - 16
     - 64 of 64, slowest 3,595 symbols; 128 of 128 at 15 dB, slowest 5,131
     - 48 of 48, slowest 1,046 (1,307 at 15 dB)
   * - 17
     - 64 of 64 within 40,000 symbols, 9 of them over 10,000, slowest 25,382
     - 48 of 48, slowest 1,569
   * - 18
     - 0 to 10 of 24
     -

m = 16 (B = 65,536, 0.78% of the symbol rate). The specification states
10,000 symbols for one polarization alone and 4,000 for both, two to three
times the slowest case.

The gate and its enable
-----------------------

Release 1.4's synthesized netlist gives each frequency word one clock gate of
its own: ``u_core/u_lhcp/u_derot/clockgate$_6`` and
``u_core/u_rhcp/u_derot/clockgate$_6`` each clock the 24 registers
``frequency[23:0]`` and nothing else, and each enable pin is driven directly
by the register ``u_errdet/phase_valid`` of its polarization. The equal
register ``gain_pending`` was kept apart, so the change neither splits nor
joins a gate. At run 33's sign-off (slow corner, 5% derates, 250 ps, captured
at the gate's own clock pin) the enables keep 6.766 ns (LHCP) and 6.954 ns
(RHCP) of setup, read by ``make gate-enables`` on that run.

The planned enable, ``phase_valid`` and not (bits 23 to 16 of the word not all
equal and the phase error's sign equal to the word's), reads 10 register
outputs a polarization. The cone step built it from the spare kinds in 33
cells for both derotators: 12 NAND2, 12 NOR2, 3 AOI21, 3 OAI21 and 3
inverters. Both frequency words sit by the register file, near (1,520, 1,620)
and (1,690, 1,600) um, so both cones draw on the same modules:

.. list-table::
   :header-rows: 1

   * - within 400 um of the gates
     - modules
     - NAND2
     - NOR2
     - AOI21
     - OAI21
     - inverters
   * - LHCP gate
     - 27, 28, 33, 34, 40
     - 5
     - 5
     - 5
     - 5
     - 10
   * - RHCP gate
     - 28, 29, 34, 35, 40, 41
     - 6
     - 6
     - 6
     - 6
     - 12
   * - either
     - 8 modules
     - 8
     - 8
     - 8
     - 8
     - 16

With each kind on its own, the 12 NAND2 and 12 NOR2 do not fit in the 8
modules, and a trial at m = 17 (31 cells) had to go 599 um for the last one.
An OAI21 whose A2 stays on its tie-low is a NAND2, and an AOI21 whose A2 stays
on its tie-high is a NOR2, so the metal-only stage now lets them stand in
(:doc:`../doc/flow`, Metal-only ECO on spare cells). The 8 modules then hold
14 cells of each two-input kind beside the 3 AOI21 and 3 OAI21 of the cones.
On the working build at m = 16 the stage mapped the 33 cells within 370 um,
8 of them on stand-ins, routed 73 nets again with 16,043 um of wire, and
changed no cell. ``[frozen]`` passed 7 of 7, ``equiv`` 6 of 6 and ``rtl`` 7
of 7 against the patched RTL, and the base-layer check 21 of 21 layers.

Decision
--------

Metal-only, at the stage's default reach of 400 um. The gate serves the word
alone, so the change moves one enable pin on each gate and splits nothing;
the new cones fit in the spares within reach; and the enables have over
6.7 ns of setup against the 1.5 to 2.5 ns that five levels of weak spare cells
and their wires take. The functional ECO stage is not needed. It is in the
state of release 1.4: synthesized with the release's gating and sharing the
cone step, never run with clock gates.

Weakness found
--------------

After the excursion a word can come to rest near a quarter turn per
interpolant (a word near 2^22). On a clean link the proportional term then
holds the carrier at a static phase error, so every update of the word points
outward and is refused, and the polarization stays unlocked until its soft
reset: 6 of 24 model seeds at 28 dB, 1 of 24 at the bench's link, none at
12 dB. Saturating the word at the bound instead kept every flag high in the
model, but it changes the word's data input on 24 bits a derotator, which is
no metal-only change (48 multiplexers against the 42 of the spare grid). It
is left to a release that lays the base layers out again.

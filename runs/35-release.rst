Run 35: release 1.5
===================

Release 1.5 is release 1.4's layout with the frequency bound of
``eco/frequency-bound`` made on the top's spares in the metal and via layers.
``make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7`` ran on a clean clone
of commit 5e96a32 with an empty build folder. It rebuilt both levels of
release 1.4, whose final DEFs equal run 33's (``base-checksums``), made the
change, and gave SIGNOFF PASS for ``trellis`` and for the patched top, and
every project step passed, in 50 minutes. ``make release-check`` then passed both release
bars on the same build.

.. code-block:: text

   akikiki/results/ihp-sg13g2/akikiki/base/6_final.def: OK
   trellis/results/ihp-sg13g2/trellis/base/6_final.def: OK
   SIGNOFF PASS trellis: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS akikiki: 31 passed; not applicable: rebuilt, faults, record
   PASS base_layers: 21 of 21 base layers equal, 13 back-end layers left out (Metal1 ... Via4)
   signoff steps passed
   SIGNOFF PASS trellis: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS akikiki: 32 passed; not applicable: rebuilt, faults

The last two lines are ``make release-check`` on the same build (36 minutes
on 7 threads).

The base DEFs are ``d4207c8d419b61180b22959fc4b630c63f01fcd350b496679d83a00099bd09e6``
(top) and ``eb81e69c02801cde56438f969620e31b3b899b5cd5369967f96a941c4c9cbe42``
(``trellis``), the checksums of ``eco/frequency-bound/base.sha256``. The
patched top's final DEF (``0415c1cb...``) equals that of the working build, on
which the same change had been made the same way.

The change
----------

The bound is m = 16 (run 34): while bits 23 to 16 of a frequency word are
not all equal, an update whose phase error has the word's sign is refused.
The chip tracks a carrier within 0.5% of the symbol rate either way. In the
reference model one polarization alone pulls in from either bound plus one
step to either edge within 5,131 symbols (stated 10,000) and both together
from opposite bounds within 1,307 (stated 4,000). The RTL patch gives each
frequency register the load enable ``phase_valid`` and not the refusal, built
from 10 register outputs of its polarization.

The ECO
-------

The cone step kept all 48 data cones of the frequency registers (equal to the
release's on 4,096 random patterns; 40 leaves each) and built the two new
enables, 33 cells from the spare kinds: 12 NAND2, 12 NOR2, 3 AOI21, 3 OAI21
and 3 inverters. The stage mapped them on release 1.4's final database at its
default reach of 400 um, 8 of them on stand-ins (an OAI21 for a NAND2, an
AOI21 for a NOR2, the third input left on its tie), the farthest 370.0 um
from its place, and moved the enable pin of each frequency word's gate:

.. code-block:: text

   pins moved to new nets: 2 of 2
   spares used: 33 of 294
   nets routed again: 73
   router markers: 0
   antenna violations: 0 on the changed nets, 0 in all against 0 at the start
   cells added, removed, moved, resized or changed in status: 0
   wire added: 16042.7 um (2105586.1 um in all)

.. list-table::
   :header-rows: 1

   * - module
     - gates used
     - gates left (of 7)
   * - 27
     - OAI21, NAND2, AOI21, NOR2
     - 2 inverters, MUX2
   * - 28, 33, 34
     - an inverter, AOI21, OAI21, NAND2, NOR2
     - an inverter, MUX2
   * - 29
     - NOR2, OAI21, NAND2
     - 2 inverters, AOI21, MUX2
   * - 32
     - NAND2
     - 6
   * - 35, 40
     - OAI21, NAND2, NOR2, AOI21
     - 2 inverters, MUX2
   * - 41
     - NOR2, AOI21
     - 5
   * - the other 33 modules
     - none
     - 7

Every spare register is left. ``trellis`` keeps release 1.4's layout, views
and spares. ``[frozen]`` passed 7 of 7, the base-layer check 21 of 21 layers
against release 1.4's filled GDS, and ``equiv`` (6 of 6) and ``rtl`` (7 of 7)
against the patched RTL and its synthesis; against release 1.4's RTL and
synthesis both fail (``spare-eco-equivalence-on-release``). On the working
build, whose patched DEF is the same, the base-layer check failed on a copy
with one cell moved by one site (17 of 21 layers equal), and the stage
stopped at a reach of 5 um naming the nearest free spare, 240.4 um away. With
the tie of the NAND2 stand-in given as high in a copy of the stage script, it
stopped on its first stand-in (``its pin A2 is not on a sg13g2_tiehi
net``).

The new enable paths, timed at each gate's own clock pin in mode ``func``
with the 5% derates and 250 ps (``make gate-enables`` on this run):

.. code-block:: text

   gate_enable slow_1p08V_125C u_core/u_lhcp/u_derot/clockgate$_6 from u_core/u_lhcp/u_derot/frequency[18]$_DFFE_PN0P_/Q: setup slack 1.888 ns
   gate_enable slow_1p08V_125C u_core/u_rhcp/u_derot/clockgate$_6 from u_core/u_rhcp/u_derot/frequency[16]$_DFFE_PN0P_/Q: setup slack 3.379 ns
   gate_enable fast_1p32V_m40C u_core/u_lhcp/u_derot/clockgate$_6 from u_core/u_lhcp/u_derot/frequency[18]$_DFFE_PN0P_/Q: setup slack 6.109 ns
   gate_enable fast_1p32V_m40C u_core/u_rhcp/u_derot/clockgate$_6 from u_core/u_rhcp/u_derot/frequency[16]$_DFFE_PN0P_/Q: setup slack 6.591 ns

Release 1.4's enables kept 6.766 and 6.954 ns. The LHCP path runs from
``frequency[18]`` through ``spare_27_aoi21``, ``spare_40_oai21``,
``spare_33_oai21``, ``spare_32_nand2`` and ``spare_40_aoi21``, 0.85 to 1.15 ns
a stage with slews up to 1.1 ns, 4.85 ns in all against the 1.5 to 2.5 ns
that the plan's review expected. The stage gives each cell the spare nearest
its own place, one cell at a time, so a path can cross between modules; this
one goes back and forth over about 290 um. It meets timing with 1.89 ns and
the electrical check passes, so it was left.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 (release 1.4)
     - run 35 (release 1.5)
   * - setup, hold at sign-off, ``akikiki`` (ns)
     - +0.549, +0.103
     - +0.548, +0.103
   * - setup, hold at sign-off, ``trellis`` (ns)
     - +0.439, +0.122
     - +0.439, +0.122 (same layout)
   * - flat chip timing, setup and hold (ns)
     - +0.397, +0.103
     - +0.397, +0.103
   * - status outputs, data output, test pins: setup at the pins (ns)
     - 0.549, 0.616, 0.782
     - 0.547, 0.613, 0.779
   * - sample windows: smallest side, largest difference of sides (ns)
     - 2.82, 0.71
     - 2.82, 0.71
   * - port skew ``lhcp_clk``, ``rhcp_clk``, ``spi_sclk`` (ns)
     - 0.468, 0.416, 0.784
     - 0.468, 0.416, 0.783
   * - port skew across ``trellis``: offset, between registers (ns)
     - 0.232, 0.270
     - 0.232, 0.270
   * - ``scan_en`` capture setup and hold (ns)
     - 5.20, 6.27
     - 5.20, 6.27
   * - workload power, typical corner (mW)
     - 43.66
     - 43.67
   * - highest supply pad, grid item (fast corner's current, 105 C limits)
     - 26.5%, 34.1%
     - 26.55% (``pad_north_06_vss``), 34.08% (Metal1 in cell pins)
   * - static drop: top at the fast corner's current, ``trellis``, total
     - 0.348%, 0.035%, 0.334%
     - 0.348%, 0.035%, 0.332%
   * - I/O supply pads, highest share
     - 0.57%
     - 0.57%
   * - utilization of the core less the keep-out
     - 49.5%
     - 49.5%
   * - signal wire, top (um), on TopMetal1 and TopMetal2
     - 2,074,048, 0
     - 2,090,074, 0
   * - spares: modules, largest distance, top and ``trellis``
     - 42 and 213.8 um, 4 and 146.3 um
     - 42 (33 gates used) and 213.8 um, 4 and 146.3 um
   * - scan chains of the top
     - 3,960 and 3,960
     - 3,960 and 3,960
   * - mutants, top all and control (bars 26 and 14)
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - mutants, ``trellis``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage of the top, lines and branches
     - 98.4%, 97.2%
     - 98.8%, 97.7%
   * - cells at synthesis as sign-off counts them, top
     - 43,343
     - 53,814 (the patched copy synthesized from spare kinds)
   * - loop latency, four-state reset, hand-off views
     - 11 cycles, pass, 19 of 19
     - 11 cycles, pass, 19 of 19

The figures that changed:

- Top setup (+0.549 to +0.548 ns) and the pin slacks of the status and data
  outputs and the test pins (3 ps less each), workload power (+0.01 mW),
  ``spi_sclk`` port skew (1 ps less) and the total drop (0.002% less): the 73
  nets routed again change the extraction and the activity around the
  frequency registers by a little.
- Wire (+16,027 um on sign-off's count, 16,043 um in the stage's): the new
  nets reach spares up to 370 um away from the frequency registers, which
  stand by the register file, and both derotators share the modules there.
- Sign-off's cell count of the top is that of the copy synthesized from the
  spare kinds, which its equivalence check needs as reference; the layout
  holds release 1.4's cells with 33 spares rewired.
- Top mutants (26 to 27 of 30): the release 1.4 survivor, bit 43 of the
  RHCP skew FIFO word, is caught by the delay restarts of ``test=delays``. The
  draws of the patched RTL leave survivors 4, 14, 15 (all modules) and 98, 99
  (control).

The bench
---------

Release 1.5's bench passed all 12 runs on the patched RTL (18 of 18 items)
and on the synthesized and routed netlists from three random starts and all
ones (24 of 24). On release 1.4's RTL it fails exactly ``test=spi`` and
``test=fade`` (``spare-eco-check-on-release``). The ``PHASE_KI`` excursion
(last part of ``test=spi``) judges 4,000 symbols from 2.5 ms after the write,
and each fade of ``test=fade`` (LHCP for 1.5 ms, then both for 1.5 ms, noise
of 40 LSB) 4,000 symbols from 1 ms after the return. The LHCP fade alone
passes on release 1.4 too, at the sign-off seed (run 34). Scan shift at 8 and
12 ns, the four-state reset check and the loop latency (11 cycles, 3,258
decisions at 9 and 2,870 at 11) passed on the patched netlists, and the
hand-off views of the patched top passed their read-back (19 of 19).

Left open and not run
---------------------

- A ``PHASE_KI`` excursion on a clean link can leave a word near 2^22, where
  the bound refuses every update: 6 of 24 model seeds at 28 dB, none at
  12 dB, none of seeds 1 to 6 in the bench (``tb/pending``).
- The one-polarization fade is shown on release 1.4 only by the model.
- The used spares are not marked in the hand-off's spare list, which names
  every spare; the used ones are those listed above and in the stage's
  report.
- The functional ECO stage was not run; it shares the cone step and is in
  release 1.4's state otherwise.
- CI (``.ci/run`` on a fresh clone of 5e96a32 with an empty home folder)
  passed in 14 minutes 57 seconds.

.. image:: 35-akikiki-spare-eco-routed.png
   :width: 420
   :alt: akikiki routed after release 1.5's metal-only change

The picture is the patched top's final DEF, drawn by the rule
``runs/%-akikiki-spare-eco-routed.png`` of ``flow/spare_eco.mk``. At this
scale it can't be told from release 1.4's, since only 73 nets changed.

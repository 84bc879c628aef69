# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/42-akikiki-routed.png" width="420" alt="akikiki routed, release 1.8, run 42">

The specification is in [doc/](doc/specification.rst): the design, the
[interface](doc/interface.rst) with ports, SPI frame and registers, the
[pinout](doc/pinout.rst) with each pin's board budget, the
[datapath arithmetic](doc/datapath.rst), the [floorplan](doc/floorplan.rst),
[timing](doc/timing.rst), the [chip timing at the pins](doc/chip_timing.rst),
the [flow](doc/flow.rst), the project's own [checks](doc/checks.rst), the
[verification plan](doc/verification.rst), the
[integration notes](doc/integration.rst), the
[reference model](doc/model.rst) and the [design review](doc/design_review.rst).
Each run that decided something has a record in [runs/](runs/README.rst).

## Status

Release 1.8 is run 42, built from a clean checkout of commit 188dbe1 by
`make signoff SIGNOFF_ARGS=--record`. It lays both levels out again from
`rtl/` with the two faults of release 1.7 mended: a rate window that spans a
pause of the bits no longer loads a short rate, and a fade of the
polarization with the larger weight no longer gives wrong bits while the
other stays clean. Both levels are signed off: `trellis` and `akikiki` end
SIGNOFF PASS under the specification's limits, every project step passes,
and `make release-check` passes the release bars of both levels on the same
build. Each mended fault has phases in the
bench that fail on release 1.7's RTL, and `make previous-release-bench` holds
the bench to exactly those failures ([release record](runs/42-release.rst)).

Release 1.7 is run 37 (tag `v1.7`, commit f7b6412, built from 74769ef),
release 1.6 is run 36 (tag `v1.6`, commit 4e01400, built from ee97f31),
release 1.5 is run 35 (tag `v1.5`, commit ca2aa69, built from 5e96a32), release
1.4 is run 33 (tag `v1.4`, commit 921591f, built from 8a009d4), release 1.3
is run 28 (tag `v1.3`, commit b497663), release 1.2 is run 26 (tag `v1.2`,
commit 271616b), release 1.1 is run 23 (tag `v1.1`, commit 9c54c60), release
1.0's top with one functional ECO, and release 1.0 is run 21 (tag `v1.0`,
commit 725e77c). Releases 1.0 and 1.1 were signed off against the test-mode
limits in force then, under which the tester could change an input at the
test clock's edge.

## Changes in release 1.8

- Bit output ([interface](doc/interface.rst), Output bit clock): a rate
  window also counts its bits in four quarters of 4,096 cycles and ends
  without a result when they differ by more than 3 bits, so a pause of the
  bits while the detector lock holds (one polarization in soft reset in mode
  both) no longer loads a short rate. The next bit opens another window.
- Combiner and gain trackers ([datapath](doc/datapath.rst), Error detectors
  and Combiner): each error detector keeps a mean of its signal against the
  decisions. While the master is locked, a polarization whose mean falls
  below half the other's leaves the sum at once, the master too, and the one
  that stays takes half its weight. A polarization that enters the sum with
  less than a quarter of the master's weight takes half the master's.
  `GAIN_SHIFT` resets to 3 (`LOOP_CONFIG` 0x00134D28).
- The bench gains phases for both faults of release 1.7 in `test=bitclock`
  and `test=fade`, and `make previous-release-bench` runs it on release
  1.7's RTL. `test=bitclock` judges the mean output rate over 1 ms, the span
  for which the specification states 100 ppm (release 1.7 failed the 300 us
  span at two noise seeds of seven). The reference model follows the new
  combiner rules.

## Changes in release 1.7

- Combiner ([datapath](doc/datapath.rst), Combiner): the other
  polarization's flags are judged in blocks of 32 events against a residual
  that is learned from a locked polarization and kept until `rst_n`, so a
  residual of up to half a sample keeps its flags and a returning
  polarization takes the master's flags from its first blocks. The other
  polarization is summed only while it is joined and locked, or while the
  master has no lock; a joined polarization that loses its lock leaves the
  sum and its weight decays. The master role passes to a locked polarization
  when the master loses its lock, falls below a quarter of the other's
  weight, or below half of it while the other is joined. A master whose
  skew FIFO holds six interpolants drains two heads a cycle.
- Bit output ([interface](doc/interface.rst), Output bit clock): an
  underflow always refills to 32 bits at the held rate with no bit
  discarded; after a fall of the detector lock, an overflow or an underflow
  the rate is measured again while the output runs, and loaded when it
  moved by more than 1/64.
- The interface chapter (Lock detectors) states that bits can be wrong for
  at most two blocks after one polarization stops or returns, and that no
  symbol is lost.
- The bench gains a phase for each fault of release 1.6 at the end of the
  restart, residual, fade and bitclock runs, each started afresh, and `make
  previous-release-bench` runs it on release 1.6's RTL. A review of the
  changed rules (V1 to V6, [design review](doc/design_review.rst)) gave the
  summing while the master has no lock, the relearning of a moved residual
  and the windows on FIFO events.

## Changes in release 1.6

- Combiner ([datapath](doc/datapath.rst), Combiner): a lone head of the
  master goes once the other polarization has delivered nothing for four
  sample periods; the master for the on-time flag is held, and passes to the
  other polarization only when it has delivered nothing for three periods or
  is weighted below a quarter of the other (the gain trackers' weights now
  reach the combiner); flags are judged from a running mean of the partner's
  offset, with a limit of 11/16 of a period.
- The alignment delay loads its sample period from two stamp jumps in a row,
  so the period is learnt at every symbol rate from 2 to 20 Msym/s.
- The bit output measures its rate again after an underflow that follows a
  fall of the detector lock, and drops a rate window in which the lock falls;
  an underflow with the lock held refills at the held rate
  ([interface](doc/interface.rst), Output bit clock).
- The AGC cuts its gain by 8 on two limited outputs in a row.
- The frequency word saturates at -2^16 and 2^16 - 1 in a 17-bit register,
  in `rtl/`; release 1.5's refusal of outward updates, made on spares, is
  gone with its stall after `PHASE_KI` 15.
- The bench gains a phase for each mended fault (no new run; sign-off takes
  12), and the model follows the combiner, the alignment delay, the AGC and
  the derotator. A review of the changed rules (W1 to W7,
  [design review](doc/design_review.rst)) gave the bit output's held-rate
  refill and the AGC's two-output rule.
- Scan stitching moves a partition segment ahead of a register that also
  feeds the partition.
- Release 1.5's metal-only change and its checks (`eco/frequency-bound`,
  `flow/spare_eco.mk`) stay in the tree outside the build and CI; they run
  at commit 80536b2.

## Changes in release 1.5

- Each derotator's frequency word is held near the carrier range of 0.5% of
  the symbol rate by conditional integration: while the word lies outside
  -2^16 to 2^16 - 1, a phase error that points further out does not update
  it ([specification](doc/specification.rst), Carrier and gain recovery).
  After a `PHASE_KI` excursion or a fade of both polarizations the loops
  pull in again, where release 1.4 stayed unlocked until a soft reset.
- The change is a metal-only ECO of release 1.4's top on its spares. The
  RTL patch, its register list, and the bench, model and unit test change
  stand in `eco/frequency-bound`; `rtl/`, the constraints, the flow and the
  workload activity stay at release 1.4's, whose layouts `make signoff`
  rebuilds and checks against run 33's checksums before the change is made.
  `trellis` keeps release 1.4's layout and views.
- The metal-only stage keeps a listed register's data cone when it computes
  the release's function, bypasses the patched copy's buffers, and lets an
  OAI21 or AOI21 spare stand in for a NAND2 or NOR2 with its third input left
  on its tie ([flow](doc/flow.rst), Metal-only ECO on spare cells).
- The bench (in the change) adds the `PHASE_KI` excursion to `test=spi`,
  a new `test=fade`, and delay restarts in `test=delays` that catch the
  survivor of release 1.4 (bit 43 of the RHCP skew FIFO word); the long
  clock stops join `test=clockloss`, since sign-off takes 12 runs.

## Changes in release 1.4

- Clock gating at both levels: synthesis turns register enables of 8 bits or
  more into `sg13g2_slgcp_1` gates, chosen with a weight on power from the
  workload's toggles at the ports (145 gates for 5,698 of 7,125 bits at the
  top, 84 for 660 of 749 in `trellis`). The pad clock registers, the
  configuration registers and the partition's port registers stay ungated.
  Each gate's test pin takes `scan_en` or the inverted reset of its
  registers, so every register shifts and every gate is open in reset. The
  two polarization gates of release 1.3, open in every cycle, are gone
  ([specification](doc/specification.rst), Power; [flow](doc/flow.rst)).
- Every gate is moved to the middle of its registers before the tree at both
  levels, and the tree of `trellis` is bounded to 0.15 ns of skew.
- The scan enable and the gates' test enables reach their pins through
  trees that the flow builds by location, in place of capacitance repair
  chains; `scan_en`'s capture setup is 5.20 ns (2.45 ns in release 1.3).
- An antenna diode stands beside each sample register.
- The equivalence job of the placed `trellis` reads the gates as enables
  through the hints of synthesis, with `rst_n` held high.
- Both ECO stages synthesize their copy with the release's gating, and the
  cone step compares the copy's gates with the release's: a changed enable
  on the same registers is built on spares, a change that splits or joins a
  gate is refused with its reason (`tests/cases/metal_eco_gated`,
  `tests/cases/metal_eco_enable`).
- Open items now stand in `tb/pending`.

## Changes in release 1.3

- Spare cells at both levels: 42 modules at the top and 4 in `trellis`, each
  two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a MUX2 and a scan
  register with its data input tied low, every input on a tie cell, three rows
  high, fixed and kept from repair. They stand on the fewest tiles within
  200 um of every point, placed after global placement; every logic cell of
  the final layout is within 211.4 um of a module at the top and 145.8 um in
  `trellis`. The spare registers are on `core_clk` and on the scan chains
  ([floorplan](doc/floorplan.rst), [flow](doc/flow.rst)).
- The hand-off carries a spare list of each level, read back against its DEF
  ([integration](doc/integration.rst)).
- A metal-only ECO stage maps the new cones of an RTL patch onto the nearest
  free spares and routes only the changed nets, and stops when a cell finds
  no spare in reach; a base-layer check compares every layer up to contacts
  with the release's GDS ([flow](doc/flow.rst), [checks](doc/checks.rst)).
- Each polarization's clock gate is moved to the middle of its registers
  before the clock tree, and core_clk tree cells beside the sample clock
  multiplexers move into the core, which keeps the tree's latency and the
  Metal1 rails by the pads at release 1.2's figures (run 27).
- The main bench catches the mutant at the timing integrator's lower clamp
  (27 of 30 mutants of the top, 26 before); the flat power script no longer
  repeats the flat timing scripts' loading.

## Changes in release 1.2 (run 26)

- Test-mode limits: the tester drives every input, `scan_en` included, 8 to
  12 ns after the test clock's rising edge at the pins, and `scan_en` is timed
  in `capture` as a tester input to every scan multiplexer and clock gate,
  those inside `trellis` included in the flat chip timing. The interface,
  pinout and timing chapters state the tester's timing, and the scan shift
  simulation drives every input at 8 and at 12 ns on the routed netlists.
- Release 1.1's timing loop fix is in `rtl/` (the integrator held within
  -2^22 and 2^22 - 1), with its checks in the bench, the model and the error
  detector's unit test. The ECO's patches and configuration are gone; the
  functional ECO stage stays for the next ECO ([flow](doc/flow.rst)).
- The sample window is centred by design: each rising-edge sample register
  sits beside its pad, the falling-edge ones beside the clock pad, and the
  sample registers take their clock from branches of their own after the test
  multiplexer ([timing](doc/timing.rst), Sample window). No cell stands
  between a sample pad and its registers (146 delay cells on the pad input
  paths in release 1.1, 115 of them behind the sample pads; one now, behind
  `spi_csn`).
- Straps from the core ring to the north and south pads, which the grid
  generator leaves out, spread the supply current over all seven pairs: the
  highest share of a supply pad at the fast corner's current fell from 61.8%
  to 44.1%, and of the grid from 52.8% to 42.5% (run 24,
  [floorplan](doc/floorplan.rst)).
- Pad instances are named by side and position (`u_pads/pad_west_08_lhcp_clk`);
  pins, pad order, pad cells and outline are unchanged.

## RTL

The RTL in `rtl/` is release 1.8's: release 1.4's (release 1.2's, frozen at
commit 3c12ec8, with the pad instances renamed at commit 4c11aab and the
polarization clock gates removed at commit 94065aa) with release 1.5's
frequency bound folded in at commit 5e2abc9, the mends of release 1.6 at
commits 8bfa999 and b2fff60, those of release 1.7 at commit 467d3be, and
those of release 1.8 at commits cbfda81 and 29896d9. Every later change needs a reason from a
report, a review or a failing test, written in its commit and in its run
record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| cells at synthesis, as sign-off counts them (run 42) | 3,562 (749 registers, 84 clock gates) | 46,752 (7,532 registers, 148 clock gates), 64 pads, 6 SRAMs |
| standard-cell area, final layout (run 42) | 84,827 um2 | 927,763 um2 |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout (run 42) | 48.2% of its core | 51.3% of the core less the keep-out, against the 52% that sized the outline |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side. Sign-off holds it as a goal at both levels.

## Targets and results

All figures are from run 42 (release 1.8, commit 188dbe1) unless the row says
otherwise.

| target | specification | measured |
|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.545 ns, hold +0.134 ns at sign-off |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.788 ns, hold +0.105 ns (SRAM at -55 C), every mode and corner at sign-off (+0.518 and +0.100 in release 1.7) |
| flat chip timing | both corners, every mode | met in every mode: setup +0.646 ns, hold +0.105 ns |
| board budgets at the pins | every pin, both corners | met with 0.646 ns or more, at `out_data`; status outputs 0.836 ns ([chip timing](doc/chip_timing.rst)) |
| sample window at the pins | 4 ns either side of each edge | centred by design: 2.85 ns or more a side at both corners, on both edges and both polarizations, the sides within 0.73 ns |
| tester timing, test modes | inputs 8 to 12 ns after the edge, outputs in the last quarter | met; `scan_en` timed in `capture` with 3.85 ns of setup and 6.32 ns of hold, through the flow's tree |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.583 ns, `rhcp_clk` 0.388 ns against 0.75; `spi_sclk` 0.748 ns against 1.2 |
| port skew across `trellis` | 0.5 ns | offset 0.495 ns at a port register, 0.476 ns between registers, at the slow corner |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 |
| workload power, typical corner | at most 56.4 mW (20% below release 1.3) | 44.64 mW (44.41 in release 1.7, 70.46 in release 1.3); `trellis` 3.16 mW |
| clock gating | idle stages gated at both levels | 148 gates at the top, 84 in `trellis`, chosen on the workload's activity |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists |
| timing loop re-acquisition | within 2,000 symbols after a loop setting is set back | 2,000 output bits for 2,000 symbols, no bit error, lock flags high (`test=spi`) |
| carrier loop after a `PHASE_KI` excursion or a fade | lock flags and output bits judged after a stated settling time | `test=spi` (12 dB) and `test=delays` (28 dB) excursions, `test=fade` (fades of LHCP, of both, deep fades of LHCP and RHCP) pass; the 28 dB excursion fails on release 1.5 |
| carrier range and frequency bound | pull-in from either bound, one polarization alone and both | 0.5% of the symbol rate either way, word saturated at 2^16; the model pulls in one polarization alone within 5,131 symbols (stated 10,000) and both within 1,318 (4,000) |
| mended faults of release 1.7 | each fails on release 1.7's RTL and passes on release 1.8 | 3 runs of the bench fail on release 1.7's RTL, exactly those listed (`make previous-release-bench`; `test=spi` on the reset value only); every run passes on the RTL and on the synthesized and routed netlists |
| testbench | every run passes | every run of both levels passes on the RTL and on the synthesized and routed netlists (sign-off's bench and gate-level items: top 18 and 24, `trellis` 5 and 4) |
| mutants at the release, main bench alone | 26 of 30, 14 of 20 in control | top 26 of 30, 17 of 20 (survivors 4, 14, 15, 30 and 97, 102, 103); `trellis` 29 of 30, 20 of 20 |
| coverage, main bench alone | 90% of lines and of branches | top lines 99.1%, branches 98.6%; `trellis` 100% and 100% |
| clock-domain crossings | every crossing listed | every crossing listed and passed at both levels |
| logic cells | about 32,000, `STATES` nearest | 50,314 at synthesis (46,752 top, 3,562 `trellis`), `STATES` = 4 |
| die and core | frozen outline, 52% utilization at the end | die 2,445 um (5,978,025 um2), core 1,725 um, 51.3% routed with the spares |
| spare cells | every logic cell within about 200 um of a module, inside 52.0% | top 42 modules, 208.0 um at most; `trellis` 4, 146.0 um at most (bound 220 um at the final layout, [floorplan](doc/floorplan.rst)) |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals); 2,241,670 um of signal wire |
| scan | two chains balanced within 5% | 4,163 and 4,162 cells with the spare registers and the `trellis` segments; a shift, a capture and a shift pass the routed netlists with the inputs at 8 and at 12 ns |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlists |
| keep-out, pin sides, pad names, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes, every pad named by its side and position |
| sample pad paths | no hold repair cell | no cell between a sample pad and its registers (pad path check) |
| static IR drop | 2% top, 1% `trellis`, 3% in all | top 0.302% at the fast corner's current; `trellis` 0.024%; 0.320% from the pads to the cells of `trellis` |
| current density | grid and supply pads within the DC limits | at the fast corner's current (1.10 times typical) and the kit's 105 C limits: core supply pads highest 26.2% (`u_pads/pad_north_06_vss`), grid highest 32.0% (Metal1), I/O supply pads 0.60% at most |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean |
| hand-off views | each view read by its consumer | 19 of 19 pass, the spare lists included |

## Open items

Release 1.8 carries these known limitations and weaknesses. No item of
sign-off is open; the project's own open items stand in `tb/pending` (the
first four below). The [integration notes](doc/integration.rst) give those
that a user meets.

- A rate window ends without a result only when its quarter counts differ
  by more than 3 bits, so pauses that take the same number of bits from
  every quarter would still shorten it (reasoned, not run).
- After both sample clocks return at the same rate, a polarization can join
  on wrong flags and give a wrong bit at some noise seeds (1 of 20 seeds of
  `test=bitclock`'s same-rate phase, 2 of 20 on release 1.7's RTL), and the
  paused-window phase loses 738 bits for 640 symbols at one seed, against
  645 to 648 at others; both pass at the bench's seed ([run 42](runs/42-release.rst)).
- The weight of a polarization that is paired but not yet summed follows an
  error from a sum without it (review V4); holding it broke the exact run's
  symmetry.
- Within a few hundredths of a sample of a residual of one half, the first
  start can learn the residual on wrong flags, and one swap of right flags
  follows before it is learned again (reasoned, not seen). No bench run moves
  the residual by a fraction of a sample without `rst_n` (review V2).
- The return and master fade phases fail on release 1.6 only at their exact
  settings (the LHCP returns after a fresh start of both sample clocks, the
  master fade at one noise seed in 11 of 48 that fail); `make
  previous-release-bench` shows when an edit of the bench loses one. With the
  weak return judged from the return on, release 1.5's AGC fault is caught
  only by the AGC's unit test.
- No bench run lies between 5.4 and 8.2 Msym/s, where the sample period is
  tracked rather than loaded, nor at 2 Msym/s.
- The kit states its current density limits for 105 C only, so the 125 C
  condition is not checked. The highest share at the fast corner's current
  is 32.0%, so a 125 C limit of at least 32.0% of the 105 C one is met. The
  fast corner's figures scale the
  typical drop analysis by the fast corner's power; no drop analysis ran at
  the fast corner.
- The falling-edge side of each sample window leans towards setup at the
  slow corner, because the input pad passes a falling edge about 0.8 ns later
  than a rising one and the falling-edge registers take that edge as their
  clock ([timing](doc/timing.rst), Sample window).
- The fast corner reads the SRAM at -55 C, for want of a -40 C view; the top's
  worst hold path ends at an SRAM input.
- Sign-off's comparison of the top's RTL with its netlist is not a full
  proof: 596 of 23,636 compare points rest on 20,000 random cycles
  (run 42).
- Survivors of the top's draw 4, 14, 30 of all modules and 102, 103 in
  control, and one of `trellis`, are argued, not proved. Survivors 15 (bit 0
  of the RHCP gain tracker's held stamp) and 97 (`l_faded` inverted in the
  combiner, which the handover by weight and the split read) are new in run
  42; neither is argued or answered by a better test yet. The main bench
  catches the timing integrator's lower clamp mutant by chance on each seed
  (seeds 1 to 8 caught it).
- The timing limit part's lock flag check was seen to fail only on a copy of
  the bench, and the part passes an integrator held at its lower limit, that
  limit removed, or set to +2^22, since the output stays clean after the
  return in each ([verification](doc/verification.rst), Exact run).
- The metal-only ECO stage maps combinational cones only: a change that needs
  a new register, or a cell kind that no module holds, stops it. A change
  that splits or joins a clock gate's registers is refused; an enable
  changed on the same registers is mapped. Enables, and data cones kept as
  the release's, of more than 20 inputs are compared on random patterns
  only, and sign-off's equivalence check proves the result. The functional
  ECO stage was not run with clock gates. The hand-off's spare lists name
  every spare, used or not.
- The project's equivalence job for the placed `trellis` holds `rst_n` high,
  because the checker does not pair the gates' opening in reset with the
  registers' asynchronous reset; it proves the function out of reset only.
- Synthesis infers clock gates only from a reading of the top's constraints
  without the clocks on inner pins and the bound on `rst_n`
  (`SYNTHESIS=1`).
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold most of the difference, mostly the error detectors,
  derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- `trellis` timing views rest on the flow's nominal extraction rules.
- The scan shift simulation runs without delays, so its two drive times
  check the order of events, not setup or hold.
- The simulator wrapper of the unit tests was seen to exit 0 when the main
  bench printed a failure through `$display` rather than `$error`; sign-off's
  bench check reads the bench's own verdict.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's check, the unit tests in `tests/cases/`, the four-state
reset check, the flow of both levels through placement with its placement,
floorplan and scan checks and a scan shift simulation at both ends of the
tester's window, an equivalence check of the placed `trellis` against the
RTL, and the early sign-off of both levels. Stages rerun when the content of
their inputs changes.

    make signoff

builds both levels from the sources to GDS and writes their hand-off views
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and
constraints, with checksums). It reads each hand-off view back, runs the
whole sign-off of `trellis` and then of `akikiki`, then the project checks,
the chip timing at the pins, the scan shift, the four-state reset check and
the loop latency on the routed netlists, and the bench on release 1.7's RTL
(`make previous-release-bench`, which needs the repository's history). It
took 77 minutes on 8 threads (run 42). `make release-check` then runs
the release bars of both levels on the same build. `make chip-timing-placed`
judges the pin windows on the database after the clock tree stage, before
routing.

Earlier releases are built from their tags with `make signoff`: `git
checkout v1.7` (commit f7b6412) builds release 1.7 (run 37); `v1.6` (commit
4e01400) builds release 1.6 (run 36); `v1.5` (commit ca2aa69) builds release 1.5, release 1.4's layouts
with the metal-only change of `eco/frequency-bound` on the top's spares (run
35); `v1.4` (commit 921591f) builds release 1.4 (run 33); `v1.3` (commit
b497663) release 1.3 (runs 28 and 30); `v1.2` (commit 271616b) release 1.2;
`v1.1` (commit 9c54c60) release 1.1, release 1.0's top with the ECO; and
`v1.0` (commit 725e77c) release 1.0. Releases 1.0 and 1.1 were signed off
against the test-mode limits then in force (every tester input at 0 to 25%
of the period, `scan_en` held by case analysis). None of them was rebuilt
for release 1.8. Release 1.5's change and its checks stay in
`eco/frequency-bound` and `flow/spare_eco.mk` and run at commit 80536b2.

A metal-only change runs on a built release with `make spare-eco-fill
SPARE_ECO_CHANGE=FOLDER`, for example the planted change
`tests/cases/metal_eco`, with its checks (`spare-eco-frozen`,
`spare-eco-equivalence`, `spare-eco-equivalence-on-release`,
`spare-eco-base-layers`, `spare-eco-moved-cell-test`,
`spare-eco-reach-test`); `make spare-eco-gated-test` and `make
spare-eco-enable-test` show it refusing a change that splits a gate and
mapping one that changes a gate's enable. None of these ran on releases 1.6 to 1.8.
The stages are described in [doc/flow.rst](doc/flow.rst) and the project
checks in [doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

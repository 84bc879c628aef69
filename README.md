# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/35-akikiki-spare-eco-routed.png" width="420" alt="akikiki routed, release 1.5, run 35">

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

Release 1.5 is run 35, built from a clean checkout of commit 5e96a32 by
`make signoff SIGNOFF_ARGS=--record`. It rebuilds release 1.4's layouts,
whose final DEFs equal run 33's byte for byte, and makes one change on the
top in the metal and via layers alone: each derotator's frequency word is
bounded, so that the phase loops pull in again after a `PHASE_KI` excursion
or a fade. The change takes 33 of the top's 294 spare gates and routes 73
nets again, and every cell and base layer is release 1.4's. Both levels are
signed off: `trellis` and the patched `akikiki` end SIGNOFF PASS under the
specification's limits, and `make release-check` passes the release bars of
both levels on the same build ([release record](runs/35-release.rst), and
[run 34](runs/34-frequency-bound.rst) for the measurements that chose the
bound and the delivery). Every project check passes. The bench of release
1.5 fails on release 1.4's RTL in exactly its two new runs and passes on the
patch; the top catches 27 of 30 mutants (bar 26). The tag `v1.5` marks
commit ca2aa69, which adds this release's records and documents to 5e96a32; none
of them changes what sign-off reads.

Release 1.4 is run 33 (tag `v1.4`, commit 921591f, built from 8a009d4),
release 1.3 is run 28 (tag `v1.3`, commit b497663), release 1.2 is run 26
(tag `v1.2`, commit 271616b), release 1.1 is run 23 (tag `v1.1`, commit
9c54c60), release 1.0's top with one functional ECO, and release 1.0 is run
21 (tag `v1.0`, commit 725e77c). Releases 1.0 and 1.1 were signed off against
the test-mode limits in force then, under which the tester could change an
input at the test clock's edge.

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

The RTL in `rtl/` is release 1.4's: release 1.2's, frozen at commit 3c12ec8
(release 1.1's fix folded in), with the pad instances renamed at commit
4c11aab and the polarization clock gates removed at commit 94065aa. Release
1.5's change to `rtl/derotator.sv` stands in `eco/frequency-bound/rtl.patch`,
applied to a copy by the build, until a release lays the base layers out
again. Every later change needs a reason from a report, a review or a
failing test, written in its commit and in its run record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| cells at synthesis, as sign-off counts them (run 33) | 3,579 (749 registers, 84 clock gates) | 43,343 (7,125 registers, 145 clock gates), 64 pads, 6 SRAMs |
| standard-cell area, final layout (run 33) | 84,738 um2 | 875,461 um2 |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout (run 33) | 48.1% of its core | 49.5% of the core less the keep-out, against the 52% that sized the outline |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side. Sign-off holds it as a goal at both levels.

## Targets and results

All figures are from run 35 (release 1.5, commit 5e96a32) unless the row says
otherwise. `trellis` keeps release 1.4's layout, so its figures are run 33's
again.

| target | specification | measured |
|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.439 ns, hold +0.122 ns at sign-off |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.548 ns, hold +0.103 ns (SRAM at -55 C), every mode and corner at sign-off (+0.549 in release 1.4, +0.946 in release 1.3 before the deeper gated tree, [run 33](runs/33-release.rst)) |
| flat chip timing | both corners, every mode | met in every mode: setup +0.397 ns, hold +0.103 ns |
| board budgets at the pins | every pin, both corners | met with 0.547 ns or more, at the status outputs ([chip timing](doc/chip_timing.rst)) |
| sample window at the pins | 4 ns either side of each edge | centred by design: 2.82 ns or more a side at both corners, on both edges and both polarizations, the sides within 0.71 ns |
| tester timing, test modes | inputs 8 to 12 ns after the edge, outputs in the last quarter | met; `scan_en` timed in `capture` with 5.20 ns of setup and 6.27 ns of hold, through the flow's tree |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.468 ns, `rhcp_clk` 0.416 ns against 0.75; `spi_sclk` 0.783 ns against 1.2 |
| port skew across `trellis` | 0.5 ns | offset 0.232 ns at a port register, 0.270 ns between registers, at the slow corner |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 |
| workload power, typical corner | at most 56.4 mW (20% below release 1.3) | 43.67 mW (43.66 in release 1.4, 70.46 in release 1.3); `trellis` 3.11 mW (5.51 in release 1.3) |
| clock gating | idle stages gated at both levels | 145 gates for 5,698 of 7,125 register bits at the top, 84 for 660 of 749 in `trellis`, chosen on the workload's activity (run 33) |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists |
| timing loop re-acquisition | within 2,000 symbols after a loop setting is set back | 2,000 output bits for 2,000 symbols, no bit error, lock flags high (`test=spi`) |
| testbench | every run passes | every run of both levels passes on the (patched) RTL and on the synthesized and routed netlists (sign-off's bench and gate-level items: top 18 and 24, `trellis` 5 and 4) |
| carrier loop after a `PHASE_KI` excursion or a fade | release 1.4's fault gone: lock flags and output bits judged after a stated settling time | `test=spi` (excursion, 4,000 symbols from 2.5 ms after the write) and `test=fade` (LHCP, then both, 1.5 ms each, 4,000 symbols from 1 ms after the return) pass on the patched RTL and netlists and fail on release 1.4's RTL; the LHCP fade alone does not fail on release 1.4 at the sign-off seed, and a clean link can still stall after an excursion (open items) |
| carrier range and frequency bound | pull-in from either bound, one polarization alone and both | 0.5% of the symbol rate either way, bound 2^16; the model pulls in one polarization alone within 5,131 symbols (stated 10,000) and both within 1,307 (4,000) ([run 34](runs/34-frequency-bound.rst)) |
| mutants at the release, main bench alone | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20 (release 1.4's survivor caught); `trellis` 29 of 30, 20 of 20 |
| coverage, main bench alone | 90% of lines and of branches | top lines 98.8%, branches 97.7%; `trellis` 100% and 100% |
| clock-domain crossings | every crossing listed | every crossing listed and passed at both levels |
| logic cells | about 32,000, `STATES` nearest | 46,922 at synthesis (43,343 top, 3,579 `trellis`, run 33), `STATES` = 4; sign-off of the patched top counts 53,814, its copy synthesized from spare kinds |
| die and core | frozen outline, 52% utilization at the end | die 2,445 um (5,978,025 um2), core 1,725 um, 49.5% routed with the spares (51.98% in release 1.3, the saved area left empty) |
| spare cells | every logic cell within about 200 um of a module, inside 52.0% | top 42 modules, 213.8 um at most, 33 of 294 gates used by release 1.5 (9 modules touched, no spare register); `trellis` 4, 146.3 um at most (bound 220 um at the final layout, [floorplan](doc/floorplan.rst)) |
| metal-only ECO | release 1.5 in metal and vias alone | 33 spares (8 on stand-ins), 73 nets routed again, 16,043 um of wire, 0 cells changed, farthest 370 um (reach 400); `[frozen]` 7 of 7, base layers 21 of 21 against release 1.4's GDS, `equiv` and `rtl` pass against the patched RTL and fail against release 1.4's; new enables 1.888 ns (LHCP) and 3.379 ns (RHCP) of setup at the gates' clock pins, slow corner ([run 35](runs/35-release.rst)) |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals); 2,090,074 um of signal wire |
| scan | two chains balanced within 5% | 3,960 and 3,960 cells with the spare registers; a shift, a capture and a shift pass the routed netlists with the inputs at 8 and at 12 ns |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlists |
| keep-out, pin sides, pad names, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes, every pad named by its side and position |
| sample pad paths | no hold repair cell | no cell between a sample pad and its registers (pad path check) |
| static IR drop | 2% top, 1% `trellis`, 3% in all | top 0.348% at the fast corner's current; `trellis` 0.035%; 0.332% from the pads to the cells of `trellis` |
| current density | grid and supply pads within the DC limits | at the fast corner's current (1.10 times typical) and the kit's 105 C limits: core supply pads highest 26.5% (`u_pads/pad_north_06_vss`), grid highest 34.1% (Metal1 in cell pins), I/O supply pads 0.57% at most |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean |
| hand-off views | each view read by its consumer | 19 of 19 pass, the spare lists included |

## Open items

Release 1.5 carries these known limitations and weaknesses. No item of
sign-off is open; the project's own open items stand in `tb/pending` (the
first two below). The [integration notes](doc/integration.rst) give those
that a user meets.

- The `PHASE_KI` item of release 1.4 is restated, not closed. After
  `PHASE_KI` has been 15 and is set back, a word can rest near a quarter turn
  per interpolant (near 2^22). On a clean link the proportional term then
  holds the carrier at a static phase error, every update of the word points
  outward and the bound refuses it, so the polarization stays unlocked until
  its soft reset: 6 of 24 model seeds at Eb/N0 28 dB, none of 24 at 12 dB, and
  none of the bench's seeds 1 to 6. The model lists its 28 dB case as a miss.
  Holding the word at the bound by saturation cured it in the model but
  changes the word's data input, which is no metal-only change; it is left
  to a release that lays the base layers out again.
- The bench's LHCP fade does not fail on release 1.4 at the sign-off seed
  (no fade from 0.5 to 3 ms did), because RHCP's decisions keep pulling the
  faded polarization in; the fault of a one-polarization fade rests on the
  reference model (LHCP faded 5 ms at 15 dB, seed 6). The fade of both fails
  on release 1.4. After a fade the weight of the faded polarization is not
  judged (LHCP's was 69 in the window, about 250 before).
- The new enable of the LHCP frequency word crosses five weak spare gates in
  four modules, 4.85 ns against the 1.5 to 2.5 ns that the plan expected,
  because the stage gives each cell its nearest spare one at a time; it keeps
  1.888 ns of setup at the slow corner. The hand-off's spare list names every
  spare, used or not; run 35 lists the 33 used.

- The kit states its current density limits for 105 C only, so the 125 C
  condition is not checked. The highest share at the fast corner's current
  is 34.1%, so a 125 C limit of at least 34.1% of the 105 C one is met. The
  fast corner's figures scale the typical drop analysis by the fast corner's
  power; no drop analysis ran at the fast corner.
- The falling-edge side of each sample window leans 0.59 to 0.71 ns towards
  setup at the slow corner, because the input pad passes a falling edge about
  0.8 ns later than a rising one and the falling-edge registers take that
  edge as their clock ([timing](doc/timing.rst), Sample window).
- The fast corner reads the SRAM at -55 C, for want of a -40 C view; the top's
  worst hold path ends at an SRAM input.
- Sign-off's comparison of the top's RTL with its netlist is not a full proof:
  594 of 22,415 compare points rest on 20,000 random cycles.
- Survivors of the patched top's draw (4, 14, 15 of all modules; 98, 99 in
  control) and one of `trellis` are argued, not proved. Survivor 14 (bit 0
  of one path metric of the add-compare-select stuck at 1) was caught by an
  earlier draft of the excursion run by chance and survives the final one.
  Release 1.4's survivor (bit 43 of the RHCP skew FIFO word) is caught by
  the delay restarts of `test=delays`. The main bench catches the timing
  integrator's lower clamp mutant by chance on each seed (seeds 1 to 8
  caught it).
- The timing limit part's lock flag check was seen to fail only on a copy of
  the bench, and the part passes an integrator held at its lower limit, that
  limit removed, or set to +2^22, since the output stays clean after the
  return in each ([verification](doc/verification.rst), Exact run).
- The gain accumulator can hold the weight at its top for up to 26 us; this
  rests on the reference model.
- The metal-only ECO stage maps combinational cones only: a change that needs a
  new register, or a cell kind that no module holds, stops it. The old
  cone stays in place, driving nothing. Sign-off's cell count of the patched
  top reads the copy synthesized from spare kinds (53,814 in run 35). A
  change that splits or joins a clock gate's registers is refused; an enable
  changed on the same registers is mapped. Enables, and data cones kept as
  the release's, of more than 20 inputs are compared on random patterns
  only, and sign-off's equivalence check proves the result. The functional
  ECO stage was not run with clock gates. The planted changes run in the
  same layout folder as release 1.5's change (`akikiki_spare_eco`).
- A few cells at the foot of the channel between the south SRAMs lie up to
  214 um from a spare module, over the 200 um that the flow aims at; the
  check holds the final layout to 220 um.
- The project's equivalence job for the placed `trellis` holds `rst_n` high,
  because the checker does not pair the gates' opening in reset with the
  registers' asynchronous reset; it proves the function out of reset only.
- The gates deepen the `core_clk` tree by 0.26 ns at the top, which takes
  0.40 ns of setup from the status outputs (+0.549 ns) against release 1.3.
  Synthesis infers gates only from a reading of the top's constraints without
  the clocks on inner pins and the bound on `rst_n` (`SYNTHESIS=1`).
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- `trellis` timing views rest on the flow's nominal extraction rules.
- The scan shift simulation runs without delays, so its two drive times
  check the order of events, not setup or hold.
- The simulator wrapper of the unit tests was seen to exit 0 when the main bench printed
  a failure through `$display` rather than `$error`; sign-off's bench check
  reads the bench's own verdict.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's check, the unit tests in `tests/cases/`, the four-state
reset check, the flow of both levels through placement with its placement,
floorplan and scan checks and a scan shift simulation at both ends of the
tester's window, an equivalence check of the placed `trellis` against the
RTL, and the early sign-off of both levels, all on release 1.4's sources;
then release 1.5's bench, mutants, model, unit tests and four-state reset
check on the patched copy, its new cones, and its bench on release 1.4's
RTL, which must fail exactly its two new runs. Stages rerun when the content
of their inputs changes.

    make signoff

builds both levels of release 1.4 from the sources to GDS, checks their
final DEFs against run 33's, makes release 1.5's change on the top's spares
(`eco/frequency-bound`), and writes the hand-off views of the patched top and
of `trellis` (`make handoff`: GDS, LEF, Liberty at three corners, netlist,
SPEF and constraints, with checksums). It reads each hand-off view back, runs
the whole sign-off of `trellis` and then of the patched `akikiki`, then the
project checks, the chip timing at the pins, the scan shift, the four-state
reset check and the loop latency on the routed netlists, and the change's
own checks against release 1.4 (base layers, equivalence and bench). It took
50 minutes on 8 threads (run 35). `make release-check` then runs the release bars of both levels on
the same build. `make chip-timing-placed` judges the pin windows on the
database after the clock tree stage, before routing.

Release 1.4 builds from this commit with `make signoff RELEASE=1.4`, which
signs off release 1.4's top (the same layouts) with release 1.4's bench; its
record check then compares against release 1.5's figures in
`runs/signoff.csv`, so it is expected to fail on the cell count, which
release 1.5 reads from the copy synthesized from spare kinds (not run). With its own record it builds from its
tag, `git checkout v1.4` (commit 921591f) and `make signoff`. Earlier
releases are built from their tags: `git checkout v1.3` (commit
b497663) and `make signoff` builds release 1.3 (runs 28 and 30), `git checkout
v1.2` (commit 271616b) and `make signoff` builds release 1.2, `git checkout v1.0` (commit
725e77c) and `make signoff` builds release 1.0, and `git checkout v1.1`
(commit 9c54c60) and `make signoff` builds release 1.1, release 1.0's top
with the ECO (`make signoff RELEASE=1.0` there builds release 1.0 too).
Releases 1.0 and 1.1 were signed off against the test-mode limits then in
force (every tester input at 0 to 25% of the period, `scan_en` held by case
analysis). None of them was rebuilt for release 1.5; release 1.4's layouts
are rebuilt by every `make signoff` of release 1.5, and release 1.3 was last
rebuilt from a clean clone in run 30.

The metal-only ECO stage runs release 1.5's change by default
(`SPARE_ECO_CHANGE=eco/frequency-bound`); a planted change runs on a built
release with `make spare-eco-fill SPARE_ECO_CHANGE=tests/cases/metal_eco
SPARE_ECO_WORK=build/spare_eco_irq`, in the same layout folder, and its checks
(`spare-eco-frozen`, `spare-eco-equivalence`,
`spare-eco-equivalence-on-release`, `spare-eco-base-layers`,
`spare-eco-moved-cell-test`, `spare-eco-reach-test`), and `make
spare-eco-gated-test` and `make spare-eco-enable-test` show it refusing a
change that splits a gate and mapping one that changes a gate's enable. The stages are described in
[doc/flow.rst](doc/flow.rst) and the project checks in
[doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

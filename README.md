# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/26-akikiki-routed.png" width="420" alt="akikiki routed, release 1.2, run 26">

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

Release 1.2 is run 26, built from a clean checkout of commit 4ffc0cd by
`make signoff SIGNOFF_ARGS=--record` (75 minutes on 8 threads). It lays
the top out again from its sources; `trellis` is release 1.0's, rebuilt to
run 21's DEF. Both levels are signed off: `trellis` and `akikiki` end
SIGNOFF PASS under the specification's limits of this release, and
`signoff run --release` passes at both levels on the same build
([release record](runs/26-release.rst)). Every project check passes. The
commits after 4ffc0cd add this release's records and documents and change
nothing that the layout or sign-off reads; one moves the constraint reading
of the flat timing scripts into a file of its own, whose checks give run 26's
results again. The tag `v1.2` marks the commit
that adds them.

Release 1.1 is run 23 (tag `v1.1`, commit 9c54c60), release 1.0's top with
one functional ECO; release 1.0 is run 21 (tag `v1.0`, commit 725e77c). Both
were signed off against the test-mode limits in force then, under which the
tester could change an input at the test clock's edge.

## Changes in release 1.2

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

The RTL in `rtl/` is release 1.2's, frozen at commit 3c12ec8 (release 1.1's
fix folded in) with the pad instances renamed at commit 4c11aab. Every later
change needs a reason from a report, a review or a failing test, written in
its commit and in its run record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| cells at synthesis, as sign-off counts them | 4,652 (749 registers) | 53,462 (7,127 registers), 64 pads, 6 SRAMs |
| standard-cell area, final layout | 89,468 um2 | 934,750 um2 |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout | 50.8% of its core | 51.7% of the core less the keep-out (52% target) |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side. Sign-off holds it as a goal at both levels.

## Targets and results

All figures are from run 26 (release 1.2, commit 4ffc0cd) unless the row says
otherwise.

| target | specification | measured |
|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.512 ns, hold +0.142 ns at sign-off |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.860 ns, hold +0.094 ns (SRAM at -55 C), every mode and corner at sign-off |
| flat chip timing | both corners, every mode | met in every mode: setup +0.523 ns, hold +0.094 ns |
| board budgets at the pins | every pin, both corners | met; the status outputs' 0.86 ns is the thinnest ([chip timing](doc/chip_timing.rst)) |
| sample window at the pins | 4 ns either side of each edge | centred by design: 2.84 ns or more a side at both corners, on both edges and both polarizations, the sides within 0.72 ns |
| tester timing, test modes | inputs 8 to 12 ns after the edge, outputs in the last quarter | met; `scan_en` timed in `capture` with 4.97 ns of setup and 6.60 ns of hold |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.433 ns, `rhcp_clk` 0.498 ns against 0.75; `spi_sclk` 0.782 ns against 1.2 |
| port skew across `trellis` | 0.5 ns | offset 0.410 ns at a port register, 0.426 ns between registers, at the slow corner |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists |
| timing loop re-acquisition | within 2,000 symbols after a loop setting is set back | 2,000 output bits for 2,000 symbols, no bit error, lock flags high (`test=spi`) |
| testbench | every run passes | every run of both levels passes on the RTL and on the synthesized and routed netlists (sign-off's bench and gate-level items: top 18 and 24, `trellis` 5 and 4) |
| mutants at the release, main bench alone | 26 of 30, 14 of 20 in control | top 26 of 30, 18 of 20; `trellis` 29 of 30, 20 of 20 |
| coverage, main bench alone | 90% of lines and of branches | top lines 98.2%, branches 97.0%; `trellis` 100% and 100% |
| clock-domain crossings | every crossing listed | 8,507 crossings listed and passed |
| logic cells | about 32,000, `STATES` nearest | 58,114 at synthesis (53,462 top, 4,652 `trellis`), `STATES` = 4 |
| die and core | frozen outline, 52% utilization at the end | die 2,445 um (5,978,025 um2), core 1,725 um, 51.7% routed |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals) |
| scan | two chains balanced within 5% | 3,938 and 3,938 cells; a shift, a capture and a shift pass the routed netlists with the inputs at 8 and at 12 ns |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlists |
| keep-out, pin sides, pad names, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes, every pad named by its side and position |
| sample pad paths | no hold repair cell | no cell between a sample pad and its registers (pad path check) |
| static IR drop | 2% top, 1% `trellis`, 3% in all | top 0.520% (6.24 mV) at 69.9 mW, the same share of 1.32 V at the fast corner's current; `trellis` 0.033%; 0.517% from the pads to the cells of `trellis` |
| current density | grid and supply pads within the DC limits | at the fast corner's current (1.10 times typical) and the kit's 105 C limits: core supply pads highest 44.1% (`u_pads/pad_north_06_vss`), grid highest 42.5% (Metal1 in cell pins), I/O supply pads 0.57% at most |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean |
| hand-off views | each view read by its consumer | 17 of 17 pass |

## Open items

Release 1.2 carries these known limitations and weaknesses. The
[integration notes](doc/integration.rst) give those that a user meets.

- The kit states its current density limits for 105 C only, so the 125 C
  condition is not checked. The highest share at the fast corner's current
  is 44.1%, so a 125 C limit of at least 44.1% of the 105 C one is met. The
  fast corner's figures scale the typical drop analysis by the fast corner's
  power; no drop analysis ran at the fast corner.
- The falling-edge side of each sample window leans 0.58 to 0.72 ns towards
  setup at the slow corner, because the input pad passes a falling edge about
  0.8 ns later than a rising one and the falling-edge registers take that
  edge as their clock ([timing](doc/timing.rst), Sample window).
- The fast corner reads the SRAM at -55 C, for want of a -40 C view; the top's
  worst hold path ends at an SRAM input.
- Sign-off's comparison of the top's RTL with its netlist is not a full proof:
  857 of 22,423 compare points rest on 20,000 random cycles.
- Six mutant survivors of the top and one of `trellis` (an earlier draw) are
  argued, not proved; one of the top's, a bound of the timing integrator's
  clamp, is caught by the error detector's unit test but not by the main
  bench. The top's all-modules figure meets its bar with no margin (26 of 30).
- After `PHASE_KI` is raised and set back, a polarization can stay unlocked,
  with its lock flag low, until its soft reset; the gain accumulator can hold
  the weight at its top for up to 26 us. Both rest on the reference model.
- There are no spare cells, because the outline at 52% leaves no room for
  them, so a later change can't be made in metal alone
  ([flow](doc/flow.rst), Functional ECO).
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- `trellis` timing views rest on the flow's nominal extraction rules.
- The scan shift simulation runs without delays, so its two drive times
  check the order of events, not setup or hold.
- `scripts/corner_power.tcl` repeats the loading of `scripts/flat_load.tcl`,
  because the open timer rejects ports where the router's timer takes them.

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

builds both levels from the sources to GDS and their hand-off views
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and
constraints, with checksums). It reads each hand-off view back, runs the
whole sign-off of `trellis` and then of `akikiki`, then the project checks,
the chip timing at the pins, the scan shift, the four-state reset check and
the loop latency on the routed netlists. It took 75 minutes on 8 threads
(run 26). `make release-check` then runs the release bars of both levels on
the same build. `make chip-timing-placed` judges the pin windows on the
database after the clock tree stage, before routing.

Releases 1.0 and 1.1 are built from their tags: `git checkout v1.0` (commit
725e77c) and `make signoff` builds release 1.0, and `git checkout v1.1`
(commit 9c54c60) and `make signoff` builds release 1.1, release 1.0's top
with the ECO (`make signoff RELEASE=1.0` there builds release 1.0 too). Both
were signed off against the test-mode limits then in force (every tester
input at 0 to 25% of the period, `scan_en` held by case analysis), and
neither was rebuilt for release 1.2. The stages are described in
[doc/flow.rst](doc/flow.rst) and the project checks in
[doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

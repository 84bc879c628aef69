# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/21-akikiki-routed.png" width="420" alt="akikiki routed, run 21">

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

Release 1.0 is run 21, built from a clean checkout of commit 71168ac by
`make signoff SIGNOFF_ARGS=--record` (69 minutes on 8 threads). Both levels
are signed off: `trellis` and `akikiki` end SIGNOFF PASS, and
`signoff run --release` passes at both levels on the same build
([release record](runs/21-release.rst)). Every project check passes on those
runs: flat timing, port skew across `trellis`, drop and current density with
the supply pads rated, utilization, the chip timing at the pins, the read-back
of the hand-off views, and the scan shift, four-state reset check and loop
latency on the routed netlists. The pending list is empty. The tag `v1.0`
marks the commit that adds this release's records and documents to 71168ac;
no input of the layout or of sign-off differs between the two.

## RTL freeze

The RTL is frozen at commit 02c0659 (run 21). The one change since the first
freeze (e974e09) resets the combiner's held sample periods and pairing window
to the alignment delay's estimate of 47, which the bench's symmetry check
showed to be needed (run 20 record). Every later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit and in
its run record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| logic cells at synthesis | 4,652 (749 registers) | 53,304 (7,127 registers), 64 pads, 6 SRAMs |
| standard-cell area, final layout | 89,468 um2 | 936,786 um2 |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout | 50.8% of its core | 51.8% of the core less the keep-out (52% target) |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side. Sign-off holds it as a goal at both levels.

## Targets and results

All figures are from run 21 (commit 71168ac) unless the row says otherwise.

| target | specification | measured |
|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.512 ns, hold +0.142 ns at sign-off |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.075 ns (rising-edge RHCP samples), hold +0.092 ns (SRAM at -55 C), every mode and corner at sign-off |
| flat chip timing | both corners, every mode | met in every mode: setup +0.075 ns, hold +0.091 ns |
| board budgets at the pins | every pin, both corners | met; rising-edge sample setup 0.08 ns and tester input hold 0.13 ns are the thinnest ([chip timing](doc/chip_timing.rst)) |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.551 ns, `rhcp_clk` 0.651 ns against 0.75; `spi_sclk` 0.823 ns against 1.2 |
| port skew across `trellis` | 0.5 ns | offset 0.419 ns at a port register, 0.435 ns between registers, at the slow corner |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists |
| testbench | every run passes | top 12 of 12, `trellis` 2 of 2, on the RTL and on both netlists from random starts |
| mutants at the release, main bench alone | 26 of 30, 14 of 20 in control | top 26 of 30, 18 of 20; `trellis` 29 of 30, 20 of 20 |
| coverage, main bench alone | 90% of lines and of branches | top lines 97.9%, branches 96.7%; `trellis` 100% and 100% |
| clock-domain crossings | every crossing listed | 8,507 crossings listed and passed |
| logic cells | about 32,000, `STATES` nearest | 57,956 (53,304 top, 4,652 `trellis`), `STATES` = 4 |
| die and core | frozen outline, 52% utilization at the end | die 2,445 um (5,978,025 um2), core 1,725 um, 51.8% routed |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals) |
| scan | two chains balanced within 5% | 3,938 and 3,938 cells; a shift of 512 bits passes the routed netlists |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlists |
| keep-out, pin sides, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes |
| static IR drop | 2% top, 1% `trellis`, 3% in all | top 0.650% (7.8 mV) at 69.7 mW, `trellis` 0.033%; 0.617% from the pads to the cells of `trellis` |
| current density | grid and supply pads within the DC limits | grid highest 48.0% (Metal1 in cell pins), supply pads highest 56.1% of their rating, at the kit's 105 C limits |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean |
| hand-off views | each view read by its consumer | 17 of 17 pass |

## Open items

Release 1.0 carries these known limitations and weaknesses. The
[integration notes](doc/integration.rst) give those that a user meets.

- The rising-edge sample inputs keep only 0.075 ns of setup at the slow
  corner, because the hold repair of the test modes puts about 3 ns of delay
  cells on them against a tester input that may change at the clock edge
  (0.35 ns on run 18's layout). A tester that drives at 25% of its period
  would let those cells go.
- `scan_en` is held by case analysis in every mode, so sign-off does not time
  it. Changed at a rising edge of `core_clk` it misses hold at its enables by
  1.97 ns (chip timing probe, run 21); the interface chapter lets it change
  only from 3 ns after the edge.
- The kit states its current density limits for 105 C only, so the 125 C
  condition is not checked; the highest share at 105 C is 56.1% of a supply
  pad rating, and each pad layer is rated as if it carried the whole current.
  The I/O supply pads' currents are not analysed.
- The fast corner reads the SRAM at -55 C, for want of a -40 C view; the top's
  worst hold path (+0.092 ns) ends at an SRAM input.
- Sign-off's comparison of the top's RTL with its netlist is not a full proof:
  848 of 22,423 compare points rest on 20,000 random cycles.
- Six mutant survivors of the top and one of `trellis` (an earlier draw) are
  argued, not proved; the top's all-modules figure meets its bar with no
  margin (26 of 30).
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- The timing loop integrator winds up: after `TIMING_KI` is held at 15 and
  set back, the step stays at its limit (see the verification chapter).
- `trellis` timing views rest on the flow's nominal extraction rules.
- Supply pad instance names do not follow their sides (for example
  `pad_east_vdd_0` sits on the west side); the pinout chapter gives each
  pad's real side.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's check, the unit tests in `tests/cases/`, the four-state
reset check, the flow of both levels through placement with its placement,
floorplan and scan checks and a scan shift simulation, an equivalence check
of the placed `trellis` against the RTL, and the early sign-off of both
levels. Stages rerun when the content of their inputs changes.

    make signoff

builds both levels from the sources to GDS and their hand-off views
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and
constraints, with checksums), reads each hand-off view back, runs the whole
sign-off of `trellis` and then of `akikiki`, and then the project checks, the
chip timing at the pins, the scan shift, the four-state reset check and the
loop latency on the routed netlists. It took 69 minutes on 8 threads (run 21).
`make release-check` then runs the release bars of both levels on the same
build. The stages are described in [doc/flow.rst](doc/flow.rst) and the
project checks in [doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

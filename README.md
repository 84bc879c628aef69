# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/23-akikiki-eco-routed.png" width="420" alt="akikiki routed, release 1.1, run 23">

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

Release 1.1 is run 23, built from a clean checkout of commit 4c3fd03 by
`make signoff SIGNOFF_ARGS=--record` (74 minutes on 8 threads). It is release
1.0 with one functional ECO on its routed top, not a new layout. Both levels
are signed off: `trellis` and `akikiki` end SIGNOFF PASS, the top with
`[frozen]` against release 1.0's final database, and `signoff run --release`
passes at both levels on the same build ([release record](runs/23-release.rst)).
Every project check passes on the ECO layout. The tag `v1.1` marks the commit
that adds this release's records and documents. The commits after 4c3fd03
rename the sign-off's design description of the patched sources and change
CI, records and documents; none changes the layout, the ECO or what sign-off
judges. Release 1.0 is run 21
([record](runs/21-release.rst)), tag `v1.0` on commit 725e77c.

## Changes in release 1.1

- The timing loop integrator is held within -2^22 and 2^22 - 1, 64 steps of
  `adj` and twice the input rate tolerance, in place of its 32-bit limits. In
  release 1.0, after `TIMING_KI` was held at 15 and set back to 4, the
  integrators rested at their limit with every lock flag high while the
  interpolants ran 1.6% slow. The specification now states the loop filter's
  limits and a re-acquisition within 2,000 symbols after a loop setting is
  changed and set back (specification, Timing recovery).
- The change is an ECO: the patches in `eco/timing-integrator/` (the check,
  then the fix) apply to a copy of release 1.0's sources, and
  `flow/functional_eco.tcl` replaces the fan-in cones of the 64 integrator
  registers in release 1.0's routed top (845 cells out, 999 in, no other
  cell moved or resized). The bench's `test=spi` run checks the
  re-acquisition; it fails on release 1.0's RTL (`make eco-check-on-1.0`,
  in `make signoff`).
- The I/O supply rails, the core supply at its worst corner and the factor
  by which each current limit may fall at a higher temperature are checked
  (`make project-checks`, [checks](doc/checks.rst)).
- The hand-off check drops its unused exemption for bond pads in the netlist.

## RTL freeze

The RTL in `rtl/` is release 1.0's, frozen at commit 02c0659, and stays as it
is so that `make` rebuilds release 1.0's database. Release 1.1's RTL is that
RTL with `eco/timing-integrator/fix.patch` applied, which `make eco-sources`
does in `build/eco/src`. Every later change needs a reason from a report, a
review or a failing test, written in its commit and in its run record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| logic cells at synthesis | 4,652 (749 registers) | 53,304 (7,127 registers) in release 1.0, 64 pads, 6 SRAMs; the ECO adds 154 cells to the layout |
| standard-cell area, final layout | 89,468 um2 | 938,393 um2 (release 1.1) |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout | 50.8% of its core | 51.9% of the core less the keep-out (52% target) |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side. Sign-off holds it as a goal at both levels.

## Targets and results

All figures are from run 23 (release 1.1, commit 4c3fd03) unless the row says
otherwise.

| target | specification | measured |
|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.512 ns, hold +0.142 ns at sign-off |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.075 ns (rising-edge RHCP samples), hold +0.092 ns (SRAM at -55 C), every mode and corner at sign-off |
| flat chip timing | both corners, every mode | met in every mode: setup +0.075 ns, hold +0.091 ns |
| board budgets at the pins | every pin, both corners | met; rising-edge sample setup 0.08 ns and tester input hold 0.13 ns are the thinnest ([chip timing](doc/chip_timing.rst)) |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.551 ns, `rhcp_clk` 0.651 ns against 0.75; `spi_sclk` 0.823 ns against 1.2 |
| port skew across `trellis` | 0.5 ns | offset 0.420 ns at a port register, 0.436 ns between registers, at the slow corner |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists |
| timing loop re-acquisition | within 2,000 symbols after a loop setting is set back | 2,000 output bits for 2,000 symbols, no bit error, lock flags high (`test=spi`); release 1.0 fails it (2,021 bits, 5 errors) |
| testbench | every run passes | top 12 of 12, `trellis` 2 of 2, on the RTL and on both netlists from random starts |
| mutants at the release, main bench alone | 26 of 30, 14 of 20 in control | top 26 of 30, 18 of 20; `trellis` 29 of 30, 20 of 20 |
| coverage, main bench alone | 90% of lines and of branches | top lines 98.2%, branches 97.0%; `trellis` 100% and 100% |
| clock-domain crossings | every crossing listed | 8,507 crossings listed and passed |
| ECO, frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement | unchanged but for the 845 listed cells; 999 cells added, 0 resized, 0 moved, 2,101 nets routed again |
| logic cells | about 32,000, `STATES` nearest | 57,956 in release 1.0 (53,304 top, 4,652 `trellis`), `STATES` = 4; the ECO adds 154 cells to the layout |
| die and core | frozen outline, 52% utilization at the end | die 2,445 um (5,978,025 um2), core 1,725 um, 51.9% routed |
| signals on Metal1 to Metal5 | no signal wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals) |
| scan | two chains balanced within 5% | 3,938 and 3,938 cells; a shift of 512 bits passes the routed netlists |
| four-state reset | no control output unknown after reset | passes on release 1.1's RTL and routed netlists, and on release 1.0's RTL, synthesized and routed netlists |
| keep-out, pin sides, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes; the ECO keeps every pin and the outline |
| static IR drop | 2% top, 1% `trellis`, 3% in all | top 0.651% (7.8 mV) at 69.7 mW, 0.651% of 1.32 V at the fast corner's current; `trellis` 0.033%; 0.618% from the pads to the cells of `trellis`; pad ring 12.7 uV (0.0004%) |
| current density | grid and supply pads within the DC limits | at the fast corner's current (1.10 times typical): grid highest 52.8% (Metal1 in cell pins), core supply pads highest 61.8%, I/O supply pads 0.57%, pad ring rails 0.04%, at the kit's 105 C limits |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean |
| hand-off views | each view read by its consumer | 17 of 17 pass |

## Open items

Release 1.1 carries these known limitations and weaknesses. The
[integration notes](doc/integration.rst) give those that a user meets.

- The rising-edge sample inputs keep only 0.075 ns of setup at the slow
  corner, because the hold repair of the test modes puts about 3 ns of delay
  cells on them against a tester input that may change at the clock edge
  (0.35 ns on run 18's layout). A tester that drives at 25% of its period
  would let those cells go.
- `scan_en` is held by case analysis in every mode, so sign-off does not time
  it. Changed at a rising edge of `core_clk` it misses hold at its enables by
  1.98 ns (chip timing probe, run 23); the interface chapter lets it change
  only from 3 ns after the edge.
- The kit states its current density limits for 105 C only, so the 125 C
  condition is not checked. The highest share, 61.8% of the `VSS` pad
  `u_pads/pad_west_07_vss` at the fast corner's current, means that a 125 C
  limit must be at least 61.8% of the 105 C one. The worst-corner figures
  scale the typical drop analysis by the fast corner's power; no drop
  analysis ran at the fast corner.
- The fast corner reads the SRAM at -55 C, for want of a -40 C view; the top's
  worst hold path (+0.092 ns) ends at an SRAM input.
- Sign-off's comparison of the top's RTL with its netlist is not a full proof:
  856 of 22,423 compare points rest on 20,000 random cycles (none in the loop
  filter).
- Six mutant survivors of the top and one of `trellis` (an earlier draw) are
  argued, not proved; one of the top's, a bound of the new clamp, is caught
  by the error detector's unit test but not by the main bench. The top's
  all-modules figure meets its bar with no margin (26 of 30).
- After `PHASE_KI` is raised and set back, a polarization can stay unlocked,
  with its lock flag low, until its soft reset; the gain accumulator can hold
  the weight at its top for up to 26 us. Both rest on the reference model,
  and neither was changed in release 1.1.
- The ECO could not be made in metal alone: release 1.0 has no spare cells
  ([flow](doc/flow.rst), Functional ECO).
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- `trellis` timing views rest on the flow's nominal extraction rules.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's check, the unit tests in `tests/cases/`, the four-state
reset check, the flow of both levels through placement with its placement,
floorplan and scan checks and a scan shift simulation, an equivalence check
of the placed `trellis` against the RTL, and the early sign-off of both
levels. Stages rerun when the content of their inputs changes.

It also runs, on the patched sources of release 1.1 (`make eco-ci`), the
same sign-off groups, the reference model's check, the unit tests and the
four-state reset check of the RTL, and the ECO's synthesis and cones.

    make signoff

builds release 1.1: both levels of release 1.0 from the sources to GDS, the
ECO on release 1.0's routed top, and the hand-off views of `trellis` and of
the ECO top (`make handoff`: GDS, LEF, Liberty at three corners, netlist,
SPEF and constraints, with checksums). It reads each hand-off view back, runs
the whole sign-off of `trellis` and then of `akikiki` (`signoff/akikiki_eco.toml`),
then the project checks, the chip timing at the pins, the scan shift, the
four-state reset check and the loop latency on the routed netlists, and the
bench of release 1.1 on release 1.0's RTL, which must fail on the timing gain
check alone. It took 74 minutes on 8 threads (run 23). `make release-check`
then runs the release bars of both levels on the same build.

Release 1.0 is built again by `make signoff RELEASE=1.0` (and
`make release-check RELEASE=1.0`) on this checkout, whose `rtl/` and layout
scripts are release 1.0's, or from the tag `v1.0` (commit 725e77c). Its top rebuilds to the
same DEF as run 21, and `make signoff RELEASE=1.0` passed once more on the
working build ([run 23 record](runs/23-release.rst)); `make release-check
RELEASE=1.0` was not run again. The stages are described in [doc/flow.rst](doc/flow.rst)
and the project checks in [doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

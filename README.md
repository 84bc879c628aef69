# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="doc/akikiki-placed-small.png" alt="akikiki placed (run 07)">

The specification is in [doc/](doc/specification.rst): the design, the
[interface](doc/interface.rst) with ports, SPI frame and registers, the
[datapath arithmetic](doc/datapath.rst), the [floorplan](doc/floorplan.rst),
[timing](doc/timing.rst), the [flow](doc/flow.rst), the
[verification plan](doc/verification.rst), the [reference model](doc/model.rst)
and the [design review](doc/design_review.rst). Each run that decided
something has a record in [runs/](runs/README.rst).

## Targets and results

The design is not signed off. It has been laid out through placement at both
levels; clock trees, routing, GDS and the whole sign-off run are open.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, `trellis` placed, slow corner | 8.51 ns, WNS no worse than -0.43 ns at placement | WNS +0.658 ns, TNS 0 | run 05, 09ed433 |
| core clock, `akikiki` placed, slow corner | 8.51 ns, WNS no worse than -0.43 ns at placement | WNS +1.127 ns, TNS 0 | run 07, a8d4d91 |
| hold, fast corner | no negative slack after hold repair | -0.20 ns at placement, before any hold repair | run 07 |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 | bench `test=workload` |
| combining loop | at most 12 core cycles | 11 cycles | `tests/cases/loop_latency`, 2cf1eab |
| testbench | every run passes | 11 of 11 runs pass | `signoff --only lock,design,bench` |
| mutants | 85% of 30 caught, 70% of 20 control | 53% (16 of 30); control group passes | `signoff --only mutants`, pending |
| coverage | 90% of lines and of branches | lines 96.8%, branches 94.1% | `signoff --only coverage` |
| logic cells | about 32,000, `STATES` nearest | 58,273 (53,525 top, 4,748 `trellis`), `STATES` = 4 | run 06 |
| die and core | square die, 52% utilization at the end | die 2,520 um, core 1,800 um, 46.3% at placement | run 07 |
| keep-out, pin sides, SRAM orientation | northeast 250 um empty, plan's pad order, no 90-degree SRAM | floorplan check passes | run 07 |
| static IR drop, electromigration | 3% per rail (2% top, 1% `trellis`) | not run | |
| DRC, LVS, routing, flat timing | clean, both corners | not run | |

## Open items

- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators; run 06 lists every unit.
- The bench catches 16 of 30 mutants. The loops absorb small numeric
  changes without a bit error, so the survivors need checks of exact values;
  the shortfall stands in `signoff/pending`.
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- Scan chains are swapped but not stitched; clock trees, routing, GDS, the
  timing views of the routed `trellis`, and every sign-off check after the
  bench are not run yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, the reference
model's check, the unit tests in `tests/cases/`, the flow of both levels
through placement with its placement, floorplan and scan checks, an
equivalence check of the placed `trellis` against the RTL, and the early
sign-off of both levels. Stages rerun when the content of their inputs
changes. `make trellis-place` and `make akikiki-place` build each level
through placement.

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

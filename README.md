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
[timing](doc/timing.rst), the [flow](doc/flow.rst), the project's own
[checks](doc/checks.rst), the [verification plan](doc/verification.rst), the
[reference model](doc/model.rst) and the [design review](doc/design_review.rst).
Each run that decided something has a record in [runs/](runs/README.rst).

## Status

The design is not signed off. Both levels are routed with a GDS (the top's
with seal ring and metal fill), and each has had a whole sign-off run (runs
10 and 13). Their timing, routing, LVS and most DRC checks pass; the open
misses (the top's crossing list, one port skew by 9 ps, fill density, the
`trellis` level check and mutants judged at its own level) stand with their
figures in [signoff/pending](signoff/pending). The RTL is not frozen yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.512 ns, hold +0.142 ns at sign-off | run 10, 75d42c8 |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.741 ns, hold +0.018 ns, every mode and corner at sign-off | run 13, 229b87d |
| placed timing, both levels | WNS no worse than -0.43 ns | `trellis` +0.504 ns, `akikiki` +0.845 ns, scan chains in | run 11 |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 | bench `test=workload` |
| combining loop | at most 12 core cycles | 11 cycles | `tests/cases/loop_latency`, 2cf1eab |
| testbench | every run passes | 11 of 11, and from random starts | `signoff --only lock,design,bench` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (with the exact bench) | f5d4f5c |
| coverage | 90% of lines and of branches | lines 97.8%, branches 96.5% | `signoff --only coverage` |
| logic cells | about 32,000, `STATES` nearest | 58,273 (53,525 top, 4,748 `trellis`), `STATES` = 4 | run 06 |
| die and core | square die, 52% utilization at the end | die 2,520 um, core 1,800 um, 47.2% routed | runs 06, 14 |
| scan | two chains balanced within 5% | 3,938 and 3,937 cells, shift test passes | run 11 |
| keep-out, pin sides, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes | run 07 |
| static IR drop | 2% top, 1% `trellis` | top 0.60% (7.2 mV) at 63.8 mW, `trellis` 0.033% | runs 13, 14 |
| flat chip timing | both corners, every mode | met in every mode: setup +0.243 ns, hold +0.018 ns | run 15 |

## Open items

- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- The timing loop integrator winds up: after `TIMING_KI` is held at 15 and
  set back, the step stays at its limit (see the verification chapter).
- `trellis` mutants, judged at its own level, stand at 15 of 30.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's check, the unit tests in `tests/cases/`, the four-state
reset check, the flow of both levels through placement with its placement,
floorplan and scan checks and a scan shift simulation, an equivalence check
of the placed `trellis` against the RTL, and the early sign-off of both
levels. Stages rerun when the content of their inputs changes. The flow's
stages after placement, the project checks (`make project-checks`) and the
whole sign-off runs are described in [doc/flow.rst](doc/flow.rst) and
[doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

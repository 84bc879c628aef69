# akikiki-demod

akikiki-demod is a dual-polarization combining SOQPSK-TG telemetry demodulator
chip in IHP SG13G2. It takes left- and right-circular complex baseband at two
samples per symbol, up to 20 Msym/s, tracks carrier phase, gain and symbol
timing on each polarization, combines the two streams by least-mean-squares
weights and detects the data with one trellis detector. The core clock is
117.5 MHz. The chip has six 512x32 SRAMs, a 64-pad ring and one hardened
partition, `trellis`, at the centre of the core.

<img src="runs/18-akikiki-routed.png" width="420" alt="akikiki routed, run 18">

The specification is in [doc/](doc/specification.rst): the design, the
[interface](doc/interface.rst) with ports, SPI frame and registers, the
[pinout](doc/pinout.rst) with each pin's board budget, the
[datapath arithmetic](doc/datapath.rst), the [floorplan](doc/floorplan.rst),
[timing](doc/timing.rst), the [flow](doc/flow.rst), the project's own
[checks](doc/checks.rst), the [verification plan](doc/verification.rst), the
[reference model](doc/model.rst) and the [design review](doc/design_review.rst).
Each run that decided something has a record in [runs/](runs/README.rst).

## Status

Both levels are routed to GDS from a clean checkout by `make signoff` (run 18,
commit a9a3393), and each has had a whole sign-off run. `trellis` is signed
off (SIGNOFF PASS). The top ends SIGNOFF OPEN: its one open item is the
routing check's top layer, where the locked limit counts the 38 signal ports,
whose pins are the bond pads on TopMetal2, as nets above Metal5, while the
router laid no signal wire above Metal5 (see
[signoff/pending](signoff/pending)). The project's own checks on the same runs
pass (flat timing, port skew across `trellis`, drop and current density,
utilization, and the scan shift, four-state reset check and loop latency on
the routed netlists). The RTL is frozen.

## RTL freeze

The RTL is frozen at commit e974e09 (run 18). Every later change to `rtl/`
needs a reason from a report, a review or a failing test, written in its
commit and in its run record.

| figure | `trellis` | `akikiki` (top, without `trellis`) |
|---|---|---|
| logic cells at synthesis | 4,652 (749 registers) | 53,522 (7,127 registers), 64 pads, 6 SRAMs |
| standard-cell area, final layout | 89,468 um2 | 936,737 um2 |
| SRAM area | | 478,319 um2 (six 416.64 x 191.34 um) |
| die | 440 x 440 um | 2,445 x 2,445 um |
| core | 419.5 x 419.6 um | 1,724.6 x 1,719.9 um, northeast keep-out 250 x 250 um |
| utilization, final layout | 50.8% of its core | 51.8% of the core less the keep-out (52% target) |

The outline is derived in the [floorplan chapter](doc/floorplan.rst) from the
routed layout of run 16: 1,504,241 um2 of cells and SRAMs at 52%, plus the
keep-out, gives a core of 1,719 um, taken as 1,725 um, and a die 360 um wider
on each side.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, `trellis` | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.512 ns, hold +0.142 ns at sign-off | run 18 |
| core clock, `akikiki` routed | 8.51 ns at the slow corner, 5% OCV | setup WNS +0.350 ns, hold +0.097 ns, every mode and corner at sign-off | run 18 |
| flat chip timing | both corners, every mode | met in every mode: setup +0.350 ns, hold +0.097 ns | run 18 |
| port skew at the sample and SPI pins | 3% of the period or 0.5 ns | `lhcp_clk` 0.621 ns, `rhcp_clk` 0.502 ns against 0.75; `spi_sclk` 0.831 ns against 1.2 | run 18 |
| port skew across `trellis` | 0.5 ns | 0.442 ns at the slow corner | run 18 |
| throughput, `FIGURE msym_per_s` | at least 20.00 | 20.00 | run 18 |
| combining loop | at most 12 core cycles | 11 cycles on the RTL and on the routed netlists | run 18 |
| testbench | every run passes | 11 of 11 on the RTL and on the routed netlists, also from random starts | run 18 |
| mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; `trellis` 29 of 30, 20 of 20 (with the exact benches) | run 18 |
| coverage | 90% of lines and of branches | top lines 97.8%, branches 96.5%; `trellis` 100% and 100% | run 18 |
| clock-domain crossings | every crossing listed | 8,507 crossings listed and passed; 6,500 of them rest on written reasons (`rst_n` and the SPI drop flag) | run 18 |
| logic cells | about 32,000, `STATES` nearest | 58,174 (53,522 top, 4,652 `trellis`), `STATES` = 4 | run 18 |
| die and core | square die, 52% utilization at the end | die 2,445 um, core 1,725 um, 51.8% routed | runs 17, 18 |
| scan | two chains balanced within 5% | 3,938 and 3,938 cells; a shift of 512 bits passes the routed netlists | run 18 |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the routed netlists | run 18 |
| keep-out, pin sides, SRAM orientation | northeast 250 um empty, the plan's pad order, no 90-degree SRAM | floorplan check passes | run 18 |
| static IR drop | 2% top, 1% `trellis` | top 0.655% (7.9 mV) at 69.5 mW, `trellis` 0.033%; 0.62% from the pads to the cells of `trellis` | run 18 |
| current density | within the technology's limits | highest share 53.7% of a limit (Metal1 in cell pins), every grid segment and via matched | run 18 |
| DRC and LVS | clean, no waiver | both levels: 0 DRC markers (the kit's extra rules left out at the top), LVS clean | run 18 |

## Open items

- The top's routing check stays open: the locked limit `[routing] top_layer`
  (Metal5) counts ports, and a chip whose ports are bond pads on TopMetal2
  cannot meet it, although no signal wire runs above Metal5. The limit
  misstates the requirement (routing on Metal1 to Metal5), so the item is
  pending, not met.
- The chip is 1.8 times the planned cell count. The two polarization
  pipelines hold 44,721 cells against about 17,000 planned, mostly the error
  detectors, derotators and interpolators (run 06).
- One polarization alone at Eb/N0 12 dB makes isolated bit errors near 1e-4
  in the reference model, because the detector works on unfiltered
  interpolants. The model check lists it as a miss.
- The timing loop integrator winds up: after `TIMING_KI` is held at 15 and
  set back, the step stays at its limit (see the verification chapter).
- At a release, which counts the link bench alone, the mutant figures of both
  levels stay under their bars (top 15 of 30 and 12 of 20 at `trellis` level);
  only the exact benches lift them.
- The supply pads' currents are reported but not judged, since the pad
  library gives no current rating. The top's drop analysis gives `trellis`
  no current of its own, so its 5.5 mW is missing from the top's grid figures.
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

    make signoff

builds both levels from the sources to GDS and their hand-off views
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and
constraints, with checksums), runs the whole sign-off of `trellis` and then of
`akikiki`, and then the project checks, the scan shift, the four-state reset
check and the loop latency on the routed netlists. It took about 70 minutes
on 8 threads. The stages are described in [doc/flow.rst](doc/flow.rst) and the
project checks in [doc/checks.rst](doc/checks.rst).

The project needs the installed `signoff` command (its sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

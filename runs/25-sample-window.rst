Run 25: the sample window at the clock tree stage
=================================================

Release 1.2 lays the top out again so that the double data rate sample window
is centred at the pins by the layout itself: at both corners, on both edges
and for both polarizations, each side at least 1.5 ns to the board budget and
the two sides within 1 ns. Each attempt below was judged with
``make chip-timing-placed`` on the database after the clock tree stage
(``4_cts.odb``, wires estimated from placement, ``trellis`` by its views),
before routing. The RTL is release 1.1's, with the pads named by side, and the
test-mode limits are the new ones (inputs 8 to 12 ns after the test clock's
rising edge), so the hold repair of the test modes no longer puts delay cells
on the sample pads.

In run 23 (release 1.1, routed) the rising-edge RHCP samples kept 0.075 ns of
setup and 2.0 to 5.9 ns of hold, behind five or six delay cells on every
sample pad's path, and the registers sat 300 to 1,000 um from their pads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - setup less hold, slow (ns)
     - setup less hold, fast (ns)
     - cause of the worst side
   * - 1: sample registers moved beside their pads after global placement,
       the domain's tree as built
     - 2.03 to 4.48 (falling edge worst)
     - up to 2.10
     - 5 tree cells between the pad and the test multiplexer and 13 levels
       behind it: 3.4 ns from the pin to a falling-edge register
   * - 2: the sample registers on branches of their own after the tree, the
       pad driving the multiplexer, the monitor behind a buffer
     - falling edge 1.84 to 2.10, rising up to 1.12
     - 0.56 to 0.96
     - the multiplexer drove four cells across the core (0.63 to 0.81 ns)
   * - 3: the multiplexer loads only a trunk buffer and two inverters beside it
     - falling edge 1.31 to 1.34, rising -0.04 to -0.07
     - 0.56 to 0.59
     - the pad's falling edge (0.95 ns) and the inverters' wires to
       registers beside far pads (0.14 ns)
   * - 4: the falling-edge registers beside the multiplexer, their data
       crossing from the pads; the chain heads on sample pads clocked by the
       same branches
     - -0.41 to 0.58
     - -0.23 to 0.10
     - centred at both corners

In attempt 4 the first try still failed on the falling edge (setup less hold
1.47 ns at the slow corner), because the head of each scan chain takes its
scan input from a sample pad and was clocked by the domain's tree, so its
scan input had the tree's latency. Clocking it from the falling branch
mended that.

Trial sign-off
--------------

The layout of attempt 4 was routed and signed off on trial (not a release
run; its GDS was stale, so DRC and LVS failed on that alone). Its routed
windows were centred (setup less hold -0.48 to 0.69 ns), and two items
failed:

::

   fail port_skew/func/slow_1p08V_125C/lhcp_clk: 0.88652 ns (at most 0.75),
     u_core/u_lhcp/u_capture_in/in_phase[7]$_DFF_PN0_/CLK at 0.8817, mean 1.768; 10 of 21 port registers over
   PASS em/VDD/Metal1_in_cells/akikiki: 74.73% of 1.0 mA per um, ... at (375.825, 1161.2)

The port budget counts from the mean clock arrival of all registers of the
sample clock, 1.77 ns at the slow corner with the domain's tree, and the
rising-edge registers sat at 0.88 ns. They now take one more buffer beside
the trunk, which puts them about 0.3 ns later and their window nearer its
centre. The trunk, the falling-edge inverters, the multiplexer and the
domain's root inverter had all been legalized into the four rows next to the
core ring beside the clock pad, whose Metal1 rail carried 0.194 mA against
the cell pins' 0.26; the drivers now stand 10 to 45 um apart on rail segments
of their own. Both changes were judged again at the clock tree stage (sides
within 0.60 ns); the routed figures are those of the release run.

Results
-------

Attempt 4 as first built, at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - pins
     - corner
     - setup margin (ns)
     - hold margin (ns)
     - setup less hold (ns)
   * - ``lhcp_data``, rising edge
     - slow
     - 3.039
     - 3.452
     - -0.413
   * - ``lhcp_data``, rising edge
     - fast
     - 3.468
     - 3.700
     - -0.232
   * - ``lhcp_data``, falling edge
     - slow
     - 3.322
     - 2.919
     - 0.403
   * - ``lhcp_data``, falling edge
     - fast
     - 3.523
     - 3.491
     - 0.032
   * - ``rhcp_data``, rising edge
     - slow
     - 3.055
     - 3.332
     - -0.277
   * - ``rhcp_data``, rising edge
     - fast
     - 3.479
     - 3.654
     - -0.175
   * - ``rhcp_data``, falling edge
     - slow
     - 3.427
     - 2.848
     - 0.579
   * - ``rhcp_data``, falling edge
     - fast
     - 3.540
     - 3.442
     - 0.098

The scripts are ``flow/sample_registers.tcl`` (after global placement) and
``flow/sample_clocks.tcl`` (after the tree), and the timing chapter derives
the placement (:doc:`../doc/timing`, Sample window). The same layout, routed,
had no cell between a sample pad and its registers (``scripts/pad_paths.py``),
against 115 delay cells and 38 buffers or inverters in run 23. These are
estimates before routing; the routed margins are those of the release run.

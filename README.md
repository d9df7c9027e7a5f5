# Dianthus-DPD

Dianthus-DPD is a four-antenna crosstalk-cancelling digital predistorter for one
four-element panel column of a 32T32R massive-MIMO radio. Samples from crest-factor
reduction pass a neighbour crossbar, a complex crosstalk canceller, a pipelined
CORDIC that finds each sample's envelope, and a depth-two memory-polynomial gain
stage whose tables sit in eight SRAMs. Each antenna leaves on its own DDR lane to
the DAC. An update engine captures reference and observation samples into two
more SRAMs, runs block LMS for one antenna at a time and swaps that antenna's
tables between two of its samples. Software reaches the block over AXI4-Lite.
The block is hardened flat as `dpd` in ASAP7 at 1.12 GHz with
OpenROAD-flow-scripts.

![Routed layout](runs/dpd_r25_routed.png)

Routed layout of run r25, release 1.0, as drawn by the flow's final report
(reduced).

## Release 1.0

Release 1.0 is commit c746560. Run r25 built it with `make signoff
NUM_CORES=8` from a clean checkout with an empty build folder
(`runs/r25_release_1_0.rst`). `signoff run signoff/dpd.toml --record` ends in
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable), `signoff run signoff/dpd.toml --release` passes
with `signoff/pending` empty, all 14 steps of its check sequence pass
(sign-off and 13 of the project's own, the read-backs of the hand-off views
among them), and `make handoff` wrote every view. The commits after c746560 change documents and records only.

| Hand-off file (`build/handoff`) | Content |
|---|---|
| `dpd.gds` | the layout |
| `dpd.lef` | abstract: outline, pins, supply pins on M8, blockages over the whole outline on M1 to M8 |
| `dpd_slow.lib`, `dpd_fast.lib` | timing views at SS and FF, each written in a session of its own corner after the SPEF is read |
| `dpd.v` | the routed netlist, with the scan chains |
| `dpd_slow.spef`, `dpd_fast.spef` | parasitics of the routed block |
| `dpd_func_CORNER.sdc`, `dpd_shift_CORNER.sdc` | the constraints of each mode at the slow, typical and fast corner, each standing alone |
| `lane_offsets.rst` | data-to-clock offsets of each DAC lane at the pins (`doc/lane_offsets.rst` holds r25's) |

Known limits of 1.0:

- The kit's SRAM views are typical-only, so every timing, power and IR-drop
  figure through the SRAMs is an estimate.
- The clock trees route on the platform's layers, trunks from M4 up, and not
  on M5 to M7 with a double-width trunk rule as planned. Run r19b found that
  the plan's layers take the tracks over the SRAMs, which block M1 to M4, so
  that signal nets between the SRAM pairs go round the SRAM row (-243 ps of
  setup before repair against -52 ps).
- The Liberty views carry no on-chip variation and one clock-to-output delay
  for each arc, so you must time hold from the block's outputs flat at the top
  ("Dianthus-DPD integration notes", section "Hand-off views").

To rebuild release 1.0, check out c746560 and run `make signoff NUM_CORES=8`
(109 minutes at eight threads in run r25). After the flow, `make
handoff` alone rebuilds the views. The integration notes
(`doc/integration.rst`) give the pins, clocks, constraints, resets, power
feeds, scan hookup and SRAM caveats that a chip team needs.

## Status

The block is **signed off** at release 1.0 (run r25). Run r24, from a clean
checkout of 08f687b, built the same layout first and passed sign-off and every
own check of its commit (`runs/r24_leaf_order_build.rst`). r25 rebuilt it byte
for byte, from the placed design to the final database and netlist, and wrote
the stand-alone hand-off. `runs/signoff.csv` holds the figures that sign-off
recorded for r25.

What changed for 1.0:

- Shift-mode hold was fixed at its cause. The chains were stitched by
  location at placement, so 5,060 of 7,285 links joined flops on different
  clock leaves, whose clock paths part high in the tree. After the tree each
  domain is now restitched leaf by leaf in depth-first order of the tree, and
  the hold buffers fell from 7,016 to 2,848, those on scan inputs alone from
  4,422 to 265 (runs r23 and r24). `make check-floorplan
  FLOORPLAN_ARGS=--leaf-order` holds the final database to that order.
- The hold buffers left on functional paths are counted by clock pair and
  path class (`make report-hold-paths`). The largest class, 1,631 buffers,
  feeds the SRAMs' inputs, whose views ask 50 ps of hold at every corner.
- The interface states what rst_cfg_n alone does to a write in progress, the
  reference model and the testbench hold the RTL to it, and the mutant that
  survived there is caught. Two mutants survive with written equivalence
  arguments (`tb/README.rst`).
- The hand-off constraints stand alone, one file for each mode and corner,
  and read back in plain OpenSTA with sign-off's slack to 0.001 ps. The
  Liberty views were written without parasitics and without the lane clocks'
  arcs up to run r22. They now give the flat block's clock insertion exactly
  and its port setup within 2.5 ps without derates (check-handoff-views), and
  the LEF is checked against the floorplan.
- The limits are the specification's: a planned size of 52,000 cells, which
  sign-off bounds at 1.5 times at synthesis, and the outline at RTL freeze as
  a goal of at most 22,864 µm².
- The trial stages (`make eco-slew`, the clock-layer probe and hook) left the
  flow. Their findings stay in the records of runs r10, r13, r17b and r19b.
- CI runs in 813 s on a loaded machine, against 1,033 s before
  (`doc/checks.rst`, section "Time of the CI sequence").

What is closed: everything that sign-off judges, the specification and
interface, the reference model, the RTL, the top-level testbench (nine runs),
the unit benches, the four-state reset check, the scan shift simulation of the
final netlist, the DAC lane offsets, the clock tree targets, the SLVT share,
the outline, the hand-off views and their read-backs, and a repeat of the
whole flow from a clean checkout (r24 and r25, as r19 and r20, r21 and r22
before).

What is open or thin:

- The clock routing layers differ from the plan (above). A layer range that
  leaves the tracks over the SRAMs free was not tried.
- The 1,631 hold buffers on the SRAM inputs remain. An SRAM clock earlier than
  its registers would remove them at the cost of the read paths' setup, and
  was not tried.
- Two surviving mutants are argued as equivalent, not killed. Under rst_cfg_n
  the bench checks table window writes only, and a weakness found by reading
  the RTL is untested: under a stream of broken instants a window write can
  outlast the reset (`tb/README.rst`, section "Limits").
- The LEF and Liberty views are rebuilt by every run but are not committed as
  views of record, so sign-off's rebuilt check has nothing to compare.
- Repeatability was shown at eight threads only.
- The placed-design target (clk_core within about 5% of the period before the
  tree) has a report, not a check, and its last figure is run r15's.

## Targets

Each row gives the limit that a check or the specification holds the block
to, and run r25's figure. Sign-off's figures come with 5% OCV, the clock
uncertainty and its own extraction, one corner at a time.

| Target | Limit, and what holds it | Run r25 |
|---|---|---|
| clk_core at 1.12 GHz, functional setup | slack at least 0 in every path group at SS, TT and FF (sign-off) | +23.9 ps at SS, +37.7 ps at TT, +39.9 ps at FF |
| hold, every mode and corner, 8 ps uncertainty | slack at least 0 (sign-off); the ECO gives every endpoint 8 ps at FF (flow) | functional +36.2, +22.0, +10.6 ps; shift +20.7, +14.1, +9.6 ps (SS, TT, FF) |
| scan shift at 100 MHz | slack at least 0 (sign-off) | setup +859.9 ps at SS |
| skew at the port registers of each clock | 5% of the period, 44.6 ps for clk_core and 500 ps for scan_clk (sign-off) | clk_core 15.5 ps, scan_clk 42.3 ps at SS |
| clock slew | 60 ps at TT (sign-off) | 47.1 ps |
| signal slew and capacitance | 320 ps and the libraries' limits (sign-off) | 278.6 ps and 16.6 fF of 23.0 fF at worst |
| size | 52,000 cells planned, at most 78,000 at synthesis, buffers and ties aside (sign-off) | 49,826 cells (54,706 with buffers and ties); 59,865 placed with the trees, repair and 2,848 hold buffers |
| outline at RTL freeze | at most 22,864 µm² (sign-off goal) | 213.84 × 106.92 µm, 22,863.8 µm² |
| starting utilization and shape | 53% ± 1.5 points, 2:1 within 2% (check-utilization) | 53.57% with taps (52.92% without), 2.0000:1 |
| port to lane FIFO write | at most 24 clk_core cycles (datapath unit bench) | 21 cycles on every antenna |
| throughput | 1,000 beats per 1,000 cycles at peak, no stall at 4 × 245.76 MS/s (sign-off goals from the testbench) | 1,000; 0 stall cycles |
| SLVT share | at most 35% of cells (check-slvt) | 11.27% |
| DAC data to lane clock at the pins | within ±120 ps, each lane, corner and edge (check-lanes, sign-off's lane timing) | -34.8 to -8.2 ps at SS, -12.4 to +0.3 ps at FF; worst margin 85.2 ps |
| clk_core skew and insertion | 80 ps and 350 ps (check-clocks) | 59.2 ps and 335.1 ps at SS (44.7 and 214.8 ps at FF) |
| clk_tx and clk_obs insertion | 350 ps (check-clocks) | 195.8 and 217.3 ps at SS |
| observation capture flops | clock arrival at most 200 ps (check-clocks); the plan gave about 100 to 200 ps | 94.5 to 97.7 ps at SS and 48.7 to 54.5 ps at FF, below the plan's range; the specification's section "clk_obs" gives why a smaller arrival is no fault |
| clk_cfg against clk_core at the crossings | within 30 ps (check-clocks) | clk_cfg 9.4 ps later at SS, 2.9 ps earlier at FF |
| static IR drop | 2.5% per rail, fed at the M9 crossings (sign-off) | 1.44% (10.1 mV), estimate |
| power on the sustained workload | no limit (sign-off reports it) | 79.3 mW at TT, 49.5 mW of it in the SRAMs, estimate |
| routing layers | signals and clocks on M1 to M7 (sign-off) | routed on M2 to M7, no routing or DRC marker that sign-off judges |
| coverage | 90% of lines and of branches (sign-off) | 99.4% of lines, 99.1% of branches |
| placed timing | clk_core within about 5% of the period before the tree (specification; a report, `make report-place`) | not measured in r25; -4.4 ps in run r15 |

## DAC lane offsets

The offset is a data bit's arrival at its pin minus its lane clock's, for the
same clk_tx edge. Each lane at each corner and edge, from check-lanes on run
r25's routed block with sign-off's SPEF (`doc/lane_offsets.rst`, generated):

| Lane | Corner | Edge | Earliest (ps) | Latest (ps) | Margin to ±120 ps (ps) |
|---|---|---|---|---|---|
| 0 | SS | rising | -29.6 | -10.2 | 90.4 |
| 0 | SS | falling | -34.8 | -20.0 | 85.2 |
| 0 | FF | rising | -12.4 | -1.0 | 107.6 |
| 0 | FF | falling | -9.9 | -5.0 | 110.1 |
| 1 | SS | rising | -27.9 | -8.2 | 92.1 |
| 1 | SS | falling | -31.5 | -18.9 | 88.5 |
| 1 | FF | rising | -11.0 | +0.3 | 109.0 |
| 1 | FF | falling | -7.5 | -3.9 | 112.5 |
| 2 | SS | rising | -26.8 | -10.5 | 93.2 |
| 2 | SS | falling | -32.0 | -17.3 | 88.0 |
| 2 | FF | rising | -10.4 | -0.6 | 109.6 |
| 2 | FF | falling | -8.0 | -3.0 | 112.0 |
| 3 | SS | rising | -29.8 | -14.4 | 90.2 |
| 3 | SS | falling | -32.2 | -19.0 | 87.8 |
| 3 | FF | rising | -11.8 | -3.1 | 108.2 |
| 3 | FF | falling | -8.4 | -4.7 | 111.6 |

## Using the repository

You need OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and the sign-off command `signoff`, which is the project's
sign-off. CI installs pytest. The test command is `make test`.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: model tests, unit benches, sign-off's function, coverage and mutants groups, four-state check, flow through global placement with its constraint checks, floorplan and utilization checks, `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage, into `build/flow/results/asap7/dpd/base`; each stage reruns only when its inputs change, and a change to the content of `flow/config.mk`, `flow/synth.mk` or `flow/flow.mk` reruns it from synthesis |
| `make handoff` | the hand-off views in `build/handoff` (table above) |
| `make signoff` | everything from the sources to GDS and the hand-off, then `signoff run signoff/dpd.toml --record` and the project's own checks |
| `make lane-table RUN=rNN` | writes `doc/lane_offsets.rst` from a run's hand-off |
| `make check-fourstate`, `check-slvt`, `check-utilization`, `check-clocks`, `check-lanes`, `check-floorplan`, `check-handoff-sdc`, `check-handoff-views`, `scan-sim`, `coverage` | the project's own checks (`doc/checks.rst`) |
| `make report-place`, `report-hold`, `report-hold-paths`, `report-wire-layers` | reports: placed timing, hold buffers by mode, by clock pair and path class with area and power, and routed wire by layer |
| `PLACE_REPAIR=0`, `FLOW_MAX_FANOUT=N` | flow options: the setup repair at placement and the fanout limit of 32 are on by default (run r15) |
| `ODB=... DIGEST=... openroad -no_init -exit scripts/odb_digest.tcl` | a digest of a database's cells, places, connections, guides and wires, to compare two builds by content |

The flow stages are those of OpenROAD-flow-scripts with the project's hooks.
The chains are stitched by location after global placement and again in clock
leaf order after the tree (`flow/scan_restitch.tcl`). The tree stage balances
clk_cfg against clk_core, hangs each SRAM pair and the observation capture
flops on buffers of their own and repairs timing in its hook. The routed-block
ECO (`make eco`) swaps thresholds for the setup endpoints under 25 ps and puts
the DAC data chains in LVT, then swaps cells to RVT on each hold endpoint under
8 ps at FF in sign-off's two modes, one corner a session, without new wires.

The RTL is frozen. `rtl/` has not changed in content since commit f9aee57,
and a change needs a reason from a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the design, latency budget, flow control, resets,
  floorplan, clocking, scan and power, with the number formats of
  `doc/arithmetic.rst`.
- `doc/interface.rst`: ports, port timing, registers, memory windows and the
  outcome wherever requests meet.
- `doc/integration.rst`: what the chip team must provide and expect.
- `doc/lane_offsets.rst`: the DAC lane offsets of the release run (generated).
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/checks.rst`: the project's own checks and the time of CI.
- `runs/`: the table of runs and a record of each run that decided something.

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

![Globally routed layout](runs/dpd_r07_grt.png)

Globally routed layout of run r07 (cells coloured by unit: datapath red, update
engine green, lane FIFOs orange, lane launch cells magenta, observation cyan,
registers and AXI violet and brown, SRAMs blue; grey cells carry no unit name,
mostly clock, repair and hold buffers).

## Status

The block is **not signed off**. The whole flow now runs from the sources to
GDS with clock trees, timing repair, routing and hand-off views (`make
signoff`), and run r07 is the first pass of it from a clean checkout. At this
commit r07 has reached detailed routing, so no routed figure, GDS or full
sign-off run is reported yet. The figures below name their run; r07's
placement is from commit d1fd3ff and its tree and routing from commit 3fec42f
(see `runs/r07_clean_pass.rst`).

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 1.12 GHz, setup at SS with 5% OCV and 3% uncertainty | placed: WNS -69.1 ps (7.7% of the period); after the tree and repair: -0.66 ps in the flow's combined constraints | r07, placement and tree stage, placement parasitics |
| clk_cfg 560 MHz | placed: WNS -34.8 ps | r07, placed, ideal clocks |
| clk_tx, clk_obs 491.52 MHz | placed: clk_tx +326.1 ps, clk_obs +213.2 ps | r07, placed, ideal clocks |
| hold 8 ps at FF | +11.0 ps after the tree's repair (flow margin 15 ps), 9,385 hold buffers | r07, tree stage |
| about 52,000 cells | 54,247 at synthesis (XTALK_TAPS = 1, run r01); 54,836 placed | r01, r07 |
| input port to lane FIFO write at most 24 clk_core cycles | 21 cycles on every antenna | datapath unit bench |
| one antenna-sample per cycle (peak 1000 beats per 1000 cycles) | 1000 | testbench workload run |
| no stall at 4 x 245.76 MS/s | 0 stall cycles | testbench workload run |
| outline 2:1, long edge south, 53% starting utilization | 213.84 x 106.92 µm (22,864 µm²), 52.95% without taps | r05 floorplan; r07 has the same outline |
| SLVT at most 35% of cells | 10.32% | r07, tree stage |
| DAC data within ±120 ps of its lane clock | -5.7 to +21.7 ps (slow), -2.8 to +10.2 ps (fast), estimate | r07, tree stage, placement parasitics |
| clk_core skew 80 ps, insertion 350 ps | **missed**: insertion 567.1 ps, skew 244.4 ps at SS (one branch slowed by the wire to the SRAM leaf buffer), estimate | r07, tree stage |
| clk_tx and clk_obs insertion 350 ps | 212.0 ps and 282.0 ps at SS, estimate | r07, tree stage |
| clk_cfg within 30 ps of clk_core at the crossings | -1.5 ps (slow), +24.8 ps (fast), estimate | r07, tree stage |
| line and branch coverage 90% | 99.4% of lines, 99.1% of branches (sign-off's coverage check); 93.5% and 97.8% in the project's Verilator count | `signoff run --only coverage`, `make coverage` |
| static IR drop 2.5% per rail | not measured yet (needs the routed block) | |
| signal routing on M1 to M7 | no overflow at global routing, M7 the top layer | r07 |

What is closed: the specification and interface, the reference model, the full
RTL of every unit, the top-level testbench (nine runs, passing sign-off's bench
and mutants checks, with three survivors argued in `tb/README.rst`), line and
branch coverage in CI, the unit benches with the latency bench and the lanes
bench's same-edge assertion, the four-state reset check, the constraints of
both modes, the scan shift simulation (run on a placed netlist), and the flow
through clock trees, repair, global routing, and the stages after it.

What is open is listed in `signoff/pending` and in the run records: the routed
block, GDS and the full sign-off run of r07, clk_core insertion and skew
(run r07's SRAM branch; the fix of commit 3bb9054 has not been through a full
run), the CORDIC stage paths that lead clk_core at placement, the double-width
rule on the clock trunk and clock routing on M5 to M7 that the plan names
(the trees route on M2 to M7 with the tree builder's default rule), and the
9,385 hold buffers of the tree stage, about 17% of the placed cells, which
are not yet broken down by mode.
The RTL is not frozen yet; it has not changed since commit f9aee57.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the sign-off command
`signoff`, which is the project's sign-off. pytest is installed by CI.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: model tests, unit benches, sign-off function checks with mutants, line and branch coverage, four-state check, flow through global placement with its checks, floorplan and utilization checks, `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each stage's database is kept in `build/flow/results/asap7/dpd/base` and a stage reruns only when its inputs change |
| `make report-place` | cell counts and worst paths of the placed design at each corner |
| `make cts`, `grt`, `route`, `final`, `gds` | the later stages, each restarting from the stage before it |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty timing views written one corner a session, netlist, SPEF for each corner, and the SDC of both modes |
| `make signoff` | everything from the sources to GDS and the hand-off views, then `signoff run signoff/dpd.toml --record` and the project's own checks |
| `make check-fourstate`, `check-slvt`, `check-utilization`, `check-clocks`, `check-lanes`, `scan-sim`, `coverage` | the project's own checks of the targets that sign-off does not measure |

The test command is `make test`.

## Documents

- `doc/specification.rst`: the design, latency budget, flow control, resets,
  floorplan, clocking, scan and power, with the number formats of
  `doc/arithmetic.rst`.
- `doc/interface.rst`: ports, port timing, registers, memory windows and the
  outcome wherever requests meet.
- `doc/integration.rst`: what the chip team must provide and expect.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/checks.rst`: the project's own checks.
- `runs/`: the table of runs and a record of each run that decided something.

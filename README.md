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

![Placed layout](runs/dpd_placed.png)

Placed layout of run r05 (cells coloured by unit: datapath red, update engine
green, lane FIFOs orange, lane launch cells magenta, observation cyan, registers
and AXI violet and brown, SRAMs blue, cells whose names carry no unit grey).

## Status

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through detailed placement are in place; clock tree,
routing, GDS and the full sign-off run have not been made yet. The figures below
come from run r05 at commit f9aee57 unless a row says otherwise. A placement of
the later flow (commit 0aa9f7d, four threads) read clk_core at -209.7 ps on one
CORDIC stage path through an undersized inverter, so the clk_core figure is
not yet a margin that the flow keeps; the r05 record gives both.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 1.12 GHz, setup at SS with 5% OCV and 3% uncertainty | WNS -11.9 ps (1.3% of the period), TNS -11.9 ps on 1 endpoint | r05, placed, ideal clocks |
| clk_cfg 560 MHz | WNS +41.5 ps, TNS 0 | r05, placed |
| clk_tx, clk_obs 491.52 MHz | clk_tx WNS +330.0 ps, clk_obs WNS +224.6 ps, TNS 0 | r05, placed |
| hold 8 ps at FF | not judged before the clock tree | |
| about 52,000 cells | 54,247 at synthesis (XTALK_TAPS = 1, run r01); 54,189 placed | r01, r05 |
| input port to lane FIFO write at most 24 clk_core cycles | 21 cycles on every antenna | datapath unit bench |
| one antenna-sample per cycle (peak 1000 beats per 1000 cycles) | 1000 | testbench workload run |
| no stall at 4 x 245.76 MS/s | 0 stall cycles | testbench workload run |
| outline 2:1, long edge south, 53% starting utilization | 213.84 x 106.92 µm (22,864 µm²), 52.95% without taps | r05 floorplan |
| SLVT at most 35% of cells | 10.6% (5,719 of 54,189 cells) | r05, placed |
| DAC data within ±120 ps of its lane clock | not measured before the clock tree | |
| clk_core skew 80 ps, insertion 350 ps | not measured before the clock tree | |
| static IR drop 2.5% per rail | not measured | |
| signal routing on M1 to M7 | MAX_ROUTING_LAYER = M7 in the flow; no routing yet | |

What is closed: the specification and interface, the reference model, the full
RTL of every unit, the top-level testbench (nine runs, all passing in
`signoff run --only lock,design,bench,mutants`), the unit benches, the latency
bench, the four-state reset check, the constraints of both modes (`signoff run
--early` passes on the placed database), and the floorplan, pins, SRAM row,
lane fences, power grid, scan flops and chain stitching through placement.

What is open is listed in `signoff/pending` and in the run records under
`runs/`: setup repair before or after the clock tree, the clock trees,
routing, GDS, the full sign-off run, coverage, and the hand-off views.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the sign-off command
`signoff`, which is the project's sign-off. pytest is installed by CI.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: model tests, unit benches, sign-off function checks with mutants, four-state check, flow through global placement with its checks, floorplan and utilization checks, `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each stage's database is kept in `build/flow/results/asap7/dpd/base` and a stage reruns only when its inputs change |
| `make report-place` | cell counts and worst paths of the placed design at each corner |
| `make check-fourstate`, `check-slvt`, `check-utilization`, `check-clocks`, `check-lanes` | the project's own checks of the targets that sign-off does not measure |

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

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

![Routed layout](runs/dpd_r07_routed.png)

Routed layout of run r07, as drawn by the flow's final report (reduced).

## Status

The block is **not signed off**: `signoff run signoff/dpd.toml` ends in
SIGNOFF OPEN, with 25 checks passed and slack, clocks and electrical open.
Run r07 is the first pass from a clean checkout through every stage to GDS,
the hand-off views and the full sign-off in both modes at every corner
(`runs/r07_clean_pass.rst`). Its synthesis, floorplan and placement come from
commit d1fd3ff, its tree and routing from commit 3fec42f (with the stage
targets of 9ceacd3), the net-name ECO from commit 9591ecf, and the GDS, the
hand-off views and sign-off from that database with the sign-off
configuration of commit 915f249;
`runs/signoff.csv` holds the figures that sign-off recorded. The RTL is frozen
(below).

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 1.12 GHz, setup at SS with 5% OCV and 3% uncertainty | **missed**: WNS -24.8 ps (2.8% of the period) on 10 of 15,207 endpoints; +17.6 ps at TT, +28.2 ps at FF | r07, sign-off |
| hold 8 ps, every corner and mode | func +8.4 ps at FF; **missed** in shift: -17.6 ps at SS, -33.9 ps at FF (48 endpoints at SS) | r07, sign-off |
| clk_cfg, clk_tx, clk_obs, crossings, lane pins | met, except one lane pin 0.7 ps short at SS (dac1_data[0]) | r07, sign-off |
| about 52,000 cells | 54,706 at synthesis (49,826 logic cells), 66,848 placed with taps, tree, repair and hold buffers | r07, sign-off |
| input port to lane FIFO write at most 24 clk_core cycles | 21 cycles on every antenna | datapath unit bench |
| one antenna-sample per cycle (peak 1000 beats per 1000 cycles) | 1000 | testbench workload run |
| no stall at 4 x 245.76 MS/s | 0 stall cycles | testbench workload run |
| outline 2:1, long edge south, 53% starting utilization | 213.84 x 106.92 µm (22,863.8 µm²), 53.57% with taps, 52.92% without | r07 |
| SLVT at most 35% of cells | 10.51% | r07, routed |
| DAC data within ±120 ps of its lane clock | -4.1 to +21.0 ps (SS), -3.7 to +10.9 ps (FF) | r07, routed, sign-off SPEF |
| clk_core skew 80 ps, insertion 350 ps | **missed**: insertion 526.1 ps, skew 259.9 ps at SS, set by one branch (below) | r07, routed |
| clk_tx and clk_obs insertion 350 ps | 202.8 ps and 222.9 ps at SS | r07, routed |
| clk_cfg within 30 ps of clk_core at the crossings | **missed**: 47.3 ps late at SS, 20.2 ps at FF | r07, routed |
| static IR drop 2.5% per rail, fed at the M9 crossings | 2.47% (17.3 mV), estimate (typical-only SRAM views) | r07, sign-off |
| power on the sustained workload | 80.4 mW at TT, 49.5 mW of it in the SRAMs, estimate | r07, sign-off |
| signal routing on M1 to M7 | routed on M2 to M7, no routing or DRC marker judged by sign-off | r07, sign-off |
| line and branch coverage 90% | 99.4% of lines, 99.1% of branches (sign-off); 93.5% and 97.8% in the project's Verilator count | r07, sign-off; `make coverage` |

Every clock miss comes from one clk_core branch. The tree hook put a leaf
buffer in front of only the first of four SRAM groups: it named the other
SRAM clock pins by a pattern with escaped brackets, which matched no pin, so the SRAMs of pairs 2 and 3 hung straight on the branch
of `clkbuf_4_15_0_core_clock_regs`, which then drove 149.5 fF at a slew of
601 ps, and its leaves, a scan-out port register among them, arrive about
170 ps late. The hook now takes the pins from the net itself and stops when
no buffer goes in. Run r08's tree stage (commit ce14fcc, placement estimate)
no longer has that branch: clk_core spans 328.5 to 469.7 ps at SS with a skew
of 141.2 ps, the latest sink being an SRAM pin behind the one buffer that
drives pairs 2 and 3 (`runs/r08_sram_leaves.rst`). r08 had not finished
routing at this commit.

What is closed: the specification and interface, the reference model, the full
RTL of every unit, the top-level testbench (nine runs; bench, mutants and
coverage pass in sign-off, with three surviving mutants argued in
`tb/README.rst`), gate-level simulation, equivalence, crossings, structure,
macros, grid, routing, DRC, LVS by tracing, parasitics, power and IR in
sign-off, the unit benches with the latency bench and the lanes bench's
same-edge assertion, the four-state reset check, the scan shift simulation of
the final netlist, the DAC lane windows, the SLVT share and the outline.

What is open is listed in `signoff/pending` and in the run records: the
clk_core branch above, clk_core setup (-24.8 ps) and shift hold (-33.9 ps), for
which no ECO has been run on the routed block, the clk_cfg balance after
routing, the CORDIC stage paths that lead clk_core at placement (-69.1 ps in
r07), the double-width rule on the clock trunk and clock routing on M5 to M7
that the plan names (the trees route on M2 to M7 with the tree builder's
default rule), the observation capture flops' own branch, and the 10,558 hold
buffers of the tree and global-routing stages, about 16% of the cells, which
are not broken down by mode.

### RTL freeze

The RTL is frozen at the commit that declares it in this README and in the
specification; `rtl/` has not changed in content since commit f9aee57, and
it passes the bench, mutants, coverage, gate-level simulation and equivalence
checks of run r07. A later RTL change needs a reason from a report, a review
or a failing test. The outline at 53% starting utilization is 213.84 x 106.92
µm, 22,863.8 µm².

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

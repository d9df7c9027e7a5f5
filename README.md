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

![Routed layout](runs/dpd_r19_routed.png)

Routed layout of run r19, as drawn by the flow's final report (reduced). Run
r24's layout differs in its scan links and hold buffers only.

## Status

The block is **signed off** at run r24: `make signoff NUM_CORES=8` from a
clean checkout of commit 08f687b with an empty build folder ends in **SIGNOFF
PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record
not applicable), and all 11 steps of that commit's check sequence pass
(`runs/r24_leaf_order_build.rst`). The stand-alone hand-off of commit c746560
and its read-backs were run on a copy of r24's build and pass. The figures
below are r24's. Release 1.0, a clean run of c746560, is not yet recorded.

What changed since run r22:

- Shift-mode hold was fixed at its cause. The chains were stitched by
  location at placement, so 5,060 of 7,285 links joined flops on different
  clock leaves, whose clock paths part high in the tree. After the tree each
  domain is now restitched leaf by leaf in depth-first order of the tree, and
  the hold buffers fell from 7,016 to 2,848, those on scan inputs alone from
  4,422 to 265 (runs r23 and r24).
- The interface states what rst_cfg_n alone does to a write in progress, and
  the mutant that survived there is caught. Two mutants survive with written
  equivalence arguments (`tb/README.rst`).
- The hand-off constraints stand alone, one file for each mode and corner,
  and the Liberty views are written after the SPEF is read.
- The limits are the specification's: a planned size of 52,000 cells and the
  outline at RTL freeze as a goal of at most 22,864 µm². `signoff/pending` is
  empty.
- The trial stages left the flow, and CI takes 813 s in place of 1,033 s.

What is open or thin:

- The clock trees route on the platform's layers, trunks from M4 up, not on
  M5 to M7 with a double-width trunk rule as planned (run r19b gives the
  cause). A layer range that leaves the tracks over the SRAMs free was not
  tried.
- 1,631 hold buffers serve the SRAM inputs, whose typical-only views ask 50 ps
  of hold.
- Two surviving mutants are argued as equivalent, not killed, and a weakness
  found by reading the RTL is untested (`tb/README.rst`, section "Limits").
- SRAM figures rest on typical-only views and are estimates.
- Repeatability was shown at eight threads only.

## Targets

Each row gives the limit that a check or the specification holds the block
to, and run r24's figure. Sign-off's figures come with 5% OCV, the clock
uncertainty and its own extraction, one corner at a time.

| Target | Limit, and what holds it | Run r24 |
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
| placed timing | clk_core within about 5% of the period before the tree (specification; a report, `make report-place`) | not measured in r24; -4.4 ps in run r15 |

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
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/checks.rst`: the project's own checks and the time of CI.
- `runs/`: the table of runs and a record of each run that decided something.

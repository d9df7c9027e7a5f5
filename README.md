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

![Routed layout](runs/dpd_r29_routed.png)

Routed layout of run r29, release 1.2, as the flow's final report drew it
(reduced).

## Release 1.2

Release 1.2 mends six faults that release 1.1 showed at its ports with legal
input, and it is built as a new layout from the sources, not as an ECO. The
faults were a
corrupted last DAC word at rst_tx_n, a table window write answered SLVERR
although rst_core_n had let it land, LEARN_STATUS.ANTENNA lost across
rst_cfg_n, the end of a pass lost while rst_cfg_n held the registers, BUSY
read with STEP 0 while rst_core_n ended a pass, and a pass that learned from
captures that rst_cfg_n had changed and still swapped. Design review X1 to X14
gives each fault, the review of the proposed mends and the test that covers
each. The port bench `tests/ports` has one test for each fault, and each test
fails on release 1.1's RTL and passes on release 1.2's.

What changes for the integrator ("Dianthus-DPD interface" states each rule):

- The DAC lanes stop after a whole sample at the first even clk_tx edge after
  rst_tx_n is sampled low, and no lane clock pulse carries the byte that can
  stay on the pins. The first pulse after the reset follows framing edge 2, as
  before.
- A table window write that rst_core_n cuts off answers OKAY exactly when its
  entry was written, in the half that was the shadow half then.
- LEARN_STATUS gains [14] FAIL_CFG_RESET. BUSY is 1 exactly when STEP is 1 to
  5, ANTENNA is the pass's own, and the first idle read after a pass carries
  its OFFSET and cause, FAIL_CORE_RESET included.
- A pass takes ANTENNA, MU_SHIFT, LOOP_GAIN and OBS_DELAY at START. If
  rst_cfg_n holds the registers during its fill or capture, it ends as failed
  with FAIL_CFG_RESET and swaps nothing. The end of a pass under rst_cfg_n is
  shown once after the reset.
- The layout is built anew from the sources, so every view changes. The
  outline (213.84 × 106.92 µm) and the pin order are those of release 1.1,
  and the views of record are in `views/release-1.2`.

The interface also gives rules that were missing or open before: the peak
rate from empty lane FIFOs, when register writes reach the samples, when the
status registers change against the event at the ports, irq as a register,
clk_obs at clk_tx's frequency, one AXI write and one read at a time, the
latency from a beat to its lane's I word, cfr_ready at rst_tx_n, window access
time, accesses at the end of rst_core_n, the windows after a failed pass and
writes of CONFIG and the taps during a pass.

Release 1.1's ECO is no longer part of the build, since its change is in
`rtl/` and `tb/` now. Its patches, stages, checks, sign-off configuration and
views of record stay in the tree and run at commit b65f388
(`eco/README.rst`).

## Status

Release 1.2 is **signed off** on run r29, `make signoff NUM_CORES=8` in a
clean clone of commit d871ecf with an empty build folder
(`runs/r29_release_1_2.rst`). Its layout holds the outline of RTL freeze, and
every sign-off check passes. `signoff run signoff/dpd.toml --release` on
r29's build, from commit 089877b with `signoff/pending` empty, ends in
**SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and faults not
applicable). The figures below are r29's, and the views of record
(`views/release-1.2`: LEF and the slow and fast Liberty views) are r29's
hand-off. Every own check of `make signoff` passed on r29's layout: clocks,
lanes, SLVT share, utilization, floorplan, scan shift (8 chains), hold
reports, hand-off SDC, hand-off views, four-state, latency and coverage. The
first layout of the release, run r28, had an outline one row pair too large
and is not a release (`runs/r28_release_1_2.rst`).

Releases 1.1 (run r27, commit b65f388) and 1.0 (run r25, commit c746560)
were signed off with the faults that release 1.2 mends.

What is open or thin:

- check-handoff-views passes, but the slow view reads cfr_ready 2.76 ps early
  against its 3.0 ps tolerance, because a Liberty view keeps the wire from
  an output's buffer to its pin as capacitance without resistance, and the
  flow does not hold the output buffers at their pins (17 µm for cfr_ready
  in r29, `doc/checks.rst`).
- The clock trees route on the platform's layers, trunks from M4 up, and not
  on M5 to M7 with a double-width trunk rule as planned. Run r19b found that
  the plan's layers take the tracks over the SRAMs, which block M1 to M4.
- Sign-off's mutants leave four survivors, of which two are argued as
  equivalent (`tb/README.rst`) and one (busy_done stuck at 0) is not killed by
  the locked top-level bench. The fourth (report_taken stuck at 0) is killed
  by the port bench, which sign-off's mutants check does not run.
- The port bench's checks that were never seen to fail on a bad input, and
  its limits, are listed in `tests/ports/README.rst`. window_core_reset
  accepts OKAY whenever the entry holds the new value, so it does not catch a
  write carried out after the reset.
- Detailed routing of release 1.2 took 147 (r28) and 151 minutes (r29)
  against release 1.0's 56, from about 18,000 violations after the first
  pass. Its cause was not traced.
- The SRAMs' views are typical-only, so every timing, power and IR-drop
  figure through them is an estimate.
- The placed-design target (clk_core within about 5% of the period before the
  tree) has a report, not a check.

## Targets

Each row gives the limit that a check or the specification holds the block
to, and the figures of release 1.1 (run r27) and release 1.2 (run r29).
Sign-off's figures come with 5% OCV, the clock uncertainty and its own
extraction, one corner at a time.

| Target | Limit, and what holds it | Release 1.1 (r27) | Release 1.2 (r29) |
|---|---|---|---|
| clk_core at 1.12 GHz, functional setup | slack at least 0 in every path group at SS, TT and FF (sign-off) | +23.9 ps at SS, +37.7 ps at TT, +39.9 ps at FF | +24.9 ps at SS, +31.7 ps at TT, +36.5 ps at FF |
| hold, every mode and corner, 8 ps uncertainty | slack at least 0 (sign-off); the ECO gives every endpoint 8 ps at FF (flow) | functional +36.2, +20.8, +10.6 ps; shift +21.0, +14.4, +8.1 ps (SS, TT, FF) | functional +18.1, +15.5, +9.2 ps; shift +13.5, +12.0, +7.9 ps (SS, TT, FF) |
| scan shift at 100 MHz | slack at least 0 (sign-off) | setup +859.8 ps at SS | +859.5 ps |
| skew at the port registers of each clock | 5% of the period, 44.6 ps for clk_core and 500 ps for scan_clk (sign-off) | clk_core 15.6 ps, scan_clk 43.3 ps at SS | clk_core 13.9 ps, scan_clk 39.6 ps at SS |
| clock slew | 60 ps at TT (sign-off) | 47.1 ps | 33.6 ps |
| signal slew and capacitance | 320 ps and the libraries' limits (sign-off) | 299.0 ps and 16.7 fF of 23.0 fF at worst | 278.6 ps and 17.6 fF |
| size | 52,000 cells planned, at most 78,000 at synthesis, buffers and ties aside (sign-off) | 49,904 (54,768 with buffers and ties); 59,972 placed | 50,611 (55,504); 60,702 placed |
| outline at RTL freeze | at most 22,864 µm² (sign-off goal) | 213.84 × 106.92 µm, 22,863.8 µm² | 213.84 × 106.92 µm, 22,863.8 µm² |
| starting utilization and shape | 53% ± 1.5 points, 2:1 within 2% (check-utilization) | release 1.0's floorplan, 53.57% with taps | 54.02% with taps (53.37% without), 2:1 |
| port to lane FIFO write | at most 24 clk_core cycles (datapath unit bench) | 21 cycles | 21 cycles on every antenna |
| throughput | 1,000 beats per 1,000 cycles for a 128-beat burst from empty lane FIFOs, no stall at 4 × 245.76 MS/s (sign-off goals from the testbench, whose burst follows a paced stream at one phase) | 1,000; 0 stall cycles | 1,000; 0 |
| SLVT share | at most 35% of cells (check-slvt) | 11.31% | 10.63% |
| DAC data to lane clock at the pins | within ±120 ps, each lane, corner and edge (check-lanes, sign-off's lane timing) | -35.0 to -8.2 ps at SS, -12.4 to +0.3 ps at FF; worst margin 85.0 ps | -37.3 to +3.8 ps at SS, -12.4 to +5.2 ps at FF; worst margin 82.7 ps |
| clk_core skew and insertion | 80 ps and 350 ps (check-clocks) | 59.8 ps and 335.0 ps at SS (44.6 and 214.6 ps at FF) | 62.4 ps and 317.2 ps at SS (50.3 and 206.1 ps at FF) |
| clk_tx and clk_obs insertion | 350 ps (check-clocks) | 195.8 and 217.6 ps at SS | 199.3 and 219.5 ps at SS |
| observation capture flops | clock arrival at most 200 ps (check-clocks); the plan gave about 100 to 200 ps | 94.8 to 97.2 ps at SS, 48.9 to 53.8 ps at FF | 96.3 to 98.8 ps at SS, 48.7 to 54.1 ps at FF |
| clk_cfg against clk_core at the crossings | within 30 ps (check-clocks) | clk_cfg 9.9 ps later at SS, 2.4 ps earlier at FF | clk_cfg 7.8 ps later at SS, 2.3 ps earlier at FF |
| static IR drop | 2.5% per rail, fed at the M9 crossings (sign-off) | 1.44% (10.1 mV), estimate | 1.46% (10.2 mV), estimate |
| power on the sustained workload | no limit (sign-off reports it) | 79.3 mW at TT, 49.5 mW of it in the SRAMs, estimate | 79.9 mW, 49.5 mW in the SRAMs, estimate |
| routing layers | signals and clocks on M1 to M7 (sign-off) | routed on M2 to M7, no routing or DRC marker that sign-off judges | the same |
| coverage | 90% of lines and of branches (sign-off) | 99.4% of lines, 99.1% of branches | 98.5% of lines, 98.5% of branches |
| placed timing | clk_core within about 5% of the period before the tree (specification; a report, `make report-place`) | not measured | not measured (the flow's placement repair ended at +0.12 ps) |

## DAC lane offsets

The offset is a data bit's arrival at its pin minus its lane clock's, for the
same clk_tx edge. Each lane at each corner and edge of release 1.2, from
check-lanes on run r29's routed block with sign-off's SPEF
(`doc/lane_offsets.rst`, generated). Release 1.1's table is
`doc/lane_offsets_1_1.rst`.

| Lane | Corner | Edge | Earliest (ps) | Latest (ps) | Margin to ±120 ps (ps) |
|---|---|---|---|---|---|
| 0 | SS | rising | -26.2 | -6.9 | 93.8 |
| 0 | SS | falling | -35.9 | -21.1 | 84.1 |
| 0 | FF | rising | -10.3 | +0.3 | 109.7 |
| 0 | FF | falling | -10.1 | -5.6 | 109.9 |
| 1 | SS | rising | -30.9 | -7.6 | 89.1 |
| 1 | SS | falling | -33.8 | -17.6 | 86.2 |
| 1 | FF | rising | -12.4 | +0.2 | 107.6 |
| 1 | FF | falling | -8.8 | -3.7 | 111.2 |
| 2 | SS | rising | -29.4 | -14.1 | 90.6 |
| 2 | SS | falling | -34.0 | -21.6 | 86.0 |
| 2 | FF | rising | -12.1 | -2.8 | 107.9 |
| 2 | FF | falling | -9.1 | -5.7 | 110.9 |
| 3 | SS | rising | -26.2 | +3.8 | 93.8 |
| 3 | SS | falling | -37.3 | -23.1 | 82.7 |
| 3 | FF | rising | -10.2 | +5.2 | 109.8 |
| 3 | FF | falling | -10.0 | -5.9 | 110.0 |
## Using the repository

You need OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and the sign-off command `signoff`, which is the project's
sign-off. CI installs pytest. The test command is `make test`.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: model tests, unit benches (datapath, lanes, engine and ports), sign-off's function, coverage and mutants groups, four-state check, flow through global placement with its constraint checks, floorplan and utilization checks, `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage, into `build/flow/results/asap7/dpd/base`; each stage reruns only when its inputs change, and a change to the content of `flow/config.mk`, `flow/synth.mk` or `flow/flow.mk` reruns it from synthesis |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF and Liberty by corner, SDC by mode and corner (`doc/integration.rst`, section "Hand-off views") |
| `make views-of-record` | copies the hand-off's LEF and Liberty views into `views/release-1.2`, once the hand-off is shown to come from the layout in the build |
| `make signoff` | everything from the sources to GDS and the hand-off, `signoff run signoff/dpd.toml --record`, and the project's own checks on the layout and the RTL |
| `make lane-table RUN=rNN` | writes `doc/lane_offsets.rst` from a run's hand-off |
| `make check-fourstate`, `check-slvt`, `check-utilization`, `check-clocks`, `check-lanes`, `check-floorplan`, `check-handoff-sdc`, `check-handoff-views`, `scan-sim`, `coverage` | the project's own checks (`doc/checks.rst`) |
| `RTL_DIR=... EXPECT=fail bash tests/ports/run.sh` | the port bench on another RTL, passing only if every test fails there with its own message (release 1.1's RTL, commit 2e5d498) |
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

`rtl/` holds release 1.2's RTL. It changed from release 1.1 only in commit
e839691, which mends the six faults above, and release 1.1's change from
release 1.0 came in with commit 2e5d498. A further change needs a reason from
a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the design, latency budget, flow control, resets,
  floorplan, clocking, scan and power, with the number formats of
  `doc/arithmetic.rst`.
- `doc/interface.rst`: ports, port timing, registers, memory windows and the
  outcome wherever requests meet.
- `doc/integration.rst`: what the chip team must provide and expect.
- `doc/lane_offsets.rst`, `doc/lane_offsets_1_1.rst`: the DAC lane offsets of
  releases 1.2 (run r29) and 1.1 (run r27), generated.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/checks.rst`: the project's own checks and the time of CI.
- `runs/`: the table of runs and a record of each run that decided something.

Dianthus-DPD integration notes
==============================

Dianthus-DPD is a hard block, ``dpd``, in ASAP7. The chip places eight of
them, one for each four-element panel column, each with its south edge against
the digital edge of its converter macro. The block is 213.84 × 106.92 µm with
the long edge south, and its core lies 1.08 µm inside every edge (run r24).
The ports, their timing and the registers are given in "Dianthus-DPD
interface", and the design behind them in "Dianthus-DPD specification".
Release 1.0 is run r25, a clean build of commit c746560 that rebuilt run r24's
layout byte for byte, with its scan chains stitched in clock leaf order. Every
figure below that names run r24 holds for r25 as well, and comes from that
layout unless another run is named. Release 1.1 is a functional ECO on that
layout, with its own hand-off views (section "Hand-off views").

Release 1.2 mends six faults that release 1.1 showed at its ports, and it is
built as a new layout from the sources. Its first layout, run r28, is not
signed off, because its floorplan took an outline one row pair larger than the
specification's (214.92 × 107.46 µm, so every pin moved by up to 1 µm). The
flow now holds the outline of RTL freeze, from which its floorplan script
places the pins as in release 1.1 (clk_core at x 133.740 µm, for example, on
r28's netlist). Until a run of release 1.2 is signed off, the figures
and hand-off views in these notes are release 1.1's. What the converter and
software see changes as "Dianthus-DPD interface" states it:

* After rst_tx_n, each lane stops after a whole sample. The launch flops reset
  at the first even clk_tx edge after the edge at which the block first
  samples rst_tx_n low, dacN_clk gives no pulse after that edge, and its first
  pulse after the reset follows edge 2 of the new framing (section "DAC
  lanes").
* A table window write that rst_core_n cuts off answers OKAY exactly when its
  entry was written, in the half that was then the shadow half (section
  "Errors").
* LEARN_STATUS gains FAIL_CFG_RESET in bit 14. BUSY follows STEP, and the
  first read that shows BUSY 0 after a pass carries that pass's ANTENNA,
  OFFSET and cause bits, FAIL_CORE_RESET included (section "Register map").
* A pass takes OBS_DELAY at START, with LOOP_GAIN and MU_SHIFT, and ends as
  failed with FAIL_CFG_RESET when rst_cfg_n holds the registers during its
  fill or capture. A pass that ends while the registers are in reset is shown
  once they are out of it, within the limits that section "Resets" gives
  (sections "Resets" and "Learning pass").

The ID register reads 0x44504401 in both releases, so software cannot tell
them apart by it.

Pins
----

The 82 south pins follow the converter macro's interleaved pin order (the
specification, section "Pins"), so the lanes, the observation lane, clk_tx and
the CFR stream connect by abutment or by short straight wires. The AXI4-Lite
ports, irq, clk_cfg, scan_clk, the resets and the test ports are 139 pins on
the west edge, below the SRAM row. clk_core is the only pin on the north edge.
Each pin is a 24 × 84 nm rectangle at the die edge. The table gives the pins of
run r24 from its LEF, with the centres measured from the south-west corner.
Pins in a group stand 1.152 µm apart on the south edge and 0.384 to 0.432 µm
apart on the west edge.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins, in order
     - Centres (µm)
   * - south, M5, west to east
     - dac0_data[0] to dac0_data[3], dac0_clk, dac0_data[4] to dac0_data[7]
     - x 12.780 to 21.996
   * -
     - cfr_data[0] to cfr_data[7]
     - x 33.708 to 41.772
   * -
     - dac1_data[0] to dac1_data[3], dac1_clk, dac1_data[4] to dac1_data[7]
     - x 53.484 to 62.700
   * -
     - cfr_data[8] to cfr_data[15]
     - x 74.412 to 82.476
   * -
     - obs_data[0] to obs_data[3], clk_obs, obs_data[4] to obs_data[7]
     - x 94.140 to 103.356
   * -
     - clk_tx, cfr_valid, cfr_ready, cfr_antenna[0], cfr_antenna[1]
     - x 115.068 to 119.676
   * -
     - cfr_data[16] to cfr_data[23]
     - x 131.388 to 139.452
   * -
     - dac2_data[0] to dac2_data[3], dac2_clk, dac2_data[4] to dac2_data[7]
     - x 151.164 to 160.380
   * -
     - cfr_data[24] to cfr_data[31]
     - x 172.092 to 180.156
   * -
     - dac3_data[0] to dac3_data[3], dac3_clk, dac3_data[4] to dac3_data[7]
     - x 191.820 to 201.036
   * - north, M5
     - clk_core
     - x 133.740
   * - west, M4, south to north
     - scan_out[7] to scan_out[0]
     - y 5.100 to 7.836
   * -
     - scan_in[7] to scan_in[0]
     - y 8.268 to 11.052
   * -
     - scan_en, test_mode, scan_clk
     - y 11.436 to 12.204
   * -
     - rst_obs_n, rst_tx_n, rst_core_n, rst_cfg_n
     - y 12.636 to 13.788
   * -
     - clk_cfg, irq
     - y 14.220 to 14.604
   * -
     - axi_rvalid, axi_rresp[1:0], axi_rready, axi_rdata[31] to axi_rdata[0]
     - y 14.988 to 28.908
   * -
     - axi_arvalid, axi_arready, axi_araddr[15] to axi_araddr[0]
     - y 29.292 to 36.012
   * -
     - axi_bvalid, axi_bresp[1:0], axi_bready
     - y 36.444 to 37.596
   * -
     - axi_wvalid, axi_wstrb[3:0], axi_wready, axi_wdata[31] to axi_wdata[0]
     - y 38.028 to 52.716
   * -
     - axi_awvalid, axi_awready, axi_awaddr[15] to axi_awaddr[0]
     - y 53.100 to 59.820

The block routes its signals on M2 to M7, and run r24 has no wire above M7.
Its power grid uses M1 and M2 followpins, M5 and M6 straps and an M7 and M8
mesh. The LEF obstructs M1 to M8 over the block, so your routes across it run
on M9, beside the supply straps that feed it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - What the chip must deliver
     - Mean arrival at the block's registers, SS and FF (r24, sign-off)
   * - clk_core
     - 1.12 GHz from the SoC PLL, at the north pin
     - 273.9 ps, 175.4 ps
   * - clk_cfg
     - 560 MHz from the same PLL, with its rising edges aligned at the pins with every second clk_core rising edge
     - 283.4 ps, 174.7 ps
   * - clk_tx
     - 491.52 MHz from the converter PLL, asynchronous to clk_core
     - 158.5 ps, 100.7 ps
   * - clk_obs
     - 491.52 MHz, forwarded by the observation ADC with its data, asynchronous to every other clock in phase but with the frequency of clk_tx, from the same reference. The offset search takes one offset for a whole capture, so a clock that drifts against clk_tx lets a pass learn from pairs that slip by a sample inside the capture.
     - 189.3 ps, 122.5 ps
   * - scan_clk
     - 100 MHz from the tester, used only while test_mode is 1
     - 313.5 ps, 201.3 ps in shift mode

clk_cfg and clk_core are timed together inside the block at their fixed 1:2
phase, without a synchronizer. Any offset between the two at the pins adds
directly to the skew of every path between them, so you must deliver them
phase-aligned and time them as related clocks, never as asynchronous ones. The
block builds clk_cfg's tree to clk_core's arrival at the registers between the
two domains within 30 ps. In run r24 clk_cfg arrives there 9.4 ps later than
clk_core at SS and 2.9 ps earlier at FF (``make check-clocks``).

clk_tx and clk_obs are asynchronous to every other clock. The block bounds
each crossing to or from them with a ``set_max_delay
-ignore_clock_latency`` of one clk_core period (892.857 ps) and cuts its hold
check. It uses no clock groups, and a ``set_clock_groups`` across these clocks
in your constraints would drop those bounds. Every clock must run while any
reset is asserted.

Port timing
-----------

Each dacN_clk is a copy of clk_tx that leaves through the same launch flops,
XOR and output buffer as its data. Define it at your top as the block does, as
a generated clock on the block's pin with clk_tx at the block's clk_tx pin as
master, following both edges, for example::

    create_generated_clock -name clk_lane0 -source [get_pins u_dpd/clk_tx] \
      -master_clock clk_tx -edges {1 2 3} [get_pins u_dpd/dac0_clk]

The block keeps each data bit within ±120 ps of its lane clock at its pins on
both edges. In run r24 the offsets are -34.8 to -8.2 ps at SS and -12.4 to
+0.3 ps at FF. The table gives the earliest and latest offset over each
lane's eight bits and the margin to ±120 ps, as ``make check-lanes`` measured
them with sign-off's SPEF. The same table is ``lane_offsets.rst`` in the
hand-off, and run r25's is kept as "DAC lane offsets at the pins"
(``doc/lane_offsets.rst``, generated).

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Rising edge (ps)
     - Margin (ps)
     - Falling edge (ps)
     - Margin (ps)
   * - 0
     - SS
     - -29.6 to -10.2
     - 90.4
     - -34.8 to -20.0
     - 85.2
   * - 0
     - FF
     - -12.4 to -1.0
     - 107.6
     - -9.9 to -5.0
     - 110.1
   * - 1
     - SS
     - -27.9 to -8.2
     - 92.1
     - -31.5 to -18.9
     - 88.5
   * - 1
     - FF
     - -11.0 to +0.3
     - 109.0
     - -7.5 to -3.9
     - 112.5
   * - 2
     - SS
     - -26.8 to -10.5
     - 93.2
     - -32.0 to -17.3
     - 88.0
   * - 2
     - FF
     - -10.4 to -0.6
     - 109.6
     - -8.0 to -3.0
     - 112.0
   * - 3
     - SS
     - -29.8 to -14.4
     - 90.2
     - -32.2 to -19.0
     - 87.8
   * - 3
     - FF
     - -11.8 to -3.1
     - 108.2
     - -8.4 to -4.7
     - 111.6

The smallest margin is 85.2 ps, on lane 0 at SS on the falling edge
(dac0_data[0]). The converter delays the lane clock by a quarter period
(509 ps) to sample in the middle of each 1,017 ps bit, so your wires and the
converter's setup and hold share the remaining 389 ps either side. The
Liberty views give dacN_clk and dacN_data arcs from clk_tx but carry no
on-chip variation, so time the lane window flat, with the netlist and SPEF.

obs_data is centre-aligned. It must be valid from 350 ps before to 350 ps after
each clk_obs edge at the block's pins, and the block captures it without a
trimmable delay. Any skew that your wires add between obs_data and clk_obs
comes out of the ADC's window.

Apart from the two lanes, the budgets count from the mean arrival of the
port's clock at the block's registers (table above), not from the clock pin.
Every port assumes a BUFx4 driver and a 10 fF load. The slack column is the
block's own in run r24. It comes from the hand-off SDC read back with the
netlist and SPEF, which agrees with the project's constraints within 0.001 ps
at every port and with sign-off's worst slacks exactly (``make
check-handoff-sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in the block's constraints
     - Worst setup and hold slack in the block (r24)
   * - cfr_valid, cfr_data, cfr_antenna
     - clk_core
     - input delay 0 to 430 ps
     - +31.0 ps at SS, +27.6 ps at FF
   * - cfr_ready
     - clk_core
     - output delay 0 to 430 ps
     - +48.9 ps at SS, +73.2 ps at FF
   * - AXI inputs
     - clk_cfg
     - input delay 0 to 800 ps
     - +296.9 ps at SS, +41.9 ps at FF
   * - AXI outputs, irq
     - clk_cfg
     - output delay 0 to 800 ps
     - +443.9 ps at SS, +50.6 ps at FF
   * - rst_tx_n
     - clk_tx
     - input delay 0 to 800 ps
     - +948.2 ps at SS, +37.2 ps at FF
   * - rst_obs_n
     - clk_obs
     - input delay 0 to 800 ps
     - +972.2 ps at SS, +36.1 ps at FF
   * - scan_in[N], in functional mode
     - clock of chain N
     - input delay 0 to 200 ps
     - +432.2 ps at SS, +22.3 ps at FF
   * - scan_out[N], in functional mode
     - clock of chain N
     - output delay 0 to 200 ps
     - +356.9 ps at SS, +77.2 ps at FF
   * - dacN_data
     - clk_laneN at the pins, both edges
     - output delay -120 ps (max) and +120 ps (min)
     - +34.9 ps and +47.9 ps at SS
   * - obs_data
     - clk_obs at the pins, both edges
     - input delay 350 ps (min) and 667.3 ps (max)
     - +301.7 ps at FF, +248.6 ps at SS
   * - rst_core_n, rst_cfg_n
     - asynchronous
     - at most 892.857 ps to the synchronizer, no hold check
     -

The CFR budgets leave the block little setup slack, so your source and its
wires must meet 430 ps at SS.

CFR source
----------

The CFR source must send whole instants, each of four beats carrying antennas
0, 1, 2 and 3 in that order in four consecutive cycles. cfr_ready changes only
between instants, so a source that follows the valid and ready rules never has
to split one. If an instant arrives broken, the block discards all its beats
at the lane FIFOs, sets STATUS.INSTANT_ERROR and resumes at the next antenna 0
beat, and the four lanes stay aligned. The discarded samples still enter the
canceller and gain-stage history, so the first whole instant after a broken
one is not the same as it would have been after a clean stream.

At 4 × 245.76 MS/s the stream uses 87.8% of the clk_core cycles, and the block
accepts it without a stall once running. The lanes underflow whenever the
source falls behind, and an underflow between the launch of the marked sample
and the end of both captures fails a learning pass. Keep the stream at its
full sample rate from START until the captures end.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - Minimum length
   * - rst_core_n
     - asynchronous
     - 40 ns
   * - rst_cfg_n
     - asynchronous
     - 40 ns
   * - rst_tx_n
     - synchronous to clk_tx, asserted and released by a clk_tx flop
     - 20 clk_tx cycles
   * - rst_obs_n
     - synchronous to clk_obs, asserted and released by a clk_obs flop
     - 20 clk_obs cycles

At power-up, start every clock and assert the four resets together. Release
rst_core_n and rst_cfg_n, then rst_tx_n and rst_obs_n on their own clocks.
This is the sequence of the top-level testbench, which also pulses each reset
alone in traffic and all four together at their minimum lengths
("Dianthus-DPD top-level testbench", section "Runs"). Assert rst_cfg_n only
together with the AXI interconnect's reset, because it drops a transfer in
progress without a response. rst_core_n and rst_cfg_n pass a two-flop
synchronizer, so their domains enter and leave reset two edges of their clock
after the pin changes.

rst_tx_n and rst_obs_n define the lane framing, so you must drive them from
flops on their own clocks within the budgets above. Edge 0 is the first rising
edge of clk_tx at which the block samples rst_tx_n as 1. With the budget met,
a release that your flop launches at clk_tx edge k is sampled at edge k+1,
which is then edge 0. The block passes the release through two flops and
counts from edge 2. The I word of every sample leaves after an even-numbered
edge and the Q word after the next edge, so the converter must count from the
same edge 0. The four lanes start together on one even edge once every lane
FIFO holds two samples. The observation ADC must in the same way start every
I word at an even-numbered clk_obs edge, counted from edge 0 of rst_obs_n.

Power
-----

VDD and VSS are pins on M8, ten horizontal straps for each rail, 1.6 µm wide
at a pitch of 10.8 µm, running from x = 1.08 to 212.76 µm. The VSS straps are
centred at y = 3.78 µm plus multiples of 10.8 µm, and the VDD straps at
y = 6.98 µm plus multiples of 10.8 µm. Feed them from M9 straps that cross the
M8 pins at a pitch no wider than 40 µm for each rail. The block's IR analysis
(the power sources of ``signoff/dpd.toml``) feeds only at these crossings.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 strap positions assumed (x, µm)
     - Feed points
   * - VDD
     - 10, 50, 90, 130, 170, 210
     - 60, on every VDD strap
   * - VSS
     - 30, 70, 110, 150, 190
     - 50, on every VSS strap

The static drop limit of 2.5% per rail covers the block's own grid from the M8
pins down. Drops at the levels of the hierarchy add, so this is the block's
share, and your M9 grid and feeds need a budget of their own. Sign-off
measured 1.44% (10.1 mV) on VSS and 1.33% (9.28 mV) on VDD in run r24 (1.45%
on VSS in run r22). The figure is an estimate. Its loads are sign-off's power
on the sustained workload at TT, 79.3 mW in all (run r24, estimate). Of that,
49.5 mW is in the SRAMs from their typical views, 4.65 mW for each 256x32 and
6.14 mW for each 256x64, which is more than the specification's assumed
1.5 mW and 3 mW. If your straps stand elsewhere or wider apart, the figure
does not hold.

Hold margin at the top
----------------------

The routed block's ECO gives every endpoint at least 8 ps of hold at FF in
sign-off's constraints of both modes, because hold inside a block can read 4
to 6 ps worse in flat timing at a top than in the block alone. Run r24 ends
with +10.6 ps of hold at FF in functional mode and +9.6 ps in shift mode, so a
flat run that reads 4 to 6 ps worse still leaves +3.6 ps or more. Functional
setup at SS ends at +23.9 ps in the same run. Both figures count from the
block's clock pins, so skew that your clock tree adds between clk_core and
clk_cfg comes on top.

Scan
----

Tie test_mode and scan_en to 0 in functional operation. test_mode is static.
With test_mode at 1, every clock root of the block selects scan_clk and the
reset synchronizers are bypassed. scan_en at 1 then opens every clock gate
through its test enable and shifts eight chains from scan_in[N] to scan_out[N]
at up to 100 MHz. In shift mode the tester drives every input and strobes every
output within 2,000 ps of scan_clk's mean arrival at the registers. Only shift
is timed. There is no capture-mode constraint, and at-speed capture is not
supported.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each
     - Falling-edge flops
     - scan_out
   * - 0 to 3
     - clk_core
     - 1,252
     - 0
     - true
   * - 4
     - clk_core
     - 1,253
     - 0
     - inverted
   * - 5
     - clk_cfg
     - 301
     - 0
     - inverted
   * - 6
     - clk_tx
     - 361
     - 36
     - inverted
   * - 7
     - clk_obs
     - 370
     - 8
     - true

The table is the trace of run r24's final netlist, which is the hand-off's
``dpd.v``, 7,293 scan flops in all.
Each scan flop has only an inverting output, so a chain inverts at every flop
and one of odd length returns its pattern inverted. The falling-edge flops
stand at the head of their chains, so every flop takes one bit per scan_clk
cycle, and a full load takes 1,253 cycles (12.53 µs at 100 MHz). The 64 first
stages of the synchronizers are plain flops on no chain. In run r24 ``make
scan-sim`` shifted a pattern through every chain of the final netlist, and each
returned it after exactly its length ("Scan shift simulation").

SRAM views
----------

The kit's SRAM views are typical-only. Every timing, power and IR-drop figure
that rests on them is an estimate, including the paths through the SRAMs in
the Liberty views. The block's constraints derate the SRAMs' own delays by 10%,
where every other cell takes 5% of on-chip variation.

Hand-off views
--------------

Each release has a hand-off folder of its own, and every view in it was
written from that release's layout. Take all the views of a block from one
folder, because the constraints name their layout by checksum and the
netlist, SPEF and timing views belong to it.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Hand-off folder, written by
     - Views of record
     - Run and commit
   * - 1.0
     - ``build/flow/results/asap7/dpd/base/6_final.odb``
     - ``build/handoff``, ``make handoff``
     - none
     - r25, c746560
   * - 1.1
     - ``build/flow/results/asap7/dpd/eco1/6_final.odb``, the ECO on release 1.0's routed block
     - ``build/handoff-eco1``, ``make eco1-handoff``
     - ``dpd.lef``, ``dpd_slow.lib`` and ``dpd_fast.lib`` in ``views/release-1.1``
     - r27, b65f388

``make handoff`` from a clean checkout builds the block through GDS and writes
release 1.0's files into ``build/handoff``. ``make signoff`` rebuilds them the
same way and then runs sign-off and the project's checks. Release 1.0 is run r25,
``make signoff NUM_CORES=8`` from a clean checkout of commit c746560, in
which ``make check-lanes``, ``check-handoff-sdc`` and ``check-handoff-views``
passed on the files below. Its LEF, Liberty views, netlist and SDC files are
the same files as those that ``make handoff`` of c746560 wrote on a copy of
run r24's build, and its GDS matches apart from its dates. Run r24's own
hand-off, of commit 08f687b, copied the project constraints and wrote the
Liberty views without parasitics. The flow repeated itself byte for byte at
eight threads (runs r20, r22 and r25), and no other thread count was tried.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dpd.gds``
     - the layout of the block
   * - LEF
     - ``dpd.lef``
     - outline, pins, supply pins on M8, and blockages over the whole outline on M1 to M8
   * - Liberty
     - ``dpd_slow.lib``, ``dpd_fast.lib``
     - timing view at the SS and FF corners, with the clock insertion delays
   * - netlist
     - ``dpd.v``
     - the routed Verilog netlist, with scan chains
   * - SPEF
     - ``dpd_slow.spef``, ``dpd_fast.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``dpd_func_CORNER.sdc``, ``dpd_shift_CORNER.sdc``
     - the constraints of the functional and the scan shift mode at the slow, typical and fast corner
   * - lane offset table
     - ``lane_offsets.rst``
     - the earliest and latest data-to-clock offset of each DAC lane at SS and FF on each clock edge, with its margin to ±120 ps

The SRAM views of the kit are typical-only, so timing through them in the
Liberty views is an estimate.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes only logic inside the block. Its sign-off
(``signoff/dpd_eco1.toml``) holds the ports, pin shapes, pin order, outline,
clock trees and the placement of release 1.0's cells to the release 1.0
layout, apart from the cells of the patch, so the pin table and the outline
above hold for both releases. ``make signoff`` builds the ECO
after release 1.0, writes its views into ``build/handoff-eco1`` with the same
file names as the table above, and runs ``signoff run
signoff/dpd_eco1.toml --record`` and the project's checks on the ECO's layout.
Sign-off's rebuilt check compares the LEF and both Liberty views with the
views of record in ``views/release-1.1``, which ``make eco1-views-of-record``
copies from a hand-off of the ECO. The LEF is release 1.0's file. In the
Liberty views, the AXI ready and valid outputs and cfr_ready leave up to
95.6 ps later at SS and 50.9 ps at FF than in release 1.0's, and the setup
of axi_rready and axi_bready grew by up to 45.4 ps. The cause of each arc's
move was not traced. Sign-off holds every port to the
budgets of "Dianthus-DPD interface", section "Port timing", in both
releases, so a top built to those
budgets needs no change, but you must take the views of the release that you
integrate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r25)
     - Release 1.1 (r27)
   * - functional setup at SS
     - +23.9 ps
     - +23.9 ps
   * - functional hold at FF
     - +10.6 ps
     - +10.6 ps
   * - shift hold at FF
     - +9.6 ps
     - +8.1 ps
   * - smallest DAC lane margin to ±120 ps
     - 85.2 ps
     - 85.0 ps
   * - clk_cfg against clk_core at the crossings, SS and FF
     - 9.4 ps later, 2.9 ps earlier
     - 9.9 ps later, 2.4 ps earlier
   * - static IR drop, worst rail (estimate)
     - 1.44%
     - 1.44%

Constraints
~~~~~~~~~~~

Each SDC file stands alone: it needs only the netlist, the SPEF and the
kit's and SRAMs' Liberty, and each exception keeps its reason as a comment.
The port delays count from the block's mean clock arrival at its registers,
which differs by corner, so you must read the file of the corner that you
time. The kit has one set of extraction rules, so at the typical corner you
read ``dpd_slow.spef``. The first lines of each file name the ``6_final.odb``
and the project constraints that it was written from, by sha256.

In scan shift mode every clock gate has SE held at 1, and OpenSTA then passes
no clock through the kit's ICG cells, whose falling GCLK arc carries the
condition ``(ENA) + (!ENA * SE)``. You must read the kit's SEQ libraries with
that condition removed from the falling arc, as ``flow/handoff_libraries.tcl``
does, or 4,021 endpoints behind the clock gates are left unconstrained (run
r24's layout, read at SS).

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session of its own corner, which reads the
hand-off SPEF of that corner and the functional constraints without the lane
clocks and without input drivers. On run r24's layout the views agree with the
flat block, timed without derates, within 2.5 ps of setup at every port, and
their clock insertion ranges are the flat block's. The views carry no on-chip
variation, so you must allow for it at the top. The flat block with the 5%
derates (10% on the SRAMs) reads setup at the ports up to 40.0 ps worse than
the SS view and 21.8 ps worse than the FF view (axi_wvalid).

A view holds one clock-to-output delay for each arc, that of the latest
path. Hold on paths that start at the block's outputs therefore reads up to
264 ps (SS) and 146 ps (FF) better in the view than in the block on run
r24's layout (axi_rvalid). Time hold from the block's outputs flat, with
``dpd.v`` and the SPEF.

Each lane clock leaves dacN_clk through launch flops on clk_tx, and the view
gives it clock-to-output arcs from clk_tx. Create the lane clocks at the top
as generated clocks on those pins, as the functional SDC does on the block's
ports.

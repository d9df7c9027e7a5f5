Dianthus-DPD integration notes
==============================

Dianthus-DPD is a hard block, ``dpd``, in ASAP7. The chip places eight of
them, one for each four-element panel column, each with its south edge against
the digital edge of its converter macro. The block is 213.84 × 106.92 µm with
the long edge south, and its core lies 1.08 µm inside every edge (run r29's
final database). The ports, their timing and the registers are given in
"Dianthus-DPD interface", and the design behind them in "Dianthus-DPD
specification". Release 1.2 is run r29, ``make signoff NUM_CORES=8`` in a
clean clone of commit d871ecf, which built the block from its sources with the
scan chains stitched in clock leaf order. Every figure below comes from run
r29's layout unless another run is named.

Release 1.2 mends six faults that release 1.1 showed at its ports, and it is
built as a new layout from the sources, not as an ECO. It is signed off on
run r29: ``signoff run signoff/dpd.toml --release`` on r29's build ends in
SIGNOFF PASS. Run r28, the first layout of release 1.2, was not signed off
because its floorplan took an outline one row pair larger than the
specification's. The flow now holds the outline of RTL freeze, so run r29
has release 1.1's outline, pins and supply straps (section "Hand-off views").
What the converter and software see changes as "Dianthus-DPD interface"
states it:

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
run r29 from its LEF, with the centres measured from the south-west corner.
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

The block routes its signals on M2 to M7, and run r29 has no wire above M7.
Its power grid uses M1 and M2 followpins, M5 and M6 straps and an M7 and M8
mesh. The LEF obstructs M1 to M8 over the block, so your routes across it run
on M9, beside the supply straps that feed it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - What the chip must deliver
     - Mean arrival at the block's registers, SS and FF (r29)
     - Skew at the registers, SS and FF (r29)
   * - clk_core
     - 1.12 GHz from the SoC PLL, at the north pin
     - 278.7 ps, 178.2 ps
     - 62.4 ps (estimate), 50.3 ps
   * - clk_cfg
     - 560 MHz from the same PLL, with its rising edges aligned at the pins with every second clk_core rising edge
     - 276.5 ps, 170.5 ps
     - 15.1 ps, 12.0 ps
   * - clk_tx
     - 491.52 MHz from the converter PLL, asynchronous to clk_core
     - 177.8 ps, 112.2 ps
     - 29.9 ps, 17.8 ps
   * - clk_obs
     - 491.52 MHz, forwarded by the observation ADC with its data, asynchronous to every other clock in phase but with the frequency of clk_tx, from the same reference. The offset search takes one offset for a whole capture, so a clock that drifts against clk_tx lets a pass learn from pairs that slip by a sample inside the capture.
     - 207.8 ps, 132.3 ps
     - 123.2 ps, 94.5 ps
   * - scan_clk
     - 100 MHz from the tester, used only while test_mode is 1
     - 323.8 ps, 207.7 ps in shift mode
     -

``make check-clocks`` measured the four functional clocks at every register
that each of them reaches, with sign-off's SPEF. clk_core's figures include
its ten SRAM clock pins, whose arrivals rest on the SRAMs' typical views. At SS
the latest clk_core arrival is at one of them (317.2 ps), so the skew there is
an estimate, and the registers alone span 54.3 ps. The skew of clk_obs
includes its 16 observation capture flops, which hang on an early branch of
their own (96.3 to 98.8 ps at SS, 48.7 to 54.1 ps at FF). check-clocks does
not time scan_clk, so scan_clk's figure is the arrival from which the
shift-mode hand-off SDC counts its budgets.

clk_cfg and clk_core are timed together inside the block at their fixed 1:2
phase, without a synchronizer. Any offset between the two at the pins adds
directly to the skew of every path between them, so you must deliver them
phase-aligned and time them as related clocks, never as asynchronous ones. The
block builds clk_cfg's tree to clk_core's arrival at the registers between the
two domains within 30 ps. In run r29 clk_cfg arrives there 7.8 ps later than
clk_core at SS and 2.3 ps earlier at FF (``make check-clocks``).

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
both edges. In run r29 the offsets are -37.3 to +3.8 ps at SS and -12.4 to
+5.2 ps at FF. The table gives the earliest and latest offset over each lane's
eight bits and the margin to ±120 ps, as ``make check-lanes`` measured them
with sign-off's SPEF. The same table is ``lane_offsets.rst`` in the hand-off.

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
     - -26.2 to -6.9
     - 93.8
     - -35.9 to -21.1
     - 84.1
   * - 0
     - FF
     - -10.3 to +0.3
     - 109.7
     - -10.1 to -5.6
     - 109.9
   * - 1
     - SS
     - -30.9 to -7.6
     - 89.1
     - -33.8 to -17.6
     - 86.2
   * - 1
     - FF
     - -12.4 to +0.2
     - 107.6
     - -8.8 to -3.7
     - 111.2
   * - 2
     - SS
     - -29.4 to -14.1
     - 90.6
     - -34.0 to -21.6
     - 86.0
   * - 2
     - FF
     - -12.1 to -2.8
     - 107.9
     - -9.1 to -5.7
     - 110.9
   * - 3
     - SS
     - -26.2 to +3.8
     - 93.8
     - -37.3 to -23.1
     - 82.7
   * - 3
     - FF
     - -10.2 to +5.2
     - 109.8
     - -10.0 to -5.9
     - 110.0

The smallest margin is 82.7 ps, on lane 3 at SS on the falling edge
(dac3_data[0]). The converter delays the lane clock by a quarter period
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
Each hand-off SDC file gives that arrival of its corner as a number in its
port delays, taken at the register whose clock arrives nearest the mean and
within 1.5 ps of the table's figure. Every port assumes a BUFx4 driver and a
10 fF load. The slack column is the block's own in run r29. It comes from the
hand-off SDC read back with the netlist and SPEF, which agrees with the
project's constraints within 0.002 ps at every port and with sign-off's worst
slacks within 0.001 ps (``make check-handoff-sdc``). No port's worst path
runs through an SRAM.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in the block's constraints
     - Worst setup and hold slack in the block (r29)
   * - cfr_valid, cfr_data, cfr_antenna
     - clk_core
     - input delay 0 to 430 ps
     - +96.6 ps at SS, +17.1 ps at FF
   * - cfr_ready
     - clk_core
     - output delay 0 to 430 ps
     - +151.2 ps at SS, +64.7 ps at FF
   * - AXI inputs
     - clk_cfg
     - input delay 0 to 800 ps
     - +446.1 ps at SS, +23.6 ps at FF
   * - AXI outputs, irq
     - clk_cfg
     - output delay 0 to 800 ps
     - +360.5 ps at SS, +51.2 ps at FF
   * - rst_tx_n
     - clk_tx
     - input delay 0 to 800 ps
     - +996.1 ps at SS, +29.0 ps at FF
   * - rst_obs_n
     - clk_obs
     - input delay 0 to 800 ps
     - +1,002.1 ps at SS, +23.6 ps at FF
   * - scan_in[N], in functional mode
     - clock of chain N
     - input delay 0 to 200 ps
     - +452.6 ps at SS, +11.1 ps at FF
   * - scan_out[N], in functional mode
     - clock of chain N
     - output delay 0 to 200 ps
     - +376.0 ps at SS, +71.7 ps at FF
   * - dacN_data
     - clk_laneN at the pins, both edges
     - output delay -120 ps (max) and +120 ps (min)
     - +24.9 ps and +44.5 ps at SS
   * - obs_data
     - clk_obs at the pins, both edges
     - input delay 350 ps (min) and 667.3 ps (max)
     - +300.0 ps at FF, +247.7 ps at SS
   * - rst_core_n, rst_cfg_n
     - asynchronous
     - at most 892.857 ps to the synchronizer, no hold check
     -

Your CFR source and its wires must meet 430 ps at SS, because the block's own
paths from and to the CFR ports take the rest of the clk_core cycle.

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
at a pitch of 10.8 µm, running from x = 1.08 to 212.76 µm (run r29's LEF). The
VSS straps are centred at y = 3.78 µm plus multiples of 10.8 µm, and the VDD
straps at y = 6.98 µm plus multiples of 10.8 µm. Feed them from M9 straps that
cross the M8 pins at a pitch no wider than 40 µm for each rail. The block's IR
analysis (the power sources of ``signoff/dpd.toml``) feeds only at these
crossings.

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
measured 1.46% (10.2 mV) on VSS and 1.33% (9.3 mV) on VDD in run r29. The
figure is an estimate. Its loads are sign-off's power on the sustained
workload at TT, 79.9 mW in all (run r29, estimate). Of that, 49.5 mW is in the
SRAMs. Each 256x32 counts 3.15 mW from its typical view and the 1.5 mW that
the specification assumes for it, and each 256x64 counts 3.14 mW and 3 mW. If
your straps stand elsewhere or wider apart, the figure does not hold.

Hold margin at the top
----------------------

The routed block's ECO gives every endpoint at least 8 ps of hold at FF in
sign-off's constraints of both modes, timed with its own extraction, because
hold inside a block can read 4 to 6 ps worse in flat timing at a top than in
the block alone. In run r29 it swapped one cell for a functional endpoint at
7.8 ps, and then found no endpoint under 8 ps. Sign-off's own extraction
gives +9.2 ps of hold at FF in functional mode and +7.9 ps in shift mode, the
latter from scan_in[4] into a lane FIFO flop. A flat run that reads 4 to 6 ps
worse therefore still leaves +1.9 ps or more. Functional setup at SS ends at
+24.9 ps in the same run, at dac3_data[0]. These figures count from the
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
     - 1,256
     - 0
     - true
   * - 4
     - clk_core
     - 1,257
     - 0
     - inverted
   * - 5
     - clk_cfg
     - 309
     - 0
     - inverted
   * - 6
     - clk_tx
     - 362
     - 36
     - true
   * - 7
     - clk_obs
     - 370
     - 8
     - true

The table is the trace of run r29's final netlist, which is the hand-off's
``dpd.v``, 7,322 scan flops in all. Each scan flop has only an inverting
output, so a chain inverts at every flop and one of odd length returns its
pattern inverted. The falling-edge flops stand at the head of their chains, so
every flop takes one bit per scan_clk cycle, and a full load takes 1,257
cycles (12.57 µs at 100 MHz). The 64 first stages of the synchronizers are
plain flops on no chain. In run r29 ``make scan-sim`` shifted a pattern through
every chain of the final netlist, and each returned it after exactly its
length ("Scan shift simulation").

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
     - ``build/flow/results/asap7/dpd/base/6_final.odb`` at commit c746560
     - ``build/handoff``, ``make handoff``
     - none
     - r25, c746560
   * - 1.1
     - ``build/flow/results/asap7/dpd/eco1/6_final.odb`` at commit b65f388, the ECO on release 1.0's routed block
     - ``build/handoff-eco1``, ``make eco1-handoff``
     - ``dpd.lef``, ``dpd_slow.lib`` and ``dpd_fast.lib`` in ``views/release-1.1``
     - r27, b65f388
   * - 1.2
     - ``build/flow/results/asap7/dpd/base/6_final.odb``
     - ``build/handoff``, ``make handoff``
     - ``dpd.lef``, ``dpd_slow.lib`` and ``dpd_fast.lib`` in ``views/release-1.2``
     - r29, d871ecf

``make handoff`` from a clean checkout builds the block through GDS and writes
release 1.2's files into ``build/handoff``. ``make signoff`` builds them the
same way and then runs sign-off and the project's checks. In run r29 every
project check passed on the files below, including ``make check-lanes``,
``check-handoff-sdc`` and ``check-handoff-views``, and sign-off passed.
``make views-of-record`` copies the LEF and both Liberty
views of a hand-off into ``views/release-1.2`` once it has checked that the
hand-off was written from the layout in the build, and the views there are run
r29's. Releases 1.0 and 1.1 are built only at their own commits, and none of
their views fits release 1.2. Run r29 was built once, at eight threads, so
whether the flow repeats itself byte for byte on the mended RTL was not
checked.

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

Release 1.2
~~~~~~~~~~~

Release 1.2 is placed and routed anew from the mended sources, not as an ECO on
release 1.1's block. Its outline, pins and supply straps are release 1.1's,
because run r29's ``dpd.lef`` is the same file as
``views/release-1.1/dpd.lef``. You can therefore keep the abutment and the
wires to the converter macro and the routes to the west and north pins. The
netlist, SPEF, constraints and timing views all belong to the new layout, so
you must take every view from release 1.2's folder. Against release 1.1's
Liberty views, arcs move both ways by up to 116.2 ps at SS and 55.2 ps at FF
(the setup of axi_wvalid, which shrank). Of the moves that cost your top time,
axi_rvalid leaves up to 48.1 ps later (35.9 ps at FF), axi_arvalid needs 60.7
ps more setup (29.9 ps at FF) and rst_tx_n needs 80.1 ps more hold (21.4 ps at
FF). The cause of each arc's move was not traced. Sign-off holds every port to
the budgets of "Dianthus-DPD interface", section "Port timing", in both
releases, so a top built to those budgets needs no change, but you must take
the views of the release that you integrate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r27)
     - Release 1.2 (r29)
   * - functional setup at SS
     - +23.9 ps
     - +24.9 ps
   * - functional hold at FF
     - +10.6 ps
     - +9.2 ps
   * - shift hold at FF
     - +8.1 ps
     - +7.9 ps
   * - smallest DAC lane margin to ±120 ps
     - 85.0 ps
     - 82.7 ps
   * - clk_cfg against clk_core at the crossings, SS and FF
     - 9.9 ps later, 2.4 ps earlier
     - 7.8 ps later, 2.3 ps earlier
   * - static IR drop, worst rail (estimate)
     - 1.44%
     - 1.46%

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
does, or 4,035 endpoints behind the clock gates are left unconstrained (run
r29's layout, read at SS).

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session of its own corner, which reads the
hand-off SPEF of that corner and the functional constraints without the lane
clocks and without input drivers. On run r29's layout
``make check-handoff-views`` finds the views within 0.01 ps of the flat block's
setup, timed without derates, at every input and within 2.8 ps at every
output, and their clock insertion ranges within 0.15 ps of the flat block's.
The view keeps the wire from each output buffer to its pin as pin capacitance
without its resistance, so an output reads early in the view by that wire's
delay. This is largest at cfr_ready (2.8 ps at SS), whose buffer stands about
17 µm from its pin. The views carry no on-chip variation, so you must allow
for it at the top. The flat block with the 5% derates (10% on the SRAMs) reads
setup at the ports up to 40.2 ps worse than the SS view and 22.4 ps worse than
the FF view (axi_rvalid).

A view holds one clock-to-output delay for each arc, that of the latest
path. Hold on paths that start at the block's outputs therefore reads up to
315 ps (SS) and 187 ps (FF) better in the view than in the block on run r29's
layout (axi_rvalid). Time hold from the block's outputs flat, with ``dpd.v``
and the SPEF.

Each lane clock leaves dacN_clk through launch flops on clk_tx, and the view
gives it clock-to-output arcs from clk_tx. Create the lane clocks at the top
as generated clocks on those pins, as the functional SDC does on the block's
ports.

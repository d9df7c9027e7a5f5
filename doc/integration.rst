Dianthus-DPD integration notes
==============================

Dianthus-DPD is a hard block, ``dpd``, in ASAP7. The chip places eight of
them, one for each four-element panel column, each with its south edge against
the digital edge of its converter macro. The outline is 2:1 with the long edge
south, about 201 × 101 µm (estimate). The LEF of the hand-off gives the final
figure. The ports, their timing and the registers are given in "Dianthus-DPD
interface", and the design behind them in "Dianthus-DPD specification".

Placement and pins
------------------

The south pins follow the converter macro's interleaved pin order (the
specification, section "Pins"), so the lanes, the observation lane, clk_tx and
the CFR stream connect by abutment or by short straight wires. The AXI4-Lite
ports, irq, clk_cfg, scan_clk, the resets and the test ports are on the west
edge. clk_core is the only pin on the north edge, near its centre.

The block uses M1 to M7 for signals and M7 and M8 for its power mesh, so M9
and above are left to the SoC.

CFR source
----------

The CFR source must send whole instants: four beats carrying antennas 0, 1, 2
and 3, in that order, in four consecutive cycles. cfr_ready changes only
between instants, so a source that follows the valid and ready rules never has
to split one. If an instant arrives broken, the block discards all its beats
at the lane FIFOs, sets STATUS.INSTANT_ERROR and resumes at the next antenna 0
beat, and the four lanes stay aligned. Note that the discarded samples still
enter the canceller and gain-stage history, so the first whole instant after a
broken one is not the same as it would have been after a clean stream.

At 4 × 245.76 MS/s the stream uses 87.8% of the clk_core cycles, and the block
accepts it without a stall once running. The lanes underflow whenever the
source falls behind, and an underflow between the launch of the marked sample
and the end of both captures fails a learning pass. You must therefore keep the
stream at its full sample rate from START until the captures end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - What the chip must deliver
   * - clk_core
     - 1.12 GHz from the SoC PLL, at the north pin
   * - clk_cfg
     - 560 MHz from the same PLL, with its rising edges aligned at the pins with every second clk_core rising edge
   * - clk_tx
     - 491.52 MHz from the converter PLL, at the south pin
   * - clk_obs
     - 491.52 MHz forwarded by the observation ADC with its data
   * - scan_clk
     - 100 MHz from the tester, used only while test_mode is 1

clk_cfg and clk_core are timed together inside the block without a
synchronizer, and the block builds clk_cfg's tree to clk_core's insertion
delay within 30 ps. Any offset between the two clocks at the pins adds directly
to the skew of every path between them, so the SoC must deliver them
phase-aligned. Every clock must run while any reset is asserted.

The DAC lanes are edge-aligned. Each data bit leaves within ±120 ps of its lane
clock at the pins, and the converter delays the lane clock by a quarter period
(509 ps) to sample in the middle of each bit. The block does not delay the
clock. The observation lane is centre-aligned, with data valid from 350 ps before
to 350 ps after each clk_obs edge at the pins, and the block captures it
without a trimmable delay.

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
     - synchronous to clk_tx, input delay 0 to 800 ps
     - 20 clk_tx cycles
   * - rst_obs_n
     - synchronous to clk_obs, input delay 0 to 800 ps
     - 20 clk_obs cycles

Assert rst_cfg_n only together with the AXI interconnect's reset, because it
drops a transfer in progress without a response.

rst_tx_n and rst_obs_n must be driven from flops on their own clocks, because
they define the lane framing. Edge 0 is the first rising edge of clk_tx at which
rst_tx_n is sampled 1. The I word of every sample leaves after an even-numbered
edge and the Q word after the next edge, so the converter must count from the
same edge. The observation ADC must in the same way start every I word at an
even-numbered clk_obs edge counted from the release of rst_obs_n.

Power
-----

The supply pins are on M8. The SoC feeds them from M9 straps that cross the M8
pins at a pitch no wider than 40 µm, and the block's IR analysis assumes
sources only at those crossings. The block's static drop limit of 2.5% per rail
covers its own grid from the M8 pins down. Drops in hierarchy levels add, so
the SoC must budget its M9 grid and feeds separately. The block's analysis
assumes 1.5 mW for each of the eight 256x32 SRAMs and 3 mW for each of the two
256x64 SRAMs, with the logic power from the sustained workload's activity (to
be measured).

Scan
----

Tie test_mode and scan_en to 0 in functional operation. With test_mode at 1,
every clock root of the block selects scan_clk, the reset synchronizers are
bypassed, and scan_en shifts eight chains from scan_in[N] to scan_out[N] at up
to 100 MHz. Chains 0 to 4 hold the clk_core flops, and chains 5, 6 and 7 the
clk_cfg, clk_tx and clk_obs flops. In the hand-off of run r07 chains 0 to 3
hold 1,252 flops, chain 4 holds 1,253, and chains 5, 6 and 7 hold 301, 361 and
370. Each scan flop has only an inverting output, so a chain inverts at every
flop, and ``make scan-sim`` traces the parity of each chain. At-speed capture
is not supported.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout of the block
   * - LEF
     - outline, pins and routing blockages
   * - Liberty
     - timing abstract at the SS and FF corners, with the port budgets
   * - netlist
     - the routed Verilog netlist, with scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - one file for the functional mode and one for scan shift
   * - lane offset table
     - the worst data-to-clock offset of each DAC lane at each corner and edge

The SRAM views of the kit are typical-only, so timing through them in the
Liberty abstract is an estimate.

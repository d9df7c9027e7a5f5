==========================
Dianthus-DPD specification
==========================

Dianthus-DPD predistorts four antenna streams for one four-element panel column
of a 32T32R radio. Samples arrive from crest-factor reduction (CFR) as one
interleaved stream on clk_core. A crosstalk canceller removes the coupling from
each antenna's neighbours, a CORDIC finds each sample's envelope, and that
envelope indexes a depth-two memory-polynomial gain table per antenna. Each
antenna then leaves on its own DDR lane to the DAC. An update engine captures
reference and observation samples, runs block LMS for one antenna at a time and
swaps that antenna's tables between two of its samples. Software reaches the
block through AXI4-Lite.

The block is hardened flat in ASAP7 as ``dpd`` at 1.12 GHz. It holds about
52,000 cells (estimate) and ten SRAMs. What you see at the pins and registers
is given in the document "Dianthus-DPD interface". This document gives the
design behind it, with its budgets, and the chip team's hand-off is in
"Dianthus-DPD integration notes".

Function
========

Data flow
---------

A beat carries one 32-bit sample (I in [31:16], Q in [15:0]) and a 2-bit
antenna index. Four beats in antenna order 0, 1, 2, 3 in consecutive cycles form
an instant. The datapath is time-shared, so it takes one antenna-sample per
clk_core cycle and keeps a separate state for each antenna.

.. code-block:: text

   CFR stream -> input register -> crossbar -> canceller -> CORDIC -> table read
              -> gain stage -> rounding and saturation -> lane FIFO (x4) -> DDR lane (x4)

   observation lane -> capture -> observation FIFO -> update engine <- reference tap (canceller output)

The crossbar keeps the last XTALK_TAPS samples of every antenna. A sample waits
one cycle in it, until its upper neighbour of the same instant is in the input
register, so the canceller sees both neighbours of one instant. The canceller
forms 2·XTALK_TAPS complex products of 16-bit samples and 8-bit taps, subtracts
their sum from the antenna's own sample, and rounds and saturates the result to
16 bits. The CORDIC turns the cancelled sample into a 7-bit envelope index. The
gain stage reads G0 at idx(n) and G1 at idx(n-1) from the active half of the
antenna's two tables and forms x(n)·G0 + x(n-1)·G1. Bias rounding and
saturation to 16 bits follow, and the result is written into the antenna's lane
FIFO.

XTALK_TAPS sets the number of canceller taps on each side and can be 1, 2 or
3. It moves the size of the block more than any other parameter, while the
throughput and the latency stay the same for every value. The default is 1,
because that value comes nearest the planned size of about 52,000 cells in
trial synthesis of the whole block (ORFS synthesis at the slow corner, before
scan, placement and repair):

.. list-table::
   :header-rows: 1

   * - XTALK_TAPS
     - Cells
     - Cells without buffers
     - Cell area (µm²)
   * - 1
     - 54,247
     - 49,368
     - 11,000
   * - 2
     - 60,675
     - 55,051
     - 11,900
   * - 3
     - 68,211
     - 61,712
     - 12,800

Each further tap on both sides of every antenna adds four complex 16x8
multiplies to the canceller, about 6,500 cells with their pipeline registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Source
     - Contents
   * - clk_core
     - clk_core
     - 1.12 GHz
     - SoC PLL
     - datapath, table and capture SRAMs, update engine, FIFO write sides
   * - clk_cfg
     - clk_cfg
     - 560 MHz
     - SoC PLL, rising edges aligned with every second clk_core rising edge
     - AXI4-Lite slave and registers
   * - clk_tx
     - clk_tx
     - 491.52 MHz
     - converter PLL, asynchronous to clk_core
     - FIFO read sides, lane reader, DDR launch flops
   * - clk_lane0 to clk_lane3
     - dac0_clk to dac3_clk
     - 491.52 MHz
     - generated from clk_tx at the output pins
     - forwarded lane clocks
   * - clk_obs
     - clk_obs
     - 491.52 MHz
     - observation ADC, asynchronous to every other clock
     - DDR capture, observation FIFO write side
   * - scan_clk
     - scan_clk
     - 100 MHz
     - tester
     - every scan flop, in scan shift only

Throughput
----------

Four lanes of 245.76 MS/s need 983.04 M beats per second, which is 87.8% of
the 1,120 M beats per second that clk_core can accept. The block accepts one
beat in every cycle while its lane FIFOs have room.

Units and latency
=================

Latency counts clk_core edges from the edge that loads a beat into the input
register (edge 0) to the edge that writes the lane FIFO. The requirement is at
most 24 edges, which is set by the TDD turnaround budget. The FIFO write falls
on edge 21, so 3 cycles remain for a stage that timing later has to split.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Registers
     - Edges
   * - CFR input
     - input register at the pins, instant check
     - 1
     - 0
   * - crossbar
     - per-antenna history, one cycle of wait for the upper neighbour
     - 1
     - 1
   * - canceller
     - products, sum and subtract, bias rounding and saturation
     - 3
     - 2 to 4
   * - envelope CORDIC
     - pre-rotation (5), five stages of two micro-rotations (6 to 10), bias rounding (11), gain and saturation to the index (12)
     - 8
     - 5 to 12
   * - table stage
     - index and address registers, duplicated at each SRAM pair (13), SRAM read (14), read data register (15)
     - 3
     - 13 to 15
   * - gain stage
     - each 16x16 product in carry-save (16), the four products of each part summed in carry-save (17), final add (18)
     - 3
     - 16 to 18
   * - output stage
     - bias rounding (19), saturation (20)
     - 2
     - 19 to 20
   * - lane FIFO
     - write into the antenna's FIFO
     - 1
     - 21

The CORDIC follows the structure of the CORDIC16 reference design (sections
"cordic_pre_rotate_16.v", "cordic_round.v" and "gain_and_saturate.v"), cut down
to fit the budget. Counting one register after the pre-rotation, one after every
micro-rotation and rounding and a multi-register gain stage gives 25 to 29
edges, so two micro-rotations share each stage, the working width is 18 bits,
and the gain is a short constant (622/1024) applied in one stage. Ten
micro-rotations keep the envelope within one index step of floor(\|y\|/256).

Samples ride a delay line beside the CORDIC. Each antenna keeps x(n-1) and
idx(n-1), so both taps of a sample are read in one cycle from one table half,
and a swap is exact at a sample boundary. A per-antenna TABLE_VALID bit holds
the gain stage at unity until that antenna's tables have been loaded and
swapped.

The two-rotation CORDIC stage and the multiplier stages are the longest paths.
They can use SLVT cells within the limit of 35% of all cells.

The datapath unit bench measures the port-to-FIFO latency at 21 edges for
every antenna position, which leaves 3 edges of the bound of 24.

.. include:: arithmetic.rst

Flow control
============

Each lane FIFO holds 16 samples of 33 bits (I, Q and the capture marker).
cfr_ready is a register. It is low while any lane lacks room for every sample
in flight plus two, and it changes only between instants. The depth is derived
from what one lane must hold:

.. list-table::
   :header-rows: 1

   * - Share
     - Entries
     - Derivation
   * - samples in flight
     - 6
     - Up to 24 beats (the latency bound) are in the pipeline when the room is judged. One beat in four belongs to the lane.
   * - pointer synchronizers
     - 3
     - The read pointer reaches clk_core after one clk_tx and two clk_core cycles (about 4 ns), which is one sample at 4.07 ns a sample. The write pointer reaches clk_tx after one clk_core cycle, two synchronizer cycles and up to one cycle of sampling phase (about 7 ns), which is two samples at one write every 3.57 ns.
   * - start level
     - 3
     - The lanes start once every FIFO holds two samples, so the read side starts two samples behind. In a running stream it can be three samples behind, depending on the phase of clk_tx against clk_core.
   * - full-rate burst
     - 4
     - The rest of the 16 entries, or 5 while the read side is two samples behind.

At full rate a lane is written every 4 clk_core cycles (3.571 ns) and read every
2 clk_tx cycles (4.069 ns). A 128-beat burst writes 32 samples per lane in
114.3 ns, while 28.1 are read, so it leaves about four samples of excess. The
excess grows by 0.031 samples per beat, and a 256-beat burst (7.8 samples of
excess) always stalls.

The peak-rate figure is taken over a 128-beat burst that starts with the lane
FIFOs empty. The read side is then two samples behind, so the four samples of
excess meet five free entries and the burst passes without a stall, at 1,000
beats per 1,000 cycles, which is the goal. On a stream that already runs at
4 × 245.76 MS/s the read side can be three samples behind, and the same burst
then meets four free entries and stalls 2 to 8 cycles (942 to 985 beats per
1,000 cycles), depending on the phase of clk_tx against clk_core. The
testbench's bursts follow a paced stream at one phase of the two clocks, at
which they do not stall. Sustained traffic at 4 × 245.76 MS/s must see no stall
cycle after start-up. A deeper FIFO needs this derivation to be redone.

The observation FIFO holds 8 samples from clk_obs to clk_core. The engine takes
one sample every clk_core cycle, so the FIFO never fills.

Update engine
=============

The steps, the registers and the outcomes are given in "Dianthus-DPD
interface", section "Learning pass". The arithmetic of the offset search and the
update is in section "Arithmetic" above.

The engine shares each table SRAM's single port with the datapath through a
multiplexer in the wrapper. The CORDIC knows two cycles ahead which antenna the
table stage will read, and the engine uses only the cycles in which that
antenna's pair is not read (three in four at full rate). The engine computes
idx(k) with its own iterative CORDIC, bit-exact with the pipeline. It updates
one pair k at a time, each entry as a read-modify-write with saturation, so no
forwarding is needed.

The capture marker rides the lane FIFO, so the pairing of reference and
observation does not depend on the FIFO fill. When the marked sample is
launched on its lane, a toggle crosses from clk_tx to clk_obs through a
two-flop synchronizer. It arrives in one of two clk_obs cycles, so the first
captured observation sample can vary by one sample. The programmed OBS_DELAY
covers the converter and analog path, and the offset search over -1, 0 and +1
absorbs the uncertainty of the crossing.

The testbench's learning runs print the duration of a pass as 29,986 ns
(learn_unity) and 30,798 ns (learn_saturate), figures that sign-off's bench
records.

Resets
======

Each domain has its own active-low reset. rst_core_n and rst_cfg_n are
asynchronous at the pins and pass a two-flop synchronizer of plain flops, so
they assert and release on a clock edge of their domain. rst_tx_n and rst_obs_n
are driven synchronously to their own clocks, and their timing is constrained at
the ports. They pass the same synchronizer, so the framing edge 0 (the first
rising edge that samples the reset released) is the same in every run. The logic
behind each synchronizer uses a synchronous reset, since ASAP7's scan flops have
none. cfr_ready and the AXI ready and valid outputs are gated by their domain's
synchronized reset. Clock-gate wrappers force their enable in reset, so the
reset reaches every gated register. Every reset is also synchronized into each
domain that shares a FIFO with it, and a FIFO clears both pointers while either
of its domains is in reset.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - The datapath is flushed, cfr_ready is low, the lane and observation FIFOs are cleared, and the lanes send zero until they restart together. A learning pass ends as failed without a swap. Table and capture window accesses answer SLVERR, including one outstanding when the reset asserts, except a table write whose memory cycle was already done, which answers OKAY.
   * - rst_cfg_n
     - The AXI ready and valid outputs are low and the registers return to their reset values (bypass, taps zero), except TABLE_STATUS, which belongs to the clk_core domain and keeps its value. A write in progress takes effect only if its AW and W handshakes completed before the first clk_cfg edge that samples the reset low ("Dianthus-DPD interface", section "Resets"). A learning pass in its fill or capture ends as failed, because the reset values of BYPASS and the taps would reach the samples it captures, and a pass past its captures goes on. The engine holds the end of a pass until the registers take it, so an end during the reset is reported after it. You assert it only together with the interconnect's reset.
   * - rst_tx_n
     - The lanes stop after a whole sample and then send zero, the lane FIFOs are cleared and samples in flight are dropped at the FIFO write. cfr_ready stays low until the clk_tx side is out of reset and the datapath is empty. A pass between marking and the end of both captures fails.
   * - rst_obs_n
     - The observation FIFO is cleared. A pass between marking and the end of both captures fails.

A reset must last long enough for its synchronizer, for the reset's view in
every other domain that it reaches, for the datapath flush where samples in
flight must be dropped, and for three cycles of the slowest clock that it
reaches, which clear the FIFO pointers and the clock-gate latches. The flush is
the latency bound, 24 clk_core cycles (21.4 ns).

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Other domains
     - Flush
     - Three slowest cycles
     - Sum
     - Minimum length
   * - rst_core_n
     - 1.8 ns
     - 4.1 ns (clk_tx, clk_obs)
     - 21.4 ns
     - 6.1 ns (clk_tx)
     - 33.4 ns
     - 40 ns
   * - rst_cfg_n
     - 3.6 ns
     - none
     - 21.4 ns (window access)
     - 5.4 ns (clk_cfg)
     - 30.4 ns
     - 40 ns
   * - rst_tx_n
     - 4.1 ns
     - 1.8 ns (clk_core)
     - 21.4 ns
     - 6.1 ns (clk_tx)
     - 33.4 ns
     - 20 clk_tx cycles (40.7 ns)
   * - rst_obs_n
     - 4.1 ns
     - 1.8 ns (clk_core)
     - none
     - 6.1 ns (clk_obs)
     - 12.0 ns
     - 20 clk_obs cycles (40.7 ns)

For rst_cfg_n the same 21.4 ns covers a window access that the engine has
already taken, which runs to its end on clk_core within 24 cycles. rst_obs_n
needs no flush, and it is given the figure of rst_tx_n. Every clock must run while a reset is asserted.

Floorplan
=========

Outline
-------

The outline is 2:1 with the long edge south, sized for 53% starting utilization
(standard cells and macros over the core area).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - standard cells
     - 52,000 cells at about 0.125 µm² (flops about 0.3 µm², logic about 0.08 µm²): 6,500 µm²
   * - table SRAMs
     - 8 × fakeram7_256x32 of 8.36 × 42 µm: 2,809 µm²
   * - capture SRAMs
     - 2 × fakeram_256x64 of 16.72 × 42 µm: 1,404 µm²
   * - core area
     - (6,500 + 4,213) / 0.53 = 20,200 µm²
   * - outline
     - about 201 × 101 µm

The cell count is an estimate, and the first synthesis settles the outline.

SRAM row
--------

The table reads, the shadow-table writes and the capture SRAMs are the
widest data, so the ten SRAMs form one row along the north edge, 42 µm deep,
and the logic flows south from them to the lanes. The kit's SRAM pins are all on
one long side of the macro. Each antenna's G0 and G1 SRAMs are placed as a
mirrored pair with both pin sides facing a shared channel about 10 µm wide, and
the two capture SRAMs are paired in the same way. The
channel holds the pair's address, data and enable registers and its hold
buffers, so the index, read-data and shadow-write buses never cross more than
half the row in one clk_core cycle.

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Content
     - Width
   * - west end
     - capture pair (reference, observation), near the engine and the AXI logic
     - 43.4 µm
   * - centre
     - table pairs of antennas 0 and 1
     - 2 × 26.7 µm
   * - north centre
     - clk_core pin, in the gap between the second and third pair
     - about 6 µm
   * - centre
     - table pairs of antennas 2 and 3
     - 2 × 26.7 µm

With 2 µm halos the row takes about 173 µm and leaves about 28 µm at the east
end for standard cells. The clk_core pin lies at the centre of the four table
pairs, which carry most of the clock's SRAM load. The capture pair at the west
end moves the table pairs east, so the pin stands at x = 133.74 µm, 26.8 µm
east of the centre of the edge (the LEF of run r22). Below the row about
201 × 56 µm (11,300 µm²) remains for the logic, which the standard cells fill to
about 57% (estimate).

Logic placement
---------------

The placement follows the data flow from north to south:

* the gain stage under the table pairs,
* the CORDIC and the canceller below it,
* the crossbar and the CFR input registers along the south edge at their byte
  groups,
* the lane FIFOs and readers behind their lanes,
* the update engine, the register file and the AXI slave on the west side, next
  to the capture SRAMs.

Each lane's launch flops, XORs and output buffers are fenced within a few µm of
the lane's pins, so that data and clock see the same wire. The observation
capture flops are placed at the observation pins. The scripts find every macro,
fence and pin group by query.

Pins
----

The converter macro fixes the order of the 82 south pins, from west to east:

.. code-block:: text

   dac0 lane | cfr_data[7:0] | dac1 lane | cfr_data[15:8] | observation lane | clk_tx |
   cfr_valid | cfr_ready | cfr_antenna[1:0] | cfr_data[23:16] | dac2 lane | cfr_data[31:24] | dac3 lane

Inside each lane the order is data[0] to data[3], clock, data[4] to data[7], and
the observation lane uses the same order with clk_obs. The CFR bytes therefore
sit between the lanes, and their wires cross the lane launch logic on the way
north. The fences keep the launch cells at the pins and leave routing channels
between them for the CFR bytes. The AXI4-Lite ports, irq, clk_cfg, scan_clk,
the resets and the test ports (139 pins) are on the west edge below the SRAM
row. clk_core is the only north pin.

Clocking
========

Clock roots
-----------

Every functional clock passes a clock multiplexer at its root that selects
scan_clk while test_mode is 1. In the functional SDC, test_mode and scan_en are
held at 0 by case analysis, and in the shift SDC at 1. clk_cfg is timed together
with clk_core at their fixed 1:2 phase. The block uses no clock groups. Every
crossing between asynchronous clocks has a ``set_max_delay
-ignore_clock_latency`` of one clk_core period and a ``set_false_path -hold``,
so the crossing's delay stays bounded.

clk_core
--------

clk_core enters at the north centre and drives one tree of SLVT clock buffers
(BUFx12f, BUFx8 and BUFx4), built with the clock wires estimated on M5 (in
effect from run r09; the flow version ignores the SET_RC_TCL setting that
earlier runs used, and reads LAYER_PARASITICS_FILE). The
root multiplexer is resized to SLVT and every clock gate to ICGx4 SLVT before
the tree is built, because each drives a whole branch, and the tree builder
balances the gated branches against the free ones by level. The SRAM clock
pins are taken off the root before the tree is built, so that the builder does
not give them a macro tree of their own, and are then hung one level above
the register leaf nearest to them, behind a leaf buffer for each pair (from
run r09; one buffer served two pairs in run r08). Each SRAM clock pin loads
25 fF, as much as about 40 register clock pins, so from run r11 the pair's
buffer stands in the channel between the pair's two clock pins and the long
wire from the branch carries only the buffer's input; in run r09 the buffer
stood beside the branch driver and drove 50 fF through up to 70 µm of M2 and
M3. The clock trees are routed on the platform's layers: the nets that
drive clock cells from M4 up (95% of their wire on M4 to M7 in run r19) and
the leaf nets on any layer (70% on M2 and M3). Routing the trunks on M5 to
M7 with a double-width rule, as first planned, took the tracks over the
SRAMs, which block M1 to M4, and sent signal nets between the pairs' channels
round the SRAM row (run r19b: -309 ps of setup before repair at global
route, against -52 ps), so it is not used. The
targets are a skew of 80 ps and an insertion delay of 350 ps at SS. The
insertion delay is budgeted by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Run r07, SS, placement estimate, one late path
   * - pin and root multiplexer
     - 50 ps
     - 92 ps (48 ps at the pin with the specified driver, 44 ps in the multiplexer)
   * - trunk from the north-centre pin to the region drivers
     - 100 ps
     - 110 ps, of which 78 ps are five delay buffers that balance the gated branches
   * - tree to the leaves, SRAM clock pins included
     - 170 ps
     - 192 ps on the path read, to a sink at 393.9 ps
   * - margin
     - 30 ps
     -
   * - total
     - 350 ps
     - 322.7 to 567.1 ps (one branch slowed by SRAM clock pins hung straight on it)

The budget is missed in the first full pass. On the routed block of run r07,
with the sign-off SPEF, clk_core's sinks arrive between 266.2 and 526.1 ps at
SS (skew 259.9 ps); every late sink hangs on the one branch where four SRAM
clock pins stayed without the leaf buffer that the tree hook meant to give
them. In run r09, with a leaf buffer for each SRAM pair and the clock wires
estimated on M5, the registers arrive from 272.0 ps and the latest sink is the
clock pin of the SRAM ``pair[3].u_tap1`` at 381.7 ps (skew 109.7 ps at SS,
89.0 ps at FF), about 70 µm of wire from its leaf buffer, which stands beside
the branch driver; that run missed the budget by 31.7 ps of insertion and
29.7 ps of skew. In run r11, with each pair's buffer between its pins, the
sinks arrive from 264.7 to 342.9 ps at SS (skew 78.2 ps; 169.4 to 218.6 ps
and 49.2 ps at FF), which meets both targets, the skew by 1.8 ps (parasitics
extracted with the platform's rules). In run r15, signed off, they arrive from
269.0 to 333.1 ps at SS (skew 64.1 ps; 41.2 ps at FF, sign-off SPEF), and in
run r17 from 269.6 to 336.2 ps (skew 66.6 ps; 43.5 ps at FF), and in run r19
from 260.8 to 329.5 ps (skew 68.6 ps; 43.1 ps at FF).

clk_cfg's tree is delayed at its root by SLVT buffers until its mean arrival at
the registers of the clk_core crossings matches clk_core's mean arrival there,
within 30 ps, since the two clocks are timed together and the difference adds
directly to the skew of every crossing path. The tree stage aims clk_cfg 10 ps
ahead of clk_core in its estimate. In run r07, aimed on the platform's clock
wire estimate, clk_cfg ended 47.3 ps late after routing; in run r09, aimed on
the M5 estimate with 10 buffers, it ended 5.6 ps late at SS and 3.4 ps early
at FF, and in run r11 10.8 ps late at SS and 1.4 ps early at FF (parasitics
extracted with the platform's rules).

clk_tx and the lanes
--------------------

clk_tx enters at the south centre. After the root multiplexer, one leaf buffer
for each lane drives that lane's 18 launch flops and nothing else, and another
branch feeds the FIFO read sides and the lane reader. The insertion delay is at
most 350 ps. In run r07 it is 180.8 to 212.0 ps at SS (placement estimate).

Every DAC pin, data and clock alike, is driven by a rising-edge flop and a
falling-edge flop on the lane's leaf, an XOR2 of their outputs and an output
buffer. Each flop loads its bit XORed with the other flop's output, so the pin
changes exactly at a clock edge without a glitch. The lane clock uses constant
bits 1 and 0. Data and clock leave through the same cells from one leaf, so
every path to a pin is an ordinary flop-launched path and needs no timing
exception. clk_laneN is a generated clock on dacN_clk with clk_tx as master,
following both edges.

The data chain's inverter also feeds the other edge's XOR, so with the same
cells the data arrived up to 81 ps after its lane clock at SS, and in run r15
the lane windows had +2.1 ps of setup against +70.9 ps of hold there. The
routed-block ECO puts each data chain's inverters, XOR and output buffer in
LVT and leaves the clock chain in RVT: with the same outline and pins no wire
changes, and the windows read +34.7 ps of setup and +43.4 ps of hold at SS in
run r17 (+40.6 and +81.4 ps at FF).

The converter delays its clock by a quarter period (509 ps) and samples in the
middle of each 1,017 ps bit, so the budget of ±120 ps between each data bit and
its lane clock at the pins leaves 389 ps either side for the converter. The
per-lane table of worst data-to-clock offsets at each corner and edge is
measured on the final layout by check-lanes: -35.3 to -3.7 ps at SS and -11.7
to +2.0 ps at FF in runs r19 and r21.

clk_obs
-------

Observation data is valid from 350 ps before to 350 ps after each clk_obs edge
at the pins and is captured without a trimmable delay. For a capture flop with
clock insertion delay L and a data path d from the pin:

.. code-block:: text

   setup slack = 350 ps + L - d - t_setup
   hold slack  = 350 ps - L + d - t_hold

The hold slack shrinks towards d - t_hold as L approaches 350 ps, and with OCV
it goes negative there. The capture flops are therefore on the first branch
after the root multiplexer, and their clock arrival L is held to at most
200 ps, which leaves a hold slack of at least 150 ps plus d - t_hold. The
plan put L at about 100 to 200 ps. A smaller L is not a fault: it adds to the
hold slack what it takes from the setup slack, which is still 350 ps + L - d -
t_setup. The FIFO write side follows on later branches. The insertion delay
is at most 350 ps.

The placer puts the clk_obs multiplexer beside the clk_obs pin, a few µm from
the capture flops at the observation pins, but the tree builder moves a cell
that selects or gates a clock to the centre of its loads: up to run r16 it
took the multiplexer 120 µm into the block, the capture flops sat on the
tree's leaves, and clk_obs reached them 204.1 to 217.8 ps after the pin at SS
(run r15). The tree stage therefore holds the multiplexer in place through
the tree, and then hangs the sixteen capture flops on one buffer of their own
on the multiplexer's output, 5.5 µm from it. In run r17 clk_obs reaches them
94.8 to 97.5 ps after the pin at SS and 48.0 to 53.8 ps at FF, and the rest
of the domain at up to 220.4 ps; the obs_data window keeps a hold slack of
248.9 ps at SS and 290.2 ps at FF and a setup slack of 310.4 ps at SS (the
project's openroad session with sign-off's SDC and SPEF). Sign-off lists the
capture flops as registers clocked apart for their pin window, so that they
are left out of the port-register skew of clk_obs. Run r19 gives 94.0 to
97.1 ps at SS and 48.4 to 54.0 ps at FF, below the plan's 100 ps at both
corners and within the limit of 200 ps.

Clock-pin slew
--------------

Sign-off holds every register clock pin to 60 ps of slew at the typical
corner. The tree builder's sink clusters stay within a diameter, but on the
small trees the H-tree's lowest branches can drive registers directly over
50 to 60 µm: in run r09 two such clk_obs nets reached 60.64 ps, routed, where
every other register clock pin stayed at 34 ps or less. From run r11 the tree
stage splits each register clock net whose slew the placement estimate puts
over 40 ps at either corner: the half of its sinks farther from the driver
moves to a copy of the driver on the same parent net, placed at that half's
centre, so both halves keep their level in the tree (``flow/clock_leaves.tcl``).
In run r11 it split one clk_obs and one clk_tx net, and the worst register
clock-pin slew at TT was 38.3 ps (sign-off); in run r15 it split two clk_obs
nets and one clk_tx net, and the worst was 39.1 ps.

Margins on the routed block
---------------------------

The routed block's last timing step makes threshold swaps only, which keep
every cell's outline and pins and so every wire (``make eco``). Setup: on a
scratch copy that is extracted and routed globally afresh, every endpoint
under 25 ps at the slow corner gets faster cells. Hold: in sign-off's own
constraints of each mode, one corner a session, every endpoint under 8 ps at
the fast corner gets RVT cells on its worst path, unless setup through them
at the slow corner would fall under 25 ps. 8 ps is more than the 4 to 6 ps by
which hold inside a block can read worse in flat timing at the SoC's top. The
hold step matters in shift mode, where the flow leaves scan_clk's
register-to-D hold unrepaired (its constraints) while sign-off times those D
pins (design review S13). In run r21 the steps made 127 setup swaps and one
hold swap: +24.1 ps of functional setup at SS and +8.4 ps of hold at FF in
both modes, with 10.86% of the cells in SLVT. With the chains in clock leaf
order (run r24) they made 45 setup swaps and no hold swap: +23.9 ps of
functional setup at SS, and +10.6 ps (functional) and +9.6 ps (shift) of hold
at FF, with 11.27% of the cells in SLVT.

Scan
====

Scan flops replace the plain flops by script after floorplanning, and the
chains are stitched by location after global placement. Once the clock trees
are built, each domain is stitched again in the order of its clock leaves,
depth first through the tree, and cut into the same chains, so that
consecutive flops share a leaf buffer. There are eight chains, from scan_in[N]
to scan_out[N]:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 4
     - clk_core
   * - 5
     - clk_cfg
   * - 6
     - clk_tx
   * - 7
     - clk_obs

The chains of one domain are balanced in length: the five clk_core chains hold
1,252 flops each and one more in chain 4, and chains 5, 6 and 7 hold 301, 361
and 370 flops (runs r07 to r24). Within a chain, the flops of one clock leaf
stand together, and falling-edge flops come first. A link between two leaves
has the leaf skew and the derate of the clock paths below their split against
it, with no logic to cover them, so the leaf order keeps such links to about
one per leaf (625 of 7,285 links in run r23, against 5,060 when stitched by
location). No chain ends
on a synchronizer's first stage, because the scan-out wire would load that flop
and shorten its resolution time. In shift mode every root multiplexer selects
scan_clk, the reset synchronizers are bypassed, and every clock gate is enabled
through its test enable, which is tied to scan_en. At-speed capture is not a
target, so there is no capture-mode SDC.

In shift mode scan_clk enters every tree at its root multiplexer, so it
reaches each domain's registers as late as that domain's own tree: in run r09
the clk_obs and clk_tx registers about 100 ps before the clk_core ones at SS.
The timer keeps the hold check at a scan flop's D input with scan_en held at 1,
since the kit's scan flop has no conditional arcs, and the paths from the
observation FIFO's entries (clk_obs) to its read register (clk_core) missed
hold there by up to 36.8 ps at FF. From run r11 the tree stage puts SLVT delay
buffers on the scan_clk input of the clk_obs and clk_tx multiplexers, which
only test mode selects, until each domain's mean scan_clk arrival at its
registers is within 8 ps of clk_core's. clk_cfg follows clk_core through its
own balance, whose buffers stand behind its multiplexer. The functional
clocks pass none of these buffers. In run r11 seven buffers went before the
clk_obs multiplexer and six before the clk_tx one, and the worst shift-mode
hold at FF was +5.9 ps (sign-off); in run r15 the same counts went in, and
the worst was +7.8 ps.

Power
=====

The power grid uses these layers:

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - followpins on every standard-cell row
   * - M5, M6
     - straps, as in the platform
   * - M7, M8
     - the block's mesh, with the supply pins on M8

Signal routing stops at M7. The SoC feeds the block from M9 straps that cross
the M8 supply pins at a pitch no wider than 40 µm, and the IR analysis places
its sources only at those crossings. The static drop limit is 2.5% of the
supply on each rail, within the block.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - 8 table SRAMs at 1.5 mW each
     - 12 mW (specified assumption)
   * - 2 capture SRAMs at 3 mW each
     - 6 mW (specified assumption)
   * - logic, from the sustained workload's activity
     - 29.8 mW at TT in run r24, of 79.3 mW in all (30.0 mW of 79.5 mW in run r11);
       sign-off counted 49.5 mW in the SRAMs from their typical views and the
       assumed figures (estimate)

The SRAM views are typical-only, so every timing or power figure that rests on
them is an estimate. Timing through the SRAMs carries a 10% derate.

Verification
============

The Python reference model (``model/dpd_model.py``) is bit-exact with the
section "Arithmetic" and the framing rules of the CFR stream. Its directed tests
cover the arithmetic cases of the design review, and each of them is also run
on a wrong input that must fail. The model writes the top-level test vectors into
``tests/cases``.

The top-level testbench drives the ports only and is written from this
specification and the interface document. Its runs cover the sustained workload
(which also gives the activity for power), a peak-rate burst, each reset alone
in mid-traffic and all together, AXI accesses, learning passes and broken
instants. The latency bound is checked on the datapath's own unit bench, where
the FIFO write is visible.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - port to FIFO write
     - 24 edges
     - 21 edges on every antenna (datapath unit bench)
   * - peak rate over a 128-beat burst
     - 1,000 beats per 1,000 cycles
     - 1,000 (testbench, workload run)
   * - stall cycles at 4 × 245.76 MS/s
     - 0
     - 0 (testbench, workload run)
   * - data to lane clock at the pins
     - ±120 ps
     - -34.8 to -8.2 ps at SS, -12.4 to +0.3 ps at FF (run r24, routed; -35.3 to -3.7 ps at SS in runs r19 and r21; -6.6 to +21.2 ps at SS in run r15, before the LVT data chains)
   * - clk_core skew
     - 80 ps
     - 59.2 ps at SS, 44.7 ps at FF (run r24, routed; 68.6 ps in runs r19 and r21, 109.7 ps in run r09, 259.9 ps in run r07)
   * - insertion delay of clk_core, clk_tx and clk_obs
     - 350 ps
     - 335.1, 195.8 and 217.3 ps at SS (run r24, routed; clk_core 329.5 ps in runs r19 and r21, 381.7 ps in run r09)
   * - clock arrival at the observation capture flops
     - 200 ps
     - 94.5 to 97.7 ps at SS (run r24, routed), below the plan's 100 to 200 ps (section "clk_obs")
   * - SLVT share of cells
     - 35%
     - 11.27% (run r24, routed; 10.86% in run r21)
   * - cells at synthesis, buffers and ties aside
     - 78,000 (1.5 times the planned 52,000)
     - 49,826 (54,706 with buffers and ties)
   * - die area
     - 22,864 µm² (the outline at RTL freeze)
     - 22,863.8 µm²
   * - static IR drop per rail
     - 2.5%
     - 1.44%, fed at the M9 crossings (run r24, sign-off, estimate; 1.45% in runs r19 and r21)

RTL freeze
==========

The RTL is frozen from the commit that adds this section. The content of
``rtl/`` has not changed since commit f9aee57, and it passed the bench,
mutants, coverage, gate-level simulation and equivalence checks of sign-off
in runs r07, r09, r11 and r15 to r21. A later change to the RTL needs a reason from a report, a review
or a failing test. The die outline that 53% starting utilization gave is
213.84 x 106.92 µm (22,863.8 µm²), with a core of 211.68 x 104.76 µm.

Dianthus-DPD interface
======================

This document gives everything that is visible at the ports of the block ``dpd``:
the pins, their timing, the register map, the two memory windows and the outcome
wherever two requests meet on one address or resource. You can verify the block
from it without reading the RTL. Number formats and the arithmetic are given in
the specification, section "Arithmetic".

Ports
-----

Every port is a scalar or a packed vector. Resets are active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.12 GHz
   * - clk_cfg
     - in
     - 1
     -
     - AXI4-Lite clock, 560 MHz, rising edges aligned with every second clk_core rising edge
   * - clk_tx
     - in
     - 1
     -
     - converter clock, 491.52 MHz, asynchronous to clk_core
   * - clk_obs
     - in
     - 1
     -
     - observation clock, 491.52 MHz, at the frequency of clk_tx and from the same reference, at any phase against every other clock
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only while test_mode is 1
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - reset of the clk_core domain
   * - rst_cfg_n
     - in
     - 1
     - asynchronous
     - reset of the clk_cfg domain, asserted only together with the interconnect's reset
   * - rst_tx_n
     - in
     - 1
     - clk_tx
     - reset of the clk_tx domain, asserted and released synchronously to clk_tx
   * - rst_obs_n
     - in
     - 1
     - clk_obs
     - reset of the clk_obs domain, asserted and released synchronously to clk_obs
   * - cfr_valid
     - in
     - 1
     - clk_core
     - a beat is offered
   * - cfr_ready
     - out
     - 1
     - clk_core
     - the block accepts the beat
   * - cfr_data
     - in
     - 32
     - clk_core
     - sample, I in [31:16] and Q in [15:0]
   * - cfr_antenna
     - in
     - 2
     - clk_core
     - antenna index of the beat
   * - dacN_data (N = 0 to 3)
     - out
     - 8
     - clk_laneN
     - DAC lane N, double data rate
   * - dacN_clk (N = 0 to 3)
     - out
     - 1
     - clk_tx
     - forwarded lane clock N, a copy of clk_tx
   * - obs_data
     - in
     - 8
     - clk_obs
     - observation lane, double data rate
   * - axi_awaddr, axi_araddr
     - in
     - 16
     - clk_cfg
     - AXI4-Lite addresses; bits [1:0] are ignored
   * - axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready
     - per AXI4-Lite
     - 1
     - clk_cfg
     - AXI4-Lite handshakes
   * - axi_wdata, axi_rdata
     - per AXI4-Lite
     - 32
     - clk_cfg
     - write and read data
   * - axi_wstrb
     - in
     - 4
     - clk_cfg
     - byte strobes; only 4'b1111 is accepted
   * - axi_bresp, axi_rresp
     - out
     - 2
     - clk_cfg
     - OKAY (0), SLVERR (2) or DECERR (3)
   * - irq
     - out
     - 1
     - clk_cfg
     - interrupt, a register that follows STATUS and IRQ_ENABLE one clk_cfg cycle after either changes, high while any enabled status bit is set
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs

AXI4-Lite has no AxPROT or AxCACHE ports on this block, because the block does
not use them.

The block takes one write and one read at a time. AWREADY stays 0 from the AW
handshake and WREADY from the W handshake until the B handshake, and ARREADY
stays 0 from the AR handshake until the R handshake. A write is taken up once
both its AW and W handshakes have completed. Accesses are served in the order in
which they are taken up, a write first when a write and a read are taken up at
the same edge, and each takes effect no later than the edge at which its BVALID
or RVALID rises.

Port timing
-----------

All budgets count from the mean arrival of the port's clock at the block's
registers, except the lane ports, which are timed against the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - cfr_*
     - 0 ps, 430 ps
     - 0 ps, 430 ps
   * - axi_*, irq
     - 0 ps, 800 ps
     - 0 ps, 800 ps
   * - rst_tx_n, rst_obs_n
     - 0 ps, 800 ps from their own clock
     -
   * - dacN_data
     -
     - within 120 ps of dacN_clk at the pins, both edges
   * - obs_data
     - valid from 350 ps before to 350 ps after each clk_obs edge at the pins
     -

Every port is specified with a BUFx4 driver and a 10 fF load.

CFR stream
----------

A beat is transferred on a rising clk_core edge at which cfr_valid and cfr_ready
are both 1. Beats come in instants: four beats carrying antennas 0, 1, 2 and 3,
in that order, in four consecutive cycles. cfr_ready changes only between
instants, so once the antenna 0 beat of an instant is accepted, cfr_ready stays 1
for the next three cycles.

An instant that does not arrive whole is broken. These cases break an instant:

* a cycle inside an instant in which cfr_valid is 0,
* a beat whose antenna index is not the one expected,
* a beat with an index other than 0 while no instant is open.

The block then sets STATUS.INSTANT_ERROR, discards every beat of the broken
instant at the lane FIFO, and starts a new instant at the next beat with index 0.
A beat with index 0 that breaks an open instant starts the next one. Discarded
beats still pass the datapath and update the per-antenna history (the previous
samples that the canceller and the gain stage use), exactly as accepted beats do.

cfr_ready is a register. It is 0 while any lane FIFO lacks room for every sample
in flight plus two, while the clk_core domain is in reset, and while the clk_tx
domain is in reset. At full rate the block accepts one beat every cycle.

When rst_tx_n is first sampled 0 at clk_tx edge a, cfr_ready is 0 from at most
7.4 ns after edge a (one clk_tx cycle and six clk_core cycles, three of them for
an instant that is being accepted), and it can fall as early as 3.8 ns after it.
Beats accepted in between are dropped at the FIFO write.

DAC lanes
---------

Each lane carries one antenna. A lane word is 16 bits per clk_tx cycle: bits
[15:8] are driven after the rising edge and bits [7:0] after the falling edge.
Words alternate I and Q of one sample, so a lane carries 245.76 MS/s. dacN_clk
is high after each rising clk_tx edge and low after each falling one, and leaves
the block through the same cells as the data, so data and clock are edge
aligned. The converter delays its clock by a quarter period to sample.

Lane framing counts clk_tx rising edges. Edge 0 is the first rising edge of
clk_tx at which rst_tx_n is sampled 1. The I word of a sample is driven after an
even-numbered edge and its Q word after the next, odd-numbered edge. The four
lanes start together on one even edge, once every lane FIFO holds at least two
samples, and then carry the same instant in the same clk_tx cycles.

An instant whose last beat is accepted at time t is in every lane FIFO, and is
read at any sample slot from t + 24.9 ns on (21 clk_core cycles to the FIFO
write and three clk_tx cycles for the write pointer to cross). With the lanes at
their start level, where at most one earlier sample of the lane is still waiting
when the instant can first be read, the clk_tx edge after which its I word is
driven comes at most 35.1 ns after t. The lane's clock-to-pin delay, given in the
timing views, comes on top. If any lane
FIFO is empty at a sample slot, all four lanes send zero for that slot and the
underflow count rises by one. While the clk_tx or clk_core domain is in reset,
and until the lanes restart, every lane sends zero.

If rst_tx_n is first sampled 0 at edge a, the launch flops are reset at the
first even edge after a, which is a+2 for an even a and a+1 for an odd a. The
last sample sent is therefore whole: its I word leaves after edge a (even a) or
a-1 (odd a) and its Q word after the next edge. dacN_clk gives no pulse after
the reset edge, and its first pulse after the reset follows edge 2 of the new
framing. The data pins can show one nonzero byte in the half cycle after the
reset edge and are zero from the next falling edge. The sample slot after the
last whole sample never reaches the pins, and whether it counts as an underflow
when its FIFOs are empty is free.

Observation lane
----------------

obs_data uses the lane word format inbound: bits [15:8] are sampled at the rising
edge of clk_obs and bits [7:0] at the following falling edge. Words alternate I
and Q. Edge 0 is the first rising edge of clk_obs at which rst_obs_n is sampled
1, and the I word of every observation sample starts at an even-numbered edge.

Resets
------

Each reset stops its own domain and clears every FIFO that the domain shares.
The table gives the effect of each reset asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_core_n
     - 40 ns
     - datapath flushed; cfr_ready 0; an instant cut by the reset does not set STATUS.INSTANT_ERROR, although beats of it that the source offers after the reset do (an index other than 0 while no instant is open), and whether a break in the last three clk_core cycles before the domain enters reset sets it is free; lane and observation FIFOs cleared; lanes send zero until they restart together; a learning pass ends as failed without a swap; TABLE_VALID and ACTIVE_HALF return to 0, so every antenna runs at unity gain until its tables are swapped in again (the table memories keep their contents); table and capture windows answer SLVERR, including an access outstanding when the reset asserts, except a table window write whose entry was already written, which answers OKAY (see "Errors")
   * - rst_cfg_n
     - 40 ns
     - AXI ready and valid outputs 0; registers return to their reset values, except TABLE_STATUS, which belongs to the clk_core domain and keeps its value; a write in progress takes effect or not as given below
   * - rst_tx_n
     - 20 clk_tx cycles
     - lanes send zero; lane FIFOs cleared; cfr_ready 0 until the tx side is out of reset and the datapath is empty; samples in flight are dropped at the FIFO write; a learning pass between marking and the end of both captures fails
   * - rst_obs_n
     - 20 clk_obs cycles
     - observation FIFO cleared; a learning pass between marking and the end of both captures fails

Every clock must run while a reset is asserted. rst_core_n and rst_cfg_n are
synchronized with two plain flip-flops, so cfr_ready and the AXI handshake
outputs fall from a clock edge two cycles after the reset asserts, in the same
cycle in which the domain's logic enters reset. No port accepts a transfer while
the logic behind it is in reset.

When rst_cfg_n asserts alone, let edge r be the first rising clk_cfg edge at
which it is sampled 0. rst_cfg_n is asynchronous, so a fall within a flop's setup
and hold window can be sampled at either of the two edges around it. The AXI
ready and valid outputs are 0 from just after edge r+1. A handshake can
therefore still complete at edges r and r+1, but a response whose handshake has
not completed by edge r+1 is never given.

A write in progress takes effect if both its AW and W handshakes completed at an
edge before r, and otherwise it changes nothing. If the block accepted a read at
an earlier edge and has not yet raised that read's RVALID when the write's
handshakes complete, the write waits for the read, and it takes effect only if
the read's RVALID rose at an edge before r. A write that takes effect is carried
out in the clk_core domain whether or not its B response is given:

* a table window write lands in the shadow half within the window's access time,
* TABLE_CONTROL.SWAP swaps the antennas that it would swap without the reset,
* LEARN_CONTROL.ABORT ends the pass with FAIL_ABORT, as it would without the
  reset,
* LEARN_CONTROL.START starts a pass, which then ends at once as failed with
  FAIL_CFG_RESET (see "Learning pass").

The end of a learning pass is shown in STATUS and LEARN_STATUS at the first
clk_cfg edge after the clk_core edge at which the pass ends. An end shown by
edge r-1 is cleared with STATUS and is not shown again, although a read whose
RVALID rises at edge r still returns it. Any later end, including one while the
registers are in reset, is shown once the registers are out of reset, unless the
clk_core domain also enters reset before they are out of it. Then both domains
are in reset together, and the end is lost.

A write to any other register is overwritten by its reset value in either case,
and a read changes nothing. Note that a write whose handshakes complete at edge
r or r+1 never takes effect, although the block accepts it.

The table update engine that serves the windows and the engine commands is in
the clk_core domain, so rst_cfg_n does not stop an access that the engine has
already taken. Such an access runs to its end: a table window write that takes
effect by the rule above lands at the next free cycle of its memory, and a read
or a write that does not take effect changes nothing. Its response is never
given. It ends within 24 clk_core cycles, and so before a reset of the minimum
length ends, unless its antenna's beats arrive in every cycle. Then it waits for
as long as they do (see "Requests that meet"), and rst_core_n asserted before it
lands cancels it, as rst_core_n cancels any window access.

Until that access has ended, every access that needs the engine is answered at
once with SLVERR and read data 0, and has no effect. These are table window reads
and writes, capture window reads, writes of TABLE_CONTROL with a SWAP bit set,
and writes of LEARN_CONTROL with START while no pass is busy or with ABORT while
one is. Other accesses are served as usual. An
access is answered only by its own completion, never by that of an access from
before the reset.

Register map
------------

Registers are 32 bits wide in the clk_cfg domain. Reserved bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x44504401
     - block identifier and version
   * - 0x0004
     - CONFIG
     - RW
     - 0x00000001
     - [0] BYPASS: unity gain on every antenna
   * - 0x0008
     - STATUS
     - W1C
     - 0x00000000
     - [0] INSTANT_ERROR, [1] UNDERFLOW, [2] PASS_DONE, [3] PASS_FAILED, [4] SWAP_REFUSED
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [4:0] one enable per STATUS bit
   * - 0x0010
     - UNDERFLOW_COUNT
     - RO, write clears
     - 0x00000000
     - [15:0] sample slots sent as zero after the lanes started, saturating
   * - 0x0014
     - LEARN_CONTROL
     - RW
     - 0x00001800
     - [1:0] ANTENNA, [13:8] MU_SHIFT, [30] ABORT (write 1), [31] START (write 1); bits 30 and 31 read 0
   * - 0x0018
     - LEARN_STATUS
     - RO
     - 0x00000000
     - [0] BUSY, [3:1] STEP, [5:4] ANTENNA of the pass that runs or last ended, [7:6] OFFSET chosen (two's complement), [8] FAIL_UNDERFLOW, [9] FAIL_KILLED (a discarded beat of the antenna), [10] FAIL_TX_RESET, [11] FAIL_OBS_RESET, [12] FAIL_CORE_RESET, [13] FAIL_ABORT, [14] FAIL_CFG_RESET
   * - 0x001C
     - OBS_DELAY
     - RW
     - 0x00000000
     - [15:0] observation samples between the marker's event and the first captured sample
   * - 0x0020
     - LOOP_GAIN
     - RW
     - 0x40000000
     - [31:16] I, [15:0] Q of g, 14 fraction bits
   * - 0x0024
     - TABLE_CONTROL
     - WO
     - 0x00000000
     - [3:0] SWAP: write 1 to swap the halves of that antenna's tables and set its TABLE_VALID; reads 0
   * - 0x0028
     - TABLE_STATUS
     - RO
     - 0x00000000
     - [3:0] TABLE_VALID, [11:8] ACTIVE_HALF
   * - 0x0100 + 0x20·a + 0x10·s + 4·k
     - XTALK_TAP
     - RW
     - 0x00000000
     - tap k of antenna a on side s (0: antenna a-1, 1: antenna a+1); [15:8] I, [7:0] Q, signed fractions of 128

Taps that do not exist (k of XTALK_TAPS or more, side 0 of antenna 0, side 1 of
antenna 3) read 0 and ignore writes. Every other address below 0x1000 answers
DECERR.

LEARN_STATUS.STEP is 0 when idle, then 1 (fill), 2 (capture), 3 (align),
4 (update) and 5 (swap), and BUSY is 1 exactly when STEP is 1 to 5. While a
pass runs, OFFSET and the cause bits read 0. The first read that shows BUSY 0
after a pass shows that pass's ANTENNA, OFFSET and cause bits, FAIL_CORE_RESET
included when rst_core_n ended it. When causes meet at one clk_core edge, ABORT
is taken before a failure of the captures, and that before FAIL_CFG_RESET. A
pass started while BUSY is 1 is ignored.

Register timing
---------------

A write to CONFIG or to a tap applies to every beat accepted at or after the
clk_core edge at which its BVALID rises, and a beat already in the datapath may
take either value. TABLE_CONTROL.SWAP acts before its BVALID rises, so every beat
accepted from then on reads the new half.

A read returns the registers as they stand just before the clk_cfg edge at which
its RVALID rises. The status registers change at a clk_cfg edge, placed against
the event at the ports as follows.

.. list-table::
   :header-rows: 1

   * - Event at the ports
     - Registers
     - Edge at which they change
   * - a zero sample slot on the lanes (an underflow)
     - STATUS.UNDERFLOW, UNDERFLOW_COUNT
     - from 0.5 ns before to 1.3 ns after the clk_tx edge after which the slot's zero I word is driven, so the block counts the slot about when it is driven
   * - a broken instant at the CFR port
     - STATUS.INSTANT_ERROR
     - the third or fourth clk_core edge after the edge at which the instant breaks (the edge that accepts the breaking beat, or the first edge inside the instant without a beat)
   * - TABLE_CONTROL.SWAP
     - TABLE_STATUS
     - two clk_core cycles before the edge at which the SWAP's BVALID rises

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Window
     - Access
     - Content
   * - 0x1000 + 0x400·a + 0x200·t + 4·e
     - gain tables
     - RW
     - entry e (0 to 127) of tap t (0 or 1) of antenna a, in the shadow half; [31:16] I, [15:0] Q, 14 fraction bits
   * - 0x2000 + 4·n
     - reference capture
     - RO
     - reference sample n (0 to 511) of the last learning pass; I in [31:16], Q in [15:0]
   * - 0x2800 + 4·n
     - observation capture
     - RO
     - observation sample n (0 to 511) of the last learning pass
   * - 0x3000 to 0xFFFF
     - none
     -
     - DECERR

A window access takes a free cycle of its memory. It is answered within 24
clk_core cycles of its last handshake, or of the response of the access served
before it, unless its memory is held (see "Requests that meet").

After a pass that ended as failed, the capture windows hold the samples that the
pass stored before it ended, and their earlier content beyond those. The
antenna's shadow halves then hold the fill and any updates that the pass made
before it ended.

Errors
------

.. list-table::
   :header-rows: 1

   * - Request
     - Response
     - Effect
   * - write with axi_wstrb other than 4'b1111, at any address
     - SLVERR
     - none
   * - write to a read-only register or to the capture window
     - SLVERR
     - none
   * - any access to an unmapped address
     - DECERR
     - none
   * - table or capture window access while clk_core is in reset, including one outstanding when the reset asserts, except the write in the next row
     - SLVERR
     - none; read data 0
   * - table window write outstanding when rst_core_n asserts, whose entry was already written
     - OKAY
     - the entry holds the new value in the half that was the shadow half when it was written. rst_core_n returns ACTIVE_HALF to 0, so for an antenna whose ACTIVE_HALF was 1 you read the new entry through the window only after that antenna's next SWAP
   * - table window access to the antenna of a learning pass, from step 1 to step 5
     - SLVERR
     - none; read data 0
   * - capture window read while a learning pass is busy
     - SLVERR
     - read data 0
   * - TABLE_CONTROL.SWAP for the antenna of a learning pass
     - OKAY
     - that swap is refused and STATUS.SWAP_REFUSED is set; other antennas in the same write swap
   * - access that needs the engine while an access taken before rst_cfg_n is still running (see "Resets")
     - SLVERR
     - none; read data 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - datapath read and learning pass, or datapath read and window access, on one table memory
     - the datapath read takes the cycle; the other waits for the next free cycle of that memory
   * - learning pass and window access on different antennas
     - both proceed; the order of their memory cycles is free and neither changes the other's data
   * - AXI read and AXI write in the same cycle
     - the write is served first
   * - table window write followed by TABLE_CONTROL.SWAP
     - the write completes before its B response, so it lands in the half that becomes active
   * - TABLE_CONTROL.SWAP and a datapath read
     - the swap takes effect between two samples of that antenna; both taps of one sample come from one half
   * - capture and capture window read
     - the read answers SLVERR while the pass is busy (see Errors)
   * - reset during an AXI transfer
     - for rst_cfg_n, see section "Resets"; rst_core_n answers a window access in progress as given in "Errors"
   * - START while BUSY
     - ignored
   * - START and ABORT in one write
     - a START when no pass is busy, an ABORT when one is
   * - START while clk_core is in reset
     - the pass ends at once as failed with FAIL_CORE_RESET
   * - TABLE_CONTROL.SWAP while clk_core is in reset
     - OKAY, and nothing is swapped
   * - access that needs the engine, with its handshakes in the last cycles of rst_core_n
     - the block takes the access up at the second clk_cfg edge after its last handshake (or after the response of the access served before it) and judges it by the clk_core domain at that edge. If the domain is still in reset, the access meets rst_core_n as given above and in "Errors", and otherwise it is served as usual. The domain is in reset from the second clk_core edge that samples rst_core_n low to the second edge that samples it high.
   * - rst_cfg_n during a learning pass
     - a pass that is in step 1 or 2 at clk_cfg edge r+2 or later, while the registers are in reset, ends as failed with FAIL_CFG_RESET and swaps nothing, after any START or ABORT that takes effect by the rule of "Resets". From step 3 on the pass goes on in clk_core. BUSY, STEP and ANTENNA are shown again once the registers are out of reset, and the end once, as "Resets" gives
   * - window access to an antenna whose beats arrive in every cycle (possible only with broken instants)
     - the access waits for a free cycle of that memory for as long as this lasts
   * - window access that is still waiting for its memory when rst_cfg_n asserts, and a later access that needs the engine
     - the waiting access runs to its end without a response; the later access answers SLVERR until then (see "Resets")

Learning pass
-------------

Write LEARN_CONTROL with START set and the antenna in ANTENNA. The pass takes
ANTENNA and MU_SHIFT from that write, and LOOP_GAIN and OBS_DELAY from the
registers when the START reaches the clk_core domain, before its BVALID rises.
Later writes to LEARN_CONTROL, LOOP_GAIN or OBS_DELAY do not change a running
pass. The pass runs these steps:

1. Fill: the shadow halves of the antenna's two tables are copied from the
   active halves, or set to unity (G0 = 0x40000000, G1 = 0) when TABLE_VALID of
   the antenna is 0.
2. Capture: the next sample of the antenna leaving the canceller is marked, and
   it and the following 511 samples of the antenna are stored in the reference
   capture. When the marked sample is launched on its lane, an event is sent to
   the observation side. After OBS_DELAY further observation samples, counted
   from the first sample slot after the event arrives, 512 observation samples
   are stored. In clk_obs edges, with a1 the first edge that samples the event
   and s the first even edge at or after a1+3, the first stored sample's I word
   starts at edge s + 2·OBS_DELAY - 2. The event can be sampled one clk_obs cycle
   later, so the start can vary by one sample. Leave at least 32 clk_core cycles
   between the end of one pass and the START of the next.
3. Align: the error energy is computed at the pair offsets -1, 0 and +1, and
   the offset with the lowest energy is used.
4. Update: block LMS on the shadow halves, as the specification defines.
5. Swap: the halves are swapped between two samples of the antenna, and
   TABLE_VALID of the antenna is set.

The pass sets STATUS.PASS_DONE when it ends with a swap. It ends as failed, sets
STATUS.PASS_FAILED and the cause in LEARN_STATUS, and swaps nothing, when one of
these happens: a discarded beat of the antenna between marking and the end of
the reference capture, rst_tx_n or rst_obs_n between marking and the end of both
captures, a lane underflow between the launch of the marked sample and the end
of both captures, or rst_cfg_n during step 1 or 2 (FAIL_CFG_RESET), because the
reset returns CONFIG.BYPASS and the taps to their reset values while the captures
run. rst_core_n and ABORT end a pass at any step. The CFR stream
must therefore run at its sample rate from START until the captures end.

Do not write CONFIG or a tap from START until the captures end (STEP 3 or
later). The observation records the lanes as those settings shape them, while
the update corrects the tables that the fill copied, so a pass after such a
write can swap in tables learned from samples sent with other settings. The
block does not detect such a write.

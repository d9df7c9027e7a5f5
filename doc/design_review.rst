Dianthus-DPD design review
==========================

The design was reviewed before any RTL was written, by working concrete cases
through it: area and pins against the floorplan, timing budgets across clock
boundaries and corners, the clock trees and the power grid, and the design's
own hazards. Each finding below comes with the case that fails. Every fix is part of the
specification and the interface document, and no requirement was relaxed.

Findings R1 to R15 came from the first reading, and S1 to S6 from a second
reading of the revised design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An instant written to lanes 0 to 3 over four clk_core cycles let lane 3 start one or two clk_tx cycles after lane 0, so lane 3 sent I while lane 0 sent Q, or ran a whole sample late. After rst_obs_n alone the observation words paired up on either parity.
     - high
     - The four lanes start together on one even clk_tx count once every FIFO holds two samples, and are read in lockstep. I words leave on even counts of a counter started at the release of rst_tx_n, and observation I words are taken on even counts of a clk_obs counter.
     - Testbench: all four lanes carry the same instant in the same clk_tx cycle with I on even counts, after start-up and after each reset, and the observation parity after rst_obs_n alone.
   * - R2
     - The reference was captured before the lane FIFO, whose fill varies by about 8 samples after a burst, so a fixed delay paired x(k) with the observation of x(k-8). One 64-bit word per pair would also have held the reference for the whole loop delay, because the SRAM has no write mask.
     - high
     - A capture marker rides the lane FIFO, and the observation capture starts OBS_DELAY samples after the marked sample is launched. Reference and observation go to separate capture SRAMs, two samples a word. A lane underflow after the marked sample's launch fails the pass.
     - Testbench: two passes with different FIFO fill give the same pairing, and the trained tables match the model word for word (vectors learn_unity and learn_saturate).
   * - R3
     - A 256-beat burst wrote 7.8 samples per lane more than the lanes drained, against 5 free entries of 16, so the peak rate came out at 955 to 996 beats per 1,000 cycles.
     - medium
     - The start level is two samples, the peak figure is taken over a 128-beat burst, and the specification derives the FIFO depth (section "Flow control").
     - Testbench workload run: the peak figure is 1,000 beats per 1,000 cycles.
   * - R4
     - Own I at +32767, both neighbours at -32768 and taps of +1/128 gave 33279, which wrapped to -32257 after rounding to 16 bits.
     - high
     - The canceller saturates after rounding, and the tap format is stated.
     - Model test test_canceller_full_scale_saturates, and vector dp_fullscale in the testbench.
   * - R5
     - A 12-bit AXI address reaches 4 KB, but the shadow tables alone take 4 KB and the capture SRAMs another 4 KB.
     - medium
     - A 16-bit address with a register block and two 4 KB windows.
     - Testbench AXI run: the first and last word of each window and every register are written and read back.
   * - R6
     - rst_tx_n alone while lane 0 held samples 6 to 12 let the write side go on writing, so after the release the DAC replayed stale entries and the FIFO kept 18 entries of fill. rst_core_n alone left the reader 26 entries ahead.
     - high
     - Each reset is synchronized into the other domain of every FIFO, a FIFO clears both pointers while either side is in reset, samples in flight are dropped at the write, and the lanes restart together.
     - Testbench: each reset alone in mid-traffic with the output checked against the model after the restart, and the resets at their minimum length, alone and together, from a random start and in each cycle of a FIFO transfer.
   * - R7
     - rst_core_n asserted between two edges with cfr_valid high left the registered cfr_ready at 1, so the source counted a beat that was lost. An AXI read of a table that was outstanding when rst_core_n asserted never got RVALID.
     - high
     - The ready and valid outputs are gated by their domain's synchronized reset (see S3). Window and engine accesses answer SLVERR while clk_core is in reset, including one outstanding when it asserts. rst_cfg_n is asserted only with the interconnect's reset.
     - Testbench: an assertion that no handshake completes while its domain is in reset, an outstanding read at rst_core_n that returns SLVERR, and an access in the first cycle after each reset ends.
   * - R8
     - A G0 entry of 0x7FF0 plus an update of +0x20 gave 0x8010 and turned the gain's sign in that envelope bin.
     - high
     - The read-modify-write saturates each entry.
     - Model test test_update_saturates_without_sign_flip, and vector learn_saturate in the testbench.
   * - R9
     - Beats 0(n), 1(n), 3(n), 0(n+1) gave lane 0 its sample n and lanes 1 to 3 none, so lane 0 ran one sample behind. A gap after antenna 0 gave it 25 cycles of latency.
     - medium
     - An instant is four beats in consecutive cycles, which the integration notes require and the testbench asserts. The samples of a broken instant carry a kill bit that suppresses their FIFO writes, a sticky error is set, and the framing restarts at the next antenna 0 beat.
     - Model tests test_broken_instants_are_discarded and test_discarded_beats_update_histories, and vector dp_broken in the testbench (missing antenna, gap, out-of-order index, lanes still aligned, INSTANT_ERROR set).
   * - R10
     - Configuration registers behind a clock gate enabled by the write strobe never saw the synchronous reset and stayed unknown in a four-state run. A pass on an antenna whose TABLE_VALID was clear would have swapped in uninitialised gains.
     - medium
     - Clock-gate wrappers force their enable in reset, and the reset length counts the gate's latch. A pass on an antenna with TABLE_VALID clear fills the shadow half with unity gain.
     - Icarus four-state run with no control output unknown after reset, model test test_unity_fill, and vector learn_unity in the testbench.
   * - R11
     - Counting the registers of the reference CORDIC (one after the pre-rotation, one after every stage and the rounding, and a multi-register gain stage) gave 25 to 29 cycles against the bound of 24.
     - high
     - A register-by-register budget of 20 edges: the crossbar one cycle after the input register, two micro-rotations per stage, a short gain constant for the index, and the index register duplicated at each SRAM pair.
     - Datapath unit bench: port-to-FIFO latency for every antenna position, at most 24.
   * - R12
     - Two chained micro-rotations took about 779 ps of the 786 ps stage in LVT at SS before clock OCV and wire, and RVT missed by about 200 ps.
     - medium
     - An 18-bit working width, and SLVT cells on the CORDIC and multiplier stages within the 35% limit.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, and the SLVT share script.
   * - R13
     - A capture flop with clk_obs arriving at 350 ps failed hold by 7.8 ps against data that is valid until 350 ps after the edge.
     - medium
     - The capture flops sit on the first branch after the root multiplexer, 100 to 200 ps from the pin. Up to run r16 the tree builder put them on its leaves (204.1 to 217.8 ps at SS in r15) and moved the multiplexer 120 um from the pin; from commit 26a1fb6 the tree stage holds the multiplexer at the clk_obs pin and gives the capture flops one buffer of their own from it.
     - Sign-off timing of obs_data at both corners, and the insertion script (check-clocks holds the capture flops to 200 ps at every corner; it fails on run r15's block).
   * - R14
     - A stock RVT clock tree of a 52,000-cell ASAP7 block reaches about 480 ps of insertion, and about 380 ps with LVT, the root multiplexer and a north-edge root, against 350 ps.
     - medium
     - SLVT clock buffers are set explicitly, clock wires are estimated on M5 (in effect from run r09; up to run r08 the flow ignored the setting and took the platform's 51 ohm/um), and the insertion delay is budgeted stage by stage.
     - The skew and insertion script after the first clock tree.
   * - R15
     - With a clock-as-data output multiplexer, the launch flop's path through the multiplexer's data pin was timed against the lane clock and gave 0.1·L + 87 ps, which is 122 ps at L = 350 ps.
     - medium
     - Every DAC pin uses the same XOR DDR structure of a rising-edge and a falling-edge flop on the lane's own leaf, so every path to a pin is flop-launched and needs no exception.
     - The per-lane table of worst data-to-clock offset at each corner and edge, and sign-off's port budget on dac*_data*.
   * - S1
     - I/Q framing counted from an asynchronous release of rst_tx_n and rst_obs_n, so a release near a clock edge let the block and the converter disagree on which word is I.
     - high
     - rst_tx_n and rst_obs_n are released synchronously to their own clocks, with setup and hold constrained at the ports, and edge 0 is defined as the first rising edge that samples the reset released.
     - Testbench: I on even counts from edge 0 after every rst_tx_n and rst_obs_n, and sign-off's input timing of both resets.
   * - S2
     - The launch event crosses to clk_obs with one cycle of uncertainty, so the observation capture could start one sample early or late and the update would pair every x(k) with the wrong observation.
     - high
     - The pass computes the error energy at pair offsets -1, 0 and +1 and uses the lowest, with 0 preferred over -1 and -1 over +1 on a tie.
     - Model tests test_offset_search_finds_shift, test_offset_search_alternating_half_scale and test_offset_tie_rule, and the learning vectors, whose expected tables hold for all three alignments.
   * - S3
     - cfr_ready and the AXI handshake outputs were gated by an asynchronously asserted reset, so they could fall between two edges while a running source sampled them.
     - high
     - Reset synchronizers of plain flops with synchronous assertion drive both the domain's reset and the port gating, so every handshake output changes only at a clock edge.
     - Testbench: an assertion that cfr_ready and the AXI handshakes change only at their clock edges, and sign-off output timing on those ports.
   * - S4
     - rst_tx_n dropped the marked sample, so the launch event never came and the pass hung, and a discarded sample during capture shifted the pairing, so the pass swapped in wrong tables.
     - high
     - A discarded sample of the antenna before the reference capture ends, or rst_tx_n or rst_obs_n before both captures end, ends the pass as failed, with its cause in LEARN_STATUS and no swap.
     - Model test test_discarded_marked_sample_fails_pass, and testbench passes with rst_tx_n, rst_obs_n and a broken instant during capture, each reporting its cause with the tables unchanged.
   * - S5
     - Declaring the clock pairs as asynchronous groups removed every path between them from timing, including the set_max_delay limits on the crossings, so a Gray pointer's bits could arrive more than a cycle apart.
     - high
     - The constraints use no clock groups. Each crossing has set_max_delay -ignore_clock_latency of one clk_core period and set_false_path -hold.
     - Sign-off clock-domain crossing and timing checks, and the CI flow, which fails on an unconstrained endpoint.
   * - S6
     - A software access to the shadow tables of the antenna of a running pass had no defined outcome and could corrupt the update or the swap.
     - medium
     - From step 1 to step 5 a table window access to that antenna answers SLVERR with read data 0, and a software swap of that antenna is refused and sets STATUS.SWAP_REFUSED.
     - Testbench: table reads, writes and a swap of the pass antenna during a pass, with a swap of another antenna in the same write.
   * - S7
     - Each SRAM clock pin loads 25 fF, and a pair's two pins hung on one buffer beside the branch driver, at the end of up to 70 µm of M2 and M3: the pins' slew reached 210 ps and their clock arrived 50 to 80 ps after the registers', which set clk_core's insertion (381.7 ps) and skew (109.7 ps) in run r09.
     - medium
     - Each pair's buffer stands between the pair's two clock pins, so the long wire carries only the buffer's input (from run r11).
     - check-clocks on the routed block: 342.9 ps and 78.2 ps at SS in run r11.
   * - S8
     - In shift mode scan_clk reached the clk_obs and clk_tx registers about 100 ps before the clk_core ones, and since the kit's scan flop times its D input whatever scan_en holds, the observation FIFO's entry-to-read paths missed hold by up to 36.8 ps at FF (run r09).
     - medium
     - Delay buffers on the scan_clk input of the clk_obs and clk_tx multiplexers, which only test mode selects, bring each domain's mean scan_clk arrival to clk_core's (from run r11).
     - Sign-off hold in shift mode: +5.9 ps at FF in run r11.
   * - S9
     - Nothing limits fanout, and one buffer drives the 86 gates of the engine's conditional negation; its far pins reach 338 to 354 ps of slew once routed, over the 320 ps limit, though the global-route estimate put them inside the repair's margin (run r11).
     - medium
     - A fanout limit of 32 in the repair after global placement (FLOW_MAX_FANOUT, from run r15) builds a buffer tree for such nets; a routed-block split of the net (run r13) had stopped in detailed routing.
     - Sign-off electrical check: open in run r11, passed in run r15.
   * - S10
     - The tree builder moves a cell that selects or gates a clock to the centre of its loads: it took the clk_obs multiplexer from beside the clk_obs pin 120 µm into the block, so the clock ran in and back out to the capture flops at the observation pins, and no branch of the tree could reach them early (runs r15 to r17's first tree).
     - medium
     - The tree stage holds the multiplexer FIRM through the tree and PLACED after it, and hangs the capture flops on one buffer from its output (commit 26a1fb6).
     - The clock check's capture limit of 200 ps: 217.8 ps at SS in run r15, 94.0 to 97.1 ps in run r19.
   * - S11
     - The lane fences' cells were added to their groups in the order of their handles, which follows memory addresses, so the floorplan databases of the same inputs differed from run to run (runs r17 and r18), and with them the bytes of every later stage.
     - low
     - The cells are sorted by name (commit 7c2b50a).
     - Two builds through global placement at four threads, bit-identical (run r18's record); run r19.
   * - S12
     - Each DAC data chain's inverter also feeds the other edge's XOR, so the data left up to 81 ps after its lane clock at SS and the lane windows had +2.1 ps of setup (run r15), where no repair of the flow sees them.
     - medium
     - The routed-block ECO puts the data chains' inverters, XORs and buffers in LVT and leaves the clock chains in RVT (commit d6605dd).
     - Sign-off lane windows: +32.6 ps of setup and +46.5 ps of hold at SS in run r19.
   * - S13
     - The flow leaves hold on scan_clk's register-to-D paths to no repair after the tree (its constraints, "Capture on scan_clk"), but sign-off times those D pins in shift mode, since the kit's scan flop checks D whatever scan_en holds; run r19 read +3.4 ps at FF on u_regs.status[0], a clk_core to clk_cfg path that shift mode clocks from scan_clk through both multiplexers, against +8.4 ps for the worst functional endpoint.
     - low
     - The routed-block ECO's hold step swaps cells to RVT on each endpoint under 8 ps in sign-off's two modes at the fast corner, one corner a session, where setup at the slow corner keeps the ECO's setup margin (flow/eco_hold.tcl). On a copy of run r19's block it swapped the launch flop to RVT: +10.2 ps at FF in shift mode, setup into that flop 374.1 ps at SS.
     - Sign-off hold in shift mode at FF: +3.4 ps in run r19, +8.4 ps in run r21 (the endpoint itself +10.2 ps in the ECO's own timing).
   * - S14
     - The chains are stitched by location at placement, before the tree exists, so 5,060 of 7,285 links joined flops on different clock leaves. A link has no logic, and between leaves the leaf skew and the derate of the clock paths below their split count against it: 3,626 links missed the flow's 15 ps hold margin in shift mode at FF before repair, and 4,422 of run r21's 7,016 hold buffers served shift mode alone, each loading a functional QN pin.
     - medium
     - After the tree, each domain is restitched leaf by leaf in depth-first order of the tree and cut into the same chains (flow/scan_restitch.tcl); check-floorplan --leaf-order holds the final database to that order.
     - Run r23's diagnosis and tree stage; run r24: 265 shift-only hold buffers of 2,848, sign-off hold in shift mode +9.6 ps at FF.

Release 1.1 change
------------------

The fault that release 1.1 mends was found by reading release 1.0's RTL (W1). The
proposed fix was then reviewed before the RTL patch by a reviewer who had only the
requirements, the interface and the proposed change (W2 to W6). The change,
first a patch in eco/ and now part of rtl/, takes the fixes of W2, W3 and W6,
and the interface gives the outcome in section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - One antenna's beats arrive in every clk_core cycle (broken instants), so its table memory is never free. A table window write taken before rst_cfg_n waits in the engine, which rst_cfg_n does not reset. The first engine access after the release raises the request again, and when the memory frees, the old write's completion answers it: a write gets OKAY without landing, or a read returns another access's data.
     - high
     - The register block raises a request only while the engine is idle (a new engine output, win_idle, decoded from the existing state register), and answers SLVERR at once to an engine access that finds the engine busy with an access from before the reset.
     - Testbench run window_reset: fails on release 1.0's RTL, passes on release 1.1's.
   * - W2
     - With the first proposal (wait for the engine instead of SLVERR), a write accepted after the release waited behind the starved access, and a second rst_cfg_n then dropped it although its handshakes had completed before that reset, against the rule of section "Resets".
     - medium
     - SLVERR at once, with no effect, while the engine is busy with an access from before the reset. This condition never holds in normal operation, where the engine is back in its idle state before the register block can raise the next request.
     - window_reset: the accesses offered in the first cycle after the release are answered SLVERR while the stream lasts.
   * - W3
     - With the first proposal, accesses that the stream does not starve (another antenna's table, the capture window, SWAP, START) and register writes ordered behind them waited for as long as the stream lasted.
     - medium
     - The SLVERR of W2 bounds every response. Registers that need no engine are served as usual.
     - window_reset: SWAP and START answered SLVERR with no effect, a CONFIG write and a register read served, a read of another antenna answered SLVERR.
   * - W4
     - rst_core_n asserted while a write from before rst_cfg_n still waits cancels the write, which the rule did not cover.
     - low
     - The rule gives way: section "Resets" states that rst_core_n before the write lands cancels it.
     - window_reset: the write does not land after rst_core_n.
   * - W5
     - A read from before rst_cfg_n, whose data can never be returned, still holds the engine for as long as its memory is starved, so later engine accesses are refused meanwhile.
     - low
     - None. The read ends at the next free cycle of its memory, every access is answered at once meanwhile, and abandoning reads would add a second change to the engine's state machine.
     - window_reset: the round with a waiting read.
   * - W6
     - The first proposal's outcome could not be verified at the ports: it named no bound, no list of the accesses that need the engine, and nothing for a second reset, a later rst_core_n or a waiting read.
     - medium
     - Section "Resets" of the interface, and a row each in "Errors" and "Requests that meet".
     - The reference model's rule (serve_after_cfg_reset) and its test.

Release 1.2 changes
-------------------

Six faults of release 1.1 were found at the ports with legal input (X1 to X6).
The proposed mends were reviewed before the RTL was changed by a reviewer who had
only the requirements, the interface, the faults and the proposal (X7 to X14).
Every fix below is in rtl/ and stated in the interface. The port bench is
``tests/ports``, and each of its tests fails on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - rst_tx_n first sampled low at an even edge a: the falling launch flop took the tx reset half a cycle before the rising one, so the low byte of the Q word after a+1 lost every bit whose rising flop held 0 (0xF0AC arrived as 0xF028).
     - high
     - The falling flops clear one clk_tx edge after the rising ones, from a copy of the launch reset on clk_tx itself (X7 gives the edge).
     - Port bench lane_reset; lanes unit bench, converter model.
   * - X2
     - rst_core_n 6 to 8 clk_core cycles after a table window write's handshakes: the engine had written the SRAM, the register block answered SLVERR, and the entry held the new value.
     - high
     - The engine sets win_landed where the table pair loads its write flops, a flop that the core reset never clears, and the register block answers OKAY for a cut write exactly when it is set (X8).
     - Port bench window_core_reset (26 reset points); engine unit bench.
   * - X3
     - rst_cfg_n during a pass on antenna 1, 2 or 3: LEARN_STATUS.ANTENNA read 0 after the pass, because the register block took up the running pass without its antenna.
     - medium
     - ANTENNA comes from the engine when a pass is taken up or its end is taken.
     - Port bench pass_antenna.
   * - X4
     - An ABORT accepted before rst_cfg_n, or the natural end of a pass under rst_cfg_n: the end fell while the registers were in reset and was never reported, so software waiting for PASS_DONE or PASS_FAILED waited for ever.
     - high
     - The engine holds the end of each pass until the register block takes it (X9).
     - Port bench pass_end_report and report_boundary.
   * - X5
     - rst_core_n during a pass: LEARN_STATUS read BUSY 1 with STEP 0, because BUSY came from a clk_cfg flop and STEP from the engine.
     - medium
     - BUSY is read from STEP, and the first idle read carries FAIL_CORE_RESET (X10).
     - Port bench busy_step; engine unit bench.
   * - X6
     - rst_cfg_n in step 1 or 2: the capture started where the reset value of OBS_DELAY put it, and BYPASS and the taps returned to their reset values while the captures ran, yet the pass swapped with PASS_DONE. The next pass measured the error energy of untrained tables.
     - high
     - A pass latches OBS_DELAY at START with LOOP_GAIN and MU_SHIFT, and ends as failed with the new FAIL_CFG_RESET when the registers are in reset during its fill or capture (X11, X12).
     - Port bench pass_settings and pass_cfg_reset; engine unit bench.
   * - X7
     - The first proposal kept the launch reset at a+2 for every a. With an odd a the word after a+1 is an I word, and the lane clock then gave a pulse for the stray byte, so the converter took a sample whose Q word was the stray byte and 0x00. Resetting at a+3 instead, to send one more whole sample, breaks the locked testbench's rule that the pins are zero from the falling edge after a+2.
     - high
     - The launch flops reset at the first even edge after a (a+1 or a+2), from a flop that samples rst_tx_n one clock ahead of its synchronizer, so the last sample sent is whole and no pulse follows.
     - Port bench lane_reset (odd and even a, converter view); lanes unit bench.
   * - X8
     - The landed flag as proposed was cleared when the engine took a new request. A write whose request met rst_core_n before the engine took it found the flag of the previous write and answered OKAY without landing. Set at the SRAM edge instead, it missed a write that landed at the edge where the register block decided.
     - high
     - The flag is set on the table pair's own load condition and cleared whenever the engine sees a new request, in reset too. The interface states the half in which such a write lands, since rst_core_n returns ACTIVE_HALF to 0.
     - Port bench window_core_reset; the Errors table of the interface.
   * - X9
     - A report taken at clk_cfg edge r or r+1 and acknowledged at once was cleared with STATUS by the reset before any read could return it.
     - high
     - The acknowledge rises two clk_cfg edges after the take, from flops that rst_cfg_n clears, so a take at r or r+1 is taken again after the reset. A take at r-1 is returned by the read latched at r.
     - Port bench report_boundary (ends from r-4 to r+3); engine unit bench.
   * - X10
     - With BUSY and STEP from the engine but the other fields recorded one clk_cfg edge later, one read showed idle with the previous pass's OFFSET and causes, also when rst_core_n ended the pass.
     - high
     - The fields are forwarded from the engine in the cycle a report is taken, and FAIL_CORE_RESET in the first read that shows STEP 0.
     - Port bench busy_step; engine unit bench.
   * - X11
     - An ABORT accepted at edge r-1 reaches the engine at the same time as the reset's failure, so the cause depended on one edge.
     - medium
     - The engine acts on the clk_cfg reset one clk_core cycle late, so a command accepted before r is served first, and ABORT takes precedence.
     - Port bench pass_end_report (ABORT 1 to 3 edges before r).
   * - X12
     - A START accepted at edge r-1 starts its pass after the registers entered reset, so a failure on the reset's rising edge would have let it capture with the reset's BYPASS and taps and swap.
     - high
     - The failure is level-sensitive: a pass in step 1 or 2 at any clk_core edge while the registers are in reset fails, so that pass ends at once with FAIL_CFG_RESET. The interface says so in section "Resets".
     - Port bench start_cfg_reset (START 1 to 3 edges before r on every antenna, and at edge r). A failure taken only at the first clk_core edge of the reset fails its points at r-1.
   * - X13
     - rst_core_n reaching the register block at the edge where it would take up a pass that outlived rst_cfg_n: the pass was neither taken up nor reported.
     - medium
     - Two flops without reset follow the engine's busy flag and antenna through the register reset, and that edge reports FAIL_CORE_RESET with the antenna.
     - Engine unit bench (both phases).
   * - X14
     - With rst_core_n and rst_cfg_n in effect together, an end not yet reported is lost.
     - low
     - None: both domains are in reset, STATUS and LEARN_STATUS keep their reset values, and the interface says so.
     - Port bench pass_end_report (both resets together).

Note also that the kit's SRAM simulation models OR their writes into the array
and drive unknown data while ce_in is low. The SRAM wrappers therefore use the
project's own behavioural models in every simulation.

Run r07: the first pass from a clean checkout
=============================================

Run r07 started as ``make signoff NUM_CORES=8`` on a clean checkout of commit
d1fd3ff, which ran synthesis, floorplan and placement. Its tree stage stopped
twice: once on EST-0104 (the placement estimate was stale when the SRAM leaf
buffers went in, fixed in 1327ee5) and once by choice, when its repair broke
clk_core setup by 397.9 ps (below). The checkout was then brought to commit
3fec42f and the run went on from the tree stage. The later commits change
only the flow constraints after the tree and the tree hook, so the synthesis,
floorplan and placement of d1fd3ff stand; their result files were given new
dates by hand so that make did not repeat them.

Placement
---------

``make report-place`` (ideal clocks, placement parasitics, functional
constraints, one corner a session):

.. code-block:: text

   report: cells 54836, without buffers 49833, taps and end caps 4944
   report: cell area 7593.9 um2, SLVT 5438 cells (9.9%)
   report: setup clk_core worst slack -69.1 ps at u_datapath.u_cordic.rotation[3].u_stage.negative_out$_DFF_P_/D
   report: setup clk_cfg worst slack -34.8 ps at u_regs.g_antenna[2].g_side[0].g_tap[0].g_reg.value[5]$_SDFFE_PP0P_/D
   report: setup clk_tx worst slack 326.1 ps at u_resets.u_view_core_tx.stage1$_DFF_P_/D
   report: setup clk_obs worst slack 213.2 ps at u_resets.u_view_core_obs.stage1$_DFF_P_/D

The clk_core figure is 7.7% of the period, against -11.9 ps in run r05 and
-209.7 ps in the placement of 0aa9f7d. The same CORDIC stage paths lead every
time, and placement alone does not repair them.

Clock trees and repair
----------------------

The first tree stage of this run repaired against flow constraints that left
test_mode and scan_en free, so scan_clk timed every functional D input as in a
capture cycle. Across domains whose trees differ by about 100 ps, those hold
checks put chains of hold buffers on the observation FIFO's read multiplexer,
and clk_core setup fell to -397.9 ps there. Capture on scan_clk is no target,
and sign-off's shift constraints block those inputs by case analysis, so the
flow constraints now drop hold on scan_clk at the D pins of scan flops after
the tree (commit 3fec42f). The repeated stage ended as follows:

.. code-block:: text

   clock balance: 13 delay buffers on clk_cfg, clk_core later by 0.6 ps
   [INFO RSZ-0094] Found 401 endpoints with setup violations.
   [INFO RSZ-0046] Found 4781 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9385 hold buffers.
   worst slack max -0.66
   worst slack min 11.02

``make check-clocks``, ``check-lanes`` and ``check-slvt`` on that database
(placement estimate, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - clk_core insertion min, mean, max (ps)
     - 322.7, 363.1, 567.1
     - 215.7, 248.7, 417.4
     - 350
   * - clk_core skew (ps)
     - 244.4
     - 201.7
     - 80
   * - clk_tx insertion max (ps)
     - 212.0
     - 139.1
     - 350
   * - clk_obs insertion min, max (ps)
     - 239.4, 282.0
     - 157.0, 193.1
     - 350
   * - clk_cfg against clk_core at the crossings (ps)
     - -1.5
     - +24.8
     - ±30
   * - DAC data to lane clock, worst offsets (ps)
     - -5.7 to +21.7
     - -2.8 to +10.2
     - ±120
   * - SLVT share
     - 10.32%
     -
     - 35%

The clk_core outlier is one branch. The SRAMs of pairs 2 and 3 hang straight
on the branch of ``clkbuf_4_15_0_core_clock_regs``, which drove a long wire of
149.5 fF at a slew of 210 ps, and its 14 leaves arrived about 170 ps late
(213.7 ps through the leaf buffer of the latest sink, against 23.9 to 57.2 ps
for the leaf buffers on the paths read in run r06). The tree hook was
meant to put a leaf buffer in front of each SRAM group, but it named the SRAM
clock pins by a pattern with escaped brackets, which matched no pin for the
three groups under ``u_datapath.u_table.pair[N]``. The insertion then only
warned (RSZ-3015, no loads specified), and those SRAMs stayed on the branch.
The log of the next clean run showed this; the hook now takes the pins from
the net itself and stops when no buffer goes in. That fix was not part of
this run.

Routing and finishing
---------------------

Global routing found no overflow (21.7% of M2 to M7 used). Detailed routing
took 1 h 19 min on eight threads (22.4 GB at its peak) and ended with no
violation: 17,605 after the first iteration, 2,436 after the second and 1,525
after the third. The final report of the flow read a static drop of 3.08% on
VDD and 3.34% on VSS with its own feed points; sign-off feeds the grid at the
M9 crossings only (below).

The first sign-off run stopped every check that reads the final netlist in
Yosys, because the clk_cfg delay buffers of the tree stage had been given
their nets' names (``clk_cfg_delay_09469`` for both). The ECO stage
``flow/eco_names.tcl`` (commit 9591ecf) renamed the 13 such nets on the routed
database and wrote the final views again. The GDS and the hand-off views were
then made from that database, and the tree hook now names those nets apart.

.. image:: dpd_r07_routed.png

Routed layout of run r07, as drawn by the flow's final report (reduced).

Sign-off
--------

The first sign-off run also showed the crossings and the two unread AXI
address bits that the configuration did not list yet; commit 915f249 lists
them with their reasons. ``signoff run signoff/dpd.toml --record`` with that
configuration, on the routed block after the ECO, both modes,
three corners, with the supply fed at the 60 VDD and 50 VSS points where the
chip's M9 straps cross the M8 straps (40 µm apart for each rail):

.. code-block:: text

   SIGNOFF OPEN dpd (not signed off): 25 passed; open: slack, clocks, electrical
   fail setup/func/SS: -0.024796 ns, u_datapath.u_table.out_gain1[20]$_SDFF_PP0_/QN to
        u_datapath.u_gain.part_carry[80]$_DFF_P_/D; 10 of 15207 endpoints miss
   fail output_setup/func/SS: -0.00071 ns, u_lanes.u_launch_lane1_data[0].u_pin.rise$_SDFF_PP0_/QN to dac1_data[0]
   fail hold/shift/SS: -0.017593 ns, axi_bready to u_axi.b_valid$_SDFFE_PP0P_/D; 48 of 15201 endpoints miss
   fail port_skew/func/SS/clk_core: 0.1962 ns (at most 0.044643), u_datapath.u_cordic.u_round.scaled_low[13]$_DFF_P_/CLK
   fail slew/func/SS: 94 pins over; worst clkbuf_leaf_60_core_clock_regs/A 0.6011 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, run r07
   * - setup slack, func (SS / TT / FF)
     - -24.8 / +17.6 / +28.2 ps
   * - hold slack, func (SS / TT / FF)
     - +23.9 / +14.1 / +8.4 ps
   * - hold slack, shift (SS / TT / FF)
     - -17.6 / -18.2 / -33.9 ps
   * - cells placed, logic cells
     - 66,848, 49,826
   * - cell area, utilization
     - 8,655.5 µm², 58.7% of the core with the SRAMs
   * - wire length, vias
     - 362,455 µm, 648,401
   * - power on the sustained workload (TT)
     - 80.4 mW, of which 49.5 mW in the SRAMs (estimate: typical-only views)
   * - static IR drop
     - 2.47% (17.3 mV), limit 2.5%
   * - routing and DRC markers judged
     - 0 and 0
   * - clock skew, port skew, clock slew (sign-off figures)
     - 319.1 ps, 204.4 ps, 44.0 ps

The branch of ``clkbuf_4_15_0_core_clock_regs`` sets every clock miss: its
leaves ``clkbuf_leaf_58/59/60`` see the 601 ps slew, and the port register
``u_cordic.u_round.scaled_low[13]`` hangs on leaf 58. The setup misses are
paths of 10 to 25 ps in the gain stage and one lane pin, and the shift hold
misses lie on tester inputs; a hold ECO on the routed block was not run.

Project checks
--------------

``make signoff`` ran the project's checks on the routed block with the
sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clocks
     - FAIL. clk_core 266.2 / 317.4 / 526.1 ps (min, mean, max) and skew 259.9 ps at SS,
       174.8 / 204.8 / 382.8 ps and 208.0 ps at FF; clk_tx at most 202.8 ps, clk_obs
       at most 222.9 ps; clk_cfg 47.3 ps later than clk_core at the crossings at SS
       and 20.2 ps at FF
   * - check-lanes
     - PASS, -4.1 to +21.0 ps at SS and -3.7 to +10.9 ps at FF (limit ±120 ps)
   * - check-slvt
     - PASS, 10.51% of cells
   * - check-utilization
     - PASS, 53.57% (52.92% without taps)
   * - check-floorplan
     - PASS
   * - scan-sim
     - PASS on the final netlist: chains of 4 x 1,252 and 1,253 (clk_core), 301 (clk_cfg),
       361 (clk_tx) and 370 (clk_obs) flops, 7,293 scan flops, each shifted in Icarus
   * - check-fourstate
     - PASS

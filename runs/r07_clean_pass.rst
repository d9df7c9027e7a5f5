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

The clk_core outlier is one branch. The SRAMs of pairs 2 and 3 were hung
behind one new buffer at their centre, so the branch above (driver
``clkbuf_4_15_0_core_clock_regs``) drove a long wire of 149.5 fF at a slew of
210 ps, and its 14 leaves arrived about 170 ps late (213.7 ps through the
leaf buffer of the latest sink, against 23.9 to 57.2 ps for the leaf buffers on
the paths read in run r06). Commit 3bb9054 places that buffer beside
the branch's driver instead; it was not part of this run.

Routing
-------

Global routing found no overflow (21.7% of M2 to M7 used). Detailed routing
ran with eight threads and had 17,605 violations after its first iteration
and 2,436 after the second.

Run r05: the multiply by 622 split over two registers
=====================================================

Run r05 placed commit f9aee57 from a clean checkout (``make place report-place
NUM_CORES=10``). The rounding register now holds 640·m and 18·m, and the gain
stage subtracts them and saturates. The outline came out at 213.84 x 106.92 µm
(22,864 µm²), 52.95% starting utilization without taps. The README's picture is
this run.

.. code-block:: text

   report: cells 54189, without buffers 49833, taps and end caps 4944
   report: cell area 7553.6 um2, SLVT 5719 cells (10.6%)
   report: flops 7357, scan flops 7293, clock gates 80
   report: setup clk_core worst slack -11.9 ps at u_datapath.u_gain.part_carry[180]$_DFF_P_/D
   report: setup clk_cfg worst slack 41.5 ps at u_regs.g_antenna[0].g_side[1].g_tap[0].g_reg.value[15]$_SDFFE_PP0P_/D
   report: setup clk_tx worst slack 330.0 ps at u_resets.u_view_core_tx.stage1$_DFF_P_/D
   report: setup clk_obs worst slack 224.6 ps at u_observation.u_capture.fall_capture[7]$_DFF_N_/D

.. list-table::
   :header-rows: 1

   * - Clock
     - r04 setup, slow (ps)
     - r05 setup, slow (ps)
     - r05 hold, fast (ps)
   * - clk_core
     - -79.9
     - -11.9
     - -11.1
   * - clk_cfg
     - 73.5
     - 41.5
     - 2.1
   * - clk_tx
     - 442.2
     - 330.0
     - -3.5
   * - clk_obs
     - 225.9
     - 224.6
     - -5.1

clk_core is now within 1.4% of its period at placement (TNS -11.9 ps, on that
one endpoint; clk_cfg, clk_tx and clk_obs have no negative endpoint), with ideal clocks,
scan flops, clock gates, 5% OCV and 3% uncertainty in. The worst path is in the
gain stage's carry-save rows. The stock placement report, which times the
flow's own constraints with test_mode free and scan_clk against every
functional clock, reads -144.8 ps and a TNS of -79.3 ns; those extra paths exist
only in that combined view and are not judged by sign-off's per-mode
constraints.

Not judged here: hold (no repair before the clock tree), the DAC lane windows
(the clk_tx tree is not built, so the root mux alone drives the lanes; the
placement estimate reads -48 to -110 ps at the slow corner), clock tree,
routing.

A later placement of the flow at commit 0aa9f7d (the same RTL, the lane loading
of 8aaf867, synthesis without port-alias buffers, NUM_CORES=4 in place of 10)
read clk_core at -209.7 ps, on ``u_cordic.rotation[2].u_stage.x_out[17]``: the
stage's sign flop drove placement fan-out buffers and an undersized inverter
of about 120 ps. No setup repair runs before the clock tree in this flow, so
such a miss is left to sizing. The two placements differ by 200 ps on one
path, which makes the r05 figure a result of that run and not a margin that
the flow keeps. That placement was not kept as a recorded run; its other
figures were clk_cfg +81.1 ps, clk_tx +407.2 ps, clk_obs +224.8 ps.

Run r03: first placement at XTALK_TAPS = 1
==========================================

The flow ran from a clean checkout of commit 387e93b through detailed
placement (``make place report-place NUM_CORES=8``). The outline came out at
212.76 x 106.38 µm (22,633 µm²) for 53.0% starting utilization without taps,
with the SRAM row along the north edge, the four table pairs back to back
around 10 µm channels and clk_core's pin at x = 133.1 µm, between the second and
third pair. The picture in the README is this run.

.. code-block:: text

   report: cells 55263, without buffers 49451, taps and end caps 4948
   report: cell area 7576.5 um2, SLVT 6722 cells (12.2%)
   report: flops 7056, scan flops 6992, clock gates 80
   report: setup clk_core worst slack -73.1 ps at u_datapath.u_table.pair[0].u_pair.previous_index[6]$_SDFFE_PP0P_/D
   report: setup clk_cfg worst slack 35.0 ps at u_axi.axi_rdata[0]$_SDFFE_PP0P_/D
   report: setup clk_tx worst slack 373.3 ps at u_lanes.u_launch_lane3_data[5].u_pin.fall$_SDFF_NP0_/D
   report: setup clk_obs worst slack 225.0 ps at u_observation.u_capture.fall_capture[7]$_DFF_N_/D

The worst clk_core paths are two groups. The first runs from the rounded
envelope (``u_cordic.u_round.magnitude``) through the multiply by 622 and the
saturation straight into the four pairs' index, address and previous-index
registers, with two levels of fanout buffers on the way (about 900 ps of logic
and wire). The second is the first stage of the gain stage, where the Booth
partial products are compressed into carry-save form (-51 to -60 ps on
``u_gain.part_sum`` and ``part_carry``). Both are cut in the RTL by the next
change: a register after gain-and-saturate before the fan-out to the pairs, and
a rebalanced gain stage.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - clk_core
     - -73.1
     - -11.2
   * - clk_cfg
     - 35.0
     - 0.8
   * - clk_tx
     - 373.3
     - -3.0
   * - clk_obs
     - 225.0
     - -5.2

The hold misses are before any hold repair and clock tree. The DAC lane
windows read here (-47 to -119 ps at the slow corner) were first put down to
the unbuilt clk_tx tree, but data and lane clock share that tree. The cause
was the load on the data launch flops: each one also drove a scan link to a
flop up to 36 µm away, and synthesis had put a buffer on the data pins that the
lane clock pins did not get. Commit 8aaf867 gives every fenced lane flop its own
scan buffer and turns off those synthesis buffers (SYNTH_INSBUF = 0); a
placement of that commit read the lane windows at +0.8 to +4.6 ps of setup and
+68.6 to +74.0 ps of hold at the slow corner, with clk_tx propagated. The SLVT share (12.2%) and
utilization (53.04%) checks passed on this run. Not run: clock tree, routing,
the full sign-off.

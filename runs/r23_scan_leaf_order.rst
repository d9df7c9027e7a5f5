Run r23: why shift mode needed 4,422 hold buffers, and the chains in clock leaf order
======================================================================================

Of run r21's 7,016 hold buffers, 4,422 end only on scan inputs (``make
report-hold``). They serve shift mode alone, yet each loads a functional QN
pin. r23 reads the shift-mode hold paths before repair and tries the fix up to
the tree stage. It starts from run r22's placement (``3_place.odb``, the same
bytes as r21's) in a scratch build folder, eight threads, and goes no further
than the tree stage. Nothing of it is signed off. Run r24 carries the fix
through the whole flow.

Cause
-----

The tree stage of commit 6dfabef was run with a copy of its hook that writes
the database just before ``repair_timing_helper``. A session of its own then
read it with the FF libraries, sign-off's shift-mode constraints and the
placement estimate, and listed every scan input with the flop that drives it.
At placement the chains are stitched by location, in serpentine bands 10 µm
high, so consecutive flops are close but often on different clock leaves:

.. list-table::
   :header-rows: 1

   * - Chain links (7,285)
     - Links
     - Hold slack under 15 ps (the flow's margin)
     - Under 0 ps
     - Worst
   * - launch and capture on one leaf
     - 2,225
     - 37
     - 0
     - +13.4 ps
   * - on different leaves
     - 5,060
     - 3,626
     - 410
     - -26.9 ps

A link has no logic: QN drives SI directly, with about 30 ps of clock to QN
at FF against a hold time of about 6 ps and the 8 ps hold uncertainty. On one
leaf the clock reconvergence credit removes nearly all of the 5% derate, and
every such link passes. Between leaves, the leaf skew and the derate of all
of the clock path below the split count against it. The worst link ran from a
lane FIFO entry, behind its clock gate on the ungated branch, to a register on
the register tree, and the two clock paths part right after the root
multiplexer::

   193.6 ^ u_lanes.u_fifo_lane1.g_entry[4].word[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    30.1  223.7 v u_lanes.u_fifo_lane1.g_entry[4].word[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   246.2 ^ u_datapath.u_table.memory_marked$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  254.2   clock uncertainty
    -9.4  244.8   clock reconvergence pessimism
     5.9  250.7   library hold time
         -26.9   slack (VIOLATED)

So the cause is the chain order, not the flops or the tree: the location
stitch ignores the tree, which does not exist yet at placement.

Fix
---

``flow/scan_restitch.tcl`` runs in the tree stage's hook, after the scan
clock balance and before timing repair. For each domain it walks the built
tree from its root, depth first, ordering the children of each clock cell by
location, takes the flops of each leaf in nearest-neighbour order from the
end of the leaf before, and cuts the result into the same number of chains
(five on clk_core, one on each other domain), falling-edge flops first. It
reuses the port buffers, keeps each fenced lane flop's isolation buffer on
its scan output, and removes the 170 placement-repair buffers left driving
only old links. A lock-up latch was not needed: after the restitch, no link
between leaves missed hold by more than 25 ps before repair, which one or two
hold buffers cover.

On the same placement (``make cts``, commit bd20b53 with the hook's database
write added)::

   scan: 7293 flops restitched by clock leaf, 625 links between leaves
   scan: removed 170 buffers that drove only old chain links
   [INFO RSZ-0046] Found 1080 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2760 hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage, r22's placement
     - r22 (location order)
     - r23 (leaf order)
   * - links on one leaf, of 7,285
     - 2,225
     - 6,660
   * - links under 15 ps of shift-mode hold at FF before repair
     - 3,663
     - 271
   * - endpoints under the flow's hold margin before repair
     - 4,470
     - 1,080
   * - hold buffers inserted at the tree stage
     - 6,773
     - 2,760
   * - worst setup and hold after repair (flow's view)
     - +0.18 ps, +12.21 ps
     - +0.23 ps, +13.63 ps

``make check-floorplan FLOORPLAN_ARGS=--leaf-order`` now holds the final
database to the order: each clock leaf must form one run of flops in each
chain. On r22's final database it fails on every chain (for example ``chain 0
leaves clock leaf clknet_2_0__leaf_u_lanes.u_fifo_lane0.g_entry\[0\].entry_clk
and comes back to it (189 leaves split)``), and on r23's tree stage it passes
with 31 to 152 links between leaves a chain.

Functional hold buffers
-----------------------

``make report-hold-paths`` (new) takes each chain of hold buffers, times the
worst functional path through it at FF with sign-off's SPEF, and sums cell
area and sign-off's workload power. On run r22's final database:

.. code-block:: text

                                                          buffers  area um2  power uW
   shift                                                     4422     322.4     248.0
   functional                                                1911     139.3     192.6
   both                                                       683      49.8      34.9
   all                                                       7016     511.5     475.5
   functional and both, by the worst functional path at FF:
     clk_core to clk_core, register to sram                  1610     117.4      82.3
     clk_cfg to clk_cfg, port to register                     328      23.9       2.8
     clk_cfg to clk_core, register to register                199      14.5      17.4
     clk_core to clk_core, port to register                   196      14.3      82.5
     untimed in this mode                                     131       9.5       4.4
     clk_core to clk_core, register to register                84       6.1      33.2
     clk_obs to clk_obs, register to register                 25       1.8       4.8
     (six smaller classes, 21 buffers)

The largest class feeds the SRAMs' inputs. The SRAM views give every input a
hold time of 50 ps at every corner (typical-only views), and each SRAM pair's
clock buffer hangs on the parent of the nearest register leaf, so the SRAM
clock arrives at about the level of the register leaves, later than flops on
shorter branches such as the capture control's gated one. One write-data
input needed six hold buffers in series::

   154.3 ^ u_control.u_capture.obs_even[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   280.7 v u_control.u_capture.u_obs_memory.u_macro/wd_in[5] (fakeram_256x64)
   192.7 ^ u_control.u_capture.u_obs_memory.u_macro/clk (fakeram_256x64)
    50.0  245.4   library hold time
          35.2   slack (MET)

An SRAM clock earlier than its registers would take these buffers out but
costs the SRAM read paths their setup margin. That was not tried. The 131
buffers untimed in functional mode serve paths that only shift mode times,
through cells other than a scan input. The power figures are estimates, since
the SRAMs' views are typical-only.

What was not checked: r23 stops at the tree stage, so its figures are the
flow's placement estimates; the routed figures are run r24's.

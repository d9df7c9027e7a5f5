Run r08: SRAM leaf buffers in place
===================================

Run r08 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
92808f3. Synthesis, floorplan and placement ran from that checkout. Its tree
stage showed that the hook had found no SRAM clock pin for three of the four
SRAM groups (RSZ-3015, no loads specified), which explained run r07's slow
branch. The checkout was brought to commit ce14fcc, whose hook takes the pins
from the branch net, and the run went on from the tree stage; the earlier
result files were given new dates by hand so that make did not repeat them.
The run was still routing when this record was written, so only the tree
stage is reported.

.. code-block:: text

   clock tree: ... pair\[2\] ... pair\[3\] ... behind clkbuf_sram_39471 on clknet_4_15_0_core_clock_regs
   clock balance: 10 delay buffers on clk_cfg, clk_core later by 39.8 ps
   [INFO RSZ-0032] Inserted 9464 hold buffers.
   worst slack max -0.91
   worst slack min 10.88

``make check-clocks`` on the tree stage's database (placement estimate):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - r07
     - r08
   * - clk_core insertion min, mean, max (ps)
     - 322.7, 363.1, 567.1
     - 328.5, 355.2, 469.7
   * - clk_core skew (ps)
     - 244.4
     - 141.2
   * - latest sink
     - a register on the slow branch
     - the clock pin of ``pair[3].u_tap1``, behind the one buffer of four SRAMs
   * - clk_cfg against clk_core at the crossings (ps)
     - -1.5
     - +38.4 (aimed at +40 for routing, FAIL on the estimate)

All four SRAM groups now have their leaf buffer, and the slow branch is gone.
The latest sink is now an SRAM clock pin at the end of the wire that one
buffer drives along pairs 2 and 3, so a buffer for each pair is the next
step. The clk_cfg offset is the one aimed at from r07's routed figures, and
only the routed check can judge it. Nothing after the tree stage of this run
is recorded here.

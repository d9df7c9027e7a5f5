Run r17b: clock trees on M5 to M7 again, at global route
=========================================================

Run r17b took run r17's tree stage (commit 26a1fb6: the clk_obs multiplexer
held at its pin, the capture branch, and every clock fix since run r11)
through global routing with the clock routing hook on: ``make grt NUM_CORES=4
CLOCK_ROUTING_HOOK=1`` in a checkout of commit 65ebe47, whose global routing
stage and ``flow/grt_clock.tcl`` are those of 26a1fb6, with r17's
``4_cts.odb`` copied in. The hook routes every clock net on M5 to M7 and
gives the trunk nets (those that drive only clock cells) a rule of twice the
width and spacing. Run r10 had tried the same on run r09's tree, before the
scan clock balance of run r11, and missed hold by 109 ps on a scan input of
the observation FIFO. r17b asks whether that was the only reason to keep the
hook off.

Against r17's own global route (same tree, hook off, eight threads), from the
flow's global-routing log:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (hook off)
     - r17b (hook on)
   * - trunk nets given the double-width rule
     - none
     - 274
   * - wirelength
     - 453,974 µm
     - 461,249 µm
   * - overflow after the extra iterations
     - 0
     - 0
   * - worst setup before repair
     - -38.3 ps, 309 endpoints
     - -287.2 ps, 353 endpoints
   * - worst setup after repair
     - +0.05 ps, none failing
     - -34.4 ps, 4 endpoints failing (RSZ-0062)
   * - hold buffers inserted
     - 272
     - 357

.. code-block:: text

   r17b  clock routing: M5 to M7, double-width rule on 274 trunk nets
   r17b  final |  34 | 309 |  86 | 1 | 40 | +0.1% | -34.375 | -9497.5 | -99.9 | 4 | u_datapath.u_cordic.rotation\[3\].u_stage.y_out\[9\]$_DFF_P_/D
   r17   final |  25 | 181 |  71 | 2 | 20 | +0.0% |   0.054 | -9467.0 |   0.0 | 0 | u_datapath.u_cordic.rotation\[3\].u_stage.y_out\[9\]$_DFF_P_/D

The repair's log names endpoints only, and no path report was written at this
stage, so the cause of the -287 ps was not read. A likely one, not checked:
with the clock nets held to M5 to M7 and the trunks at double width, the
arrivals at the registers move away from those that the tree was balanced and
repaired against at the tree stage. Hold is no longer the problem that r10
saw (357 hold buffers against 272).

What it decided: the hook stays off (``CLOCK_ROUTING_HOOK=1`` turns it on),
and the plan's clock routing on M5 to M7 with a double-width trunk rule stays
open. r17b went no further than global routing.

The hook and its option were removed from the flow after commit 79bbeed,
where ``flow/grt_clock.tcl`` last stood.

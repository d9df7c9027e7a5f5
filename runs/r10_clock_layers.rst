Run r10: clock trees on M5 to M7, at global route
=================================================

Run r10 took run r09's tree stage (commit e4a38b8) through global routing at
commit 7909741, whose global route hook (``flow/grt_clock.tcl``) routes every
clock net on M5 to M7 and gives the 273 trunk nets, those that drive only clock
cells, a rule of twice the width and spacing on M5 to M7. The plan asks for
both. The result files of r09 up to the tree stage were copied and given new
dates by hand so that make started at global routing. Eight threads.

Global routing and its repair, against run r09 (same tree stage, no hook):

.. list-table::
   :header-rows: 1

   * - Figure (flow report at global route)
     - r09
     - r10
   * - wirelength
     - 461,193 µm
     - 477,162 µm
   * - overflow after the extra iterations
     - 0
     - 0
   * - worst hold before repair
     - -10.5 ps (an SRAM data pin of pair 3)
     - -109.4 ps (``u_observation.u_fifo.g_entry[6].word[13]`` scan input)
   * - hold buffers inserted
     - 390
     - 721
   * - setup after repair
     - -2.9 ps (gain stage carry row)
     - -7.7 ps (CORDIC stage 3), repair stopped with RSZ-0062

.. code-block:: text

   clock routing: M5 to M7, double-width rule on 273 trunk nets
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 721 hold buffers.
   M5              516007         41257            8.00%             0 /  0 /  0

Detailed routing was started once, beside the ECO of run r09, and stopped in
its first pass (80% done, 13,846 violations), since the two routers together
left under 8 GB of the machine's 47 GB. It was not run again.

What it decided: with the clock trees moved off M2 to M4, the global route's
arrivals shift enough that a scan input of the observation FIFO, on clk_obs,
missed hold by 109 ps and the repair needed almost twice the buffers, and
setup came out 4.8 ps worse. The hook is therefore off by default
(``CLOCK_ROUTING_HOOK=1`` turns it on) and the plan's clock routing stays
open until a routed run shows its effect on the trees' insertion and skew.
Nothing after global routing of this run is recorded.

The hook and its option were removed from the flow after commit 79bbeed,
where ``flow/grt_clock.tcl`` last stood.

Run r29: release 1.2
====================

Run r29 is ``make signoff NUM_CORES=8`` in a clean clone of commit d871ecf
with an empty build folder, started at 09:56:24. Commit d871ecf holds the RTL
of release 1.2 and the flow that holds the outline of RTL freeze (commit
ab4c81b). The block is 213.84 × 106.92 µm again, and every sign-off check
passes. ``make signoff`` ended with one failed step, because
``signoff/pending`` still listed the outline of run r28::

   PASS  slack        36 of 36 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  ir           2 of 2 items passed, 1358 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row dpd:goals:die_area_um2: remove the row
   SIGNOFF FAIL dpd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Commit 089877b removed both pending rows, committed the views of record
(``views/release-1.2``, with ``[[rebuilt]]`` entries) and r29's figures, and
``signoff run signoff/dpd.toml --release`` on r29's build from the checkout
(where ``lock`` applies) then passed, in 21 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

Sign-off's figures on r29's layout (``runs/signoff.csv``, written by this
run's ``--record``; paths through the SRAMs are estimates)::

   func  SS: setup +24.9 hold +18.1  TT: setup +31.7 hold +15.5  FF: setup +36.5 hold +9.2
   shift SS: setup +859.5 hold +13.5  TT: setup +869.9 hold +12.0  FF: setup +876.7 hold +7.9
   die 213.84 x 106.92 um (22,863.8 um2); cells 50,611 at synthesis (55,504 with buffers and ties), 60,702 placed
   cell area 8,309.7 um2; port skew clk_core 13.9 ps, scan_clk 39.6 ps (SS); clock slew 33.6 ps (TT)
   IR drop 1.46% (10.2 mV, VSS); power 79.9 mW at TT, 49.5 mW in the SRAMs (estimate)
   router violations 0; DRC 0 judged; coverage 98.5% of lines and branches
   mutants 28 of 30 and 18 of 20 caught

The flow's own figures at each stage, in its combined constraints::

   placement repair   worst slack max 0.12 ps
   tree stage         worst slack max -0.12 ps, min 13.06 ps; 2,482 hold buffers
   global route       setup +0.16 ps, hold +15.0 ps; 121 hold buffers; no overflow
   routed-block ECO   setup +6.9 ps before, above the 25 ps margin after 81 threshold swaps; 1 hold swap at FF

Detailed routing took 151 minutes, from 17,931 violations after the first
pass, then 2,258, 1,510, 43, 2, 2 and 0. Run r28's took 147 minutes from
18,556. A CI run (four threads) shared the machine from 11:47 to 12:31.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Wall time (min)
   * - synthesis and floorplan
     - 10:04
     - 8
   * - placement
     - 10:18
     - 14
   * - clock tree (with the restitch and timing repair)
     - 10:37
     - 19
   * - global route (with repair)
     - 10:55
     - 18
   * - detailed route and fill cells
     - 13:27
     - 152
   * - routed-block ECO, final report, netlist and GDS
     - 13:53
     - 26
   * - hand-off
     - 14:01
     - 8
   * - sign-off (``--record``)
     - 14:26
     - 23
   * - own checks
     - 14:52
     - 26

The project's own checks on the layout::

   check-clocks: slow: clk_core    6332    254.8    278.7    317.2     62.4      218.7       28
   check-clocks: slow: observation capture flops: 96.3 to 98.8 ps (late arrivals at 16 flops)
   check-clocks: slow: crossing registers: clk_core mean 269.7 ps at 134, clk_cfg mean 277.5 ps at 240, difference -7.8 ps
   === lanes: passed in 188 s        (-37.3 to +5.2 ps, worst margin 82.7 ps)
   check-slvt: SLVT share 10.63% of cells, limit 35%
   check-utilization: utilization 54.02% (53.37% without taps), target 53.0% +-1.5 points
   === floorplan: passed in 14 s     (die area held, scan chains in clock leaf order)
   scan-sim: PASS, 8 chains in 493 s
   report-hold: build/flow/results/asap7/dpd/base/6_final.odb: 2603 hold buffers
   check-handoff-sdc: PASS
   check-handoff-views: slow: CFR stream, 36 ports, largest view minus flat: setup +2.76 ps (cfr_ready), ...
   check-handoff-views: PASS
   check-fourstate: PASS
   === latency: passed in 221 s
   === coverage: passed in 134 s
   signoff steps: 13 passed, 1 failed    (signoff, on the stale pending row above)

check-handoff-views passes, but cfr_ready still reads 2.76 ps early in the
slow view against the 3.0 ps tolerance. Its buffer stands 17 µm from its pin
in this layout (22 µm in r28), and the view keeps that wire as pin
capacitance without resistance (``doc/checks.rst``). The flow does not hold
the output buffers at their pins.

The routed layout and the clock trees, as the flow's final report drew them
(reduced):

.. image:: dpd_r29_routed.png

.. image:: dpd_r29_clocks.png

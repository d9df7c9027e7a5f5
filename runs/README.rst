Runs
====

Every run that decided something has a record beside this table. Setup and
hold are the worst slack of clk_core at the slow and fast corner in functional
mode, from the project's placed-design report (``make report-place``, ideal
clocks, placement parasitics) up to r05. From r06 on, the figures after the
clock tree are the flow's own worst slack in its combined constraints, at the
stage named. Overflow is the global placer's final density overflow up to r05
and the global router's from r06.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
   * - r01
     - c5a6d5f
     - synthesis, XTALK_TAPS 1 to 3
     - not timed
     - not timed
     - not timed
     -
     -
     - 11,000 / 11,900 / 12,800
   * - r03
     - 387e93b
     - detailed placement
     - -73.1
     - -15,841 (stock report, all groups)
     - -11.2 (fast)
     - 0.194 at the last iteration
     - not routed
     - 7,576.5 cells, 4,213.4 macros
   * - r04
     - 48e6ed5
     - detailed placement
     - -79.9
     - not recorded
     - not judged
     - 0.195 at the last iteration
     - not routed
     - 7,731.4 cells, 4,213.4 macros
   * - r05
     - f9aee57
     - detailed placement
     - -11.9
     - -79,287 (stock report, all groups)
     - -11.1 (fast)
     - 0.195 at the last iteration
     - not routed
     - 7,553.6 cells, 4,213.4 macros
   * - r06
     - 0aa9f7d placement, tree at 7b7f531
     - detailed routing, stopped in its fourth iteration
     - -62.2 (tree stage, flow constraints)
     - not recorded
     - +13.1 (flow margin 15)
     - 0 at global routing
     - 1,622 after the third iteration
     - not recorded
   * - r07
     - d1fd3ff clean through placement, tree at 3fec42f
     - detailed routing (running at this record)
     - -69.1 placed; -0.66 at the tree stage (flow constraints)
     - not recorded
     - +11.0 at the tree stage (flow margin 15)
     - 0 at global routing
     - 2,436 after the second iteration
     - 7,593.9 cells placed, 4,213.4 macros

Runs
====

Every run that decided something has a record beside this table. Setup and
hold are the worst slack of clk_core at the slow and fast corner in functional
mode, from the project's placed-design report (``make report-place``, ideal
clocks, placement parasitics). Overflow is the global placer's final density
overflow.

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

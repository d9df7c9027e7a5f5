Run r28: release 1.2, first layout
==================================

Run r28 is ``make signoff NUM_CORES=8`` in a clean clone of commit 317dd3d
with an empty build folder, started at 03:50:18. Commit 317dd3d holds the RTL
of release 1.2 (the mends of design review X1 to X14) and the clock leaf fix
below. It is the first layout of release 1.2 and is not signed off::

   PASS  slack        36 of 36 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1277 s
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL dpd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   === signoff: FAILED in 1290 s

The goal that fails is the outline::

   fail die_area_um2 : 23095 (at most 22864)
   floorplan: cells 7088.2 um2, scan growth 538.4 um2, macros 4213.4 um2
   floorplan: die 214.920 x 107.460 um, core 212.760 x 105.300 um, starting utilization 52.85%

Cause and fix
-------------

``flow/floorplan.py`` sized the core from each netlist at 53% starting
utilization and took the row count whose core area came nearest. The mended
netlist needs 22,340 µm² of core at 53%. Release 1.0's 388 rows give 22,176 µm²
and 390 rows give 22,404 µm², which lies nearer, so the die grew by one row
pair to 214.92 × 107.46 µm, over the outline of RTL freeze that the
specification's limits hold (213.84 × 106.92 µm, at most 22,864 µm²). Every pin
moved with it, by up to 1 µm. Commit ab4c81b holds the outline at 388 rows,
which on r28's netlist gives a starting utilization of 53.39%, and
check-floorplan now fails a die over 22,864 µm², which CI judges on its own
placement: it failed on r28's floorplan ("die area 23095.3 um2, over the
outline of RTL freeze") and passed on a floorplan of ab4c81b's flow from the
same sources (213.84 × 106.92 µm, 53.37% without taps). No run has yet built
the layout of the held outline.

The tree stage first stopped on the mended netlist with ``[ERROR FLW-0950]
Clock net clknet_2_2_0_u_observation.u_fifo.g_entry[0].entry_clk is not in
the database`` (in a trial from the same sources, not recorded as a run). The
clock leaf split looked up a slow leaf net by the timing engine's name, which
drops the escapes of the brackets that the database keeps. It now takes the
database handle of the net (commit 317dd3d), and r28's tree stage ran through.

Figures
-------

Sign-off's figures on r28's layout (``runs/signoff.csv``, written by this
run's ``--record``; paths through the SRAMs are estimates)::

   func  SS: setup +25.2 hold +32.5  TT: setup +35.7 hold +19.5  FF: setup +39.2 hold +9.0
   shift SS: setup +859.7 hold +32.5  TT: setup +870.1 hold +19.5  FF: setup +876.8 hold +9.0
   cells 50,611 at synthesis (55,504 with buffers and ties), 61,069 placed; cell area 8,335.3 um2
   port skew clk_core 21.5 ps, scan_clk 50.4 ps (SS); clock slew 38.6 ps (TT)
   IR drop 1.43% (10.0 mV); power 80.0 mW at TT, 49.5 mW in the SRAMs (estimate)
   router violations 0; DRC 0 judged; coverage 98.5% of lines and branches
   mutants 28 of 30 and 18 of 20 caught

The flow's own figures at each stage, in its combined constraints::

   placement repair   worst slack max 0.06 ps
   tree stage         worst slack max -0.25 ps, min 13.97 ps; 2,442 hold buffers (r24: 2,760)
   global route       setup -14.5 ps (4 endpoints, CORDIC stage), hold +15.0 ps; 112 hold buffers
   routed-block ECO   setup +1.1 ps before, +25.2 ps after the threshold swaps; hold: 0 endpoints under 8 ps at FF

Wall time of each stage
-----------------------

From the start of ``make signoff``, by the end time of each stage's last log.
A CI run (four threads), port bench builds and helpers' simulations shared
the machine until about 05:25.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Wall time (min)
   * - synthesis and floorplan
     - 03:56
     - 6
   * - placement
     - 04:12
     - 16
   * - clock tree (with the restitch and timing repair)
     - 04:37
     - 25
   * - global route (with repair)
     - 04:56
     - 19
   * - detailed route and fill cells
     - 07:23
     - 147
   * - routed-block ECO, final report, netlist and GDS
     - 07:51
     - 28
   * - hand-off
     - 08:01
     - 10
   * - sign-off (``--record``)
     - 08:22
     - 22

Detailed routing took 147 minutes against run r25's 56. Its first pass left
18,556 violations, and the next passes 2,408, 1,536, 23, 3, 3 and 0. The
cause of the slower routing was not traced, and global routing had no
overflow.

The project's own checks on the layout::

   === clocks: passed in 226 s
   check-clocks: slow: clk_core    6332    250.7    284.4    311.8     61.0      214.2       30
   check-clocks: slow: observation capture flops: 99.0 to 101.0 ps (late arrivals at 16 flops)
   === lanes: passed in 228 s        (-35.7 to -4.5 ps at SS, -12.4 to +1.6 ps at FF, worst margin 84.3 ps)
   === slvt: passed in 4 s           (SLVT share 10.85% of cells)
   === utilization: passed in 2 s    (53.48% with taps, 52.83% without)
   === floorplan: passed in 13 s     (the check of 317dd3d, before its die area limit)
   === scan: passed in 497 s         (8 chains)
   report-hold: build/flow/results/asap7/dpd/base/6_final.odb: 2554 hold buffers
   === handoff-sdc: passed in 125 s
   === handoff-views: FAILED in 110 s
   check-handoff-views: slow: cfr_ready setup slack +282.30 ps in the view, +278.90 ps flat, limit 3.0 ps
   === fourstate: passed in 48 s
   === latency: passed in 279 s
   === coverage: passed in 189 s
   failed steps: signoff handoff-views
   signoff steps: 12 passed, 2 failed

``make signoff`` ended at 08:55:22, 305 minutes after it started.

check-handoff-views fails on one port: the slow Liberty view gives cfr_ready
3.4 ps more setup slack than flat timing of the block, over the check's
tolerance of 3.0 ps, where every other port lies within it.
``signoff/pending`` lists it with its figure. The hand-off views
of r28 are not views of record, since its outline is not the
specification's. The run was not repeated.

The cause was traced afterwards in ``sta`` on r28's hand-off views, with
``report_checks`` to cfr_ready in the flat and the view session at SS. The
port's buffer (output174, BUFx2) stands 22 µm above its pin on the south
edge. Flat, the buffer drives 13.52 fF (the 10 fF load and 3.52 fF of wire)
and the wire adds 10.2 ps to the pin. The view holds 3.52 fF as the pin's
capacitance and has no resistance for the wire, so it reads the arc at
13.52 fF without the wire delay::

   flat   output174/Y  13.52 fF  slew 91.2  59.93  603.78 ^   cfr_ready  10.18  613.96 ^   slack 278.90
   view   u_dpd/cfr_ready  13.52 fF  slew 83.0  610.56 ^                                   slack 282.30

The flow does not hold the output buffers at their pins. The next largest
distances on r28 were 17.0 µm (axi_awready, 2.2 ps view minus flat) and
9.5 µm (a DAC data pin).

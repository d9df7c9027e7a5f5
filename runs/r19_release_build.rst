Run r19: the flow with fence cells in name order, from a clean checkout; SIGNOFF PASS
=======================================================================================

Run r19 is ``make signoff NUM_CORES=8`` in a fresh checkout of commit ff2b1c1
with an empty build folder, eight threads. Against runs r17 and r18 its flow
differs in one line: ``flow/fences.tcl`` adds each fence's cells to its group
in name order (commit 7c2b50a). Later commits change that file's comment
only, and no other stage source.

The global placement is r17's (the sorted list of every instance's name,
place, orientation and master is the same for ``3_3_place_gp.odb``), but the
resize, placement repair and legalization that follow read the fence groups
in their new order, and 20,585 instances of ``3_place.odb`` stand elsewhere
or have another master than in r17. From there r19 is a layout of its own:

.. code-block:: text

   clock tree: clk_obs mux held at (97.90, 5.40) um, 6.2 um from the clk_obs pin
   clock tree: observation capture branch of 1 buffers over 4.4 um from the clk_obs mux
   clock balance: 10 delay buffers on clk_cfg, clk_core later by 10.8 ps
   [INFO RSZ-0032] Inserted 6773 hold buffers.           (tree stage; r17: 6,703)
   global route: setup +0.41 ps after repair, 243 hold buffers (r17: 272)
   detailed route: 3,864 s, 354,152 um, 631,405 vias, 0 violations
   eco: 2 threshold swaps made; 128 lane data cells of 32 bits swapped to LVT

Sign-off (``signoff run signoff/dpd.toml --record``, in the run), with r17's
figures beside:

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r17
   * - setup, functional, SS / TT / FF (ps)
     - +10.4 / +36.6 / +39.6
     - +12.4 / +38.4 / +40.6
   * - hold, functional, SS / TT / FF (ps)
     - +28.8 / +15.5 / +8.4
     - +24.9 / +18.8 / +8.5
   * - hold, shift, SS / TT / FF (ps)
     - +15.9 / +9.4 / +3.4
     - +23.0 / +17.2 / +8.5
   * - clock-pin slew at TT (ps)
     - 46.2
     - 48.5
   * - port skew (ps)
     - 43.5
     - 58.4
   * - lane windows, setup / hold at SS (ps)
     - +32.6 / +46.5
     - +34.7 / +43.4
   * - placed cells, cell area
     - 64,156, 8,501.6 µm²
     - 64,152, 8,507.8 µm²
   * - wire, IR drop, power
     - 354,153 µm, 1.45%, 79.7 mW
     - 355,491 µm, 1.49%, 79.8 mW

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks, all passed in the run (``signoff steps: 11 passed, 0
failed``):

.. code-block:: text

   check-clocks: slow: clk_core    6312    260.8    289.5    329.5     68.6
   check-clocks: slow: clk_tx       384    160.6    171.7    194.9     34.3
   check-clocks: slow: clk_obs      379     94.0    203.1    218.6    124.6
   check-clocks: slow: observation capture flops: 94.0 to 97.1 ps (late arrivals at 16 flops)
   check-clocks: slow: crossing registers: ... difference -13.2 ps
   check-clocks: fast: clk_core    6312    167.9    184.7    211.0     43.1
   check-clocks: fast: observation capture flops: 48.4 to 54.0 ps (late arrivals at 16 flops)
   check-clocks: fast: crossing registers: ... difference +0.3 ps
   check-lanes: PASS (-35.3 to -3.7 ps at SS, -11.7 to +2.0 ps at FF)
   check-slvt: SLVT share 10.66% of cells; check-utilization: 53.57% (52.92% without taps)
   report-hold: 7016 hold buffers: 4422 shift mode only, 1911 functional, 683 both
   scan-sim: PASS; check-fourstate: PASS; latency bench: PASS; coverage: PASS (93.5%, 97.8%)

Hand-off views (``build/handoff``): GDS, abstract LEF, netlist, SPEF and
Liberty for each corner, and both modes' SDC. Each Liberty view is written in
an openroad session with its corner alone, from the functional SDC without
its driving cell: the first clk_core-to-cfr_ready arc reads 361.8 ps in
``dpd_slow.lib`` and 210.8 ps in ``dpd_fast.lib`` (first table entry), so the
fast view carries the fast delays. These views were later found to be written
without parasitics, with no arc from clk_tx to the lane clock outputs, and on
run r22's identical layout cfr_ready's clock-to-output was 235 ps short of the
flat block's, so the figures above show only that each view has its own
corner. The hand-off of run r25 writes the views after reading the SPEF and
checks them against the flat block (check-handoff-views).

What it decided: the committed flow, with its databases now repeatable byte
for byte, builds a block that passes sign-off and every own check from a
clean checkout. Its layout is not r17's, and the smallest margin moved to
shift-mode hold at FF (+3.4 ps, against +8.5 ps in r17), which is met with
the 8 ps hold uncertainty in. That path runs from
``u_control.u_engine.instant_error_event[1]`` (clk_core's tree) to
``u_regs.status[0]`` (clk_cfg's tree), which shift mode times on scan_clk
alone. The pictures are ``runs/dpd_r19_routed.png``
and ``runs/dpd_r19_clocks.png``.

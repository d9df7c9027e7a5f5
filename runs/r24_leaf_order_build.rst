Run r24: the whole flow with the chains in clock leaf order
===========================================================

Run r24 is ``make signoff NUM_CORES=8`` from a clean checkout of commit
08f687b with an empty build folder. It is the first full run with the chains
restitched after the tree in clock leaf order (run r23), and it took 110
minutes. Sign-off gives **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable), and the project's 11 own
check steps of that commit pass, ``check-floorplan --leaf-order`` on the final
database among them::

   scan: 7293 flops restitched by clock leaf, 625 links between leaves
   [INFO RSZ-0032] Inserted 2760 hold buffers.          (tree stage; r22: 6773)
   [INFO RSZ-0032] Inserted 88 hold buffers.            (global route; r22: 243)
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 cells added, 45 resized, 0 moved, 0 pins connected anew
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff steps: 11 passed, 0 failed

Hold buffers
------------

``make report-hold-paths`` (commit 83272ab, run on a copy of r24's build
after the run) against the same report on run r22, whose layout is r21's:

.. list-table::
   :header-rows: 1

   * - Hold buffers, final database
     - r22 count
     - r22 area (µm²)
     - r22 power (µW)
     - r24 count
     - r24 area (µm²)
     - r24 power (µW)
   * - only scan inputs (shift mode)
     - 4,422
     - 322.4
     - 248.0
     - 265
     - 19.3
     - 29.6
   * - no scan input (functional paths)
     - 1,911
     - 139.3
     - 192.6
     - 2,091
     - 152.4
     - 218.2
   * - both
     - 683
     - 49.8
     - 34.9
     - 492
     - 35.9
     - 3.8
   * - all
     - 7,016
     - 511.5
     - 475.5
     - 2,848
     - 207.6
     - 251.7

The power is each buffer's share of sign-off's workload power at TT (an
estimate, since the SRAM views are typical-only). The functional and
both-mode buffers by the worst functional path through them at FF, r24:

.. code-block:: text

     clk_core to clk_core, register to sram               1631     118.9      81.1
     clk_cfg to clk_cfg, port to register                  328      23.9       2.7
     clk_cfg to clk_core, register to register             198      14.4      19.7
     clk_core to clk_core, port to register                197      14.4      83.1
     untimed in this mode                                  112       8.2       2.7
     clk_core to clk_core, register to register             77       5.6      28.9
     clk_obs to clk_obs, register to register               19       1.4       3.6
     (six smaller classes, 21 buffers)

Chains of hold buffers that used to end on a scan input and a functional pin
now often end on the functional pin alone, which moves some from "both" to
"functional". The classes on functional paths are the same as in r22 within
a few buffers, and the largest, the SRAM inputs, keeps its cause (run r23).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (location order)
     - r24 (leaf order)
   * - placed cells (sign-off)
     - 64,156
     - 59,865
   * - cell area (µm²)
     - 8,501.6
     - 8,181.3
   * - functional setup SS / TT / FF (ps)
     - +24.1 / +36.6 / +39.6
     - +23.9 / +37.7 / +39.9
   * - functional hold SS / TT / FF (ps)
     - +28.8 / +15.5 / +8.4
     - +36.2 / +22.0 / +10.6
   * - shift hold SS / TT / FF (ps)
     - +15.9 / +11.4 / +8.4
     - +20.7 / +14.1 / +9.6
   * - clk_core insertion and skew at SS (ps)
     - 329.5, 68.6
     - 335.1, 59.2
   * - clock slew (ps), port skew (ps)
     - 46.2, 43.5
     - 47.1, 42.3
   * - SLVT share
     - 10.86%
     - 11.27%
   * - power on the workload (estimate)
     - 79.7 mW
     - 79.3 mW
   * - IR drop (estimate)
     - 1.45%
     - 1.44%
   * - DAC data to lane clock, SS and FF (ps)
     - -35.3 to -3.7, -11.7 to +2.0
     - -34.8 to -8.2, -12.4 to +0.3
   * - observation capture flops at SS (ps)
     - 94.0 to 97.1
     - 94.5 to 97.7

The ECO's setup step swapped 45 cells (r22: 127), because the fewer hold
buffers left fewer paths under its 25 ps margin.

What was not checked in the run itself: r24 used the hand-off of commit
08f687b, which copied the project constraints and wrote the Liberty views
without parasitics. The stand-alone hand-off and its read-backs (commits
bad222f to c746560) were run after r24 on a copy of its build at c746560: ``make handoff``, ``make check-lanes``, ``make
check-handoff-sdc`` and ``make check-handoff-views`` all pass, and the hand-off
constraints give sign-off's slack in every mode and corner to 0.001 ps. Run
r25, from c746560, runs them as part of ``make signoff``.

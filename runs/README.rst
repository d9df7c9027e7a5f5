Runs
====

Every run that decided something has a record beside this table. Setup and
hold are the worst slack of clk_core at the slow and fast corner in functional
mode, from the project's placed-design report (``make report-place``, ideal
clocks, placement parasitics) up to r05. From r06 on, the figures after the
clock tree are the flow's own worst slack in its combined constraints, at the
stage named. Overflow is the global placer's final density overflow up to r05
and the global router's from r06. ``runs/signoff.csv`` holds the figures of
the last full sign-off run, written by ``signoff run signoff/dpd.toml
--record``.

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
     - d1fd3ff clean through placement, tree and routing at 3fec42f, ECO and sign-off at 9591ecf
     - GDS and full sign-off (SIGNOFF OPEN)
     - -24.8 (sign-off, SS)
     - 10 endpoints, -87.5 in all (sign-off, SS)
     - +8.4 (func, FF); -33.9 (shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,655.5 cells, 4,213.4 macros
   * - r08
     - 92808f3 clean through placement, tree at ce14fcc
     - tree stage recorded; its routing did not finish and is not recorded
     - -0.91 at the tree stage (flow constraints)
     - not recorded
     - +10.9 at the tree stage (flow margin 15)
     - not recorded
     - not recorded
     - not recorded
   * - r09
     - 9620590 clean through placement, tree and routing at e4a38b8, ECO at a61176e
     - GDS and full sign-off (SIGNOFF OPEN)
     - +4.4 (sign-off, SS); -69.7 before the ECO (flow constraints, extracted)
     - 0
     - +8.9 (func, FF); -36.8 (shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,493.5 cells, 4,213.4 macros
   * - r10
     - r09's tree stage, global routing at 7909741 (clock nets on M5 to M7, double-width trunks)
     - global routing; detailed routing stopped in its first pass
     - -7.7 at global routing (flow constraints)
     - not recorded
     - +15.0 at global routing (flow margin 15), after 721 hold buffers
     - 0 at global routing
     - not routed
     - not recorded
   * - r11
     - 1b50b44 clean through placement, tree onwards at f6b5dfb
     - GDS and full sign-off (SIGNOFF FAIL on two pending rows left empty; electrical open)
     - +0.06 (sign-off, SS); -99.4 placed (``make report-place``, SS)
     - 0
     - +9.4 (func, FF); +5.9 (shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,401.2 cells, 4,213.4 macros
   * - r12
     - r11's global placement, placement steps at the commit that adds flow/place_repair.tcl (PLACE_REPAIR=1)
     - detailed placement (trial of a placement-stage setup repair)
     - -1.7 (``make report-place``, SS); -99.4 in r11 without the repair
     - not recorded
     - +11.9 (slow-corner report, before hold repair)
     - not routed
     - not routed
     - 7,605.6 cells, 4,213.4 macros
   * - r13
     - r11's routed block, ECO scripts at the commit that adds ``make eco-slew``
     - routed-block ECO splitting one net; stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - not judged
     - 459 after the first pass, 449 at 40% of the second
     - not recorded
   * - r14
     - r11's global placement, ``PLACE_REPAIR=1`` and a fanout limit of 32
     - detailed placement (trial of a fanout limit for repair)
     - -4.4 (``make report-place``, SS)
     - not recorded
     - +11.8 (slow-corner report, before hold repair)
     - not routed
     - not routed
     - 7,668.1 cells, 4,213.4 macros
   * - r15
     - 01ea82a with PLACE_REPAIR=1 FLOW_MAX_FANOUT=32 (the defaults from 5a3ed8e); synthesis to global placement from r11
     - GDS and full sign-off (SIGNOFF PASS)
     - +2.1 (sign-off, SS); -4.4 placed (``make report-place``, SS)
     - 0
     - +7.8 (func and shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,515.9 cells, 4,213.4 macros
   * - r16
     - r15's routed block; ECO onwards at d6605dd (DAC data chains in LVT)
     - GDS and full sign-off (SIGNOFF PASS)
     - +11.4 (sign-off, SS, clk_core; lane windows +36.1)
     - 0
     - +7.8 (func and shift, FF)
     - r15's
     - 0 (router), 0 judged by sign-off's deck
     - 8,515.9 cells, 4,213.4 macros
   * - r17b
     - r17's tree; global route with CLOCK_ROUTING_HOOK=1 (65ebe47)
     - global routing (trial of clock routing on M5 to M7)
     - -34.4 after repair (flow, both corners); -287.2 before
     - -99.9 (endpoints after repair)
     - 357 hold buffers (272 in r17)
     - 0 at global routing
     - not routed
     - not recorded
   * - r17
     - 26a1fb6; synthesis to placement from r15
     - GDS and full sign-off (SIGNOFF PASS)
     - +12.4 (sign-off, SS, clk_core)
     - 0
     - +8.5 (func and shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,507.8 cells, 4,213.4 macros
   * - r18
     - 97e57d9, clean checkout, empty build
     - GDS and full sign-off (SIGNOFF PASS); r17's layout cell for cell
     - +12.4 (sign-off, SS, clk_core)
     - 0
     - +8.5 (func and shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,507.8 cells, 4,213.4 macros
   * - r19
     - ff2b1c1, clean checkout, empty build (fence cells in name order)
     - GDS and full sign-off (SIGNOFF PASS)
     - +10.4 (sign-off, SS, clk_core)
     - 0
     - +3.4 (shift, FF); +8.4 (func, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,501.6 cells, 4,213.4 macros
   * - r19b
     - r19's tree; ``make report-clock-layers`` (939bcf7)
     - global routing (clock trunks on M4 up, M5 up, M5 up with the trunk rule)
     - -52.0 / -243.2 / -309.3 before repair (slow corner)
     - not recorded
     - not judged
     - not recorded
     - not routed
     - not recorded
   * - r20
     - 3e8f76f, clean checkout, empty build (stage sources as ff2b1c1)
     - GDS and full sign-off (SIGNOFF PASS), the same layout as r19
     - +10.4 (sign-off, SS, clk_core)
     - 0
     - +3.4 (shift, FF); +8.4 (func, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,501.6 cells, 4,213.4 macros
   * - r21
     - dffc0e6; r20's checkout and build from the ECO stage on
     - GDS and full sign-off (SIGNOFF PASS, and with --release)
     - +24.1 (sign-off, SS, clk_core)
     - 0
     - +8.4 (func and shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,501.6 cells, 4,213.4 macros
   * - r22
     - b297904, clean checkout, empty build
     - GDS and full sign-off (SIGNOFF PASS), the same layout and figures as r21
     - +24.1 (sign-off, SS, clk_core)
     - 0
     - +8.4 (func and shift, FF)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,501.6 cells, 4,213.4 macros
   * - r23
     - r22's placement; tree stage of bd20b53
     - clock tree with the chains restitched in clock leaf order
     - +0.23 (flow, after repair)
     - not recorded
     - +13.6 (flow, after repair); hold buffers 6,773 to 2,760 against r22's tree stage
     - not routed
     - not routed
     - not recorded
   * - r24
     - 08f687b, clean checkout, empty build
     - GDS and full sign-off (SIGNOFF PASS), chains in clock leaf order
     - +23.9 (sign-off, SS, clk_core)
     - 0
     - +9.6 (shift, FF); +10.6 (func, FF); 2,848 hold buffers (r22: 7,016)
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,181.3 cells, 4,213.4 macros
   * - r25
     - c746560 (release 1.0), clean checkout, empty build
     - GDS, hand-off and full sign-off (SIGNOFF PASS, and with --release), the same layout as r24
     - +23.9 (sign-off, SS, clk_core)
     - 0
     - +9.6 (shift, FF); +10.6 (func, FF); 2,848 hold buffers
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,181.3 cells, 4,213.4 macros
   * - r26
     - c3ecdff to 2de9a1c, ECO stages on a copy of r25's results
     - ECO trials to sign-off of dpd_eco1: first trial failed on equivalence, setup (-47.0 ps), slew and the unset frozen list; final trial passed every check but record
     - +23.9 (sign-off, SS, clk_core)
     - 0
     - +8.1 (shift, FF); +10.6 (func, FF); 9 ECO hold buffers
     - not recorded (incremental)
     - 0 (router), 0 judged by sign-off's deck
     - 8,190.1 cells, 4,213.4 macros
   * - r27
     - b65f388 (release 1.1), clean clone of c3ecdff moved to b65f388 before the ECO stages, empty build
     - release 1.0 again (SIGNOFF PASS, byte for byte as r25), then the ECO, its hand-off and sign-off of dpd_eco1 (SIGNOFF PASS, and with --release)
     - +23.9 (sign-off, SS, clk_core)
     - 0
     - +8.1 (shift, FF); +10.6 (func, FF); 2,845 flow and 9 ECO hold buffers
     - not recorded (incremental)
     - 0 (router), 0 judged by sign-off's deck
     - 8,190.1 cells, 4,213.4 macros
   * - r28
     - 317dd3d (release 1.2's RTL), clean clone, empty build
     - GDS, hand-off and full sign-off: SIGNOFF FAIL on the outline alone (214.92 × 107.46 µm, one row pair over), fixed in ab4c81b
     - +25.2 (sign-off, SS, clk_core)
     - 0
     - +9.0 (both modes, FF); 2,442 tree-stage and 112 global-route hold buffers
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,335.3 cells, 4,213.4 macros
   * - r29
     - d871ecf (release 1.2), clean clone, empty build
     - GDS, hand-off and full sign-off on the held outline (213.84 × 106.92 µm): every check passes, the run's verdict failed only on r28's stale pending row; with the rows removed, the release verdict of the README
     - +24.9 (sign-off, SS, clk_core)
     - 0
     - +7.9 (shift, FF); +9.2 (func, FF); 2,482 tree-stage and 121 global-route hold buffers
     - 0 at global routing
     - 0 (router), 0 judged by sign-off's deck
     - 8,309.7 cells, 4,213.4 macros

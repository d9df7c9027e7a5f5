Project checks
==============

Sign-off (``signoff run``) judges function, timing, layout and power. A few
targets of the specification lie outside it, and the project measures them
with its own checks. You run each one with make from the repository root.
Every check prints its progress, ends with ``check-NAME: PASS`` or
``check-NAME: FAIL`` and exits non-zero on failure. A check that can't run,
because a tool, file or report line is missing or a session crashes or times
out, fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Default input
   * - check-fourstate
     - control outputs after each reset in a four-state RTL simulation
     - never X or Z once the reset has acted
     - the RTL in ``design.json``
   * - check-slvt
     - SLVT share of the logic cells
     - at most 35%
     - ``6_final.odb``
   * - check-utilization
     - starting utilization and outline
     - 53% ± 1.5 points, width over height 2:1 within 2%
     - ``2_floorplan.odb``
   * - check-clocks
     - clk_core skew, and insertion delay of clk_core, clk_tx and clk_obs, at the slow and fast corners; clk_obs arrival at the observation capture flops
     - skew 80 ps, insertion 350 ps; capture flops 200 ps
     - ``6_final.odb``
   * - check-lanes
     - earliest and latest data-to-clock offset of each DAC lane at the pins, per corner and clock edge
     - ±120 ps
     - ``6_final.odb``
   * - check-handoff-sdc
     - each hand-off SDC read back in OpenSTA with the hand-off netlist, SPEF and libraries
     - no warning while it is read, no unconstrained endpoint or port, each port's slacks within 0.1 ps of the project constraints', worst setup and hold within 0.1 ps of sign-off's
     - ``build/handoff``, sign-off's ``report.json``
   * - check-handoff-views
     - the hand-off LEF against the floorplan, and each timing view against the flat block at the ports
     - pins on their planned edge, layer and place, supplies on M8, M1 to M7 blocked; slacks within 0.5 ps (inputs, clock insertion) and 3 ps (clock-to-output)
     - ``build/handoff``
   * - report-hold
     - the hold buffers of the routed block, by the pins that each chain of them ends on: only scan inputs (shift mode), no scan input (functional paths), or both
     - none; a report, which fails only when it cannot run or finds no hold buffer
     - ``6_final.odb``
   * - report-hold-paths
     - the same hold buffers with their cell area and workload power, and those on functional paths by the clock pair and path class of the worst path through them at FF
     - none; a report, which fails when it cannot run or a buffer has no power figure
     - ``6_final.odb``, sign-off's FF SPEF and per-instance power
   * - check-floorplan
     - outline (2:1, and no larger than the 22,864 µm² of RTL freeze), macro places and orientation, pin sides and order, fences, routing layers, and the scan chains (eight, each in one domain, falling-edge flops first, balanced, none on a synchronizer's first stage); with ``FLOORPLAN_ARGS=--leaf-order``, also that each clock leaf forms one run of flops in each chain
     - the floorplan and scan targets of the specification
     - ``2_floorplan.odb`` and ``PLACED_ODB`` (``3_3_place_gp.odb`` in CI, ``6_final.odb`` with ``--leaf-order`` in ``make signoff``)
   * - scan-sim
     - every scan chain of the gate netlist, traced and shifted in simulation
     - each chain returns the pattern after exactly its length
     - ``6_final.v``
   * - coverage
     - line and branch coverage of the RTL over every testbench run
     - at least 90% of each
     - the RTL in ``design.json``

The databases are the flow's stage results in
``build/flow/results/asap7/dpd/base``. You can point a check at another stage
with its make variable, for example::

    make check-clocks CLOCKS_ODB=build/flow/results/asap7/dpd/base/4_cts.odb
    make check-slvt SLVT_INPUT=build/flow/results/asap7/dpd/base/1_2_yosys.v

The scripts, their variables and the bad inputs on which each was seen to fail
are listed in ``scripts/checks/README.rst``, ``tests/fourstate/README.rst``,
``tests/scan/README.rst``, ``tests/handoff/README.rst`` and
``scripts/coverage/README.rst``. ``make signoff``
builds the block from the sources to GDS and the hand-off views, runs sign-off
and then every check above, with the latency bench of the datapath.

Four-state simulation
---------------------

check-fourstate simulates the whole block in Icarus Verilog from a start in
which every register and SRAM word is X. Every clock runs at its period, every
input is driven, and each reset is held for exactly its minimum length from
"Dianthus-DPD interface", section "Resets", first together at power-up, then
each alone in traffic and then all together again. cfr_ready and the AXI
handshake outputs must be known from the second clock edge after their reset
asserts, axi_bresp, axi_rresp and irq from the release of rst_cfg_n, and the
lane clocks and data from the lanes' zero state (clk_tx edge a+3). The kit's
own Verilog models are used for the cells that the RTL instantiates.

SLVT share
----------

check-slvt counts cells by the suffix of their master name (``_L``, ``_R``,
``_SL``, ``_SRAM``). Taps, fillers and decaps carry no logic and are left out,
as are the SRAMs. A cell without a known suffix fails the check, so that no
cell is silently left out of the count.

Outline and utilization
-----------------------

check-utilization reads the floorplan database. The utilization is the area of
every standard cell, taps included, plus the SRAMs, over the core area. The
figure without taps is printed beside it. The long edge of the die must be the
south edge.

Clock trees
-----------

check-clocks runs one openroad session per corner, as sign-off does, with the
functional SDC and propagated clocks. It reads the arrival at the clock pin of
every register of each clock, and at the SRAM clock pins for clk_core, from
the clock port. A falling-edge register is measured on the falling edge. For
each clock and corner it prints the number of sinks and the minimum, mean and
maximum late arrival. The skew is the spread of the late arrivals, and the
insertion delay is the largest late arrival. clk_cfg is not judged on its
own. Instead the check takes the launch and capture registers of every path
between clk_core and clk_cfg, and the mean clk_cfg arrival at them must lie
within 30 ps of the mean clk_core arrival, because the two clocks are timed
together. The sixteen observation capture flops, which sample obs_data at
the pins, must see clk_obs no later than 200 ps after the pin at every corner:
the plan puts them on the first branch after the root multiplexer, 100 to 200
ps from the pin, because hold against the ±350 ps window failed as their
clock neared 350 ps (design review R13). The check fails on a database
without a built tree, which it recognizes by more than 100 sinks on one clock
net, and when a clock has no sink or a register has no functional clock.

Hold buffers by mode
--------------------

report-hold (``scripts/checks/hold_buffers.py``) reads the routed database
alone. Timing repair names each hold buffer ``hold<N>``. From the first
buffer of each chain of them it follows the chain to the pins it ends on: a
chain that ends only on the SI pins of scan flops serves shift-mode paths
alone, one that ends on no SI pin serves paths that functional mode times
(shift mode times them too), and one that ends on both serves both. It prints
the number of buffers and chains of each kind. It judges nothing, but fails
when the database cannot be read, holds no hold buffer, or a chain cannot be
followed.

Lane offsets
------------

check-lanes reads, for each lane, the arrivals at dacN_clk and at the eight
dacN_data pins, separately for the rising and the falling clk_tx edge. An
offset is a data bit's arrival minus the lane clock's arrival, late against
late and early against early, over both transitions of the bit. The table
gives each lane at SS and FF on each edge the earliest and latest offset over
its eight bits, the margin to ±120 ps and the worst bit. It is printed and
written to ``build/checks/lane_offsets.rst``, and a routed block's table is
copied into the hand-off as ``build/handoff/lane_offsets.rst``. The output
delays in the functional SDC check the same ±120 ps window in sign-off with
on-chip variation, so the table is the figure for the hand-off and sign-off
stays the judge of the window.

``make lane-table RUN=r25`` copies the hand-off's table into
``doc/lane_offsets.rst``, whose first line names the generator and the run.
It refuses a table that lacks a row, is an estimate, lies outside the limit or
comes from another ``6_final.odb`` than the build's.

Hand-off constraints
--------------------

check-handoff-sdc reads each of the six hand-off SDC files (functional and
scan shift mode at SS, TT and FF) in a clean ``sta`` session with only
``dpd.v``, the corner's SPEF and the kit's and SRAMs' Liberty, four sessions
side by side. A warning while the file is read, such as a ``get_ports`` that
finds nothing, fails. Of what ``check_setup`` lists, a forwarded lane clock's
output, a port or endpoint whose every path has a path delay (the
asynchronous resets) and a port that the mode's constants block are accepted,
and anything else fails as unconstrained. The worst setup and hold slack at
every port must lie within 0.1 ps of those that ``make handoff`` found with the
project's own constraints on the routed block (``build/flow/handoff``), which
checks each port delay that replaced a reference pin. The worst setup and hold
slack of the block must lie within 0.1 ps of the figure in sign-off's
``report.json``, which must have been made on the same ``6_final.odb`` and
project SDC as the hand-off file (both compared by sha256). It therefore runs
after sign-off.

Hand-off views
--------------

check-handoff-views builds a top, ``dpd_top``, that instantiates dpd with
every port of the hand-off netlist. In ``openroad`` it links that top with the
kit's technology LEF and ``dpd.lef``, and checks the outline, each signal
pin's edge, layer and place against the floorplan parameters
(``build/flow/floorplan.tcl``) and the pin layers of ``flow/pins.tcl``, the
order of the pins along each edge, the supply pins on M8 and a blockage over
the whole outline on each of M1 to M7.

For each of SS and FF it then times the ports in two ``sta`` sessions: the
flat block (``dpd.v`` and SPEF) and the top with the Liberty view. Both get
the same clocks, a delay of zero at every port against its clock (both edges
for the DAC lanes and obs_data) and a 10 fF load. The flat block is timed
without derates, because the view holds none. Each port's worst setup and
hold slack must agree within 0.5 ps at the inputs and 3 ps at the outputs
(clock-to-output), and each clock's insertion range in the view within 0.5 ps
of the flat block's registers. A slack on one side only is a missing arc and fails. The hold of
an output is printed beside the flat one but not judged, because a view has
one clock-to-output delay per arc. The per-port figures are written to
``build/checks/handoff_views/ports_CORNER.txt``, with the flat block's setup
under sign-off's derates beside them.

Note that the view carries the wire between an output's last cell and its
pin as pin capacitance only, without its resistance, so an output whose
buffer stands far from its pin reads early in the view. On run r28, the
buffer of cfr_ready stood 22 µm from its pin. Flat timing gave that wire
10.2 ps at SS with the 10 fF load, and the view read 3.4 ps more slack, over
the 3 ps tolerance (``sta`` on r28's hand-off views, ``report_checks`` to
cfr_ready in both sessions).

Parasitics
----------

On a routed database the two timing checks read the SPEF that sign-off
extracted (``build/signoff/dpd/parasitics``) when it is newer than the
database, and otherwise extract the database themselves with the platform's
RCX rules. Before routing they use the platform's placement estimate, and
every figure is then marked ESTIMATE. The SRAM views are typical only, so
every arrival at an SRAM clock pin and every figure that rests on them is an
estimate.

Limits
------

The four-state simulation is RTL with zero-delay models. It says nothing about
glitches, metastability or the netlist, and scan mode is not simulated. The
clock check takes a tree with more than 100 sinks on one net as not built, so
a tree whose leaves are that large would be refused. Neither timing check
looks at the shift mode. On a routed database the two timing checks looked up to run r11 for SPEF
files named after the corner (slow, fast), which sign-off does not write, so
in runs r09 and r11 they extracted the block themselves with the platform's
RCX rules. They now read sign-off's SS and FF files, as they did in run r15;
check-clocks read them by hand on run r11's block and gave its own
extraction's figures to 0.1 ps.

check-handoff-sdc compares the worst slack of each port and the block's worst
setup and hold with the project's constraints and sign-off, not every
endpoint, and it takes sign-off's figures as given. check-handoff-views times the ports with no outside budget, a 10 fF
load and ideal input slews, not with the chip's own wiring, and it does not
judge hold at the outputs.

Guard of the routed-block ECO
-----------------------------

The ECO stage (``make eco``) makes only threshold swaps, which need no new
routing. ``flow/eco_apply.tcl`` compares each swap's old and new master by
outline and pin shapes, and refuses a change that would move a cell, resize
it or add one. It was seen to fail on a bad input: a change file that resized
``_51912_`` from INVx1 to INVx2 on run r09's routed block stopped the session
with "eco: INVx1_ASAP7_75t_SL and INVx2_ASAP7_75t_R of _51912_ differ in
outline or pins".

The hold step of the same stage (``flow/eco_hold.tcl``) swaps cells to RVT on
the worst path of each endpoint under 8 ps of hold in sign-off's own modes at
the fast corner, refuses a swap that takes setup at the slow corner (through
the cell, or into it for a flop) under the setup margin (25 ps) and below its
slack without the swaps, and ends with a report session per mode that stops the stage if a swap
is missing from the written database or the worst hold endpoint is worse than
before the swaps. On a scratch copy of run r19's routed block each guard was
seen to fail once on a bad input: the report session on the database without
its swap stopped with "eco hold: u_control.u_engine.instant_error_event\[1\]$_SDFF_PP0_
is a SDFHx1_ASAP7_75t_L in 5_route.odb, not SDFHx1_ASAP7_75t_R"; the same
database with an empty swap list, against a find log that read no endpoint
under the margin, stopped with "eco hold: worst hold 3.4 ps is worse than
8.0 ps before the swaps"; and with a setup margin of 700 ps the check session
refused the swap ("refused: setup 374.1 ps in func at slow").

Known weakness of check-clocks: on a database that is not routed it estimates
the clock wires with the platform's 51 ohm/um, not with the M5 estimate that
the flow uses from run r09, so its placed-stage figures read later than the
flow's own (clk_cfg +32.0 ps off clk_core on run r09's tree stage, where the
flow's estimate gave +10.4 ps). Its routed figures come from extracted
parasitics and are not affected.

check-handoff-sdc finds the sign-off figures of the layout that it is given
under that layout's own path in ``report.json``. On run r25's hand-off and
sign-off report it passed as before, and with the same ``6_final.odb`` under
another path it failed with "report.json was made on another 6_final.odb".

Time of the CI sequence
-----------------------

CI runs ``.ci/run`` on a clean checkout. It installs pytest and runs
``make test``, which prints the wall time of each step. The table gives three
runs from an empty ``build/`` with NUM_CORES=4 and an empty HOME: on commit
6dfabef, on commit 95540ac, which holds every change below, and on commit
e303c9b, where the project's own coverage step has left CI and two full flow
runs shared the machine. Other jobs shared the
machine in both runs, at a load average of 5 to 7 in the first and 8 to 12 in
the second, so you should expect a step to vary by about 10% from run to run.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - 6dfabef (s)
     - 95540ac (s)
     - e303c9b (s)
     - 4b225fb (s)
     - fafe2af (s)
     - 2c7250a (s)
   * - model
     - ``model-test``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 3
   * - units
     - ``unit-test``
     - 311
     - 172
     - 157
     - 156
     - 176
     - 893
   * - signoff-function
     - ``bench-signoff``
     - 127
     - 145
     - 141
     - 144
     - 131
     - 268
   * - eco1-signoff-function
     - ``eco1-bench-signoff``
     - not in CI
     - not in CI
     - not in CI
     - 27
     - 29
     - left CI
   * - coverage
     - ``coverage``
     - 41
     - 35
     - left CI
     - left CI
     - left CI
     - left CI
   * - fourstate
     - ``check-fourstate``
     - 23
     - 24
     - 24
     - 23
     - 24
     - 49
   * - flow
     - ``ci-flow``
     - 452
     - 422
     - 426
     - 405
     - 447
     - 1160
   * - floorplan-check
     - ``check-floorplan``
     - 17
     - 2
     - 2
     - 2
     - 2
     - 5
   * - utilization
     - ``check-utilization``
     - 1
     - 1
     - 0
     - 0
     - 1
     - 2
   * - early
     - ``early``
     - 59
     - 61
     - 62
     - 60
     - 65
     - 173
   * - eco1-early
     - ``eco1-early``
     - not in CI
     - not in CI
     - not in CI
     - not in CI
     - 156
     - left CI
   * - whole run
     - ``.ci/run``
     - 1033
     - 864
     - 813
     - 818
     - 1033
     - 2,563

The column 2c7250a is ``.ci/run`` with an empty HOME on a clean checkout of
that commit, while run r28's tree, global and detailed routing held eight
cores (load average 10 to 12). Release 1.1's two steps had left CI with its
ECO, and the units step now also builds and runs the port bench
(``tests/ports``), about 50 s on an idle machine and about five minutes under
that load. The flow step took 1160 s against 447 s before, for the same load.

On c750b01, ``.ci/run`` with an empty HOME on a clean checkout took
2,601 s while run r29's detailed routing held eight cores: model 5 s, units
990 s (nine port bench tests), signoff-function 283 s, fourstate 62 s, flow
1,104 s, floorplan-check 5 s, utilization 1 s and early 146 s.

The step eco1-signoff-function came after e303c9b. It applies the patches in
``eco/`` to copies of the sources (``make eco1-sources``) and runs sign-off's
lock, design and bench groups of release 1.1 (``signoff run
signoff/dpd_eco1.toml --only lock,design,bench``), ten bench runs. The last
column is ``.ci/run`` with an empty HOME on a clean checkout of 4b225fb, while
an ECO's detailed routing and a paused full flow held the machine's memory and
eight of its cores.

The step eco1-early came after 4b225fb. It synthesises the patched RTL with
release 1.0's settings and runs ``signoff run signoff/dpd_eco1.toml --early``
on that netlist, since CI builds no layout of the ECO. The column fafe2af is
``.ci/run`` with an empty HOME on a clean checkout of that commit, while run
r27's detailed routing of the ECO held eight cores.

Most of the time goes to work that the project can't shorten without changing
the block or sign-off. Yosys takes about 100 s on one thread, global placement
with scan stitching 221 to 235 s, sign-off's mutants 126 to 144 s and
``signoff run --early`` about 60 s. These changes shortened the rest, and none
of them changes what a check judges.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Effect in the two runs
   * - units
     - The four Icarus runs of the datapath bench build and run side by side,
       one thread each, after the Verilator runs.
     - datapath bench 175 s to 103 s
   * - units
     - The engine bench is compiled without C++ optimization. Its test
       sequence is one function of some 50,000 lines, the same for all three
       tap counts, which g++ took 31 s to optimize each time.
     - engine bench 114 s to 44 s
   * - signoff-function
     - The step also runs sign-off's coverage group, as CI must from RTL
       freeze on.
     - about 15 s more
   * - flow
     - A copy of ``2_floorplan.odb`` stands in for the stock stages 3_1 and
       3_2. Every pin is fixed in the floorplan, so they only loaded the
       database and wrote it back unchanged. ``3_3_place_gp.odb`` is the
       same file as before (sha1 f8a2466e).
     - 23 s less
   * - flow
     - check-flow runs its three constraint modes side by side, one thread
       each.
     - 34 s to 14 s
   * - floorplan-check
     - The scan domain check finds the driver of each clock net once. Before
       the clock tree a clk_core net reaches thousands of pins, and it was
       searched again for every flop.
     - 17 s to 2 s

Each changed check was run on a bad input after the change and failed as
before. check-flow, on a placed block with an unfixed SRAM, a cut VDD pin, irq
without an output delay and a query of a port that does not exist, gave the
same failures in each mode as the sessions one after another. check-floorplan,
on a block whose first chain 0 flop was moved onto a clk_tx clock net,
reported "chain 0 holds flops of ['clk_core', 'clk_tx'], expected clk_core".
The datapath bench failed with a latency bound of 10 cycles and on a copy of
the RTL that does not compile, and the engine bench's perturbed golden table
still fails in every run.

Every step keeps within four threads. The flow runs with NUM_CORES=4, the
check-flow sessions take one thread each, and the unit benches use four
compile jobs or four simulations at a time. Sign-off sets its own
parallelism, and its function step, timed on its own, averaged about five
cores.

After 95540ac the project's own coverage step left CI. It built a second
coverage model over the same bench runs against the same 90% bars that
sign-off's coverage group, now part of the sign-off function step, already
judges. ``make coverage`` stays a target, and ``make signoff`` still runs it.

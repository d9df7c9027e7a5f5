Run r25: release 1.0
====================

Run r25 is ``make signoff NUM_CORES=8`` from a clean checkout of commit
c746560 with an empty build folder, followed by ``signoff run
signoff/dpd.toml --release`` and ``make lane-table RUN=r25`` in the same
checkout. Commit c746560 holds the chains in clock leaf order, the stated
outcome of rst_cfg_n during a window write, the stand-alone hand-off with its
read-backs, the shortened CI and the locked limits, and it is release 1.0.

::

   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === signoff: passed in 438 s
   === clocks: passed in 85 s
   === lanes: passed in 80 s
   === slvt: passed in 1 s
   === utilization: passed in 1 s
   === floorplan: passed in 6 s
   === scan: passed in 151 s
   === hold-report: passed in 1 s
   === hold-paths: passed in 91 s
   === handoff-sdc: passed in 58 s
   === handoff-views: passed in 43 s
   === fourstate: passed in 22 s
   === latency: passed in 95 s
   === coverage: passed in 37 s
   signoff steps: 14 passed, 0 failed
   real	109m9.462s
   lane-table: 16 rows, smallest margin 85.2 ps

Repeat of run r24
-----------------

r25 rebuilt run r24's layout byte for byte. Its flow differs from r24's only
in the placement stages that a copy of the floorplan now stands in for, and in
the hand-off::

   sha256 (first 16 digits)   r24                r25
   3_3_place_gp.odb           0502560d72a69b48   0502560d72a69b48
   4_cts.odb                  c1487d73105593b3   c1487d73105593b3
   5_2_route.odb              25d29cb749cd8519   25d29cb749cd8519
   5_route.odb                40c42ce3334563d9   40c42ce3334563d9
   6_final.odb                6b7e381a9339dc8f   6b7e381a9339dc8f
   6_final.v                  39e65083dc30a607   39e65083dc30a607

The hand-off LEF, both Liberty views, the netlist and the SDC files are the
same files as those that ``make handoff`` of c746560 wrote on a copy of r24's
build, and the GDS matches apart from its dates (``scripts/gds_same.py``:
"8905139 records equal apart from their dates"). Every figure of r24's record
is therefore r25's too.

Wall time of each stage
-----------------------

From the start of ``make signoff`` at 05:46:39, by the end time of each
stage's last log. Run r24's detailed routing was still running for the first
19 minutes, so both runs shared the machine then.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 1.9
   * - floorplan
     - 0.9
   * - placement
     - 6.9
   * - clock tree (with the restitch and timing repair)
     - 7.1
   * - global route (with repair)
     - 5.6
   * - detailed route and fill cells
     - 56.5
   * - routed-block ECO
     - 6.4
   * - final report, netlist and GDS
     - 2.8
   * - hand-off
     - 2.5
   * - sign-off (``--record``)
     - 7.3
   * - the project's own checks, 13 steps
     - 11.2
   * - ``make signoff`` in all
     - 109.2

Figures
-------

The sign-off figures equal run r24's (``runs/signoff.csv``, written by this
run's ``--record``)::

   func  SS: setup +23.9 hold +36.2  TT: setup +37.7 hold +22.0  FF: setup +39.9 hold +10.6
   shift SS: setup +859.9 hold +20.7  TT: setup +870.3 hold +14.1  FF: setup +876.9 hold +9.6
   placed cells 59,865; cell area 8,181.3 um2; power 79.3 mW (estimate); IR drop 1.44% (estimate)
   clock slew 47.1 ps; port skew 42.3 ps (scan_clk); DRC 0; router violations 0

   report-hold:    265 buffers in   262 chains ending on only scan inputs (shift mode)
   report-hold:   2091 buffers in  1308 chains ending on no scan input (functional paths)
   report-hold:    492 buffers in   109 chains ending on scan inputs and other pins
   check-handoff-sdc: func   FF     hold         +10.608        +10.608     +0.000
   check-handoff-sdc: shift  FF     hold          +9.621         +9.621     +0.000

``signoff run signoff/dpd.toml --release`` on the same build afterwards, with
``signoff/pending`` empty, took 7.9 minutes::

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` that
the ``--record`` run had just written (22 of 22 items). The mutants group
left two survivors, the two that ``tb/README.rst`` argues as equivalent (the
observation FIFO's ``~wr_rst`` and the datapath's ``cancelled_valid``).

The hand-off constraints, read back by check-handoff-sdc in a clean ``sta``
session each with only the hand-off netlist, SPEF and the kit's and SRAMs'
Liberty, give sign-off's worst slack in every mode and corner::

   check-handoff-sdc: mode   corner check  hand-off (ps)  sign-off (ps) difference
   check-handoff-sdc: func   SS     setup        +23.940        +23.940     +0.000
   check-handoff-sdc: func   SS     hold         +36.162        +36.162     +0.000
   check-handoff-sdc: func   TT     setup        +37.743        +37.743     +0.000
   check-handoff-sdc: func   TT     hold         +22.000        +22.000     +0.000
   check-handoff-sdc: func   FF     setup        +39.922        +39.922     +0.000
   check-handoff-sdc: func   FF     hold         +10.608        +10.608     +0.000
   check-handoff-sdc: shift  SS     setup       +859.851       +859.851     +0.000
   check-handoff-sdc: shift  SS     hold         +20.728        +20.728     +0.000
   check-handoff-sdc: shift  TT     setup       +870.255       +870.255     +0.000
   check-handoff-sdc: shift  TT     hold         +14.137        +14.137     +0.000
   check-handoff-sdc: shift  FF     setup       +876.930       +876.930     +0.000
   check-handoff-sdc: shift  FF     hold          +9.621         +9.621     +0.000

There is no difference to explain at this precision: each file carries the
port delays of its own corner as numbers, so it gives what the project
constraints give with that corner's clock arrivals. The hand-off has no TT
SPEF, so the TT read-back uses ``dpd_slow.spef``. The kit has one set of
extraction rules, and sign-off's wire capacitance is the same at SS, TT and
FF (59.31 pF), so this changes no figure.

The layout picture is ``runs/dpd_r25_routed.png`` and the clock trees
``runs/dpd_r25_clocks.png``, as the flow's final report draws them (reduced).
The lane offsets are ``doc/lane_offsets.rst`` (generated by ``make
lane-table RUN=r25``).

What was not checked: the flow was run at eight threads only, and the LEF and
Liberty views are not committed as views of record, so sign-off's rebuilt
check had nothing to compare.

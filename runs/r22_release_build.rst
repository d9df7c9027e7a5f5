Run r22: the whole flow from a clean checkout at the signed-off sources
=======================================================================

Run r22 is ``make signoff NUM_CORES=8`` in a fresh checkout of commit
b297904 with an empty build folder, eight threads: the first full run with
the ECO's setup margin of 25 ps, its hold step and the settings stamp of
commit 9f13635. Later commits change documents only.

Against run r19 (``cmp``), the synthesized, placed, globally placed and
tree-stage databases are the same bytes. Against run r21, whose stages
through detailed routing are run r20's and whose later stages ran in r20's
build, the detailed route (``5_3_fillcell.odb``), the ECO's change lists,
the database after its setup swaps (``5_4_eco.odb``) and the routed block
after its hold step (``5_route.odb``) are the same bytes. ``5_1_grt.odb``
differs in bytes as it did in run r20.

The final database (``6_final.odb``) is r21's byte for byte, the GDS holds
the same 9,051,727 records apart from their dates (``scripts/gds_same.py``),
sign-off's SPEF files for SS, TT and FF differ only in their ``*DATE`` line,
and the hand-off LEF, netlist, both Liberty views and both SDC files are the
same bytes.

``signoff run signoff/dpd.toml --record`` ended in SIGNOFF PASS, 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable),
and wrote ``runs/signoff.csv`` unchanged: setup +24.1 ps at SS, hold +8.4 ps
at FF, 79.7 mW (estimate). The project's 11 check steps passed, and the
clock, SLVT and lane tables equal r21's. Detailed routing took 1 h 3 min and
the whole run 1 h 56 min.

What it decided: the signed-off layout and figures come from committed files
by one command, from a clean checkout.

Run r20: the release build repeated from a clean checkout
=========================================================

Run r20 is ``make signoff NUM_CORES=8`` in a fresh checkout of commit
3e8f76f with an empty build folder, eight threads. Every stage source of
3e8f76f equals that of run r19's commit ff2b1c1 in content (the commits
between them change documents only), so r20 asks whether the flow repeats
itself through detailed routing, which run r18 could show only up to bytes
that the fence order moved.

It did. Byte for byte (``cmp``) against r19:

.. list-table::
   :header-rows: 1

   * - Output
     - r20 against r19
   * - ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``
     - the same bytes
   * - ``5_1_grt.odb``
     - other bytes, the same content: ``scripts/odb_digest.tcl`` (every
       instance's master, place, orientation and status, every net's
       connections, guides and wire) gives the same 197,452 lines
   * - ``5_3_fillcell.odb`` (detailed route), ``5_route.odb``, ``6_final.odb``
     - the same bytes; the digest of ``5_3_fillcell.odb``, 335,497 lines
       with 2,803,052 wire entries, is the same too
   * - ``6_final.gds``
     - the same 9,049,056 records apart from their dates
       (``scripts/gds_same.py``)
   * - sign-off's SPEF, SS, TT and FF
     - the same apart from the ``*DATE`` line
   * - hand-off views
     - LEF, netlist, both Liberty views and both SDC files the same bytes;
       GDS and SPEF differ by their dates as above
   * - ``signoff run signoff/dpd.toml --record``
     - SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable); ``runs/signoff.csv`` as written
       by the run is the committed file unchanged
   * - the project's own checks
     - 11 steps passed, 0 failed

The two digest tools were seen to tell different builds apart: run r17's
``5_3_fillcell.odb`` gives a digest that differs from r19's from its third
line (176,891 lines differ), and ``scripts/gds_same.py`` stops at record
49,271 between r17's and r19's GDS.

Detailed routing took 3,716 s (r19: 3,864 s) at a peak of 21.9 GB; the
whole run took 1 h 54 min, of which sign-off 533 s.

What it decided: at eight threads the flow rebuilds the routed block from
committed files exactly, so a later stage can be rerun on an earlier stage's
database of the same inputs without changing what it reads. Run r21 does
that from the ECO stage on.

Run r13: splitting the slow net on the routed block (stopped in detailed routing)
=================================================================================

Run r13 tried to close run r11's one open check, signal slew, on r11's routed
database (``5_route.odb`` after its threshold swap) without a new
implementation run. The scripts are ``flow/eco_slew_find.tcl`` and
``flow/eco_slew_apply.tcl``, run through the flow's ``run`` target on a copy of
r11's results in a separate work folder, six threads; they are now the trial
target ``make eco-slew``, which ``make signoff`` does not use.

The first session extracts the block with the platform's rules, reads both
corners, and lists every net with a pin over 288 ps (320 ps less 10%):

.. code-block:: text

   eco slew: 49 pin reports over 288 ps on 1 nets
   eco slew: net7577 (354.4 ps, 86 loads) cut into 4 groups
   eco slew: 4 buffers to add

The second session gives each group a BUFx6f (SLVT) at its centre, places
only the new cells (every other cell locked), takes the wires off net7577,
routes the five changed nets globally, clears the guides of every other net,
and runs the detailed router:

.. code-block:: text

   eco slew: eco_slew_buf_0_net7577 drives 21 loads of net7577   (placed at 41.040 33.750)
   ...
   eco slew: 5 nets to route (1 had wires)
   eco slew: guides cleared on 63330 nets that keep their wires
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 197 violations.
   [INFO DRT-0199]   Number of violations = 459.
   Viol/Layer          M1     M2     M3     V3
   Metal Spacing       87    345      1      0
   Short                0      4      9      0
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 40% with 449 violations.

It was stopped there, after 25 minutes of detailed routing. A second attempt
took out only the filler and decap cells within 3 µm of each new buffer (758
cells) and filled the gaps again before routing, so that the router saw the
block as r11 left it everywhere else; it read the same counts (197 at 30% and
317 at 60% of the first pass) and was stopped too. The fillers are therefore
not the cause. The violations appear across the whole die as the router's
first pass sweeps it, far from the five nets, which points at the nets whose
guides were cleared; keeping every net's guides, on the other hand, makes the
router route the whole block again (about 85 minutes here), which run r09's
ECO attempt had also met.

What it decided: the routed-block ECO stays threshold swaps only, and the slew
miss is to be removed before routing. The cause is a fanout that nothing
limits: run r14 tries a fanout limit for repair at placement.

The trial scripts and the ``make eco-slew`` target were removed from the flow
after commit 79bbeed, where ``flow/eco_slew_find.tcl`` and
``flow/eco_slew_apply.tcl`` last stood.

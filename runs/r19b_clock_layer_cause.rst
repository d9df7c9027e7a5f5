Run r19b: why clock routing on M5 to M7 costs setup
===================================================

Runs r10 and r17b routed the clock trees on M5 to M7 up to global routing
and lost setup (-287.2 ps before repair in r17b), but neither read the
paths, so the cause stayed open. r19b reads them. It is ``make
report-clock-layers NUM_CORES=4`` (``flow/clock_layers_probe.tcl``) on run
r19's tree-stage database (``4_cts.odb``, the same bytes as run r20's) in a
scratch build folder, and ``make report-wire-layers``
(``scripts/wire_layers.py``) on r19's routed ``6_final.odb``. Nothing is
written back; no routed run follows.

Where the flow routes the clock today
-------------------------------------

The platform holds clock nets to M4 and up (MIN_CLK_ROUTING_LAYER), and
the global router applies that to the nets that drive clock cells only,
not to the leaf nets that drive registers and SRAMs. r19's routed clock
wire, by ``make report-wire-layers``:

.. code-block:: text

   wire layers: clock trunk 5,955 um: M2 1.2% M3 3.0% M4 50.7% M5 39.9% M6 4.1% M7 1.2%
   wire layers: clock leaf 19,608 um: M2 30.4% M3 39.2% M4 17.6% M5 5.7% M6 6.8% M7 0.2%
   wire layers: signal 328,589 um: M2 26.9% M3 39.8% M4 20.5% M5 3.5% M6 9.1% M7 0.2%

The trunks already run 95% on M4 to M7; the plan's M5 to M7 would move
half of them up one layer. (The comment of ``flow/grt_clock.tcl`` said that
the trees were routed on any layer; that holds for the leaf nets only.)

Global route with the trunks on M5 and up
-----------------------------------------

Worst setup before any repair, slow corner, with the flow's constraints and
global-route parasitics; then each net of the worst path whose guides run
more than three times its pins' half-perimeter, and the mean clock arrival
at the 7,437 register clock pins (excerpt of the three sessions' logs):

.. code-block:: text

   clock layers platform: worst setup -52.0 ps at u_regs.loop_gain[27]$_SDFFE_PP0P_/D before repair; guides 625935 um signal, 45610 um clock
   clock layers platform: detour on net net9504: pins span 21.2 um, guides 67.8 um on M1 M2 M3 within (9.1 27.9) (15.4 44.5) um
   clock layers platform: mean clock arrival 529.6 ps over 7437 register clock pins
   clock layers m5: worst setup -243.2 ps at u_datapath.u_cordic.rotation[3].u_stage.negative_out$_DFF_P_/D before repair; guides 634411 um signal, 46646 um clock
   clock layers m5: detour on net _11024_: pins span 14.4 um, guides 151.6 um on M1 M2 M3 within (128.8 46.2) (149.9 96.3) um
   clock layers m5: detour on net _13650_: pins span 20.1 um, guides 135.1 um on M1 M2 M3 within (131.7 50.7) (153.3 87.2) um
   clock layers m5: mean clock arrival 525.2 ps over 7437 register clock pins
   clock layers m5_ndr: worst setup -309.3 ps at u_datapath.u_cordic.rotation[3].u_stage.negative_out$_DFF_P_/D before repair; guides 634686 um signal, 46713 um clock
   clock layers m5_ndr: detour on net _11029_: pins span 15.2 um, guides 128.2 um on M1 M2 M3 within (134.5 51.3) (151.1 95.8) um
   clock layers m5_ndr: detour on net _11092_: pins span 17.4 um, guides 138.5 um on M1 M2 M3 within (131.7 47.9) (150.5 89.5) um
   clock layers m5_ndr: mean clock arrival 521.2 ps over 7437 register clock pins

   m5_ndr, worst path:   Fanout  Cap   Slew  Delay   Time
     1   17.2  276.8  127.0  727.0 ^ _53195_/Y (OR3x1_ASAP7_75t_R)      (net _11029_)
   m5, worst path:
     1   20.8  335.8  144.4  741.0 ^ _53190_/Y (AO21x1_ASAP7_75t_R)

The clock's own arrivals move little (the mean by 4.4 and 8.4 ps, earlier).
What costs the setup is the signal nets. Net ``_11029_`` joins an OR3 at
(149.6, 95.6) µm to an AND4 at (134.5, 95.6) µm, in the channels on either
side of table SRAM pair[2].tap0 (x 138.9 to 147.2 µm, y from 63.84 µm to
the north edge). An SRAM blocks the layers up to M4, so a net between two
channels crosses it on M5 or M6 or goes round its south end. With the
trunks from M5 up, the detoured nets' guides stay on M1 to M3 and reach
down to y = 46 to 51 µm, under the SRAM row, and back: 128 to 152 µm of
guide for pins 14 to 20 µm apart, 17 to 21 fF on a single-load net, and
277 to 336 ps of slew at the x1 gate that drives it. With the platform's
layers the worst path is another one (-52.0 ps, in the register file), and
its flagged nets are multi-load nets in the south-west, not crossings of
the SRAM row. The detoured nets are the CORDIC and table logic in the
channels between SRAM pairs 1, 2 and 3.

What it decided
---------------

The clock stays on the platform's layers, trunks from M4 up, leaves on any
layer, and ``CLOCK_ROUTING_HOOK`` stays off. The plan's M5 to M7 takes the
tracks over the SRAMs that the logic in the pairs' channels needs to cross
them. A trunk rule or layer range that left the tracks over the SRAMs free
(for example M5 and up only outside the SRAM row) was not tried. The
figures are global-route estimates before repair; none of this was routed.

The probe, its target ``make report-clock-layers`` and the hook were removed
from the flow after commit 79bbeed, where ``flow/clock_layers_probe.tcl`` and
``flow/grt_clock.tcl`` last stood. ``make report-wire-layers`` stays, since it
reads the final database.

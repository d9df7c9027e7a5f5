Run r21: margins by threshold swaps on the routed block
=======================================================

Run r21 is ``make signoff NUM_CORES=8`` in run r20's checkout and build
folder, pulled to commit dffc0e6. Every source file was given an old date
and ``flow/eco_hold.tcl`` a new one, so that make rebuilt the ECO stage and
everything after it (final report, GDS, hand-off views, sign-off, the
project's checks) and nothing before: the placement, tree and detailed
route are r20's, which equal run r19's byte for byte
(``runs/r20_repeat_build.rst``). Two changes to the ECO stage, both
threshold swaps that change no wire:

- the setup margin of the swaps found on the scratch copy went from 10 to
  25 ps (commit fd90eb2);
- a hold step (``flow/eco_hold.tcl``, commit fa40643) times sign-off's own
  constraints of each mode at the fast corner, one corner a session, and
  swaps cells on the worst path of each endpoint under 8 ps to RVT where
  setup at the slow corner keeps the setup margin.

The flow's ECO log:

.. code-block:: text

   eco before: setup worst slack 0.7 ps, 0 endpoints failing, 81 within the margin of 25 ps
   [INFO RSZ-0051] Resized 127 instances: 0 up, 0 up match, 0 down, 127 VT
   eco after: setup worst slack 24.1 ps, 0 endpoints failing, 2 within the margin of 25 ps
   eco: 128 lane data cells of 32 bits swapped to LVT, no wire changed
   eco hold find func fast: 0 endpoints under 8.0 ps, worst none
   eco hold find shift fast: 1 endpoints under 8.0 ps, worst 3.4 ps
   eco hold: u_control.u_engine.instant_error_event\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, u_regs.status\[0\]$_SDFF_PP0_/D now 10.2 ps
   eco hold check func slow: u_control.u_engine.instant_error_event\[1\]$_SDFF_PP0_ setup through it 380.721619 -> 374.134064 ps
   eco hold: 1 threshold swaps made, no wire changed
   eco hold report func fast: 0 endpoints under 8.0 ps, worst none
   eco hold report shift fast: 0 endpoints under 8.0 ps, worst none

The shift-mode endpoint is a D pin on a clk_core to clk_cfg path that shift
mode clocks from scan_clk through both root multiplexers. The flow's own
constraints leave scan_clk's register-to-D hold unrepaired after the tree,
but sign-off times it, since the kit's scan flop checks D whatever scan_en
holds (design review S13).

Sign-off (``signoff run signoff/dpd.toml --record``), against r19 and r20,
whose figures are the same:

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r19, r20
   * - setup, functional, SS / TT / FF (ps)
     - +24.1 / +36.6 / +39.6
     - +10.4 / +36.6 / +39.6
   * - hold, functional, SS / TT / FF (ps)
     - +28.8 / +15.5 / +8.4
     - +28.8 / +15.5 / +8.4
   * - hold, shift, SS / TT / FF (ps)
     - +15.9 / +11.4 / +8.4
     - +15.9 / +9.4 / +3.4
   * - SLVT share (check-slvt)
     - 10.86%
     - 10.66%
   * - power at TT, leakage (estimate)
     - 79.70 mW, 1.45 mW
     - 79.68 mW
   * - clock slew at TT, port skew, IR drop
     - 46.2 ps, 43.5 ps, 1.45%
     - the same
   * - clocks and lane windows (check-clocks, check-lanes)
     - the same tables
     - 

SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable), and the project's 11 check steps passed.
``signoff run signoff/dpd.toml --release`` on the same build (its own
output folder) ended in SIGNOFF PASS as well, with 29 checks passed: the
record check then compares the run's figures with ``runs/signoff.csv`` and
passed its 22 items. A second release run with the project's own row in
``signoff/pending`` (the locked cells limit) also passed.

The worst functional setup at TT and FF is a DAC lane window
(dac0_data[2]), which the threshold swaps did not touch; the worst hold at
FF in both modes, +8.4 ps, is u_datapath.u_cordic.sample[41], already above
the hold step's margin of 8 ps.

What it decided: both ECO steps stay in the flow, and r21 is the signed-off
layout.

Run r04: a register before the index fan-out
============================================

Run r03 missed clk_core by 73.1 ps, on the path from the rounded envelope
through the multiply by 622 and the saturation into the four table pairs'
index and address registers, and on the first stage of the gain stage. Commit
4b361d6 registered the index once before its fan-out (latency 20 to 21 edges,
against 24) and compressed each gain product on its own before the carry-save
sum. Run r04 placed commit 48e6ed5 from a clean checkout.

.. code-block:: text

   report: cells 56150, without buffers 50569, taps and end caps 4972
   report: cell area 7731.4 um2, SLVT 4635 cells (8.3%)
   report: setup clk_core worst slack -79.9 ps at u_datapath.u_cordic.u_gain.index[3]$_SDFF_PP1_/D
   report: setup clk_cfg worst slack 73.5 ps at u_regs.underflow_count[11]$_SDFF_PP0_/D

The pair registers and the gain stage left the list of worst paths. The new
index register itself then took the whole multiply and saturation in one stage:
about 20 logic levels from ``u_cordic.u_round.magnitude`` plus a long wire to
the register (-79.9 ps, next -77.6 and -63.1 on other index bits). The next
endpoints after the index were the canceller's ``product_sum`` (-21.5 ps) and
CORDIC rotation 3 (-18.6 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clk_core endpoint
     - WNS (ps)
     - Cells
   * - r03
     - ``u_table.pair[0].u_pair.previous_index[6]``
     - -73.1
     - 55,263
   * - r04
     - ``u_cordic.u_gain.index[3]``
     - -79.9
     - 56,150

Fix that followed (commit f9aee57): the multiply by 622 is started in the
rounding register as 640 - 18, so the rounding stage registers two shifted sums
and the gain stage is left with one subtraction and the saturation. The latency
stays at 21 edges.

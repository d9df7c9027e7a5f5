Run r01: trial synthesis for XTALK_TAPS
=======================================

The whole block was synthesized three times with the flow's synthesis step
(``make synth``, ASAP7 slow corner, ``VERILOG_TOP_PARAMS="XTALK_TAPS n"``), one
run for each accepted value of XTALK_TAPS, to choose the value nearest the
specification's size of about 52,000 cells. The RTL was commit c5a6d5f with the
CORDIC stage changes that followed in ad91e1d. Buffers are counted apart
because synthesis inserts them for fanout and placement repair replaces most
of them.

.. list-table::
   :header-rows: 1

   * - XTALK_TAPS
     - Cells
     - Buffers
     - Cells without buffers
     - Cell area (µm²)
   * - 1
     - 54,247
     - 4,879
     - 49,368
     - 11,000
   * - 2
     - 60,675
     - 5,624
     - 55,051
     - 11,900
   * - 3
     - 68,211
     - 6,499
     - 61,712
     - 12,800

Each tap on both sides of every antenna costs about 6,500 cells: four complex
16x8 multiplies in the canceller and their pipeline registers. One tap comes
nearest 52,000 (4% over, or 5% under without buffers), so the top-level default
is now XTALK_TAPS = 1. With two taps the block would be 17% over the estimate.
At one tap the netlist holds 7,056 flip-flops, of which 2,112 hold the lane
FIFO words.

Not checked in this run: timing (the runs were stopped after synthesis), scan
and placement.

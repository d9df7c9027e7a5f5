// Lane reader

module dpd_lane_reader (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             core_rst,
  input  logic             flush_ack,
  input  logic [3:0][4:0]  fifo_count,
  input  logic [3:0][32:0] fifo_data,
  input  logic [3:0]       fifo_flushed,

  output logic             hold,
  output logic             fifo_clear,
  output logic             fifo_pop,
  output wire  [3:0][7:0]  word_hi,
  output wire  [3:0][7:0]  word_lo,
  output logic             launch_event,
  output logic             underflow_event,
  output logic             launch_rst
);

  logic             odd_next;
  logic             slot;
  logic             ready;
  logic             primed;
  logic             started;
  logic             underflow;
  logic             sample_marked;

  // Hold the FIFOs through a reset of either side
  // The hold ends only after the write side has acknowledged it and every
  // FIFO reads back empty from pointer zero, so no entry written before the
  // reset can be read after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else begin
      hold <= core_rst | (hold & ~(flush_ack & (&fifo_flushed)));
    end
  end

  assign fifo_clear = hold & flush_ack;

  // Count framing edges
  // After the reset the next edge is edge 2, which is even.
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_next <= 1'b0;
    end else begin
      odd_next <= ~odd_next;
    end
  end

  // Reset the launch flops at the first even edge after rst_tx_n falls
  // rst_early comes one clock ahead of rst. Resetting at an even edge keeps
  // an I word from leaving without its Q word, and the lane clock gives no
  // pulse for the byte left on the pins.
  assign launch_rst = rst | (rst_early & ~odd_next);

  // Check the FIFO levels
  always_comb begin
    ready = 1'b1;
    primed = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      ready = ready & (fifo_count[lane] != 5'd0);
      primed = primed & (fifo_count[lane] > 5'd1);
    end
  end

  // Take one sample per lane at each even edge
  assign slot = ~odd_next & ~hold;
  assign fifo_pop = slot & ready & (started | primed);
  assign underflow = slot & started & ~ready;

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      started <= 1'b0;
    end else if (slot & primed) begin
      started <= 1'b1;
    end
  end

  // Mark the launch of a marked sample
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_marked <= 1'b0;
    end else if (~odd_next) begin
      sample_marked <= fifo_pop & (fifo_data[0][32] | fifo_data[1][32] | fifo_data[2][32] | fifo_data[3][32]);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] sample;
    logic [15:0] word;
    logic [7:0]  word_low;

    // Load the sample, or zero on underflow
    // A hold zeroes the sample only at the next even edge, so the pins never
    // carry an I word without its Q word.
    always_ff @(posedge clk) begin
      if (rst) begin
        sample <= 32'd0;
      end else if (~odd_next) begin
        sample <= fifo_pop ? fifo_data[lane][31:0] : 32'd0;
      end
    end

    // Form the lane word
    // I is loaded at an odd edge and leaves the pins at the next, even edge.
    // The low byte is delayed one edge, so the falling-edge flop takes it
    // half a cycle after the high byte.
    always_ff @(posedge clk) begin
      word <= odd_next ? sample[31:16] : sample[15:0];
      word_low <= word[7:0];
    end

    assign word_hi[lane] = word[15:8];
    assign word_lo[lane] = word_low;
  end

  // Signal the marked launch and underflows
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      if (~odd_next & sample_marked) begin
        launch_event <= ~launch_event;
      end
      if (underflow) begin
        underflow_event <= ~underflow_event;
      end
    end
  end

endmodule

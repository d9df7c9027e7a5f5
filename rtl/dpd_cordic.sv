// Envelope CORDIC

module dpd_cordic (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_antenna,
  input  logic        in_kill,
  input  logic        in_marked,
  input  logic [31:0] in_sample,

  output logic        lookahead_valid,
  output logic [1:0]  lookahead_antenna,

  output logic        out_valid,
  output logic [1:0]  out_antenna,
  output logic        out_kill,
  output logic        out_marked,
  output logic [31:0] out_sample,
  output logic [6:0]  index
);

  // Registers from pre-rotation (edge 5) to the index (edge 12)
  localparam int DEPTH = 8;
  localparam int LOOKAHEAD = 5;

  // Width of y in each rotation stage
  // These cover every y that a pre-rotated sample reaches, as the exhaustive
  // run of tests/datapath/cordic_bounds.c shows, so they are exact.
  function automatic int y_width(input int stage);
    case (stage)
      0: return 17;
      1: return 16;
      2: return 14;
      3: return 13;
      default: return 11;
    endcase
  endfunction

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][1:0]   antenna;
  logic [DEPTH-1:0]        kill;
  logic [DEPTH-1:0]        marked;
  logic [DEPTH-1:0][31:0]  sample;
  logic [5:0][17:0]        x;
  logic [5:0][17:0]        y;
  logic [5:0]              negative;
  logic [25:0]             scaled_high;
  logic [25:0]             scaled_low;

  // Carry each sample beside the rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    antenna <= {antenna[DEPTH-2:0], in_antenna};
    kill <= {kill[DEPTH-2:0], in_kill};
    marked <= {marked[DEPTH-2:0], in_marked};
    sample <= {sample[DEPTH-2:0], in_sample};
  end

  // Edge 5: fold into the first quadrant, where y is never negative
  dpd_cordic_prerotate u_prerotate (
    .clk    (clk),
    .sample (in_sample),
    .x_out  (x[0]),
    .y_out  (y[0])
  );

  assign negative[0] = 1'b0;

  // Edges 6 to 10: ten micro-rotations
  for (genvar stage = 0; stage < 5; stage++) begin : rotation
    dpd_cordic_stage #(
      .SHIFT   (2 * stage),
      .Y_WIDTH (y_width(stage))
    ) u_stage (
      .clk          (clk),
      .x_in         (x[stage]),
      .y_in         (y[stage]),
      .negative_in  (negative[stage]),
      .x_out        (x[stage + 1]),
      .y_out        (y[stage + 1]),
      .negative_out (negative[stage + 1])
    );
  end

  // Edge 11: round to 16 bits and start the gain
  dpd_cordic_round u_round (
    .clk         (clk),
    .x_in        (x[5]),
    .scaled_high (scaled_high),
    .scaled_low  (scaled_low)
  );

  // Edge 12: finish the gain and saturate into the index register
  dpd_cordic_gain u_gain (
    .clk         (clk),
    .scaled_high (scaled_high),
    .scaled_low  (scaled_low),
    .index       (index)
  );

  // Tell the table pairs which antenna reaches them three edges later
  assign lookahead_valid = valid[LOOKAHEAD];
  assign lookahead_antenna = antenna[LOOKAHEAD];

  assign out_valid = valid[DEPTH-1];
  assign out_antenna = antenna[DEPTH-1];
  assign out_kill = kill[DEPTH-1];
  assign out_marked = marked[DEPTH-1];
  assign out_sample = sample[DEPTH-1];

endmodule

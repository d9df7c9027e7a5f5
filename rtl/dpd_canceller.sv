// Crosstalk canceller

module dpd_canceller #(
  parameter int XTALK_TAPS = 2
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             own_valid,
  input  logic [1:0]                       own_antenna,
  input  logic                             own_kill,
  input  logic [31:0]                      own_data,
  input  logic [1:0][XTALK_TAPS-1:0][15:0] own_taps,
  input  logic [1:0][XTALK_TAPS-1:0][31:0] neighbours,
  input  logic [3:1]                       kill_earlier,

  output logic                             middle_valid,
  output logic [1:0]                       middle_antenna,

  output logic                             out_valid,
  output logic [1:0]                       out_antenna,
  output logic                             out_kill,
  output logic [31:0]                      out_data
);

  // Every sum fits 27 bits, so the carry-save rows are kept modulo 2**27
  localparam int WIDTH = 27;
  localparam int TERMS = 2 * XTALK_TAPS;
  localparam int ROWS = 2 * TERMS + 2;
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(64);

  logic                                  product_valid;
  logic [1:0]                            product_antenna;
  logic                                  product_kill;
  logic [31:0]                           product_own;
  logic [TERMS-1:0][1:0][WIDTH-1:0]      term_sum;
  logic [TERMS-1:0][1:0][WIDTH-1:0]      term_carry;
  logic [TERMS-1:0][1:0][WIDTH-1:0]      product_sum;
  logic [TERMS-1:0][1:0][WIDTH-1:0]      product_carry;
  logic [ROWS-1:0][WIDTH-1:0]            rows_i;
  logic [ROWS-1:0][WIDTH-1:0]            rows_q;
  logic [WIDTH-1:0]                      sum_i;
  logic [WIDTH-1:0]                      carry_i;
  logic [WIDTH-1:0]                      sum_q;
  logic [WIDTH-1:0]                      carry_q;
  logic                                  middle_kill;
  logic [WIDTH-1:0]                      middle_sum_i;
  logic [WIDTH-1:0]                      middle_carry_i;
  logic [WIDTH-1:0]                      middle_sum_q;
  logic [WIDTH-1:0]                      middle_carry_q;
  logic [WIDTH-1:0]                      total_i;
  logic [WIDTH-1:0]                      total_q;

  // Drop the seven fraction bits and saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [WIDTH-1:0] total);
    if (total[WIDTH-1:22] == {(WIDTH - 22){total[22]}}) begin
      return total[22:7];
    end else if (total[WIDTH-1]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // Edge 2: one complex tap product per neighbour sample, in carry-save form
  // The I part is -cI*hI + cQ*hQ and the Q part -cI*hQ - cQ*hI.
  for (genvar side = 0; side < 2; side++) begin : side_products
    for (genvar tap = 0; tap < XTALK_TAPS; tap++) begin : tap_products
      localparam int TERM = side * XTALK_TAPS + tap;

      wire [7:0]                  tap_i = own_taps[side][tap][15:8];
      wire [7:0]                  tap_q = own_taps[side][tap][7:0];
      wire [15:0]                 sample_i = neighbours[side][tap][31:16];
      wire [15:0]                 sample_q = neighbours[side][tap][15:0];
      wire [9:0][WIDTH-1:0]       rows_real;
      wire [9:0][WIDTH-1:0]       rows_imaginary;

      dpd_partial_products #(.MULTIPLIER_WIDTH (8), .WIDTH (WIDTH)) u_ii (
        .multiplicand (sample_i),
        .multiplier   (tap_i),
        .negate       (1'b1),
        .rows         (rows_real[4:0])
      );

      dpd_partial_products #(.MULTIPLIER_WIDTH (8), .WIDTH (WIDTH)) u_qq (
        .multiplicand (sample_q),
        .multiplier   (tap_q),
        .negate       (1'b0),
        .rows         (rows_real[9:5])
      );

      dpd_partial_products #(.MULTIPLIER_WIDTH (8), .WIDTH (WIDTH)) u_iq (
        .multiplicand (sample_q),
        .multiplier   (tap_i),
        .negate       (1'b1),
        .rows         (rows_imaginary[4:0])
      );

      dpd_partial_products #(.MULTIPLIER_WIDTH (8), .WIDTH (WIDTH)) u_qi (
        .multiplicand (sample_i),
        .multiplier   (tap_q),
        .negate       (1'b1),
        .rows         (rows_imaginary[9:5])
      );

      dpd_carry_save #(.ROWS (10), .WIDTH (WIDTH)) u_real (
        .rows  (rows_real),
        .sum   (term_sum[TERM][0]),
        .carry (term_carry[TERM][0])
      );

      dpd_carry_save #(.ROWS (10), .WIDTH (WIDTH)) u_imaginary (
        .rows  (rows_imaginary),
        .sum   (term_sum[TERM][1]),
        .carry (term_carry[TERM][1])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= own_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_antenna <= own_antenna;
    product_kill <= own_kill || kill_earlier[1];
    product_own <= own_data;
    product_sum <= term_sum;
    product_carry <= term_carry;
  end

  // Arrange the own sample, the rounding bias and every tap product
  assign rows_i[0] = {{(WIDTH - 23){product_own[31]}}, product_own[31:16], 7'd0};
  assign rows_q[0] = {{(WIDTH - 23){product_own[15]}}, product_own[15:0], 7'd0};
  assign rows_i[1] = ROUND;
  assign rows_q[1] = ROUND;

  for (genvar term = 0; term < TERMS; term++) begin : arrange
    assign rows_i[2 + 2 * term] = product_sum[term][0];
    assign rows_i[3 + 2 * term] = product_carry[term][0];
    assign rows_q[2 + 2 * term] = product_sum[term][1];
    assign rows_q[3 + 2 * term] = product_carry[term][1];
  end

  // Edge 3: reduce both sums to carry-save form
  dpd_carry_save #(.ROWS (ROWS), .WIDTH (WIDTH)) u_tree_i (
    .rows  (rows_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  dpd_carry_save #(.ROWS (ROWS), .WIDTH (WIDTH)) u_tree_q (
    .rows  (rows_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_antenna <= product_antenna;
    middle_kill <= product_kill || kill_earlier[2];
    middle_sum_i <= sum_i;
    middle_carry_i <= carry_i;
    middle_sum_q <= sum_q;
    middle_carry_q <= carry_q;
  end

  // Edge 4: add, round and saturate
  assign total_i = middle_sum_i + middle_carry_i;
  assign total_q = middle_sum_q + middle_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_antenna <= middle_antenna;
    out_kill <= middle_kill || kill_earlier[3];
    out_data <= {saturate(total_i), saturate(total_q)};
  end

endmodule

// Memory-polynomial gain stage

module dpd_gain_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_antenna,
  input  logic        in_kill,
  input  logic        in_marked,
  input  logic [31:0] in_sample,
  input  logic [31:0] in_previous,
  input  logic [31:0] in_gain0,
  input  logic [31:0] in_gain1,

  output logic        out_valid,
  output logic [1:0]  out_antenna,
  output logic        out_kill,
  output logic        out_marked,
  output logic [33:0] out_i,
  output logic [33:0] out_q
);

  // Every sum fits 34 bits, so the carry-save rows are kept modulo 2**34
  localparam int WIDTH = 34;

  // Product pairs in the order x*G0 real, x1*G1 real, x*G0 imaginary,
  // x1*G1 imaginary
  logic [3:0][1:0][15:0]      operand_sample;
  logic [3:0][1:0][15:0]      operand_gain;
  logic [3:0]                 negate_second;
  logic [3:0][1:0][WIDTH-1:0] pair_sum;
  logic [3:0][1:0][WIDTH-1:0] pair_carry;
  logic                       part_valid;
  logic [1:0]                 part_antenna;
  logic                       part_kill;
  logic                       part_marked;
  logic [3:0][1:0][WIDTH-1:0] part_sum;
  logic [3:0][1:0][WIDTH-1:0] part_carry;
  logic [WIDTH-1:0]           sum_i;
  logic [WIDTH-1:0]           carry_i;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;
  logic                       middle_valid;
  logic [1:0]                 middle_antenna;
  logic                       middle_kill;
  logic                       middle_marked;
  logic [WIDTH-1:0]           middle_sum_i;
  logic [WIDTH-1:0]           middle_carry_i;
  logic [WIDTH-1:0]           middle_sum_q;
  logic [WIDTH-1:0]           middle_carry_q;

  // Pair every sample with its gain
  assign operand_sample[0] = {in_sample[31:16], in_sample[15:0]};
  assign operand_gain[0] = {in_gain0[31:16], in_gain0[15:0]};
  assign negate_second[0] = 1'b1;
  assign operand_sample[1] = {in_previous[31:16], in_previous[15:0]};
  assign operand_gain[1] = {in_gain1[31:16], in_gain1[15:0]};
  assign negate_second[1] = 1'b1;
  assign operand_sample[2] = {in_sample[31:16], in_sample[15:0]};
  assign operand_gain[2] = {in_gain0[15:0], in_gain0[31:16]};
  assign negate_second[2] = 1'b0;
  assign operand_sample[3] = {in_previous[31:16], in_previous[15:0]};
  assign operand_gain[3] = {in_gain1[15:0], in_gain1[31:16]};
  assign negate_second[3] = 1'b0;

  // Edge 16: two 16x16 products per pair, each in carry-save form
  // Each product's nine rows are compressed on their own, so this stage
  // ends after four 3:2 levels and the next stage takes the rest.
  for (genvar pair = 0; pair < 4; pair++) begin : pairs
    wire [17:0][WIDTH-1:0] rows;

    dpd_partial_products #(.MULTIPLIER_WIDTH (16), .WIDTH (WIDTH)) u_first (
      .multiplicand (operand_sample[pair][1]),
      .multiplier   (operand_gain[pair][1]),
      .negate       (1'b0),
      .rows         (rows[8:0])
    );

    dpd_partial_products #(.MULTIPLIER_WIDTH (16), .WIDTH (WIDTH)) u_second (
      .multiplicand (operand_sample[pair][0]),
      .multiplier   (operand_gain[pair][0]),
      .negate       (negate_second[pair]),
      .rows         (rows[17:9])
    );

    dpd_carry_save #(.ROWS (9), .WIDTH (WIDTH)) u_tree_first (
      .rows  (rows[8:0]),
      .sum   (pair_sum[pair][0]),
      .carry (pair_carry[pair][0])
    );

    dpd_carry_save #(.ROWS (9), .WIDTH (WIDTH)) u_tree_second (
      .rows  (rows[17:9]),
      .sum   (pair_sum[pair][1]),
      .carry (pair_carry[pair][1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_antenna <= in_antenna;
    part_kill <= in_kill;
    part_marked <= in_marked;
    part_sum <= pair_sum;
    part_carry <= pair_carry;
  end

  // Edge 17: add the four products of each part in carry-save form
  dpd_carry_save #(.ROWS (8), .WIDTH (WIDTH)) u_tree_i (
    .rows  ({part_carry[1], part_sum[1], part_carry[0], part_sum[0]}),
    .sum   (sum_i),
    .carry (carry_i)
  );

  dpd_carry_save #(.ROWS (8), .WIDTH (WIDTH)) u_tree_q (
    .rows  ({part_carry[3], part_sum[3], part_carry[2], part_sum[2]}),
    .sum   (sum_q),
    .carry (carry_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_antenna <= part_antenna;
    middle_kill <= part_kill;
    middle_marked <= part_marked;
    middle_sum_i <= sum_i;
    middle_carry_i <= carry_i;
    middle_sum_q <= sum_q;
    middle_carry_q <= carry_q;
  end

  // Edge 18: final add
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_antenna <= middle_antenna;
    out_kill <= middle_kill;
    out_marked <= middle_marked;
    out_i <= middle_sum_i + middle_carry_i;
    out_q <= middle_sum_q + middle_carry_q;
  end

endmodule

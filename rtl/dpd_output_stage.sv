// Output rounding, saturation and lane write

module dpd_output_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_antenna,
  input  logic        in_kill,
  input  logic        in_marked,
  input  logic [33:0] in_i,
  input  logic [33:0] in_q,
  input  logic        drop,

  output logic        leave_valid,
  output logic [1:0]  leave_antenna,
  output logic [3:0]  lane_wr_en,
  output logic [32:0] lane_wr_data
);

  localparam logic [33:0] BIAS = 34'd8192;

  logic        rounded_valid;
  logic [1:0]  rounded_antenna;
  logic        rounded_kill;
  logic        rounded_marked;
  logic [33:0] biased_i;
  logic [33:0] biased_q;
  logic [19:0] rounded_i;
  logic [19:0] rounded_q;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == {5{value[15]}}) begin
      return value[15:0];
    end else if (value[19]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // Edge 19: add the bias and drop 14 fraction bits
  assign biased_i = in_i + BIAS;
  assign biased_q = in_q + BIAS;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounded_antenna <= in_antenna;
    rounded_kill <= in_kill;
    rounded_marked <= in_marked;
    rounded_i <= biased_i[33:14];
    rounded_q <= biased_q[33:14];
  end

  // Edge 20: saturate and pick the lane
  // A killed sample and every sample during a tx reset flush leave the
  // pipeline without a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      leave_valid <= 1'b0;
      lane_wr_en <= '0;
    end else begin
      leave_valid <= rounded_valid;
      for (int lane = 0; lane < 4; lane++) begin
        lane_wr_en[lane] <= rounded_valid && !rounded_kill && !drop && rounded_antenna == lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    leave_antenna <= rounded_antenna;
    lane_wr_data <= {rounded_marked, saturate(rounded_i), saturate(rounded_q)};
  end

endmodule

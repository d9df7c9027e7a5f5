// Synchronizer with random capture delay

module dpd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  bit               timed_input;

  // Leave the timed reset inputs alone
  // rst_tx_n and rst_obs_n are timed to their clocks, so their flops never
  // go metastable.
  initial begin
    string path;
    path = $sformatf("%m");
    timed_input = 1'b0;
    for (int index = 0; index + 11 <= path.len(); index++) begin
      if (path.substr(index, index + 9) == "u_reset_tx" || path.substr(index, index + 10) == "u_reset_obs") begin
        timed_input = 1'b1;
      end
    end
  end

  // Take a bit that changed in the last cycle as old or new at random
  // This stands in for metastability, which can delay any bit of a
  // synchronized bus by one clock independently of the others.
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (!timed_input && d[bit_index] != previous[bit_index] && $urandom_range(0, 1) == 1) begin
        stage1[bit_index] <= previous[bit_index];
      end else begin
        stage1[bit_index] <= d[bit_index];
      end
    end
    previous <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

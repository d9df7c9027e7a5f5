// Gain table stage

module dpd_table_stage (
  input  logic             clk,
  input  logic             rst,

  input  logic             bypass,
  input  logic [3:0]       active_half,
  input  logic [3:0]       table_valid,

  input  logic             in_valid,
  input  logic [1:0]       in_antenna,
  input  logic             in_kill,
  input  logic             in_marked,
  input  logic [31:0]      in_sample,
  input  logic [6:0]       index,
  input  logic             lookahead_valid,
  input  logic [1:0]       lookahead_antenna,

  output logic [3:0]       eng_free,
  input  logic [3:0]       eng_req,
  input  logic [3:0]       eng_we,
  input  logic [3:0]       eng_tap,
  input  logic [3:0][7:0]  eng_addr,
  input  logic [3:0][31:0] eng_wdata,
  output logic [3:0][31:0] eng_rdata,

  output logic             out_valid,
  output logic [1:0]       out_antenna,
  output logic             out_kill,
  output logic             out_marked,
  output logic [31:0]      out_sample,
  output logic [31:0]      out_previous,
  output logic [31:0]      out_gain0,
  output logic [31:0]      out_gain1
);

  localparam logic [31:0] UNITY = 32'h4000_0000;

  logic [3:0]       read;
  logic [3:0]       reserved;
  logic [3:0][31:0] gain0;
  logic [3:0][31:0] gain1;

  logic             channel_valid;
  logic [1:0]       channel_antenna;
  logic             channel_kill;
  logic             channel_marked;
  logic             channel_unity;
  logic [31:0]      channel_sample;

  logic             memory_valid;
  logic [1:0]       memory_antenna;
  logic             memory_kill;
  logic             memory_marked;
  logic             memory_unity;
  logic [31:0]      memory_sample;

  logic [3:0][31:0] previous;

  // Edge 13: one read per sample, on its own antenna's pair
  for (genvar antenna = 0; antenna < 4; antenna++) begin : pair
    assign read[antenna] = in_valid && in_antenna == antenna;
    assign reserved[antenna] = lookahead_valid && lookahead_antenna == antenna;

    dpd_table_pair u_pair (
      .clk       (clk),
      .rst       (rst),
      .read      (read[antenna]),
      .index     (index),
      .half      (active_half[antenna]),
      .reserved  (reserved[antenna]),
      .eng_free  (eng_free[antenna]),
      .eng_req   (eng_req[antenna]),
      .eng_we    (eng_we[antenna]),
      .eng_tap   (eng_tap[antenna]),
      .eng_addr  (eng_addr[antenna]),
      .eng_wdata (eng_wdata[antenna]),
      .eng_rdata (eng_rdata[antenna]),
      .gain0     (gain0[antenna]),
      .gain1     (gain1[antenna])
    );
  end

  // Take unity gain with the table half
  // Sampling TABLE_VALID at the same edge as ACTIVE_HALF keeps a swap exact
  // at a sample boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= 1'b0;
      memory_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      channel_valid <= in_valid;
      memory_valid <= channel_valid;
      out_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_antenna <= in_antenna;
    channel_kill <= in_kill;
    channel_marked <= in_marked;
    channel_unity <= bypass || !table_valid[in_antenna];
    channel_sample <= in_sample;
  end

  // Edge 14: the SRAM read
  always_ff @(posedge clk) begin
    memory_antenna <= channel_antenna;
    memory_kill <= channel_kill;
    memory_marked <= channel_marked;
    memory_unity <= channel_unity;
    memory_sample <= channel_sample;
  end

  // Keep each antenna's previous sample
  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
    end else if (memory_valid) begin
      previous[memory_antenna] <= memory_sample;
    end
  end

  // Edge 15: register the gains and both samples
  always_ff @(posedge clk) begin
    out_antenna <= memory_antenna;
    out_kill <= memory_kill;
    out_marked <= memory_marked;
    out_sample <= memory_sample;
    out_previous <= previous[memory_antenna];
    out_gain0 <= memory_unity ? UNITY : gain0[memory_antenna];
    out_gain1 <= memory_unity ? 32'd0 : gain1[memory_antenna];
  end

endmodule

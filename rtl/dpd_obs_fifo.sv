// Observation FIFO

module dpd_obs_fifo (
  input  logic        clk_wr,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic        test_enable,

  input  logic        clk_rd,
  input  logic        rd_rst,
  input  logic        rd_wr_rst,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  localparam int DEPTH = 8;

  wire  [31:0] memory [DEPTH];

  logic       hold_rd;
  logic       hold_wr;
  logic       flush_ack_wr;
  logic       flush_ack_rd;
  logic       rd_clear;
  logic       rd_flushed;

  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_wr;
  logic [3:0] rd_ptr_wr;
  logic [3:0] wr_fill;
  logic       write;

  logic [3:0] rd_ptr;
  logic [3:0] rd_ptr_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_rd;
  logic [3:0] wr_ptr_rd;
  logic       pop;

  // Hold both sides through a reset of either
  // The read side leads. The write side follows the hold, clears its
  // pointer and acknowledges, and only then is the read pointer cleared, so
  // neither side sees the other's pointer jump while it is running.
  always_ff @(posedge clk_rd) begin
    if (rd_rst) begin
      hold_rd <= 1'b1;
    end else begin
      hold_rd <= rd_wr_rst | (hold_rd & ~(flush_ack_rd & rd_flushed));
    end
  end

  dpd_sync #(
    .WIDTH(1)
  ) u_sync_hold (
    .clk(clk_wr),
    .d(hold_rd),
    .q(hold_wr)
  );

  always_ff @(posedge clk_wr) begin
    flush_ack_wr <= hold_wr;
  end

  dpd_sync #(
    .WIDTH(1)
  ) u_sync_flush_ack (
    .clk(clk_rd),
    .d(flush_ack_wr),
    .q(flush_ack_rd)
  );

  assign rd_clear = hold_rd & flush_ack_rd;

  // Bring the read pointer over
  dpd_sync #(
    .WIDTH(4)
  ) u_sync_rd_gray (
    .clk(clk_wr),
    .d(rd_gray),
    .q(rd_gray_wr)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rd_ptr_wr[bit_index] = ^(rd_gray_wr >> bit_index);
    end
  end

  // Write while there is room
  assign wr_fill = wr_ptr - rd_ptr_wr;
  assign write = wr_en & ~wr_rst & ~hold_wr & ~wr_fill[3];
  assign wr_ptr_next = hold_wr ? 4'd0 : wr_ptr + {3'd0, write};

  always_ff @(posedge clk_wr) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
  end

  // Store entries behind their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] word;

    assign entry_write = write & (wr_ptr[2:0] == entry);

    dpd_clock_gate u_gate (
      .clk(clk_wr),
      .enable(entry_write),
      .test_enable(test_enable),
      .rst(1'b0),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign memory[entry] = word;
  end

  // Bring the write pointer over
  dpd_sync #(
    .WIDTH(4)
  ) u_sync_wr_gray (
    .clk(clk_rd),
    .d(wr_gray),
    .q(wr_gray_rd)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      wr_ptr_rd[bit_index] = ^(wr_gray_rd >> bit_index);
    end
  end

  // Pop every entry as soon as it is seen
  assign rd_flushed = (rd_ptr == 4'd0) & (wr_gray_rd == 4'd0);
  assign pop = ~hold_rd & (wr_ptr_rd != rd_ptr);
  assign rd_ptr_next = rd_clear ? 4'd0 : rd_ptr + {3'd0, pop};

  always_ff @(posedge clk_rd) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
  end

  always_ff @(posedge clk_rd) begin
    if (rd_rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (pop) begin
      rd_data <= memory[rd_ptr[2:0]];
    end
  end

endmodule

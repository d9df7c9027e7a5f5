// Lane FIFO

module dpd_lane_fifo (
  input  logic        clk_wr,
  input  logic        wr_block,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic [4:0]  wr_room,
  input  logic        test_enable,

  input  logic        clk_rd,
  input  logic        rd_clear,
  input  logic        rd_en,
  output logic [32:0] rd_data,
  output logic [4:0]  rd_count,
  output logic        rd_flushed
);

  localparam int DEPTH = 16;

  wire  [32:0] memory [DEPTH];

  logic [4:0] wr_ptr;
  logic [4:0] wr_ptr_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_wr;
  logic [4:0] rd_ptr_wr;
  logic [4:0] wr_fill;
  logic [4:0] wr_fill_next;
  logic       write;

  logic [4:0] rd_ptr;
  logic [4:0] rd_ptr_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_rd;
  logic [4:0] wr_ptr_rd;

  // Bring the read pointer over
  dpd_sync #(
    .WIDTH(5)
  ) u_sync_rd_gray (
    .clk(clk_wr),
    .d(rd_gray),
    .q(rd_gray_wr)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      rd_ptr_wr[bit_index] = ^(rd_gray_wr >> bit_index);
    end
  end

  // Accept a write while there is room
  // A fill above 16 can only be seen while the pointers are being cleared,
  // and counts as full.
  assign wr_fill = wr_ptr - rd_ptr_wr;
  assign write = wr_en & ~wr_block & ~wr_fill[4];

  // Advance or clear the write pointer
  // The pointer has no reset of its own. It is cleared only while the read
  // side holds, because a jump that the reader can still see would let it
  // read stale entries.
  assign wr_ptr_next = wr_clear ? 5'd0 : wr_ptr + {4'd0, write};

  always_ff @(posedge clk_wr) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
  end

  // Report free slots
  assign wr_fill_next = wr_ptr_next - rd_ptr_wr;

  always_ff @(posedge clk_wr) begin
    if (wr_block | wr_fill_next[4]) begin
      wr_room <= 5'd0;
    end else begin
      wr_room <= 5'd16 - wr_fill_next;
    end
  end

  // Store entries behind their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [32:0] word;

    assign entry_write = write & (wr_ptr[3:0] == entry);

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
    .WIDTH(5)
  ) u_sync_wr_gray (
    .clk(clk_rd),
    .d(wr_gray),
    .q(wr_gray_rd)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      wr_ptr_rd[bit_index] = ^(wr_gray_rd >> bit_index);
    end
  end

  // Read the head entry
  assign rd_count = wr_ptr_rd - rd_ptr;
  assign rd_data = memory[rd_ptr[3:0]];
  assign rd_flushed = (rd_ptr == 5'd0) & (wr_gray_rd == 5'd0);

  // Advance or clear the read pointer
  // Cleared only while the write side holds, for the same reason as the
  // write pointer.
  assign rd_ptr_next = rd_clear ? 5'd0 : rd_ptr + {4'd0, rd_en};

  always_ff @(posedge clk_rd) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
  end

endmodule

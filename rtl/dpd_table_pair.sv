// Gain table pair of one antenna

module dpd_table_pair (
  input  logic        clk,
  input  logic        rst,

  input  logic        read,
  input  logic [6:0]  index,
  input  logic        half,
  input  logic        reserved,

  output logic        eng_free,
  input  logic        eng_req,
  input  logic        eng_we,
  input  logic        eng_tap,
  input  logic [7:0]  eng_addr,
  input  logic [31:0] eng_wdata,
  output logic [31:0] eng_rdata,

  output logic [31:0] gain0,
  output logic [31:0] gain1
);

  logic        enable0;
  logic        enable1;
  logic        write0;
  logic        write1;
  logic [7:0]  address0;
  logic [7:0]  address1;
  logic [31:0] write_data;
  logic [6:0]  previous_index;
  logic        tap_channel;
  logic        tap_memory;

  // Grant the engine the cycles the datapath leaves free
  // reserved is the edge-10 sample, so eng_free high in one cycle lets the
  // engine drive a request in the next, whose channel load the datapath
  // does not need.
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_free <= 1'b0;
    end else begin
      eng_free <= !reserved;
    end
  end

  // Load the channel enables, datapath first
  always_ff @(posedge clk) begin
    if (rst) begin
      enable0 <= 1'b0;
      enable1 <= 1'b0;
      write0 <= 1'b0;
      write1 <= 1'b0;
      previous_index <= 7'd0;
    end else if (read) begin
      enable0 <= 1'b1;
      enable1 <= 1'b1;
      write0 <= 1'b0;
      write1 <= 1'b0;
      previous_index <= index;
    end else begin
      enable0 <= eng_req && !eng_tap;
      enable1 <= eng_req && eng_tap;
      write0 <= eng_req && eng_we && !eng_tap;
      write1 <= eng_req && eng_we && eng_tap;
    end
  end

  // Load the channel address and data
  // G0 is read at the index of this sample and G1 at the index of the
  // antenna's previous sample, both from the active half.
  always_ff @(posedge clk) begin
    if (read) begin
      address0 <= {half, index};
      address1 <= {half, previous_index};
    end else begin
      address0 <= eng_addr;
      address1 <= eng_addr;
    end
    write_data <= eng_wdata;
    tap_channel <= eng_tap;
    tap_memory <= tap_channel;
  end

  // Place the G0 and G1 tables
  dpd_sram_256x32 u_tap0 (
    .clk   (clk),
    .ce    (enable0),
    .we    (write0),
    .addr  (address0),
    .wdata (write_data),
    .rdata (gain0)
  );

  dpd_sram_256x32 u_tap1 (
    .clk   (clk),
    .ce    (enable1),
    .we    (write1),
    .addr  (address1),
    .wdata (write_data),
    .rdata (gain1)
  );

  // Register the engine's read data
  always_ff @(posedge clk) begin
    eng_rdata <= tap_memory ? gain1 : gain0;
  end

endmodule

// AXI4-Lite slave

module dpd_axi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_resp,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic        run;
  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strb_full;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        r_valid;
  logic [1:0]  r_resp;
  logic [31:0] r_data;
  logic        exec_busy;
  logic        exec_write;
  logic        write_ready;
  logic        read_ready;

  // Gate the handshakes with the reset flop
  assign run = !rst;
  assign axi_awready = run & !aw_full;
  assign axi_wready = run & !w_full;
  assign axi_bvalid = run & b_valid;
  assign axi_bresp = b_resp;
  assign axi_arready = run & !ar_full;
  assign axi_rvalid = run & r_valid;
  assign axi_rresp = r_resp;
  assign axi_rdata = r_data;

  // Hold the write address and data
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        aw_full <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb_full <= (axi_wstrb == 4'b1111);
    end
  end

  // Hold the read address
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      ar_full <= 1'b1;
    end else if (axi_rvalid && axi_rready) begin
      ar_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // Pick the next access, writes first
  assign write_ready = aw_full && w_full && !b_valid;
  assign read_ready = ar_full && !r_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_busy <= 1'b0;
      exec_write <= 1'b0;
    end else if (exec_busy) begin
      if (access_done) begin
        exec_busy <= 1'b0;
      end
    end else if (write_ready && w_strb_full) begin
      exec_busy <= 1'b1;
      exec_write <= 1'b1;
    end else if (read_ready) begin
      exec_busy <= 1'b1;
      exec_write <= 1'b0;
    end
  end

  assign access_valid = exec_busy;
  assign access_write = exec_write;
  assign access_addr = exec_write ? aw_addr : ar_addr;
  assign access_wdata = w_data;

  // Return the write response
  // A partial strobe is answered here and never reaches the registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_resp <= 2'd0;
    end else if (axi_bvalid && axi_bready) begin
      b_valid <= 1'b0;
    end else if (!exec_busy && write_ready && !w_strb_full) begin
      b_valid <= 1'b1;
      b_resp <= RESP_SLVERR;
    end else if (exec_busy && exec_write && access_done) begin
      b_valid <= 1'b1;
      b_resp <= access_resp;
    end
  end

  // Return the read response
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_resp <= 2'd0;
      r_data <= '0;
    end else if (axi_rvalid && axi_rready) begin
      r_valid <= 1'b0;
    end else if (exec_busy && !exec_write && access_done) begin
      r_valid <= 1'b1;
      r_resp <= access_resp;
      r_data <= access_rdata;
    end
  end

endmodule

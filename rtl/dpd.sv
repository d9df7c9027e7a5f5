// Dianthus-DPD top level

module dpd #(
  parameter int XTALK_TAPS = 2
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_tx,
  input  logic        clk_obs,
  input  logic        scan_clk,

  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_tx_n,
  input  logic        rst_obs_n,

  input  logic        cfr_valid,
  output logic        cfr_ready,
  input  logic [31:0] cfr_data,
  input  logic [1:0]  cfr_antenna,

  output logic [7:0]  dac0_data,
  output logic        dac0_clk,
  output logic [7:0]  dac1_data,
  output logic        dac1_clk,
  output logic [7:0]  dac2_data,
  output logic        dac2_clk,
  output logic [7:0]  dac3_data,
  output logic        dac3_clk,

  input  logic [7:0]  obs_data,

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
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Tie off until the units are connected
  assign cfr_ready = 1'b0;
  assign dac0_data = '0;
  assign dac0_clk = 1'b0;
  assign dac1_data = '0;
  assign dac1_clk = 1'b0;
  assign dac2_data = '0;
  assign dac2_clk = 1'b0;
  assign dac3_data = '0;
  assign dac3_clk = 1'b0;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bresp = 2'b00;
  assign axi_bvalid = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = 2'b00;
  assign axi_rvalid = 1'b0;
  assign irq = 1'b0;
  assign scan_out = '0;

endmodule

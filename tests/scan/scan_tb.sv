// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam realtime PERIOD = 10.0;

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_tx;
  logic        clk_obs;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_tx_n;
  logic        rst_obs_n;
  logic        cfr_valid;
  logic        cfr_ready;
  logic [31:0] cfr_data;
  logic [1:0]  cfr_antenna;
  logic [7:0]  dac0_data;
  logic        dac0_clk;
  logic [7:0]  dac1_data;
  logic        dac1_clk;
  logic [7:0]  dac2_data;
  logic        dac2_clk;
  logic [7:0]  dac3_data;
  logic        dac3_clk;
  logic [7:0]  obs_data;
  logic [15:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [15:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dpd u_dpd (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_tx      (clk_tx),
    .clk_obs     (clk_obs),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_tx_n    (rst_tx_n),
    .rst_obs_n   (rst_obs_n),
    .cfr_valid   (cfr_valid),
    .cfr_ready   (cfr_ready),
    .cfr_data    (cfr_data),
    .cfr_antenna (cfr_antenna),
    .dac0_data   (dac0_data),
    .dac0_clk    (dac0_clk),
    .dac1_data   (dac1_data),
    .dac1_clk    (dac1_clk),
    .dac2_data   (dac2_data),
    .dac2_clk    (dac2_clk),
    .dac3_data   (dac3_data),
    .dac3_clk    (dac3_clk),
    .obs_data    (obs_data),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  first_error [CHAINS];
  int  cycles;
  int  seed;
  logic [31:0] state;
  int  longest;
  int  failed;
  string sense;

  // Read the traced chains
  initial begin
    string name;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan: no +length%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan: no +invert%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 256;
    end
    if (cycles <= longest || cycles >= MAX_CYCLES) begin
      $display("scan: %0d shift cycles do not fill the longest chain of %0d flops or exceed %0d",
               cycles, longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
  end

  // Hold the block in shift mode
  // The functional clocks stay low, so every register runs on scan_clk
  // through its root mux, and every reset port stays released.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    clk_tx = 1'b0;
    clk_obs = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_obs_n = 1'b1;
    cfr_valid = 1'b0;
    cfr_data = '0;
    cfr_antenna = '0;
    obs_data = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    scan_in = '0;
  end

  // Compare one scan output with the bit shifted in its chain length ago
  task automatic strobe(input int cycle);
    int  chain;
    logic expected;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_error[chain] = cycle;
            $display("scan: chain %0d first mismatch in cycle %0d (bit %0d): expected %b, got %b",
                     chain, cycle, cycle - length[chain], expected, scan_out[chain]);
          end
          mismatches[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end
        end
      end
    end
  endtask

  // Shift the pattern
  // Each cycle strobes scan_out and applies scan_in before scan_clk rises,
  // and scan_clk falls at the end of the cycle. A chain that starts with
  // falling-edge flops then takes one bit per cycle in every flop, so bit n
  // reaches scan_out in cycle n plus the chain length.
  initial begin
    #(PERIOD);
    $display("scan: shifting %0d cycles of scan_clk at %0.1f ns, longest chain %0d flops, seed %0d",
             cycles, PERIOD, longest, seed);
    state = seed == 0 ? 32'h2545_f491 : seed;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(PERIOD / 10);
      strobe(cycle);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = state[chain];
        scan_in[chain] = state[chain];
      end
      #(PERIOD * 4 / 10);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || mismatches[chain] != 0) begin
        failed++;
        $display("scan: chain %0d FAIL: %0d of %0d bits wrong, %0d of them unknown, first in cycle %0d",
                 chain, mismatches[chain], checked[chain], unknown[chain], first_error[chain]);
      end else begin
        sense = "true";
        if (invert[chain]) begin
          sense = "inverted";
        end
        $display("scan: chain %0d PASS: %0d bits after %0d flops, %s", chain, checked[chain], length[chain], sense);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

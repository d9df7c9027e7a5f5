// Four-state reset bench

`timescale 1ns/1fs

module fourstate_tb;

  localparam real CORE_PERIOD = 0.8928572;
  localparam real CFG_PERIOD = 1.7857143;
  localparam real TX_PERIOD = 2.0345053;
  localparam real OBS_PERIOD = 2.0345053;
  localparam real SCAN_PERIOD = 10.0;

  localparam real CORE_RESET_NS = 40.0;
  localparam real CFG_RESET_NS = 40.0;
  localparam int  TX_RESET_CYCLES = 20;
  localparam int  OBS_RESET_CYCLES = 20;

  localparam real SAMPLE_STEP = 0.02;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_obs = 1'b0;
  logic scan_clk = 1'b0;

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_obs_n = 1'b0;

  logic        cfr_valid = 1'b0;
  logic        cfr_ready;
  logic [31:0] cfr_data = '0;
  logic [1:0]  cfr_antenna = '0;

  logic [7:0]  dac0_data;
  logic        dac0_clk;
  logic [7:0]  dac1_data;
  logic        dac1_clk;
  logic [7:0]  dac2_data;
  logic        dac2_clk;
  logic [7:0]  dac3_data;
  logic        dac3_clk;

  logic [7:0]  obs_data = '0;

  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hf;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dpd dut (.*);

  // Negative controls
  string early_release;
  string unknown_input;

  initial begin
    if (!$value$plusargs("early_release=%s", early_release)) early_release = "";
    if (!$value$plusargs("unknown_input=%s", unknown_input)) unknown_input = "";
    if (early_release != "" && early_release != "rst_core_n" && early_release != "rst_cfg_n" &&
        early_release != "rst_tx_n" && early_release != "rst_obs_n") begin
      $display("fourstate: no reset named %s", early_release);
      $display("FOURSTATE FAIL");
      $finish;
    end
    if (unknown_input != "" && unknown_input != "cfr_valid") begin
      $display("fourstate: no negative control for input %s", unknown_input);
      $display("FOURSTATE FAIL");
      $finish;
    end
    if (unknown_input == "cfr_valid") begin
      $display("fourstate: negative control, cfr_valid held at X");
      force cfr_valid = 1'bx;
    end
  end

  // Run every clock at its period
  // clk_cfg toggles on each clk_core rising edge, so it rises with every
  // second one as the interface states and never drifts from it.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    clk_cfg = ~clk_cfg;
  end

  initial begin
    #0.37;
    forever begin
      #(TX_PERIOD / 2.0) clk_tx = ~clk_tx;
    end
  end

  initial begin
    #1.21;
    forever begin
      #(OBS_PERIOD / 2.0) clk_obs = ~clk_obs;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
  end

  // Drive scan_in and obs_data with known values
  always @(posedge scan_clk) begin
    #1.0 scan_in <= 8'($urandom);
  end

  always @(clk_obs) begin
    #(OBS_PERIOD / 4.0) obs_data <= 8'($urandom);
  end

  // Phase names for the report
  string phase = "power-up";

  // Control outputs and when each group becomes checked
  typedef enum int {
    GROUP_CORE_HANDSHAKE,
    GROUP_CFG_HANDSHAKE,
    GROUP_CFG_RESPONSE,
    GROUP_LANE_CLOCK,
    GROUP_LANE_DATA,
    GROUP_SCAN,
    GROUP_COUNT
  } group_t;

  string group_name [GROUP_COUNT] = '{
    "cfr_ready", "AXI ready and valid", "AXI responses and irq",
    "lane clocks", "lane data", "scan_out"
  };
  string group_rule [GROUP_COUNT] = '{
    "second clk_core edge after rst_core_n asserts",
    "second clk_cfg edge after rst_cfg_n asserts",
    "release of rst_cfg_n",
    "edge a+3 of clk_tx, one edge after the launch flops reset",
    "edge a+3 of clk_tx, lanes in their zero state",
    "release of every reset"
  };
  bit  group_open [GROUP_COUNT];
  real group_open_ns [GROUP_COUNT];
  int  group_unknown [GROUP_COUNT];

  function automatic void open_group(group_t group);
    if (!group_open[group]) begin
      group_open[group] = 1'b1;
      group_open_ns[group] = $realtime;
      $display("fourstate: %0.3f ns checking %s from here (%s)", $realtime, group_name[group], group_rule[group]);
    end
  endfunction

  // Open the handshake groups at the interface's second edge
  initial begin
    repeat (2) @(posedge clk_core);
    #0.001 open_group(GROUP_CORE_HANDSHAKE);
  end

  initial begin
    repeat (2) @(posedge clk_cfg);
    #0.001 open_group(GROUP_CFG_HANDSHAKE);
  end

  // Open the lane groups at edge a+3
  // rst_tx_n is low from time zero, so edge a is the first rising clk_tx edge.
  initial begin
    repeat (4) @(posedge clk_tx);
    #0.001;
    open_group(GROUP_LANE_CLOCK);
    open_group(GROUP_LANE_DATA);
  end

  // Sample every group on a fine grid
  // The RTL has no delays, so an unknown value lasts at least until the next
  // clock edge and a 20 ps grid cannot miss it.
  // Report the first unknown sample of each bit
  // Strings stay out of automatic tasks and the ?: operator, where Icarus
  // loses them.
  string reported [$];

  function bit first_report(input string bit_name);
    foreach (reported[index]) begin
      if (reported[index] == bit_name) return 1'b0;
    end
    reported.push_back(bit_name);
    return 1'b1;
  endfunction

  task check_bits(input group_t group, input string name, input logic [31:0] value, input int width);
    string bit_name;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        group_unknown[group]++;
        if (width > 1) begin
          bit_name = $sformatf("%s[%0d]", name, bit_index);
        end else begin
          bit_name = name;
        end
        if (first_report(bit_name)) begin
          $display("fourstate: %0.3f ns %s is %b in %s (%s)", $realtime, bit_name, value[bit_index], phase,
                   group_name[group]);
        end
      end
    end
  endtask

  initial begin
    forever begin
      #SAMPLE_STEP;
      if (group_open[GROUP_CORE_HANDSHAKE]) begin
        check_bits(GROUP_CORE_HANDSHAKE, "cfr_ready", 32'(cfr_ready), 1);
      end
      if (group_open[GROUP_CFG_HANDSHAKE]) begin
        check_bits(GROUP_CFG_HANDSHAKE, "axi_awready", 32'(axi_awready), 1);
        check_bits(GROUP_CFG_HANDSHAKE, "axi_wready", 32'(axi_wready), 1);
        check_bits(GROUP_CFG_HANDSHAKE, "axi_bvalid", 32'(axi_bvalid), 1);
        check_bits(GROUP_CFG_HANDSHAKE, "axi_arready", 32'(axi_arready), 1);
        check_bits(GROUP_CFG_HANDSHAKE, "axi_rvalid", 32'(axi_rvalid), 1);
      end
      if (group_open[GROUP_CFG_RESPONSE]) begin
        check_bits(GROUP_CFG_RESPONSE, "axi_bresp", 32'(axi_bresp), 2);
        check_bits(GROUP_CFG_RESPONSE, "axi_rresp", 32'(axi_rresp), 2);
        check_bits(GROUP_CFG_RESPONSE, "irq", 32'(irq), 1);
      end
      if (group_open[GROUP_LANE_CLOCK]) begin
        check_bits(GROUP_LANE_CLOCK, "dac0_clk", 32'(dac0_clk), 1);
        check_bits(GROUP_LANE_CLOCK, "dac1_clk", 32'(dac1_clk), 1);
        check_bits(GROUP_LANE_CLOCK, "dac2_clk", 32'(dac2_clk), 1);
        check_bits(GROUP_LANE_CLOCK, "dac3_clk", 32'(dac3_clk), 1);
      end
      if (group_open[GROUP_LANE_DATA]) begin
        check_bits(GROUP_LANE_DATA, "dac0_data", 32'(dac0_data), 8);
        check_bits(GROUP_LANE_DATA, "dac1_data", 32'(dac1_data), 8);
        check_bits(GROUP_LANE_DATA, "dac2_data", 32'(dac2_data), 8);
        check_bits(GROUP_LANE_DATA, "dac3_data", 32'(dac3_data), 8);
      end
      if (group_open[GROUP_SCAN]) begin
        check_bits(GROUP_SCAN, "scan_out", 32'(scan_out), 8);
      end
    end
  end

  // CFR source
  // Beats go out in whole instants, antenna 0 to 3, and the index moves on
  // only when a beat is taken. Every input stays known unless a negative
  // control asks otherwise.
  bit source_on;
  int beats_accepted;

  // Judge the handshake half a cycle ahead, where every input and output is
  // settled, to keep clear of the order of events at the clock edge.
  always @(negedge clk_core) begin
    bit accepted;
    accepted = cfr_valid === 1'b1 && cfr_ready === 1'b1;
    @(posedge clk_core);
    if (accepted) begin
      beats_accepted++;
    end
    #0.1;
    if (source_on) begin
      if (accepted) begin
        cfr_antenna <= cfr_antenna + 2'd1;
      end
      cfr_valid <= 1'b1;
      cfr_data <= $urandom;
    end else begin
      cfr_valid <= 1'b0;
      cfr_antenna <= 2'd0;
    end
  end

  // Count nonzero lane words to show that the lanes ran
  int lane_words;

  always @(posedge clk_tx or negedge clk_tx) begin
    if ({dac0_data, dac1_data, dac2_data, dac3_data} !== '0 && !$isunknown({dac0_data, dac1_data, dac2_data, dac3_data})) begin
      lane_words++;
    end
  end

  // AXI4-Lite master
  int axi_issued;
  int axi_transfers;
  int axi_errors;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int wait_cycles;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    axi_issued++;
    @(posedge clk_cfg);
    #0.1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    wait_cycles = 0;
    while (axi_awvalid || axi_wvalid || axi_bready) begin
      @(negedge clk_cfg);
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken = axi_wvalid && axi_wready === 1'b1;
      b_taken = axi_bready && axi_bvalid === 1'b1;
      if (b_taken) $display("fourstate: %0.3f ns AXI write to 0x%04h answered %b", $realtime, address, axi_bresp);
      @(posedge clk_cfg);
      #0.1;
      if (aw_taken) axi_awvalid = 1'b0;
      if (w_taken) axi_wvalid = 1'b0;
      if (b_taken) begin
        axi_bready = 1'b0;
        axi_transfers++;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("fourstate: AXI write to 0x%04h got no response", address);
        axi_errors++;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address);
    int wait_cycles;
    bit ar_taken;
    bit r_taken;
    axi_issued++;
    @(posedge clk_cfg);
    #0.1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    wait_cycles = 0;
    while (axi_arvalid || axi_rready) begin
      @(negedge clk_cfg);
      ar_taken = axi_arvalid && axi_arready === 1'b1;
      r_taken = axi_rready && axi_rvalid === 1'b1;
      if (r_taken) $display("fourstate: %0.3f ns AXI read of 0x%04h answered %b", $realtime, address, axi_rresp);
      @(posedge clk_cfg);
      #0.1;
      if (ar_taken) axi_arvalid = 1'b0;
      if (r_taken) begin
        axi_rready = 1'b0;
        axi_transfers++;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("fourstate: AXI read of 0x%04h got no response", address);
        axi_errors++;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
      end
    end
  endtask

  // Hold one reset for its length
  // rst_tx_n and rst_obs_n are driven just after an edge of their own clock,
  // as the interface requires. The others are asynchronous. Each reset has
  // its own task because Icarus mixes up string arguments of automatic tasks
  // that run in parallel.
  task automatic pulse_core();
    real start;
    #(CORE_PERIOD * 0.31) rst_core_n = 1'b0;
    start = $realtime;
    #CORE_RESET_NS rst_core_n = 1'b1;
    $display("fourstate: %0.3f ns rst_core_n released after %0.3f ns", $realtime, $realtime - start);
  endtask

  task automatic pulse_cfg();
    real start;
    #(CORE_PERIOD * 0.47) rst_cfg_n = 1'b0;
    start = $realtime;
    #CFG_RESET_NS rst_cfg_n = 1'b1;
    $display("fourstate: %0.3f ns rst_cfg_n released after %0.3f ns", $realtime, $realtime - start);
  endtask

  task automatic pulse_tx();
    real start;
    @(posedge clk_tx);
    #0.3 rst_tx_n = 1'b0;
    start = $realtime;
    repeat (TX_RESET_CYCLES) @(posedge clk_tx);
    #0.3 rst_tx_n = 1'b1;
    $display("fourstate: %0.3f ns rst_tx_n released after %0.3f ns", $realtime, $realtime - start);
  endtask

  task automatic pulse_obs();
    real start;
    @(posedge clk_obs);
    #0.3 rst_obs_n = 1'b0;
    start = $realtime;
    repeat (OBS_RESET_CYCLES) @(posedge clk_obs);
    #0.3 rst_obs_n = 1'b1;
    $display("fourstate: %0.3f ns rst_obs_n released after %0.3f ns", $realtime, $realtime - start);
  endtask

  // Power-up
  // Every reset is low from time zero, every register starts at X, and each
  // reset is released at its own minimum length.
  bit core_released;
  bit cfg_released;
  bit tx_released;
  bit obs_released;

  initial begin
    real length;
    length = (early_release == "rst_core_n") ? CORE_PERIOD : CORE_RESET_NS;
    if (early_release == "rst_core_n") $display("fourstate: negative control, rst_core_n released after one clk_core cycle");
    #length rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("fourstate: %0.3f ns rst_core_n released", $realtime);
  end

  initial begin
    real length;
    length = (early_release == "rst_cfg_n") ? CFG_PERIOD : CFG_RESET_NS;
    if (early_release == "rst_cfg_n") $display("fourstate: negative control, rst_cfg_n released after one clk_cfg cycle");
    #length rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
    $display("fourstate: %0.3f ns rst_cfg_n released", $realtime);
    open_group(GROUP_CFG_RESPONSE);
  end

  initial begin
    int cycles;
    cycles = (early_release == "rst_tx_n") ? 1 : TX_RESET_CYCLES;
    if (early_release == "rst_tx_n") $display("fourstate: negative control, rst_tx_n released after one clk_tx cycle");
    repeat (cycles) @(posedge clk_tx);
    #0.3 rst_tx_n = 1'b1;
    tx_released = 1'b1;
    $display("fourstate: %0.3f ns rst_tx_n released", $realtime);
  end

  initial begin
    int cycles;
    cycles = (early_release == "rst_obs_n") ? 1 : OBS_RESET_CYCLES;
    if (early_release == "rst_obs_n") $display("fourstate: negative control, rst_obs_n released after one clk_obs cycle");
    repeat (cycles) @(posedge clk_obs);
    #0.3 rst_obs_n = 1'b1;
    obs_released = 1'b1;
    $display("fourstate: %0.3f ns rst_obs_n released", $realtime);
  end

  // Main sequence
  initial begin
    $display("fourstate: power-up with every reset asserted");
    wait (core_released && cfg_released && tx_released && obs_released);
    open_group(GROUP_SCAN);

    // Start traffic and set up the registers
    phase = "traffic";
    #20.0;
    $display("fourstate: %0.3f ns CFR stream and AXI accesses start", $realtime);
    source_on = 1'b1;
    axi_read(16'h0000);
    axi_write(16'h000c, 32'h0000_001f);
    axi_write(16'h0004, 32'h0000_0000);
    axi_write(16'h0100 + 16'h0020 + 16'h0000, 32'h0000_0301);
    axi_write(16'h0100 + 16'h0020 + 16'h0010, 32'h0000_fd02);
    axi_read(16'h0008);
    axi_read(16'h1000);
    axi_write(16'h1004, 32'h4000_0000);
    axi_read(16'h0ffc);
    axi_write(16'h0000, 32'h0);
    #800.0;

    // Each reset alone in traffic
    phase = "rst_core_n alone";
    pulse_core();
    phase = "traffic";
    #400.0;
    phase = "rst_tx_n alone";
    pulse_tx();
    phase = "traffic";
    #400.0;
    phase = "rst_obs_n alone";
    pulse_obs();
    phase = "traffic";
    #200.0;
    phase = "rst_cfg_n alone";
    pulse_cfg();
    phase = "traffic";
    axi_read(16'h0004);
    axi_read(16'h0018);
    #400.0;

    // Every reset together in traffic
    phase = "every reset together";
    fork
      pulse_core();
      pulse_cfg();
      pulse_tx();
      pulse_obs();
    join
    phase = "traffic";
    axi_read(16'h0008);
    #600.0;
    source_on = 1'b0;
    #100.0;
    finish_run();
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("fourstate: watchdog expired at %0.3f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

  // Summary
  task automatic finish_run();
    int failures;
    failures = 0;
    $display("fourstate: %0.3f ns end of run", $realtime);
    $display("fourstate: %-22s %-12s %s", "group", "checked from", "unknown samples");
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (!group_open[group]) begin
        $display("fourstate: %-22s never checked", group_name[group]);
        failures++;
      end else begin
        $display("fourstate: %-22s %9.3f ns %0d", group_name[group], group_open_ns[group], group_unknown[group]);
        if (group_unknown[group] > 0) failures++;
      end
    end
    $display("fourstate: %0d beats accepted, %0d nonzero lane words, %0d AXI transfers", beats_accepted, lane_words,
             axi_transfers);
    if (beats_accepted < 1000) begin
      $display("fourstate: too few beats accepted, the run did not exercise the datapath");
      failures++;
    end
    if (lane_words == 0) begin
      $display("fourstate: no lane word left the block");
      failures++;
    end
    if (axi_errors > 0 || axi_transfers != axi_issued) begin
      $display("fourstate: AXI accesses did not complete (%0d errors)", axi_errors);
      failures++;
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

endmodule

// Configuration and status registers

module dpd_regs #(
  parameter int XTALK_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_resp,
  output logic [31:0] access_rdata,

  input  logic        core_rst,
  output logic        win_req,
  output logic [2:0]  win_op,
  output logic [11:0] win_addr,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic        win_idle,
  input  logic        win_error,
  input  logic [31:0] win_rdata,
  input  logic        win_landed,

  input  logic        pass_busy,
  input  logic [2:0]  pass_step,
  input  logic [1:0]  pass_antenna,
  input  logic        pass_failed,
  input  logic [5:0]  pass_fail_cause,
  input  logic [1:0]  pass_offset,
  input  logic        pass_report,
  output logic        pass_report_ack,
  input  logic [3:0]  table_valid,
  input  logic [3:0]  active_half,
  input  logic [1:0]  instant_error_event,
  input  logic [1:0]  underflow_event,

  output logic                                  bypass,
  output logic [3:0][1:0][XTALK_TAPS-1:0][15:0] xtalk_taps,
  output logic [31:0]                           loop_gain,
  output logic [15:0]                           obs_delay,
  output logic                                  irq
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_SWAP = 3'd2;
  localparam logic [2:0] OP_START = 3'd3;
  localparam logic [2:0] OP_ABORT = 3'd4;

  localparam logic [31:0] BLOCK_ID = 32'h44504401;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_UNDERFLOW_COUNT = 12'h010;
  localparam logic [11:0] ADDR_LEARN_CONTROL = 12'h014;
  localparam logic [11:0] ADDR_LEARN_STATUS = 12'h018;
  localparam logic [11:0] ADDR_OBS_DELAY = 12'h01C;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h020;
  localparam logic [11:0] ADDR_TABLE_CONTROL = 12'h024;
  localparam logic [11:0] ADDR_TABLE_STATUS = 12'h028;

  logic [11:0] offset;
  logic        in_registers;
  logic        in_taps;
  logic        in_table;
  logic        in_capture;
  logic        sel_id;
  logic        sel_config;
  logic        sel_status;
  logic        sel_irq_enable;
  logic        sel_underflow_count;
  logic        sel_learn_control;
  logic        sel_learn_status;
  logic        sel_obs_delay;
  logic        sel_loop_gain;
  logic        sel_table_control;
  logic        sel_table_status;
  logic        mapped;
  logic        read_only;
  logic        start_request;
  logic        abort_request;
  logic        swap_request;
  logic        needs_engine;
  logic [2:0]  command;

  logic        cmd_wait;
  logic        engine_done;
  logic        reset_done;
  logic        landed_write;
  logic        local_done;
  logic        busy_done;
  logic        write_strobe;
  logic        config_clk;

  logic        pass_active;
  logic [4:0]  status;
  logic [4:0]  irq_enable;
  logic [15:0] underflow_count;
  logic [1:0]  learn_antenna;
  logic [5:0]  mu_shift;
  logic [1:0]  last_antenna;
  logic [1:0]  last_offset;
  logic [6:0]  fail_bits;
  logic [6:0]  report_fail_bits;
  logic [16:0] underflow_sum;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic        report_take;
  logic        report_taken;
  logic [1:0]  report_age;
  logic        core_end;
  logic        busy_running;
  logic [1:0]  running_antenna;
  logic        adopt_lost;
  logic        start_accepted;
  logic        start_in_reset;
  logic        lost_to_reset;
  logic [31:0] register_rdata;
  logic [15:0] tap_rdata;
  logic [15:0] tap_value [4][2][4];

  // Decode the address
  assign offset = {access_addr[11:2], 2'b00};
  assign in_registers = (access_addr[15:12] == 4'h0);
  assign in_taps = (access_addr[15:7] == 9'h002);
  assign in_table = (access_addr[15:12] == 4'h1);
  assign in_capture = (access_addr[15:12] == 4'h2);

  assign sel_id = in_registers && (offset == ADDR_ID);
  assign sel_config = in_registers && (offset == ADDR_CONFIG);
  assign sel_status = in_registers && (offset == ADDR_STATUS);
  assign sel_irq_enable = in_registers && (offset == ADDR_IRQ_ENABLE);
  assign sel_underflow_count = in_registers && (offset == ADDR_UNDERFLOW_COUNT);
  assign sel_learn_control = in_registers && (offset == ADDR_LEARN_CONTROL);
  assign sel_learn_status = in_registers && (offset == ADDR_LEARN_STATUS);
  assign sel_obs_delay = in_registers && (offset == ADDR_OBS_DELAY);
  assign sel_loop_gain = in_registers && (offset == ADDR_LOOP_GAIN);
  assign sel_table_control = in_registers && (offset == ADDR_TABLE_CONTROL);
  assign sel_table_status = in_registers && (offset == ADDR_TABLE_STATUS);

  assign mapped = sel_id | sel_config | sel_status | sel_irq_enable | sel_underflow_count |
                  sel_learn_control | sel_learn_status | sel_obs_delay | sel_loop_gain |
                  sel_table_control | sel_table_status | in_taps | in_table | in_capture;
  assign read_only = sel_id | sel_learn_status | sel_table_status | in_capture;

  // Classify the engine commands
  assign start_request = access_write && sel_learn_control && access_wdata[31] && !pass_active;
  assign abort_request = access_write && sel_learn_control && access_wdata[30] && pass_active;
  assign swap_request = access_write && sel_table_control && (access_wdata[3:0] != 4'd0);
  assign needs_engine = in_table | (in_capture && !access_write) | start_request | abort_request |
                        swap_request;

  always_comb begin
    command = OP_READ;
    if (in_table && access_write) begin
      command = OP_WRITE;
    end else if (swap_request) begin
      command = OP_SWAP;
    end else if (start_request) begin
      command = OP_START;
    end else if (abort_request) begin
      command = OP_ABORT;
    end
  end

  // Hand commands to the engine
  // The request is held until acknowledged. clk_cfg and clk_core are synchronous, so the
  // handshake needs no synchronizer and both directions are timed as ordinary paths.
  // A request is raised only while the engine is idle. The engine is not reset with this domain,
  // so an access that was waiting for its memory at rst_cfg_n runs on, and its acknowledge must
  // never answer a later request.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_req <= 1'b0;
      win_op <= OP_READ;
      cmd_wait <= 1'b0;
    end else if (cmd_wait) begin
      if (win_ack || core_rst) begin
        win_req <= 1'b0;
        cmd_wait <= 1'b0;
      end
    end else if (access_valid && needs_engine && !core_rst && win_idle) begin
      win_req <= 1'b1;
      win_op <= command;
      cmd_wait <= 1'b1;
    end
  end

  assign win_addr = access_addr[13:2];
  assign win_wdata = access_wdata;

  // Complete the access
  assign engine_done = cmd_wait && win_ack;
  assign reset_done = core_rst && ((cmd_wait && !win_ack) || (!cmd_wait && access_valid && needs_engine));
  assign local_done = access_valid && !needs_engine;
  assign access_done = engine_done | reset_done | busy_done | local_done;

  // Answer OKAY to a table write that the clk_core reset cut off after its memory cycle
  // The engine may already be in reset when this edge sees core_rst, so win_landed is a flop
  // that the reset does not clear.
  assign landed_write = cmd_wait && access_write && in_table && win_landed;
  assign lost_to_reset = reset_done && (in_table || in_capture) && !landed_write;

  // Refuse engine accesses while an access from before rst_cfg_n is still running
  // Without a request outstanding the engine is idle, except after rst_cfg_n alone cut one off.
  assign busy_done = !core_rst && !cmd_wait && access_valid && needs_engine && !win_idle;

  always_comb begin
    if (engine_done) begin
      access_resp = win_error ? RESP_SLVERR : RESP_OKAY;
    end else if (lost_to_reset || busy_done) begin
      access_resp = RESP_SLVERR;
    end else if (!mapped) begin
      access_resp = RESP_DECERR;
    end else if (access_write && read_only) begin
      access_resp = RESP_SLVERR;
    end else begin
      access_resp = RESP_OKAY;
    end
  end

  always_comb begin
    if (access_resp != RESP_OKAY) begin
      access_rdata = '0;
    end else if (needs_engine) begin
      access_rdata = win_rdata;
    end else begin
      access_rdata = register_rdata;
    end
  end

  // Gate the configuration clock
  assign write_strobe = access_valid && access_write && access_done && (access_resp == RESP_OKAY);

  dpd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (config_clk)
  );

  // Store the configuration registers
  always_ff @(posedge config_clk) begin
    if (rst) begin
      bypass <= 1'b1;
      irq_enable <= 5'd0;
      learn_antenna <= 2'd0;
      mu_shift <= 6'd24;
      obs_delay <= 16'd0;
      loop_gain <= 32'h40000000;
    end else if (write_strobe) begin
      if (sel_config) begin
        bypass <= access_wdata[0];
      end
      if (sel_irq_enable) begin
        irq_enable <= access_wdata[4:0];
      end
      if (sel_learn_control) begin
        learn_antenna <= access_wdata[1:0];
        mu_shift <= access_wdata[13:8];
      end
      if (sel_obs_delay) begin
        obs_delay <= access_wdata[15:0];
      end
      if (sel_loop_gain) begin
        loop_gain <= access_wdata;
      end
    end
  end

  // Store the crosstalk taps
  // Taps toward a missing neighbour and taps beyond XTALK_TAPS have no flops and read 0.
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    for (genvar s = 0; s < 2; s++) begin : g_side
      for (genvar k = 0; k < 4; k++) begin : g_tap
        if (k >= XTALK_TAPS || (a == 0 && s == 0) || (a == 3 && s == 1)) begin : g_none
          assign tap_value[a][s][k] = 16'd0;
        end else begin : g_reg
          logic [15:0] value;

          always_ff @(posedge config_clk) begin
            if (rst) begin
              value <= 16'd0;
            end else if (write_strobe && in_taps && access_addr[6:2] == 5'(a * 8 + s * 4 + k)) begin
              value <= access_wdata[15:0];
            end
          end

          assign tap_value[a][s][k] = value;
        end
        if (k < XTALK_TAPS) begin : g_output
          assign xtalk_taps[a][s][k] = tap_value[a][s][k];
        end
      end
    end
  end

  assign tap_rdata = tap_value[access_addr[6:5]][access_addr[4]][access_addr[3:2]];

  // Track the learning pass
  // The engine holds the end of each pass until it is taken here, which also covers an end while
  // this domain was in reset. pass_active is kept only to report a pass cut off by the clk_core
  // reset. A pass that outlived rst_cfg_n is adopted with its antenna, or reported as cut off when
  // the clk_core reset arrives at the very edge of adoption.
  assign start_accepted = engine_done && win_op == OP_START && !win_error;
  assign start_in_reset = reset_done && start_request;
  assign report_take = pass_report && !report_taken;
  assign report_fail_bits = {pass_fail_cause[5:4], 1'b0, pass_fail_cause[3:0]};
  assign core_end = pass_active && core_rst && !report_take;

  // Acknowledge a report two edges after taking it
  // A report taken at edge r or r+1 of rst_cfg_n is cleared with STATUS before any read can
  // return it. Its acknowledge would rise at r+2 or later, where this reset holds it off, so the
  // engine keeps the report and it is taken again after the reset. report_taken keeps a report
  // from being taken twice while the engine has not yet cleared it.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_taken <= 1'b0;
      report_age <= 2'd0;
      pass_report_ack <= 1'b0;
    end else begin
      report_taken <= report_take || (report_taken && pass_report);
      report_age <= {report_age[0], report_take};
      pass_report_ack <= report_age[1];
    end
  end

  // Follow the engine through this domain's reset
  // These flops have no reset, so that the first edge out of reset still knows whether a pass was
  // running just before it, and on which antenna, when rst_core_n arrives at that same edge.
  always_ff @(posedge clk) begin
    busy_running <= pass_busy && !core_rst;
    running_antenna <= pass_antenna;
  end

  assign adopt_lost = !pass_active && core_rst && busy_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      last_antenna <= 2'd0;
      last_offset <= 2'd0;
      fail_bits <= 7'd0;
    end else begin
      if (start_accepted || start_in_reset) begin
        last_antenna <= access_wdata[1:0];
        last_offset <= 2'd0;
        fail_bits <= {2'd0, start_in_reset, 4'd0};
      end
      if (start_accepted) begin
        pass_active <= 1'b1;
      end else if (report_take) begin
        pass_active <= 1'b0;
        last_antenna <= pass_antenna;
        last_offset <= pass_offset;
        fail_bits <= report_fail_bits;
      end else if (core_end) begin
        pass_active <= 1'b0;
        fail_bits[4] <= 1'b1;
      end else if (adopt_lost) begin
        last_antenna <= running_antenna;
        last_offset <= 2'd0;
        fail_bits <= 7'b0010000;
      end else if (pass_busy && !core_rst && !pass_active) begin
        pass_active <= 1'b1;
        last_antenna <= pass_antenna;
      end
    end
  end

  // Set and clear the status bits
  always_comb begin
    status_set = 5'd0;
    status_set[0] = |instant_error_event;
    status_set[1] = |underflow_event;
    status_set[2] = report_take && !pass_failed;
    status_set[3] = (report_take && pass_failed) || core_end || adopt_lost || start_in_reset;
    status_set[4] = engine_done && win_op == OP_SWAP && (win_rdata[3:0] != 4'd0);
  end

  assign status_clear = (write_strobe && sel_status) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Count the underflow slots
  // Each clk_core event arrives twice, once per clk_core cycle of this clk_cfg cycle, so both
  // copies are added to count every slot exactly once.
  assign underflow_sum = {1'b0, underflow_count} + {15'd0, underflow_event[1]} + {15'd0, underflow_event[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_count <= 16'd0;
    end else if (write_strobe && sel_underflow_count) begin
      underflow_count <= {14'd0, underflow_event[1] & underflow_event[0],
                          underflow_event[1] ^ underflow_event[0]};
    end else if (underflow_sum[16]) begin
      underflow_count <= 16'hFFFF;
    end else begin
      underflow_count <= underflow_sum[15:0];
    end
  end

  // Raise the interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // Select the read data
  always_comb begin
    register_rdata = 32'd0;
    if (sel_id) begin
      register_rdata = BLOCK_ID;
    end else if (sel_config) begin
      register_rdata[0] = bypass;
    end else if (sel_status) begin
      register_rdata[4:0] = status;
    end else if (sel_irq_enable) begin
      register_rdata[4:0] = irq_enable;
    end else if (sel_underflow_count) begin
      register_rdata[15:0] = underflow_count;
    end else if (sel_learn_control) begin
      register_rdata[1:0] = learn_antenna;
      register_rdata[13:8] = mu_shift;
    end else if (sel_learn_status) begin
      // Show a report in the cycle it is taken, so that BUSY 0 comes with the end of the pass
      register_rdata[0] = (pass_step != 3'd0);
      register_rdata[3:1] = pass_step;
      register_rdata[5:4] = report_take ? pass_antenna : last_antenna;
      register_rdata[7:6] = report_take ? pass_offset : last_offset;
      register_rdata[14:8] = report_take ? report_fail_bits : fail_bits;
      // Show FAIL_CORE_RESET with the first idle STEP, which can come before it is stored
      if (core_end && pass_step == 3'd0) begin
        register_rdata[12] = 1'b1;
      end
    end else if (sel_obs_delay) begin
      register_rdata[15:0] = obs_delay;
    end else if (sel_loop_gain) begin
      register_rdata = loop_gain;
    end else if (sel_table_status) begin
      register_rdata[3:0] = table_valid;
      register_rdata[11:8] = active_half;
    end else if (in_taps) begin
      register_rdata[15:0] = tap_rdata;
    end
  end

endmodule

// Control unit testbench

`timescale 1ps / 1ps

module engine_tb #(
  parameter int XTALK_TAPS = 2
);

  localparam int ENG_READ_LATENCY = 3;
  localparam int CORE_HALF_PS = 446;
  localparam int WATCHDOG_CYCLES = 3000000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] UNDERFLOW_COUNT = 16'h0010;
  localparam logic [15:0] LEARN_CONTROL = 16'h0014;
  localparam logic [15:0] LEARN_STATUS = 16'h0018;
  localparam logic [15:0] OBS_DELAY = 16'h001C;
  localparam logic [15:0] LOOP_GAIN = 16'h0020;
  localparam logic [15:0] TABLE_CONTROL = 16'h0024;
  localparam logic [15:0] TABLE_STATUS = 16'h0028;

  // Clocks with aligned rising edges, clk_cfg at half the rate
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  initial begin
    #(CORE_HALF_PS);
    clk_cfg = 1'b1;
    forever #(2 * CORE_HALF_PS) clk_cfg = ~clk_cfg;
  end

  logic rst_cfg = 1'b1;
  logic rst_core = 1'b1;
  logic scan_en = 1'b0;

  // AXI4-Lite
  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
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

  // Links between the units
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [1:0]  access_resp;
  logic [31:0] access_rdata;
  logic        win_req;
  logic [2:0]  win_op;
  logic [11:0] win_addr;
  logic [31:0] win_wdata;
  logic        win_ack;
  logic        win_idle;
  logic        win_error;
  logic [31:0] win_rdata;
  logic        win_landed;
  logic        pass_busy;
  logic [2:0]  pass_step;
  logic [1:0]  pass_antenna;
  logic        pass_failed;
  logic [5:0]  pass_fail_cause;
  logic [1:0]  pass_offset;
  logic        pass_report;
  logic        pass_report_ack;
  logic [3:0]  table_valid;
  logic [3:0]  active_half;
  logic [1:0]  instant_error_event;
  logic [1:0]  underflow_event;
  logic        bypass;
  logic [3:0][1:0][XTALK_TAPS-1:0][15:0] xtalk_taps;
  logic [31:0] loop_gain;
  logic [15:0] obs_delay;
  logic [15:0] pass_obs_delay;
  logic        irq;

  // Sample the AXI outputs just before each clk_cfg edge
  clocking cfg_cb @(posedge clk_cfg);
    input axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, irq;
  endclocking

  // Datapath and observation stand-ins
  logic             instant_error = 1'b0;
  logic             underflow;
  logic             underflow_pulse = 1'b0;
  logic             underflow_lane = 1'b0;
  logic [3:0]       eng_free = '0;
  logic [3:0]       eng_req;
  logic [3:0]       eng_we;
  logic [3:0]       eng_tap;
  logic [3:0][7:0]  eng_addr;
  logic [3:0][31:0] eng_wdata;
  logic [3:0][31:0] eng_rdata = '0;
  logic             ref_valid = 1'b0;
  logic [1:0]       ref_antenna = '0;
  logic [31:0]      ref_data = '0;
  logic             ref_kill = 1'b0;
  logic             ref_marked = 1'b0;
  logic             mark_arm;
  logic [1:0]       mark_antenna;
  logic             mark_done = 1'b0;
  logic             mark_killed = 1'b0;
  logic             launch_event = 1'b0;
  logic             obs_arm;
  logic             obs_valid = 1'b0;
  logic [31:0]      obs_sample = '0;
  logic             tx_rst = 1'b0;
  logic             obs_rst = 1'b0;

  dpd_axi_slave u_slave (
    .clk          (clk_cfg),
    .rst          (rst_cfg),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_resp  (access_resp),
    .access_rdata (access_rdata)
  );

  dpd_regs #(
    .XTALK_TAPS (XTALK_TAPS)
  ) u_regs (
    .clk                 (clk_cfg),
    .rst                 (rst_cfg),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_resp         (access_resp),
    .access_rdata        (access_rdata),
    .core_rst            (rst_core),
    .win_req             (win_req),
    .win_op              (win_op),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (win_ack),
    .win_idle            (win_idle),
    .win_error           (win_error),
    .win_rdata           (win_rdata),
    .win_landed          (win_landed),
    .pass_busy           (pass_busy),
    .pass_step           (pass_step),
    .pass_antenna        (pass_antenna),
    .pass_failed         (pass_failed),
    .pass_fail_cause     (pass_fail_cause),
    .pass_offset         (pass_offset),
    .pass_report         (pass_report),
    .pass_report_ack     (pass_report_ack),
    .table_valid         (table_valid),
    .active_half         (active_half),
    .instant_error_event (instant_error_event),
    .underflow_event     (underflow_event),
    .bypass              (bypass),
    .xtalk_taps          (xtalk_taps),
    .loop_gain           (loop_gain),
    .obs_delay           (obs_delay),
    .irq                 (irq)
  );

  dpd_control #(
    .ENG_READ_LATENCY (ENG_READ_LATENCY)
  ) u_control (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .cfg_rst             (rst_cfg),
    .scan_en             (scan_en),
    .win_req             (win_req),
    .win_op              (win_op),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (win_ack),
    .win_idle            (win_idle),
    .win_error           (win_error),
    .win_rdata           (win_rdata),
    .win_landed          (win_landed),
    .loop_gain           (loop_gain),
    .obs_delay           (obs_delay),
    .pass_obs_delay      (pass_obs_delay),
    .pass_busy           (pass_busy),
    .pass_step           (pass_step),
    .pass_antenna        (pass_antenna),
    .pass_failed         (pass_failed),
    .pass_fail_cause     (pass_fail_cause),
    .pass_offset         (pass_offset),
    .pass_report         (pass_report),
    .pass_report_ack     (pass_report_ack),
    .table_valid         (table_valid),
    .active_half         (active_half),
    .instant_error       (instant_error),
    .underflow           (underflow),
    .instant_error_event (instant_error_event),
    .underflow_event     (underflow_event),
    .eng_free            (eng_free),
    .eng_req             (eng_req),
    .eng_we              (eng_we),
    .eng_tap             (eng_tap),
    .eng_addr            (eng_addr),
    .eng_wdata           (eng_wdata),
    .eng_rdata           (eng_rdata),
    .ref_valid           (ref_valid),
    .ref_antenna         (ref_antenna),
    .ref_data            (ref_data),
    .ref_kill            (ref_kill),
    .ref_marked          (ref_marked),
    .mark_arm            (mark_arm),
    .mark_antenna        (mark_antenna),
    .mark_done           (mark_done),
    .mark_killed         (mark_killed),
    .launch_event        (launch_event),
    .obs_arm             (obs_arm),
    .obs_valid           (obs_valid),
    .obs_sample          (obs_sample),
    .tx_rst              (tx_rst),
    .obs_rst             (obs_rst)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  bit perturb = 1'b0;
  string current_test = "";

  task automatic fail(input string message);
    errors++;
    $display("[engine_tb] ERROR in %s: %s", current_test, message);
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  task automatic begin_test(input string name);
    current_test = name;
    $display("[engine_tb] test %s", name);
  endtask

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("[engine_tb] ERROR: watchdog expired in %s", current_test);
    $display("[engine_tb] FAIL");
    $fatal(1);
  end

  // ---------------------------------------------------------------------------
  // Sample sources
  // ---------------------------------------------------------------------------

  // Pattern of the reference samples
  // 0: pseudo-random full range, 1: alternating pair (offset tie), 2: pseudo-random half range,
  // 3: half range in steps of 256, so products often land exactly on a rounding tie
  int sample_pattern = 0;
  int unsigned sample_seed = 32'h1234_5678;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE3D;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] x_value(input int antenna, input int n);
    int unsigned h;
    logic [15:0] i_part;
    logic [15:0] q_part;
    h = mix(sample_seed ^ (n * 4 + antenna));
    case (sample_pattern)
      1: begin
        return (n % 2 == 0) ? 32'h3000_E000 : 32'hD000_1800;
      end
      2: begin
        i_part = 16'(signed'(h[15:0]) >>> 1);
        q_part = 16'(signed'(h[31:16]) >>> 1);
        return {i_part, q_part};
      end
      3: begin
        i_part = 16'(signed'(h[15:0]) >>> 1) & 16'hFF00;
        q_part = 16'(signed'(h[31:16]) >>> 1) & 16'hFF00;
        return {i_part, q_part};
      end
      default: begin
        return h;
      end
    endcase
  endfunction

  // Observation path: o = sat16(round(h * x)) plus noise, with h near 1/g
  int loop_h_i = 13107;
  int loop_h_q = 2458;
  int noise_amplitude = 1500;
  int true_shift = 0;

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint part_i(input logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic longint part_q(input logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic logic [31:0] pack(input longint i_value, input longint q_value);
    return {16'(i_value), 16'(q_value)};
  endfunction

  function automatic logic [31:0] obs_value(input int antenna, input int n);
    logic [31:0] x;
    longint ri;
    longint rq;
    int unsigned h;
    longint noise_i;
    longint noise_q;
    x = x_value(antenna, n);
    h = mix(n * 7 + 99);
    noise_i = (noise_amplitude == 0) ? 0 : longint'(h % (2 * noise_amplitude + 1)) - noise_amplitude;
    noise_q = (noise_amplitude == 0) ? 0 : longint'((h >> 16) % (2 * noise_amplitude + 1)) - noise_amplitude;
    ri = (loop_h_i * part_i(x) - loop_h_q * part_q(x) + 8192) >>> 14;
    rq = (loop_h_i * part_q(x) + loop_h_q * part_i(x) + 8192) >>> 14;
    return pack(sat16(ri + noise_i), sat16(rq + noise_q));
  endfunction

  // Reference stream: one antenna per cycle in order, with idle cycles
  int sample_count [4] = '{0, 0, 0, 0};
  int marked_index [4] = '{-1, -1, -1, -1};
  bit mark_taken = 1'b0;
  int kill_after = -1;
  int kills_during_observation = 0;
  int idle_percent = 10;

  logic [1:0] next_antenna = 2'd0;

  always @(posedge clk_core) begin
    ref_valid <= 1'b0;
    ref_marked <= 1'b0;
    ref_kill <= 1'b0;
    mark_done <= 1'b0;
    mark_killed <= 1'b0;
    if (!mark_arm) begin
      mark_taken = 1'b0;
    end
    if (!rst_core && ($urandom_range(99) >= idle_percent)) begin
      automatic int a = int'(next_antenna);
      automatic bit marking = mark_arm && !mark_taken && (mark_antenna == next_antenna);
      automatic bit killing;
      if (marking) begin
        mark_taken = 1'b1;
        marked_index[a] = sample_count[a];
      end
      killing = (kill_after >= 0) && (mark_antenna == next_antenna) && (marked_index[a] >= 0) &&
                (sample_count[a] - marked_index[a] == kill_after);
      if (killing && obs_arm && obs_sent < 512) begin
        kills_during_observation++;
      end
      ref_valid <= 1'b1;
      ref_antenna <= next_antenna;
      ref_data <= x_value(a, sample_count[a]);
      ref_marked <= marking;
      ref_kill <= killing;
      mark_done <= marking;
      mark_killed <= marking && killing;
      sample_count[a] = sample_count[a] + 1;
      next_antenna <= next_antenna + 2'd1;
    end
  end

  // Lane stand-in: the marked sample is launched a fixed time after marking
  // An underflow can be placed before the launch, which must not fail the pass.
  int launch_cycles = 60;
  int launch_wait = -1;
  bit underflow_before_launch = 1'b0;

  always @(posedge clk_core) begin
    if (ref_marked && mark_done) begin
      launch_wait = launch_cycles;
    end else if (launch_wait > 0) begin
      launch_wait--;
      underflow_lane <= (launch_wait == launch_cycles / 2) && underflow_before_launch;
    end else if (launch_wait == 0) begin
      launch_event <= ~launch_event;
      launch_wait = -1;
      underflow_lane <= 1'b0;
    end
  end

  assign underflow = underflow_pulse | underflow_lane;

  // Observation stream: the samples of the marked antenna, one every four to six cycles
  int obs_sent = 0;
  int obs_wait = 0;
  int obs_delay_cycles = 40;
  int obs_spacing = 3;

  always @(posedge clk_core) begin
    obs_valid <= 1'b0;
    if (!obs_arm || rst_core) begin
      obs_sent = 0;
      obs_wait = obs_delay_cycles;
    end else if (marked_index[mark_antenna] >= 0 && obs_sent < 512) begin
      if (obs_wait > 0) begin
        obs_wait--;
      end else begin
        obs_valid <= 1'b1;
        obs_sample <= obs_value(int'(mark_antenna), marked_index[mark_antenna] + obs_sent - true_shift);
        obs_sent++;
        obs_wait = obs_spacing + int'($urandom_range(1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table pair stand-in
  // ---------------------------------------------------------------------------

  // Memory of every pair: [antenna][tap][address]
  logic [31:0] table_memory [4][2][256];
  int busy_percent = 40;
  bit full_rate_pattern = 1'b0;
  int core_cycle = 0;
  bit [3:0] hold_busy = '0;
  bit [3:0] free_before = '0;
  logic [31:0] read_pipe [4][ENG_READ_LATENCY];
  bit read_pipe_valid [4][ENG_READ_LATENCY];

  always @(posedge clk_core) begin
    for (int a = 0; a < 4; a++) begin
      // Check the grant of the request
      if (!rst_core && eng_req[a] && !free_before[a]) begin
        fail($sformatf("engine request on pair %0d without a grant", a));
      end
      free_before[a] = eng_free[a];

      // Deliver the read data after the fixed latency
      for (int j = ENG_READ_LATENCY - 1; j > 0; j--) begin
        read_pipe[a][j] = read_pipe[a][j-1];
        read_pipe_valid[a][j] = read_pipe_valid[a][j-1];
      end
      read_pipe_valid[a][0] = 1'b0;
      read_pipe[a][0] = $urandom();
      if (eng_req[a]) begin
        if (eng_we[a]) begin
          table_memory[a][eng_tap[a]][eng_addr[a]] = eng_wdata[a];
        end else begin
          read_pipe[a][0] = table_memory[a][eng_tap[a]][eng_addr[a]];
          read_pipe_valid[a][0] = 1'b1;
        end
      end
      eng_rdata[a] <= read_pipe[a][ENG_READ_LATENCY-1];

      // Grant the cycles that the datapath leaves free
      // At full rate the datapath reads each pair in one cycle of four.
      if (full_rate_pattern) begin
        eng_free[a] <= !rst_core && !hold_busy[a] && ((core_cycle % 4) != a);
      end else begin
        eng_free[a] <= !rst_core && !hold_busy[a] && ($urandom_range(99) >= busy_percent);
      end
    end
    core_cycle++;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Window access latency: clk_core cycles from the last request handshake to the response valid
  int last_latency = 0;
  time handshake_time;

  task automatic note_latency();
    last_latency = int'(($time - handshake_time) / (2 * CORE_HALF_PS)) - 2;
  endtask

  task automatic axi_write_strobe(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] resp);
    bit address_done;
    bit data_done;
    @(cfg_cb);
    axi_awaddr <= addr;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(cfg_cb);
      if (axi_awvalid && cfg_cb.axi_awready) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && cfg_cb.axi_wready) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
    end
    handshake_time = $time;
    axi_bready <= 1'b1;
    do begin
      @(cfg_cb);
    end while (!cfg_cb.axi_bvalid);
    note_latency();
    resp = cfg_cb.axi_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write_strobe(addr, data, 4'b1111, resp);
    expect_equal($sformatf("write response at 0x%04h", addr), resp, expected);
  endtask

  task automatic axi_read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(cfg_cb);
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    do begin
      @(cfg_cb);
    end while (!cfg_cb.axi_arready);
    handshake_time = $time;
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do begin
      @(cfg_cb);
    end while (!cfg_cb.axi_rvalid);
    note_latency();
    data = cfg_cb.axi_rdata;
    resp = cfg_cb.axi_rresp;
    axi_rready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_read_raw(addr, data, resp);
    expect_equal($sformatf("read response at 0x%04h", addr), resp, expected);
    if (resp != OKAY) begin
      expect_equal($sformatf("read data with an error at 0x%04h", addr), data, 0);
    end
  endtask

  task automatic axi_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(addr, data, OKAY);
    expect_equal($sformatf("register 0x%04h", addr), data, expected);
  endtask

  function automatic logic [15:0] table_address(input int antenna, input int tap, input int entry);
    return 16'h1000 + 16'(antenna * 16'h400 + tap * 16'h200 + entry * 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (cycles) @(posedge clk_core);
    rst_core <= 1'b0;
    @(posedge clk_core);
  endtask

  task automatic reset_cfg(input int cycles);
    @(cfg_cb);
    rst_cfg <= 1'b1;
    repeat (cycles) @(cfg_cb);
    rst_cfg <= 1'b0;
  endtask

  // No handshake output may be high while the clk_cfg side is in reset
  always @(posedge clk_cfg) begin
    if (rst_cfg && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail("AXI handshake output high in reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Golden learning pass, from the specification's Arithmetic section
  // ---------------------------------------------------------------------------

  logic [31:0] golden_x [512];
  logic [31:0] golden_o [512];
  logic [31:0] golden_t0 [128];
  logic [31:0] golden_t1 [128];
  longint golden_energy [3];
  int golden_offset;
  int golden_saturations_high;
  int golden_saturations_low;

  function automatic int envelope_index(input logic [31:0] sample);
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    longint radius;
    longint index;
    x = part_i(sample);
    y = part_q(sample);
    if (x < 0) begin
      x = -x;
    end
    if (y < 0) begin
      y = -y;
    end
    for (int i = 0; i < 10; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end
      x = x_next;
      y = y_next;
    end
    radius = (x + 2) >>> 2;
    index = (radius * 622) >>> 16;
    return (index > 127) ? 127 : int'(index);
  endfunction

  function automatic logic [31:0] error_at(input int k, input int d, input longint gain_i, input longint gain_q);
    longint p_i;
    longint p_q;
    p_i = (gain_i * part_i(golden_o[k+d]) - gain_q * part_q(golden_o[k+d]) + 8192) >>> 14;
    p_q = (gain_i * part_q(golden_o[k+d]) + gain_q * part_i(golden_o[k+d]) + 8192) >>> 14;
    return pack(sat16(part_i(golden_x[k]) - p_i), sat16(part_q(golden_x[k]) - p_q));
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic logic [31:0] add_update(input logic [31:0] entry, input logic [31:0] error,
                                             input logic [31:0] x, input int shift);
    longint u_i;
    longint u_q;
    longint sum_i;
    longint sum_q;
    u_i = part_i(error) * part_i(x) + part_q(error) * part_q(x);
    u_q = part_q(error) * part_i(x) - part_i(error) * part_q(x);
    sum_i = part_i(entry) + round_shift(u_i, shift);
    sum_q = part_q(entry) + round_shift(u_q, shift);
    if (sum_i > 32767 || sum_q > 32767) begin
      golden_saturations_high++;
    end
    if (sum_i < -32768 || sum_q < -32768) begin
      golden_saturations_low++;
    end
    return pack(sat16(sum_i), sat16(sum_q));
  endfunction

  task automatic golden_pass(input logic [31:0] gain, input int shift);
    longint gain_i;
    longint gain_q;
    logic [31:0] error;
    gain_i = part_i(gain);
    gain_q = part_q(gain);

    // Align
    for (int d = -1; d <= 1; d++) begin
      golden_energy[d+1] = 0;
      for (int k = 1; k <= 510; k++) begin
        error = error_at(k, d, gain_i, gain_q);
        golden_energy[d+1] += part_i(error) * part_i(error) + part_q(error) * part_q(error);
      end
    end
    if (golden_energy[1] <= golden_energy[0] && golden_energy[1] <= golden_energy[2]) begin
      golden_offset = 0;
    end else if (golden_energy[0] <= golden_energy[2]) begin
      golden_offset = -1;
    end else begin
      golden_offset = 1;
    end

    // Update
    golden_saturations_high = 0;
    golden_saturations_low = 0;
    for (int k = 1; k <= 510; k++) begin
      automatic int index_now = envelope_index(golden_x[k]);
      automatic int index_before = envelope_index(golden_x[k-1]);
      error = error_at(k, golden_offset, gain_i, gain_q);
      golden_t0[index_now] = add_update(golden_t0[index_now], error, golden_x[k], shift);
      golden_t1[index_before] = add_update(golden_t1[index_before], error, golden_x[k-1], shift);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Learning pass driver
  // ---------------------------------------------------------------------------

  // Report the length of every pass
  int pass_cycles = 0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      pass_cycles = 0;
    end else if (pass_busy) begin
      pass_cycles++;
    end else if (pass_cycles != 0) begin
      $display("[engine_tb]   pass ended after %0d clk_core cycles", pass_cycles);
      pass_cycles = 0;
    end
  end

  logic [31:0] snapshot_active [2][128];
  logic [31:0] snapshot_shadow [2][128];

  task automatic wait_pass_end(output logic [31:0] learn_status, input int max_reads);
    int reads;
    reads = 0;
    do begin
      repeat (50) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
      reads++;
    end while (learn_status[0] && reads < max_reads);
    if (learn_status[0]) begin
      fail("learning pass did not end");
    end
  endtask

  task automatic start_pass(input int antenna, input int shift);
    logic [31:0] status;
    int half;
    axi_read(TABLE_STATUS, status, OKAY);
    half = int'(status[8 + antenna]);
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 128; e++) begin
        snapshot_active[t][e] = table_memory[antenna][t][half * 128 + e];
        snapshot_shadow[t][e] = table_memory[antenna][t][(1 - half) * 128 + e];
      end
    end
    for (int e = 0; e < 128; e++) begin
      golden_t0[e] = status[antenna] ? snapshot_active[0][e] : 32'h4000_0000;
      golden_t1[e] = status[antenna] ? snapshot_active[1][e] : 32'h0000_0000;
    end
    marked_index[antenna] = -1;
    axi_write(LEARN_CONTROL, 32'h8000_0000 | (shift << 8) | antenna, OKAY);
  endtask

  // Check the tables, the captures and the status after a pass that should succeed
  task automatic check_pass(input int antenna, input int shift, input logic [31:0] gain,
                            input logic [31:0] status_before, input bit read_windows);
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [31:0] data;
    int half;
    int m;
    m = marked_index[antenna];
    if (m < 1) begin
      fail("no marked sample seen");
      return;
    end
    for (int k = 0; k < 512; k++) begin
      golden_x[k] = x_value(antenna, m + k);
      golden_o[k] = obs_value(antenna, m + k - true_shift);
    end
    golden_pass(gain, shift);
    $display("[engine_tb]   golden E(-1)=%0d E(0)=%0d E(+1)=%0d offset %0d, saturations +%0d -%0d",
             golden_energy[0], golden_energy[1], golden_energy[2], golden_offset,
             golden_saturations_high, golden_saturations_low);
    if (perturb) begin
      golden_t0[5][16] = ~golden_t0[5][16];
    end

    // Status after the pass
    axi_read(LEARN_STATUS, learn_status, OKAY);
    expect_equal("LEARN_STATUS", learn_status, {18'd0, 6'd0, 2'(golden_offset), 2'(antenna), 3'd0, 1'b0});
    axi_read(TABLE_STATUS, status, OKAY);
    expect_equal("TABLE_VALID", status[3:0], status_before[3:0] | (4'b0001 << antenna));
    expect_equal("ACTIVE_HALF", status[11:8], status_before[11:8] ^ (4'b0001 << antenna));
    axi_read(STATUS, data, OKAY);
    expect_equal("STATUS.PASS_DONE", data[2], 1);
    expect_equal("STATUS.PASS_FAILED", data[3], 0);
    axi_write(STATUS, 32'h0000_000C, OKAY);

    // Trained tables, now in the active half
    half = int'(status[8 + antenna]);
    for (int e = 0; e < 128; e++) begin
      expect_equal($sformatf("T0[%0d]", e), table_memory[antenna][0][half * 128 + e], golden_t0[e]);
      expect_equal($sformatf("T1[%0d]", e), table_memory[antenna][1][half * 128 + e], golden_t1[e]);
      expect_equal($sformatf("old active T0[%0d]", e), table_memory[antenna][0][(1 - half) * 128 + e],
                   snapshot_active[0][e]);
      expect_equal($sformatf("old active T1[%0d]", e), table_memory[antenna][1][(1 - half) * 128 + e],
                   snapshot_active[1][e]);
    end

    // Captures and trained tables through the windows
    if (read_windows) begin
      for (int n = 0; n < 512; n++) begin
        axi_read(16'h2000 + 16'(4 * n), data, OKAY);
        expect_equal($sformatf("reference capture %0d", n), data, golden_x[n]);
        axi_read(16'h2800 + 16'(4 * n), data, OKAY);
        expect_equal($sformatf("observation capture %0d", n), data, golden_o[n]);
      end
      axi_write(TABLE_CONTROL, 32'(4'b0001 << antenna), OKAY);
      for (int e = 0; e < 128; e++) begin
        axi_read(table_address(antenna, 0, e), data, OKAY);
        expect_equal($sformatf("window T0[%0d]", e), data, golden_t0[e]);
        axi_read(table_address(antenna, 1, e), data, OKAY);
        expect_equal($sformatf("window T1[%0d]", e), data, golden_t1[e]);
      end
      axi_write(TABLE_CONTROL, 32'(4'b0001 << antenna), OKAY);
    end
  endtask

  // Check a pass that should fail with the given LEARN_STATUS fail bits
  task automatic check_failed(input int antenna, input logic [5:0] fail_bits, input logic [31:0] status_before);
    logic [31:0] learn_status;
    logic [31:0] status;
    logic [31:0] data;
    wait_pass_end(learn_status, 2000);
    expect_equal("LEARN_STATUS.ANTENNA", learn_status[5:4], antenna);
    expect_equal("LEARN_STATUS fail bits", learn_status[13:8], fail_bits);
    axi_read(STATUS, data, OKAY);
    expect_equal("STATUS.PASS_FAILED", data[3], 1);
    expect_equal("STATUS.PASS_DONE", data[2], 0);
    axi_write(STATUS, 32'h0000_000C, OKAY);
    axi_read(TABLE_STATUS, status, OKAY);
    expect_equal("TABLE_STATUS after a failed pass", status, status_before);
  endtask

  // ---------------------------------------------------------------------------
  // Register tests
  // ---------------------------------------------------------------------------

  function automatic bit tap_exists(input int a, input int s, input int k);
    return (k < XTALK_TAPS) && !(a == 0 && s == 0) && !(a == 3 && s == 1);
  endfunction

  task automatic test_reset_values();
    begin_test("reset values");
    axi_expect(ID, 32'h4450_4401);
    axi_expect(CONFIG, 32'h0000_0001);
    axi_expect(STATUS, 32'h0000_0000);
    axi_expect(IRQ_ENABLE, 32'h0000_0000);
    axi_expect(UNDERFLOW_COUNT, 32'h0000_0000);
    axi_expect(LEARN_CONTROL, 32'h0000_1800);
    axi_expect(LEARN_STATUS, 32'h0000_0000);
    axi_expect(OBS_DELAY, 32'h0000_0000);
    axi_expect(LOOP_GAIN, 32'h4000_0000);
    axi_expect(TABLE_CONTROL, 32'h0000_0000);
    axi_expect(TABLE_STATUS, 32'h0000_0000);
    for (int address = 16'h100; address < 16'h180; address += 4) begin
      axi_expect(16'(address), 32'h0000_0000);
    end
    expect_equal("bypass output", bypass, 1);
    expect_equal("loop_gain output", loop_gain, 32'h4000_0000);
    expect_equal("obs_delay output", obs_delay, 0);
    expect_equal("taps output", xtalk_taps, 0);
    expect_equal("irq", cfg_cb.irq, 0);
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    begin_test("register read and write");
    axi_write(CONFIG, 32'hFFFF_FFFE, OKAY);
    axi_expect(CONFIG, 32'h0000_0000);
    expect_equal("bypass output", bypass, 0);
    axi_write(CONFIG, 32'h0000_0001, OKAY);
    axi_expect(CONFIG, 32'h0000_0001);
    axi_write(IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    axi_expect(IRQ_ENABLE, 32'h0000_001F);
    axi_write(IRQ_ENABLE, 32'h0000_0000, OKAY);
    axi_write(LEARN_CONTROL, 32'h3FFF_C2F3, OKAY);
    axi_expect(LEARN_CONTROL, 32'h0000_0203);
    axi_write(LEARN_CONTROL, 32'h0000_1800, OKAY);
    axi_write(OBS_DELAY, 32'hABCD_1234, OKAY);
    axi_expect(OBS_DELAY, 32'h0000_1234);
    expect_equal("obs_delay output", obs_delay, 16'h1234);
    axi_write(OBS_DELAY, 32'h0000_0000, OKAY);
    axi_write(LOOP_GAIN, 32'h8001_7FFF, OKAY);
    axi_expect(LOOP_GAIN, 32'h8001_7FFF);
    expect_equal("loop_gain output", loop_gain, 32'h8001_7FFF);
    axi_write(LOOP_GAIN, 32'h4000_0000, OKAY);
    axi_write(TABLE_CONTROL, 32'h0000_0000, OKAY);
    axi_expect(TABLE_CONTROL, 32'h0000_0000);

    // Crosstalk taps, existing and not
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          axi_write(16'h100 + 16'(32 * a + 16 * s + 4 * k), 32'hFFFF_0000 | 32'(a * 256 + s * 16 + k + 1), OKAY);
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          value = tap_exists(a, s, k) ? 32'(a * 256 + s * 16 + k + 1) : 32'd0;
          axi_expect(16'h100 + 16'(32 * a + 16 * s + 4 * k), value);
          if (k < XTALK_TAPS) begin
            expect_equal($sformatf("tap output a%0d s%0d k%0d", a, s, k), xtalk_taps[a][s][k], value[15:0]);
          end
        end
      end
    end
  endtask

  localparam logic [15:0] unmapped [9] = '{16'h002C, 16'h0030, 16'h00FC, 16'h0180, 16'h0400, 16'h0FFC,
                                           16'h3000, 16'h8000, 16'hFFFC};

  task automatic test_errors();
    logic [31:0] data;
    logic [1:0] resp;
    begin_test("error responses");

    // Read-only registers and the capture window
    axi_write(ID, 32'h0, SLVERR);
    axi_write(LEARN_STATUS, 32'hFFFF_FFFF, SLVERR);
    axi_write(TABLE_STATUS, 32'hFFFF_FFFF, SLVERR);
    axi_write(16'h2000, 32'h1, SLVERR);
    axi_write(16'h2FFC, 32'h1, SLVERR);
    axi_expect(ID, 32'h4450_4401);
    axi_expect(LEARN_STATUS, 32'h0);
    axi_expect(TABLE_STATUS, 32'h0);

    // Unmapped addresses
    for (int i = 0; i < 9; i++) begin
      automatic logic [15:0] address = unmapped[i];
      axi_read(address, data, DECERR);
      axi_write(address, 32'h1, DECERR);
    end

    // Partial strobes change nothing
    axi_write_strobe(LOOP_GAIN, 32'h1111_2222, 4'b0111, resp);
    expect_equal("response to a partial strobe", resp, SLVERR);
    axi_write_strobe(CONFIG, 32'h0, 4'b0001, resp);
    expect_equal("response to a partial strobe", resp, SLVERR);
    axi_write_strobe(16'h1000, 32'h1234_5678, 4'b0000, resp);
    expect_equal("response to a partial strobe", resp, SLVERR);
    axi_expect(LOOP_GAIN, 32'h4000_0000);
    axi_expect(CONFIG, 32'h0000_0001);
  endtask

  task automatic pulse_underflow(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      underflow_pulse <= 1'b1;
      @(posedge clk_core);
      underflow_pulse <= 1'b0;
      repeat (spacing) @(posedge clk_core);
    end
  endtask

  task automatic test_status();
    begin_test("status, interrupt and underflow count");
    @(posedge clk_core);
    instant_error <= 1'b1;
    @(posedge clk_core);
    instant_error <= 1'b0;
    repeat (4) @(cfg_cb);
    axi_expect(STATUS, 32'h0000_0001);
    expect_equal("irq without enable", cfg_cb.irq, 0);
    axi_write(IRQ_ENABLE, 32'h0000_0001, OKAY);
    repeat (2) @(cfg_cb);
    expect_equal("irq with enable", cfg_cb.irq, 1);

    // Underflows in both clk_core phases, every second cycle
    for (int i = 0; i < 37; i++) begin
      @(posedge clk_core);
      underflow_pulse <= 1'b1;
      @(posedge clk_core);
      underflow_pulse <= 1'b0;
      repeat (i % 3) @(posedge clk_core);
    end
    repeat (4) @(cfg_cb);
    axi_expect(UNDERFLOW_COUNT, 37);
    axi_expect(STATUS, 32'h0000_0003);

    // Write 1 to clear one bit at a time
    axi_write(STATUS, 32'h0000_0002, OKAY);
    axi_expect(STATUS, 32'h0000_0001);
    expect_equal("irq before clear", cfg_cb.irq, 1);
    axi_write(STATUS, 32'h0000_0001, OKAY);
    axi_expect(STATUS, 32'h0000_0000);
    repeat (2) @(cfg_cb);
    expect_equal("irq after clear", cfg_cb.irq, 0);
    axi_write(IRQ_ENABLE, 32'h0000_0000, OKAY);

    // Any write clears the count
    axi_write(UNDERFLOW_COUNT, 32'h0, OKAY);
    axi_expect(UNDERFLOW_COUNT, 0);
  endtask

  task automatic test_write_before_read();
    bit address_done;
    bit data_done;
    bit read_done;
    logic [31:0] data;
    begin_test("write served before a read in the same cycle");
    @(cfg_cb);
    axi_awaddr <= LOOP_GAIN;
    axi_awvalid <= 1'b1;
    axi_wdata <= 32'h1357_2468;
    axi_wstrb <= 4'b1111;
    axi_wvalid <= 1'b1;
    axi_araddr <= LOOP_GAIN;
    axi_arvalid <= 1'b1;
    axi_bready <= 1'b1;
    axi_rready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    @(cfg_cb);
    expect_equal("awready", cfg_cb.axi_awready, 1);
    expect_equal("wready", cfg_cb.axi_wready, 1);
    expect_equal("arready", cfg_cb.axi_arready, 1);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    while (!read_done) begin
      @(cfg_cb);
      if (cfg_cb.axi_rvalid) begin
        read_done = 1'b1;
        data = cfg_cb.axi_rdata;
      end
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    expect_equal("read in the same cycle as a write", data, 32'h1357_2468);
    axi_write(LOOP_GAIN, 32'h4000_0000, OKAY);
  endtask

  task automatic test_cfg_reset();
    logic [1:0] resp;
    begin_test("clk_cfg reset");
    axi_write(CONFIG, 32'h0, OKAY);
    axi_write(OBS_DELAY, 32'h55, OKAY);
    axi_write(16'h124, 32'h77, OKAY);
    reset_cfg(23);

    // Access in the first cycle after the reset ends
    axi_awaddr <= OBS_DELAY;
    axi_awvalid <= 1'b1;
    axi_wdata <= 32'h66;
    axi_wstrb <= 4'b1111;
    axi_wvalid <= 1'b1;
    @(cfg_cb);
    expect_equal("awready in the first cycle", cfg_cb.axi_awready, 1);
    expect_equal("wready in the first cycle", cfg_cb.axi_wready, 1);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    do begin
      @(cfg_cb);
    end while (!cfg_cb.axi_bvalid);
    resp = cfg_cb.axi_bresp;
    axi_bready <= 1'b0;
    expect_equal("response after reset", resp, OKAY);
    axi_expect(OBS_DELAY, 32'h66);
    axi_expect(CONFIG, 32'h1);
    axi_expect(16'h124, 32'h0);
    axi_write(OBS_DELAY, 32'h0, OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Window tests
  // ---------------------------------------------------------------------------

  task automatic test_windows_idle();
    logic [31:0] data;
    begin_test("table window while idle");
    for (int a = 0; a < 4; a++) begin
      for (int t = 0; t < 2; t++) begin
        axi_write(table_address(a, t, 0), 32'hA000_0000 | 32'(a * 16 + t), OKAY);
        axi_write(table_address(a, t, 127), 32'hB000_0000 | 32'(a * 16 + t), OKAY);
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int t = 0; t < 2; t++) begin
        axi_expect(table_address(a, t, 0), 32'hA000_0000 | 32'(a * 16 + t));
        axi_expect(table_address(a, t, 127), 32'hB000_0000 | 32'(a * 16 + t));
        expect_equal("shadow half in memory", table_memory[a][t][128 + 127], 32'hB000_0000 | 32'(a * 16 + t));
      end
    end
    axi_read(16'h2000, data, OKAY);
    axi_read(16'h2FFC, data, OKAY);
  endtask

  task automatic test_window_latency();
    logic [31:0] data;
    int worst;
    begin_test("window access latency at full datapath rate");
    full_rate_pattern = 1'b1;
    worst = 0;
    for (int i = 0; i < 64; i++) begin
      automatic int antenna = i % 4;
      automatic int entry = 1 + (i * 37) % 126;
      axi_write(table_address(antenna, i % 2, entry), 32'(i), OKAY);
      worst = (last_latency > worst) ? last_latency : worst;
      repeat (i % 3) @(posedge clk_core);
      axi_read(table_address(antenna, i % 2, entry), data, OKAY);
      worst = (last_latency > worst) ? last_latency : worst;
      expect_equal("read back", data, i);
      axi_read(16'h2000 + 16'(i * 8), data, OKAY);
      worst = (last_latency > worst) ? last_latency : worst;
    end
    full_rate_pattern = 1'b0;
    $display("[engine_tb]   worst window access: %0d clk_core cycles from the request handshake to the response", worst);
    if (worst > 24) begin
      fail($sformatf("window access took %0d clk_core cycles, more than 24", worst));
    end
  endtask

  task automatic test_core_reset_window();
    logic [31:0] data;
    logic [1:0] resp;
    begin_test("window access outstanding at clk_core reset");
    hold_busy[1] = 1'b1;
    fork
      axi_read_raw(table_address(1, 0, 3), data, resp);
      begin
        repeat (30) @(posedge clk_core);
        reset_core(60);
      end
    join
    hold_busy[1] = 1'b0;
    expect_equal("response to an outstanding read", resp, SLVERR);
    expect_equal("data of an outstanding read", data, 0);

    // Accesses while the reset is held
    @(posedge clk_core);
    rst_core <= 1'b1;
    axi_read(table_address(2, 0, 3), data, SLVERR);
    axi_write(table_address(2, 0, 3), 32'h1, SLVERR);
    axi_read(16'h2004, data, SLVERR);
    @(posedge clk_core);
    rst_core <= 1'b0;

    // Access in the first cycle after the reset ends
    @(cfg_cb);
    axi_araddr <= table_address(0, 0, 0);
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    @(cfg_cb);
    axi_arvalid <= 1'b0;
    do begin
      @(cfg_cb);
    end while (!cfg_cb.axi_rvalid);
    expect_equal("response after clk_core reset", cfg_cb.axi_rresp, OKAY);
    expect_equal("data after clk_core reset", cfg_cb.axi_rdata, 32'hA000_0000);
    axi_rready <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Learning passes
  // ---------------------------------------------------------------------------

  task automatic run_pass(input string name, input int antenna, input int shift, input logic [31:0] gain,
                          input int shift_true, input int expected_offset, input bit read_windows);
    logic [31:0] status_before;
    logic [31:0] learn_status;
    begin_test(name);
    true_shift = shift_true;
    axi_write(LOOP_GAIN, gain, OKAY);
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(antenna, shift);
    wait_pass_end(learn_status, 4000);
    check_pass(antenna, shift, gain, status_before, read_windows);
    expect_equal("golden offset of the case", golden_offset, expected_offset);
  endtask

  task automatic load_tables(input int antenna, input bit near_full_scale);
    begin_test($sformatf("load the tables of antenna %0d", antenna));
    for (int e = 0; e < 128; e++) begin
      automatic int unsigned h = mix(e * 3 + antenna);
      automatic logic [31:0] t0 = {16'h3800 + 16'(h[10:0]), 16'(signed'(h[26:16]) - 1024)};
      automatic logic [31:0] t1 = {16'(signed'(h[14:4]) - 1024), 16'(signed'(h[30:20]) - 1024)};
      if (near_full_scale && e % 2 == 0) begin
        t0 = 32'h7FF0_8010;
      end
      if (near_full_scale && e % 2 == 1) begin
        t1 = 32'h8010_7FF0;
      end
      axi_write(table_address(antenna, 0, e), t0, OKAY);
      axi_write(table_address(antenna, 1, e), t1, OKAY);
    end
    axi_write(TABLE_CONTROL, 32'(4'b0001 << antenna), OKAY);
  endtask

  // A pass with window traffic, a refused swap and a START that must be ignored
  task automatic test_pass_with_traffic();
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [31:0] data;
    int steps_seen;
    begin_test("pass on antenna 2 with window traffic");
    sample_pattern = 0;
    noise_amplitude = 3000;
    true_shift = -1;
    axi_write(LOOP_GAIN, 32'h4D4F_F1A2, OKAY);
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(2, 10);
    steps_seen = 0;

    // Accesses during the pass
    axi_read(LEARN_STATUS, learn_status, OKAY);
    expect_equal("BUSY during the pass", learn_status[0], 1);
    axi_read(table_address(2, 0, 7), data, SLVERR);
    axi_write(table_address(2, 1, 7), 32'h1234_5678, SLVERR);
    axi_read(16'h2000, data, SLVERR);
    axi_read(16'h2804, data, SLVERR);
    axi_write(table_address(0, 1, 9), 32'h0BAD_F00D, OKAY);
    axi_expect(table_address(0, 1, 9), 32'h0BAD_F00D);
    axi_write(LEARN_CONTROL, 32'h8000_1801, OKAY);
    axi_write(TABLE_CONTROL, 32'h0000_000C, OKAY);
    axi_read(TABLE_STATUS, status, OKAY);
    expect_equal("swap of antenna 3 during the pass", status[11:8], status_before[11:8] ^ 4'b1000);
    expect_equal("TABLE_VALID after the swap of antenna 3", status[3:0], status_before[3:0] | 4'b1000);
    axi_read(STATUS, data, OKAY);
    expect_equal("STATUS.SWAP_REFUSED", data[4], 1);
    axi_write(STATUS, 32'h0000_0010, OKAY);

    // Follow the steps
    do begin
      repeat (20) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
      if (learn_status[0]) begin
        steps_seen |= 1 << learn_status[3:1];
        expect_equal("ANTENNA during the pass", learn_status[5:4], 2);
      end
    end while (learn_status[0]);
    expect_equal("steps 2, 3 and 4 seen", steps_seen & 32'h1C, 32'h1C);

    // Undo the swap of antenna 3 for the bookkeeping of later passes
    axi_write(TABLE_CONTROL, 32'h0000_0008, OKAY);
    status_before[3] = 1'b1;
    check_pass(2, 10, 32'h4D4F_F1A2, status_before, 1'b1);
    expect_equal("golden offset of the case", golden_offset, -1);
    if (golden_saturations_high == 0 || golden_saturations_low == 0) begin
      fail("the near-full-scale case saturated in only one direction");
    end
  endtask

  // rst_cfg_n alone in mid-pass: the pass runs on and its end is still reported
  task automatic test_cfg_reset_in_pass();
    logic [31:0] status_before;
    logic [31:0] learn_status;
    begin_test("clk_cfg reset during a pass");
    true_shift = 0;
    axi_write(LOOP_GAIN, 32'h4D4F_F1A2, OKAY);
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(0, 12);
    do begin
      repeat (20) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
    end while (learn_status[3:1] != 3'd3);
    reset_cfg(23);
    axi_read(LEARN_STATUS, learn_status, OKAY);
    expect_equal("BUSY after clk_cfg reset", learn_status[0], 1);
    wait_pass_end(learn_status, 4000);
    check_pass(0, 12, 32'h4D4F_F1A2, status_before, 1'b0);
  endtask

  // rst_cfg_n over the end of a pass, in the capture step, and after an ABORT
  // Here rst_cfg is the synchronized reset, so a write whose handshakes complete at edge h of clk_cfg
  // counts as completed before the port reset when rst_cfg rises after edge h + 2.
  task automatic test_cfg_reset_reports();
    logic [31:0] status_before;
    logic [31:0] learn_status;
    logic [31:0] data;

    begin_test("clk_cfg reset over the end of a pass");
    true_shift = 0;
    axi_write(LOOP_GAIN, 32'h4D4F_F1A2, OKAY);
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(2, 12);
    wait (pass_step == 3'd4);
    @(cfg_cb);
    rst_cfg <= 1'b1;
    wait (!pass_busy);
    repeat (5) @(cfg_cb);
    rst_cfg <= 1'b0;
    check_pass(2, 12, 32'h4D4F_F1A2, status_before, 1'b0);

    begin_test("clk_cfg reset in the capture step");
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(1, 24);
    wait (pass_step == 3'd2);
    reset_cfg(23);
    wait_pass_end(learn_status, 2000);
    expect_equal("LEARN_STATUS after clk_cfg reset in the capture", learn_status, 32'h0000_4010);
    axi_read(STATUS, data, OKAY);
    expect_equal("STATUS.PASS_FAILED", data[3], 1);
    expect_equal("STATUS.PASS_DONE", data[2], 0);
    axi_write(STATUS, 32'h0000_000C, OKAY);
    axi_read(TABLE_STATUS, data, OKAY);
    expect_equal("TABLE_STATUS after a failed pass", data, status_before);

    begin_test("ABORT just before clk_cfg reset in the capture step");
    idle_percent = 100;
    start_pass(3, 24);
    wait (pass_step == 3'd2);
    repeat (10) @(cfg_cb);
    axi_awaddr <= LEARN_CONTROL;
    axi_awvalid <= 1'b1;
    axi_wdata <= 32'h4000_1800;
    axi_wstrb <= 4'b1111;
    axi_wvalid <= 1'b1;
    do begin
      @(cfg_cb);
    end while (!(cfg_cb.axi_awready && cfg_cb.axi_wready));
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    repeat (2) @(cfg_cb);
    rst_cfg <= 1'b1;
    repeat (23) @(cfg_cb);
    rst_cfg <= 1'b0;
    idle_percent = 10;
    wait_pass_end(learn_status, 2000);
    expect_equal("LEARN_STATUS after ABORT and clk_cfg reset", learn_status, 32'h0000_2030);
    axi_read(STATUS, data, OKAY);
    expect_equal("STATUS.PASS_FAILED", data[3], 1);
    axi_write(STATUS, 32'h0000_000C, OKAY);
  endtask

  // The end of a pass against rst_cfg_n
  // rst_cfg rises after clk_cfg edge r+1, where r is the first edge that samples rst_cfg_n low. The report
  // of a pass is taken at the first clk_cfg edge after its end. Raising rst_cfg after the first, second or
  // third clk_cfg edge after the end puts the take at r+1, r or r-1. Only a take at r-1 or earlier is in
  // STATUS as a read latched at edge r returns it. Any later end must be shown once the reset is over.
  // Keep STATUS as sampled in the last two low phases of clk_cfg
  // At edge r+1, status_at_r holds what a read latched at edge r returns.
  logic [4:0] status_at_r;
  logic [4:0] status_at_r1;

  always @(negedge clk_cfg) begin
    status_at_r = status_at_r1;
    status_at_r1 = u_regs.status;
  end

  task automatic test_cfg_reset_at_end();
    logic [31:0] status_before;
    logic [31:0] data;
    bit readable;
    string take_edge [3] = '{"r+1", "r", "r-1"};
    for (int edges = 1; edges <= 3; edges++) begin
      begin_test({"pass end taken at clk_cfg edge ", take_edge[edges - 1], " with rst_cfg_n"});
      axi_read(TABLE_STATUS, status_before, OKAY);
      start_pass(edges, 12);
      wait (!pass_busy);
      repeat (edges) @(cfg_cb);
      readable = status_at_r[2];
      rst_cfg <= 1'b1;
      repeat (23) @(cfg_cb);
      rst_cfg <= 1'b0;
      repeat (4) @(cfg_cb);
      expect_equal("PASS_DONE in a read latched at edge r", readable, edges == 3);
      if (readable) begin
        axi_read(STATUS, data, OKAY);
        expect_equal("STATUS after the reset, for an end already readable", data, 0);
      end else begin
        check_pass(edges, 12, 32'h4000_0000, status_before, 1'b0);
      end
    end
  endtask

  // rst_core_n in the very cycle at which the registers leave reset during a pass
  // The registers leave reset at edge q. rst_core rises after clk_core edge 2q-2 or 2q-1, so the engine
  // is already reset at q in the first case and is reset at q in the second.
  task automatic test_core_reset_at_adoption();
    logic [31:0] learn_status;
    logic [31:0] data;
    for (int phase = 0; phase < 2; phase++) begin
      begin_test($sformatf("rst_core_n as the registers leave reset, phase %0d", phase));
      start_pass(3, 24);
      do begin
        repeat (20) @(cfg_cb);
        axi_read(LEARN_STATUS, learn_status, OKAY);
      end while (learn_status[3:1] != 3'd3);
      @(cfg_cb);
      rst_cfg <= 1'b1;
      repeat (23) @(cfg_cb);
      rst_cfg <= 1'b0;
      if (phase == 1) begin
        @(posedge clk_core);
      end
      rst_core <= 1'b1;
      repeat (45) @(posedge clk_core);
      rst_core <= 1'b0;
      repeat (4) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
      expect_equal("LEARN_STATUS after the pass", learn_status, 32'h0000_1030);
      axi_read(STATUS, data, OKAY);
      expect_equal("STATUS.PASS_FAILED", data[3], 1);
      axi_write(STATUS, 32'h0000_000C, OKAY);
    end
  endtask

  // LEARN_STATUS reads back to back while rst_core_n ends a pass
  // The reset is moved over four clk_cfg cycles in clk_core steps, so that some read is latched at every
  // edge around the end. The first read that shows the pass idle must show FAIL_CORE_RESET.
  task automatic test_core_reset_reads();
    logic [31:0] learn_status;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          reset_over;
    bit          idle_seen;
    begin_test("LEARN_STATUS reads while rst_core_n ends a pass");
    idle_percent = 100;
    for (int offset = 0; offset < 8; offset++) begin
      start_pass(offset % 4, 24);
      wait (pass_step == 3'd2);
      reset_over = 1'b0;
      idle_seen = 1'b0;
      fork
        begin
          repeat (10 + offset / 2) @(cfg_cb);
          if (offset % 2 == 1) begin
            @(posedge clk_core);
          end
          rst_core <= 1'b1;
          repeat (45) @(posedge clk_core);
          rst_core <= 1'b0;
          reset_over = 1'b1;
        end
        begin
          while (!idle_seen) begin
            axi_read_raw(LEARN_STATUS, learn_status, resp);
            expect_equal("LEARN_STATUS BUSY against STEP", learn_status[0], learn_status[3:1] != 3'd0);
            if (!learn_status[0]) begin
              idle_seen = 1'b1;
              expect_equal($sformatf("FAIL_CORE_RESET in the first idle read, offset %0d", offset), learn_status[12], 1);
            end
          end
        end
      join
      axi_read(STATUS, data, OKAY);
      expect_equal("STATUS.PASS_FAILED", data[3], 1);
      axi_write(STATUS, 32'h0000_000C, OKAY);
    end
    idle_percent = 10;
  endtask

  task automatic test_failures();
    logic [31:0] status_before;
    logic [31:0] learn_status;

    // Lane underflow after marking
    begin_test("pass failed by an underflow");
    axi_read(TABLE_STATUS, status_before, OKAY);
    start_pass(0, 24);
    wait (marked_index[0] >= 0);
    repeat (launch_cycles + 100) @(posedge clk_core);
    pulse_underflow(1, 0);
    check_failed(0, 6'b000001, status_before);
    axi_write(UNDERFLOW_COUNT, 32'h0, OKAY);
    axi_write(STATUS, 32'h0000_0002, OKAY);

    // Discarded sample of the antenna
    begin_test("pass failed by a discarded sample");
    kill_after = 37;
    start_pass(3, 24);
    check_failed(3, 6'b000010, status_before);

    // Discarded marked sample
    begin_test("pass failed by a discarded marked sample");
    kill_after = 0;
    start_pass(1, 24);
    check_failed(1, 6'b000010, status_before);
    kill_after = -1;

    // rst_tx_n during the capture
    begin_test("pass failed by rst_tx_n");
    start_pass(0, 24);
    wait (marked_index[0] >= 0);
    repeat (300) @(posedge clk_core);
    @(posedge clk_core);
    tx_rst <= 1'b1;
    repeat (40) @(posedge clk_core);
    tx_rst <= 1'b0;
    check_failed(0, 6'b000100, status_before);

    // rst_obs_n during the capture
    begin_test("pass failed by rst_obs_n");
    start_pass(0, 24);
    wait (marked_index[0] >= 0);
    repeat (500) @(posedge clk_core);
    @(posedge clk_core);
    obs_rst <= 1'b1;
    repeat (40) @(posedge clk_core);
    obs_rst <= 1'b0;
    check_failed(0, 6'b001000, status_before);

    // ABORT in the update step
    begin_test("pass ended by ABORT");
    start_pass(0, 24);
    do begin
      repeat (20) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
    end while (learn_status[3:1] != 3'd4);
    axi_write(LEARN_CONTROL, 32'h4000_1800, OKAY);
    check_failed(0, 6'b100000, status_before);

    // rst_core_n in the align step
    begin_test("pass ended by rst_core_n");
    start_pass(0, 24);
    do begin
      repeat (20) @(cfg_cb);
      axi_read(LEARN_STATUS, learn_status, OKAY);
    end while (learn_status[3:1] != 3'd3);
    reset_core(45);
    check_failed(0, 6'b010000, 32'h0);

    // A START while clk_core is in reset fails at once
    begin_test("START in clk_core reset");
    @(posedge clk_core);
    rst_core <= 1'b1;
    axi_write(LEARN_CONTROL, 32'h8000_1802, OKAY);
    axi_read(LEARN_STATUS, learn_status, OKAY);
    expect_equal("LEARN_STATUS after START in reset", learn_status, 32'h0000_1020);
    @(posedge clk_core);
    rst_core <= 1'b0;
    axi_write(STATUS, 32'h0000_000C, OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    perturb = $test$plusargs("perturb");
    if (test != "all" && test != "registers") begin
      $display("[engine_tb] ERROR: unknown test %s", test);
      $display("[engine_tb] FAIL");
      $fatal(1);
    end
    void'($urandom(7));
    $display("[engine_tb] XTALK_TAPS=%0d, test=%s%s", XTALK_TAPS, test, perturb ? ", golden perturbed" : "");

    // Start both domains from reset
    repeat (20) @(posedge clk_cfg);
    rst_cfg <= 1'b0;
    rst_core <= 1'b0;
    repeat (10) @(posedge clk_cfg);

    test_reset_values();
    test_read_write();
    test_errors();
    test_status();
    test_write_before_read();
    test_cfg_reset();

    if (test == "all") begin
      test_windows_idle();
      test_window_latency();
      test_core_reset_window();

      sample_pattern = 0;
      noise_amplitude = 1500;
      run_pass("pass on antenna 1, never loaded, offset 0", 1, 16, 32'h4D4F_F1A2, 0, 0, 1'b1);

      load_tables(2, 1'b1);
      test_pass_with_traffic();

      // Neither a discarded sample after the reference capture nor an underflow before the
      // launch may fail the pass
      noise_amplitude = 800;
      obs_spacing = 5;
      kill_after = 560;
      underflow_before_launch = 1'b1;
      run_pass("pass on antenna 1, loaded by a pass, offset +1", 1, 20, 32'h4D4F_F1A2, 1, 1, 1'b0);
      expect_equal("discards while only the observation capture ran", kills_during_observation, 1);
      axi_expect(UNDERFLOW_COUNT, 1);
      axi_write(UNDERFLOW_COUNT, 32'h0, OKAY);
      axi_write(STATUS, 32'h0000_0002, OKAY);
      obs_spacing = 3;
      kill_after = -1;
      underflow_before_launch = 1'b0;

      sample_pattern = 1;
      noise_amplitude = 0;
      loop_h_i = 16384;
      loop_h_q = 0;
      run_pass("pass on antenna 3, tie between -1 and +1", 3, 24, 32'h4000_0000, 1, -1, 1'b0);
      sample_pattern = 2;
      noise_amplitude = 200;
      run_pass("pass on antenna 0, MU_SHIFT 0", 0, 0, 32'h4000_0000, 0, 0, 1'b0);
      run_pass("pass on antenna 0, MU_SHIFT 40", 0, 40, 32'h4000_0000, 0, 0, 1'b0);
      sample_pattern = 3;
      noise_amplitude = 3;
      loop_h_i = 16384;
      loop_h_q = -16384;
      run_pass("pass on antenna 0, rounding ties", 0, 9, 32'h2000_2000, 0, 0, 1'b0);
      loop_h_i = 13107;
      loop_h_q = 2458;
      sample_pattern = 0;
      noise_amplitude = 1500;

      test_cfg_reset_in_pass();
      test_cfg_reset_reports();
      test_cfg_reset_at_end();
      test_core_reset_at_adoption();
      test_core_reset_reads();
      test_failures();
    end

    $display("[engine_tb] %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("[engine_tb] PASS");
      $finish;
    end else begin
      $display("[engine_tb] FAIL");
      $fatal(1);
    end
  end

endmodule

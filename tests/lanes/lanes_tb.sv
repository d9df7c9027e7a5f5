// Lanes and observation unit bench
`timescale 1ns/1fs

module lanes_tb;

  localparam real CORE_PERIOD = 0.8929;
  localparam real TX_PERIOD = 2.0345;
  localparam real OBS_PERIOD = 2.0345;
  localparam real SCAN_PERIOD = 10.0;
  localparam int ZERO_LATENCY = 10;
  localparam int MAX_ERRORS = 20;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_obs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic root_core;
  logic root_cfg;
  logic root_tx;
  logic root_obs;

  logic core_rst;
  logic core_run;
  logic cfg_rst;
  logic cfg_run;
  logic tx_rst;
  logic tx_rst_early;
  logic obs_rst;
  logic core_rst_tx;
  logic core_rst_obs;
  logic tx_rst_core;
  logic obs_rst_core;

  logic [3:0]      lane_wr_en = '0;
  logic [32:0]     lane_wr_data = '0;
  logic [3:0][4:0] lane_room;
  logic            lane_hold;
  logic            underflow;
  logic [15:0]     underflow_count;
  logic            underflow_clear = 1'b0;
  logic            launch_event;
  logic [3:0][7:0] dac_data;
  logic [3:0]      dac_clk;

  logic [7:0]      obs_data = '0;
  logic            capture_arm = 1'b0;
  logic [15:0]     obs_delay = '0;
  logic            obs_valid;
  logic [31:0]     obs_sample;
  logic            obs_done;
  logic            obs_failed;

  logic            gate_enable = 1'b0;
  logic            gate_test_enable = 1'b0;
  logic            gate_rst = 1'b0;
  logic            gate_clk;

  int errors = 0;
  string test_name = "main";
  bit break_parity = 1'b0;
  bit jitter = 1'b0;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("[%10.3f ns] ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Clock roots
  dpd_clock_mux u_mux_core (
    .clk(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(root_core)
  );

  dpd_clock_mux u_mux_cfg (
    .clk(clk_cfg),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(root_cfg)
  );

  dpd_clock_mux u_mux_tx (
    .clk(clk_tx),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(root_tx)
  );

  dpd_clock_mux u_mux_obs (
    .clk(clk_obs),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(root_obs)
  );

  // Units under test
  dpd_resets u_resets (
    .clk_core(root_core),
    .clk_cfg(root_cfg),
    .clk_tx(root_tx),
    .clk_obs(root_obs),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_tx_n(rst_tx_n),
    .rst_obs_n(rst_obs_n),
    .test_mode(test_mode),
    .core_rst(core_rst),
    .core_run(core_run),
    .cfg_rst(cfg_rst),
    .cfg_run(cfg_run),
    .tx_rst(tx_rst),
    .tx_rst_early(tx_rst_early),
    .obs_rst(obs_rst),
    .core_rst_tx(core_rst_tx),
    .core_rst_obs(core_rst_obs),
    .tx_rst_core(tx_rst_core),
    .obs_rst_core(obs_rst_core)
  );

  dpd_lanes u_lanes (
    .clk_core(root_core),
    .clk_tx(root_tx),
    .core_rst(core_rst),
    .tx_rst(tx_rst),
    .tx_rst_early(tx_rst_early),
    .core_rst_tx(core_rst_tx),
    .tx_rst_core(tx_rst_core),
    .scan_en(scan_en),
    .lane_wr_en(lane_wr_en),
    .lane_wr_data(lane_wr_data),
    .lane_room(lane_room),
    .lane_hold(lane_hold),
    .underflow(underflow),
    .underflow_count(underflow_count),
    .underflow_clear(underflow_clear),
    .launch_event(launch_event),
    .dac_data(dac_data),
    .dac_clk(dac_clk)
  );

  dpd_observation u_observation (
    .clk_core(root_core),
    .clk_obs(root_obs),
    .core_rst(core_rst),
    .obs_rst(obs_rst),
    .core_rst_obs(core_rst_obs),
    .obs_rst_core(obs_rst_core),
    .scan_en(scan_en),
    .obs_data(obs_data),
    .launch_event(launch_event),
    .capture_arm(capture_arm),
    .obs_delay(obs_delay),
    .obs_valid(obs_valid),
    .obs_sample(obs_sample),
    .obs_done(obs_done),
    .obs_failed(obs_failed)
  );

  dpd_clock_gate u_gate_check (
    .clk(root_core),
    .enable(gate_enable),
    .test_enable(gate_test_enable),
    .rst(gate_rst),
    .gclk(gate_clk)
  );

  // Read the options
  initial begin
    int    seed;
    string options;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    break_parity = $test$plusargs("break_parity");
    jitter = $test$plusargs("jitter");
    void'($urandom(seed));
    options = "";
    if (jitter) begin
      options = {options, ", synchronizers with random delay"};
    end
    if (break_parity) begin
      options = {options, ", observation framing deliberately off by one edge"};
    end
    $display("[%10.3f ns] lanes_tb: test %s, seed %0d%s", $realtime, test_name, seed, options);
  end

  // Check every lane launch against its clk_tx edge
  // The functional constraints time each DAC data bit against the lane clock
  // edge launched by the same clk_tx edge (multicycle setup 0 and hold -1,
  // both edges). The assertion dac_same_edge_launch holds the lanes to that
  // on every clk_tx edge out of reset: each lane clock toggles once at the
  // edge, each data bit changes at most once and only at the edge, and the
  // byte then on the pins is the one the launch flops sampled at that edge.
  localparam int MIN_LAUNCHES = 1000;

  realtime         tx_toggle_time = 0;
  bit              launch_rising = 1'b0;
  logic [3:0][7:0] launch_intent = '0;
  bit              launch_running = 1'b0;
  bit              launch_reset_seen = 1'b0;
  bit              rise_running = 1'b0;

  logic [3:0][7:0] data_before = '0;
  logic [3:0]      clock_before = '0;
  int              clock_changes [4] = '{default: 0};
  realtime         clock_change_time [4] = '{default: 0};
  int              data_changes [4][8] = '{default: '{default: 0}};
  bit              off_edge [4] = '{default: 1'b0};
  realtime         off_edge_time [4] = '{default: 0};

  int              launches_rising [4] = '{default: 0};
  int              launches_falling [4] = '{default: 0};
  int              launches_skipped = 0;

  // Take what the launch flops sample at this edge
  // The clock generator calls this just before it moves clk_tx, so every
  // value read here is the one the flops see at the edge.
  function automatic void take_launch_intent(bit rising);
    tx_toggle_time = $realtime;
    launch_rising = rising;
    launch_intent = rising ? u_lanes.word_hi : u_lanes.word_lo;
    if (tx_rst === 1'b1) begin
      launch_reset_seen = 1'b1;
    end

    // Skip edges at which a launch flop is held in reset
    // The falling flop also needs the rising edge before it out of reset,
    // because the rising flop is cleared there.
    if (rising) begin
      launch_running = launch_reset_seen && !launch_held();
      rise_running = launch_running;
    end else begin
      launch_running = launch_reset_seen && rise_running;
    end
  endfunction

  // Record every change at the lane pins
  always @(dac_data or dac_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (dac_clk[lane] !== clock_before[lane]) begin
        clock_changes[lane]++;
        clock_change_time[lane] = $realtime;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (dac_data[lane][bit_index] !== data_before[lane][bit_index]) begin
          data_changes[lane][bit_index]++;
        end
      end
      if ((dac_data[lane] !== data_before[lane] || dac_clk[lane] !== clock_before[lane]) &&
          $realtime != tx_toggle_time && !off_edge[lane]) begin
        off_edge[lane] = 1'b1;
        off_edge_time[lane] = $realtime;
      end
    end
    data_before = dac_data;
    clock_before = dac_clk;
  end

  // Judge each edge where the converter samples
  // The converter delays its lane clock by a quarter period, so the pins are
  // read a quarter period after the edge.
  always @(clk_tx) begin
    bit              rising;
    bit              running;
    logic [3:0][7:0] intent;
    realtime         edge_time;
    bit              clock_ok;
    bit              data_ok;
    string           edge_name;
    string           problems;
    rising = launch_rising;
    running = launch_running;
    intent = launch_intent;
    edge_time = tx_toggle_time;
    edge_name = "falling";
    if (rising) begin
      edge_name = "rising";
    end
    #(TX_PERIOD / 4);
    if (test_mode == 1'b0) begin
      if (!running) begin
        launches_skipped++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          clock_ok = clock_changes[lane] == 1 && clock_change_time[lane] == edge_time && dac_clk[lane] === rising;
          data_ok = !off_edge[lane];
          problems = "";
          if (!clock_ok) begin
            problems = {problems, $sformatf(", lane clock %b after %0d changes", dac_clk[lane], clock_changes[lane])};
          end
          if (off_edge[lane]) begin
            problems = {problems, $sformatf(", a pin changed at %0.3f ns between clk_tx edges", off_edge_time[lane])};
          end
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (data_changes[lane][bit_index] > 1) begin
              data_ok = 1'b0;
              problems = {problems, $sformatf(", data bit %0d changed %0d times", bit_index, data_changes[lane][bit_index])};
            end
          end
          if (dac_data[lane] !== intent[lane]) begin
            problems = {problems, $sformatf(", data %h where the launch flops sampled %h", dac_data[lane], intent[lane])};
          end
          dac_same_edge_launch: assert (clock_ok && data_ok && dac_data[lane] === intent[lane])
          else begin
            fail($sformatf("dac_same_edge_launch: lane %0d at the %s clk_tx edge of %0.3f ns%s",
                           lane, edge_name, edge_time, problems));
          end
          off_edge[lane] = 1'b0;
          if (rising) begin
            launches_rising[lane]++;
          end else begin
            launches_falling[lane]++;
          end
        end
      end
    end

    // Start the count for the next half cycle
    for (int lane = 0; lane < 4; lane++) begin
      clock_changes[lane] = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        data_changes[lane][bit_index] = 0;
      end
    end
  end

  // Report how often the launch check ran
  // A lane that was checked on too few edges fails the run, so a check that
  // stopped firing cannot pass unnoticed.
  function automatic void report_launches();
    if (test_name == "scan") begin
      note("launches: not checked in test mode, where the lanes run on scan_clk");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("launches: lane %0d checked at %0d rising and %0d falling clk_tx edges",
                     lane, launches_rising[lane], launches_falling[lane]));
      if (launches_rising[lane] < MIN_LAUNCHES || launches_falling[lane] < MIN_LAUNCHES) begin
        fail($sformatf("dac_same_edge_launch ran on only %0d rising and %0d falling edges of lane %0d",
                       launches_rising[lane], launches_falling[lane], lane));
      end
    end
    note($sformatf("launches: %0d clk_tx edges skipped in tx reset", launches_skipped));
  endfunction

  // Run the clocks at random phases
  // clk_cfg toggles on every clk_core rising edge, so its rising edges
  // align with every second clk_core rising edge.
  initial begin
    #(($urandom_range(0, 999) / 1000.0) * CORE_PERIOD);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(($urandom_range(0, 999) / 1000.0) * TX_PERIOD);
    forever begin
      take_launch_intent(1'b1);
      clk_tx = 1'b1;
      #(TX_PERIOD / 2);
      take_launch_intent(1'b0);
      clk_tx = 1'b0;
      #(TX_PERIOD / 2);
    end
  end

  initial begin
    #(($urandom_range(0, 999) / 1000.0) * OBS_PERIOD);
    forever begin
      clk_obs = 1'b1;
      #(OBS_PERIOD / 2);
      clk_obs = 1'b0;
      #(OBS_PERIOD / 2);
    end
  end

  initial begin
    #(($urandom_range(0, 999) / 1000.0) * SCAN_PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // Stop a hung run
  initial begin
    #150us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Model the reset synchronizers
  // Each domain reset is its port sampled by two flops, and each view is the
  // source domain's reset sampled by two flops of the other domain. With the
  // jitter model an asynchronous input may arrive one clock later.
  logic [2:0] core_model = '0;
  logic [2:0] cfg_model = '0;
  logic [2:0] tx_model = '0;
  logic [2:0] obs_model = '0;
  logic [2:0] core_tx_model = '0;
  logic [2:0] core_obs_model = '0;
  logic [2:0] tx_core_model = '0;
  logic [2:0] obs_core_model = '0;
  int model_cycles = 0;

  function automatic bit synchronized(logic value, logic [2:0] model, bit asynchronous);
    return value === model[1] || (asynchronous && jitter && value === model[2]);
  endfunction

  always @(posedge clk_core) begin
    if (test_mode == 1'b0 && model_cycles > 10) begin
      if (!synchronized(core_run, core_model, 1'b1) || core_rst !== ~core_run) begin
        fail($sformatf("core_rst %b, core_run %b against rst_core_n two clocks ago %b", core_rst, core_run, core_model[1]));
      end
      if (!synchronized(tx_rst_core, tx_core_model, 1'b1) || !synchronized(obs_rst_core, obs_core_model, 1'b1)) begin
        fail("tx or obs reset view in clk_core differs from two-flop model");
      end
    end
    core_model <= {core_model[1:0], rst_core_n};
    tx_core_model <= {tx_core_model[1:0], tx_rst};
    obs_core_model <= {obs_core_model[1:0], obs_rst};
    model_cycles <= model_cycles + 1;
  end

  always @(posedge clk_cfg) begin
    if (test_mode == 1'b0 && model_cycles > 10) begin
      if (!synchronized(cfg_run, cfg_model, 1'b1) || cfg_rst !== ~cfg_run) begin
        fail("cfg_rst or cfg_run differs from two-flop model");
      end
    end
    cfg_model <= {cfg_model[1:0], rst_cfg_n};
  end

  // Model the launch reset
  // The launch flops are reset while tx_rst is high, and from the first even
  // framing edge after the edge that first samples rst_tx_n low, so that the
  // lanes stop after a whole sample. odd_model follows the framing as the
  // lane reader counts it.
  logic odd_model = 1'b0;

  function automatic bit launch_held();
    return !tx_model[1] || (!tx_model[0] && !odd_model);
  endfunction

  always @(posedge clk_tx) begin
    odd_model <= tx_model[1] ? ~odd_model : 1'b0;
  end

  always @(posedge clk_tx) begin
    if (test_mode == 1'b0 && model_cycles > 10) begin
      if (tx_rst !== ~tx_model[1] || !synchronized(core_rst_tx, core_tx_model, 1'b1)) begin
        fail("tx_rst or core reset view in clk_tx differs from two-flop model");
      end
    end
    tx_model <= {tx_model[1:0], rst_tx_n};
    core_tx_model <= {core_tx_model[1:0], core_rst};
  end

  always @(posedge clk_obs) begin
    if (test_mode == 1'b0 && model_cycles > 10) begin
      if (obs_rst !== ~obs_model[1] || !synchronized(core_rst_obs, core_obs_model, 1'b1)) begin
        fail("obs_rst or core reset view in clk_obs differs from two-flop model");
      end
    end
    obs_model <= {obs_model[1:0], rst_obs_n};
    core_obs_model <= {core_obs_model[1:0], core_rst};
  end

  // Write the lane FIFOs as the datapath does
  // Instant k carries I = {1, lane, k[12:0]} and Q = {01, lane, k[24:13] ^
  // scramble(k[12:0])}, so no sample is zero, I and Q cannot be mistaken for
  // each other, and the low byte of Q is rarely zero.
  int  next_instant [4] = '{0, 0, 0, 0};
  bit  lane_paused [4] = '{0, 0, 0, 0};
  bit  writer_on = 1'b0;
  int  fill_limit = 16;
  int  write_lane = 0;
  int  restart_limit = 0;
  bit  hold_seen = 1'b0;
  int  mark_lane = -1;
  int  mark_instant = -1;

  function automatic logic [11:0] scramble(logic [12:0] low_instant);
    return 12'((int'(low_instant) * 1103 + 1447) ^ (int'(low_instant) << 5));
  endfunction

  function automatic logic [31:0] lane_sample(int lane, int instant);
    logic [15:0] i_word;
    logic [15:0] q_word;
    i_word = {1'b1, 2'(lane), 13'(instant)};
    q_word = {2'b01, 2'(lane), 12'(instant >> 13) ^ scramble(13'(instant))};
    return {i_word, q_word};
  endfunction

  // Keep the last Q word written for each I word, for the converter model
  logic [15:0] written_q [4][8192];

  always @(posedge clk_core) begin
    logic [3:0][4:0] room;
    logic            hold;
    int              highest;
    room = lane_room;
    hold = lane_hold;
    #(CORE_PERIOD / 8);
    lane_wr_en = '0;

    // Realign the lanes when the FIFOs are held
    if (hold && !hold_seen) begin
      highest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (next_instant[lane] > highest) begin
          highest = next_instant[lane];
        end
      end
      restart_limit = highest + 1;
      for (int lane = 0; lane < 4; lane++) begin
        next_instant[lane] = restart_limit;
      end
    end
    hold_seen = hold;

    if (writer_on && !hold && !lane_paused[write_lane] && room[write_lane] > 5'(16 - fill_limit)) begin
      lane_wr_en[write_lane] = 1'b1;
      lane_wr_data = {1'b0, lane_sample(write_lane, next_instant[write_lane])};
      written_q[write_lane][next_instant[write_lane] % 8192] = lane_wr_data[15:0];
      if (write_lane == mark_lane && next_instant[write_lane] == mark_instant) begin
        lane_wr_data[32] = 1'b1;
      end
      next_instant[write_lane]++;
    end
    write_lane = (write_lane + 1) % 4;
  end

  // Count framing edges from each reset release
  int      tx_count = 0;
  int      tx_edge = -1;
  realtime tx_edge_time = 0;
  int      obs_count = 0;
  int      obs_edge = -1;

  // Check the lane pins on both edges
  logic [3:0][7:0]  hi_bytes;
  logic [3:0][15:0] even_words;
  int      even_edge = -2;
  realtime even_time = 0;

  int      last_instant = -1;
  bit      lanes_running = 1'b0;
  bit      awaiting_restart = 1'b0;
  realtime zero_from = 0;
  realtime released_at = 0;
  int      slots_seen = 0;
  int      bench_underflows = 0;
  realtime mark_launch_time = -1;
  int      mark_launch_edge = -1;

  always @(posedge clk_tx) begin
    int   edge_number;
    logic launch_reset;
    launch_reset = launch_held();
    if (rst_tx_n) begin
      tx_edge = tx_count;
      tx_count++;
    end else begin
      tx_edge = -1;
      tx_count = 0;
    end
    tx_edge_time = $realtime;
    edge_number = tx_edge;
    #(TX_PERIOD / 4);
    if (test_mode == 1'b0) begin
      if (model_cycles > 40 && dac_clk !== (launch_reset ? 4'b0000 : 4'b1111)) begin
        fail($sformatf("lane clocks %b after a rising edge%s", dac_clk, launch_reset ? " in tx reset" : ""));
      end
      hi_bytes = dac_data;
    end
  end

  always @(negedge clk_tx) begin
    logic [3:0][15:0] words;
    int      edge_number;
    realtime edge_time;
    edge_number = tx_edge;
    edge_time = tx_edge_time;
    #(TX_PERIOD / 4);
    if (test_mode == 1'b0) begin
      if (dac_clk !== 4'b0000 && model_cycles > 40) begin
        fail($sformatf("lane clocks %b after a falling edge", dac_clk));
      end
      for (int lane = 0; lane < 4; lane++) begin
        words[lane] = {hi_bytes[lane], dac_data[lane]};
      end
      take_word(edge_number, edge_time, words);
    end
  end

  task automatic take_word(int edge_number, realtime edge_time, logic [3:0][15:0] words);
    if (edge_number < 0) begin
      if (words != '0 && edge_time > zero_from && awaiting_restart) begin
        fail("lane word not zero while rst_tx_n is asserted");
      end
      even_edge = -2;
    end else if (edge_number % 2 == 0) begin
      even_words = words;
      even_edge = edge_number;
      even_time = edge_time;
    end else if (even_edge == edge_number - 1) begin
      check_slot(even_edge, even_time, even_words, words);
    end else if (words != '0) begin
      fail($sformatf("lane word at edge %0d without its I word", edge_number));
    end
  endtask

  task automatic check_slot(int edge_number, realtime edge_time, logic [3:0][15:0] i_words, logic [3:0][15:0] q_words);
    int instant;
    int lane_instant;
    bit broken;
    slots_seen++;

    // Zero slot
    if (i_words == '0 && q_words == '0) begin
      if (lanes_running && !awaiting_restart) begin
        bench_underflows++;
      end
      return;
    end

    // Decode every lane and demand one instant
    broken = 1'b0;
    instant = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (i_words[lane][15] !== 1'b1 || q_words[lane][15:14] !== 2'b01 ||
          i_words[lane][14:13] != 2'(lane) || q_words[lane][13:12] != 2'(lane)) begin
        fail($sformatf("lane %0d slot at edge %0d: I %h Q %h is not an I/Q pair of this lane (I must leave on even edges)",
                       lane, edge_number, i_words[lane], q_words[lane]));
        broken = 1'b1;
      end
      lane_instant = int'({q_words[lane][11:0] ^ scramble(i_words[lane][12:0]), i_words[lane][12:0]});
      if (lane == 0) begin
        instant = lane_instant;
      end else if (lane_instant != instant) begin
        fail($sformatf("lanes out of step at edge %0d: lane 0 instant %0d, lane %0d instant %0d", edge_number, instant, lane, lane_instant));
        broken = 1'b1;
      end
    end
    if (broken) begin
      return;
    end

    // Follow the sequence through resets
    if (awaiting_restart) begin
      if (instant == last_instant + 1 && edge_time < zero_from) begin
        last_instant = instant;
      end else if (edge_time > released_at && released_at > 0 && instant >= restart_limit) begin
        $display("[%10.3f ns] lanes restarted together at edge %0d with instant %0d", $realtime, edge_number, instant);
        last_instant = instant;
        awaiting_restart = 1'b0;
        lanes_running = 1'b1;
      end else begin
        fail($sformatf("stale or early sample: instant %0d at edge %0d after a reset (restart limit %0d, last %0d)",
                       instant, edge_number, restart_limit, last_instant));
        last_instant = instant;
      end
    end else if (!lanes_running) begin
      $display("[%10.3f ns] lanes started at edge %0d with instant %0d", $realtime, edge_number, instant);
      lanes_running = 1'b1;
      last_instant = instant;
    end else if (instant != last_instant + 1) begin
      fail($sformatf("instant %0d at edge %0d follows %0d: lost or repeated samples", instant, edge_number, last_instant));
      last_instant = instant;
    end else begin
      last_instant = instant;
    end

    // Note the launch of the marked sample
    if (instant == mark_instant) begin
      mark_launch_time = edge_time;
      mark_launch_edge = edge_number;
    end
  endtask

  // Model the converter on each lane clock
  // The converter delays its lane clock by a quarter period and takes the
  // high byte at the rising and the low byte at the falling edge of that
  // delayed clock. It pairs words as I and Q from the first pulse after a
  // pause of the clock. Every pair must be a written sample or zero, the lane
  // clock may pause only after a Q word, and the first pulse after a tx reset
  // must follow framing edge 2.
  localparam int MIN_CONVERTER_SAMPLES = 5000;

  logic [3:0]      converter_clk = '0;
  bit              converter_on = 1'b0;
  logic [7:0]      converter_high [4];
  logic [15:0]     converter_i [4];
  int              converter_words [4] = '{default: 0};
  realtime         converter_last [4] = '{default: -1000.0};
  int              converter_samples [4] = '{default: 0};
  int              converter_restarts [4] = '{default: 0};

  always @(dac_clk) begin
    logic [3:0] level;
    level = dac_clk;
    fork
      begin
        #(TX_PERIOD / 4);
        converter_clk = level;
      end
    join_none
  end

  always @(posedge clk_tx) begin
    if (test_mode == 1'b0 && rst_tx_n === 1'b0 && model_cycles > 40) begin
      converter_on = 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_converter
    always @(posedge converter_clk[lane]) begin
      if (converter_on && test_mode == 1'b0) begin
        if ($realtime - converter_last[lane] > 1.5 * TX_PERIOD) begin
          if (converter_words[lane] % 2 != 0) begin
            fail($sformatf("converter: lane %0d clock paused after I word %h without its Q word",
                           lane, converter_i[lane]));
          end
          if (tx_edge != 2) begin
            fail($sformatf("converter: lane %0d clock resumed after framing edge %0d, not edge 2", lane, tx_edge));
          end
          converter_words[lane] = 0;
          converter_restarts[lane]++;
        end
        converter_last[lane] = $realtime;
        converter_high[lane] = dac_data[lane];
      end
    end

    always @(negedge converter_clk[lane]) begin
      logic [15:0] word;
      if (converter_on && test_mode == 1'b0) begin
        word = {converter_high[lane], dac_data[lane]};
        if (converter_words[lane] % 2 == 0) begin
          converter_i[lane] = word;
        end else if (converter_i[lane] != 16'h0000 || word != 16'h0000) begin
          if (converter_i[lane][15:13] != {1'b1, 2'(lane)} || word !== written_q[lane][converter_i[lane][12:0]]) begin
            fail($sformatf("converter: lane %0d took I %h with Q %h, which is not a sample sent to the lane",
                           lane, converter_i[lane], word));
          end else begin
            converter_samples[lane]++;
          end
        end
        converter_words[lane]++;
      end
    end
  end

  // Report how often the converter check ran
  function automatic void report_converter();
    if (test_name == "scan") begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("converter: lane %0d took %0d samples over %0d clock starts", lane, converter_samples[lane],
                     converter_restarts[lane]));
      if (converter_samples[lane] < MIN_CONVERTER_SAMPLES) begin
        fail($sformatf("converter model took only %0d samples on lane %0d", converter_samples[lane], lane));
      end
    end
  endfunction

  // Record the launch event
  realtime event_time = -1;
  int      event_next_edge = -1;
  bit      event_pending = 1'b0;

  always @(launch_event) begin
    if (model_cycles > 40) begin
      event_time = $realtime;
      event_pending = 1'b1;
    end
  end

  // Drive the observation lane
  // Word n of the observation stream is n ^ 0x5A3C, centred on its edge. With
  // break_parity the framing is one edge off, which the checks must catch.
  function automatic logic [15:0] obs_word(int edge_number);
    int number;
    number = break_parity ? edge_number + 1 : edge_number;
    return 16'(number) ^ 16'h5A3C;
  endfunction

  always @(posedge clk_obs) begin
    int edge_number;
    if (rst_obs_n) begin
      obs_edge = obs_count;
      obs_count++;
    end else begin
      obs_edge = -1;
      obs_count = 0;
    end
    edge_number = obs_edge;
    if (event_pending && $realtime > event_time) begin
      event_next_edge = edge_number;
      event_pending = 1'b0;
    end
    #(OBS_PERIOD / 4);
    obs_data = obs_word(edge_number)[7:0];
  end

  always @(negedge clk_obs) begin
    #(OBS_PERIOD / 4);
    obs_data = obs_word(rst_obs_n ? obs_count : -1)[15:8];
  end

  // Collect observation samples
  int      obs_received = 0;
  int      obs_first_edge = -1;
  int      obs_last_edge = -1;
  bit      obs_order_ok = 1'b1;
  int      underflow_pulses = 0;

  always @(posedge clk_core) begin
    int i_edge;
    int q_edge;
    if (underflow === 1'b1) begin
      underflow_pulses++;
    end
    if (obs_valid === 1'b1) begin
      i_edge = int'(obs_sample[31:16] ^ 16'h5A3C);
      q_edge = int'(obs_sample[15:0] ^ 16'h5A3C);
      if (i_edge % 2 != 0 || q_edge != i_edge + 1) begin
        if (obs_order_ok) begin
          fail($sformatf("observation sample %0d pairs edges %0d and %0d: I must start on an even edge", obs_received, i_edge, q_edge));
        end
        obs_order_ok = 1'b0;
      end else if (obs_received > 0 && i_edge != obs_last_edge + 2) begin
        if (obs_order_ok) begin
          fail($sformatf("observation sample %0d from edge %0d follows edge %0d", obs_received, i_edge, obs_last_edge));
        end
        obs_order_ok = 1'b0;
      end
      if (obs_received == 0) begin
        obs_first_edge = i_edge;
      end
      obs_last_edge = i_edge;
      obs_received++;
    end
  end

  // Wait on clock edges
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 8);
  endtask

  task automatic tx_cycles(int count);
    repeat (count) @(posedge clk_tx);
    #(TX_PERIOD / 8);
  endtask

  task automatic obs_cycles(int count);
    repeat (count) @(posedge clk_obs);
    #(OBS_PERIOD / 8);
  endtask

  function automatic void note(string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  // Start a reset window in the lane checker
  function automatic void lane_reset_started();
    awaiting_restart = 1'b1;
    zero_from = $realtime + ZERO_LATENCY * TX_PERIOD;
    released_at = 0;
  endfunction

  // Reset one domain at its minimum length
  task automatic pulse_core_reset();
    lane_reset_started();
    rst_core_n = 1'b0;
    #40ns;
    rst_core_n = 1'b1;
    released_at = $realtime;
  endtask

  task automatic pulse_tx_reset();
    @(posedge clk_tx);
    #(TX_PERIOD / 8);
    lane_reset_started();
    rst_tx_n = 1'b0;
    tx_cycles(20);
    rst_tx_n = 1'b1;
    released_at = $realtime;
  endtask

  // Reset clk_tx so that edge a, the first to sample rst_tx_n low, is even or odd
  task automatic pulse_tx_reset_at(int parity);
    do begin
      @(posedge clk_tx);
      #(TX_PERIOD / 8);
    end while (tx_edge < 0 || (tx_edge + 1) % 2 != parity);
    lane_reset_started();
    rst_tx_n = 1'b0;
    tx_cycles(20);
    rst_tx_n = 1'b1;
    released_at = $realtime;
  endtask

  task automatic pulse_obs_reset();
    @(posedge clk_obs);
    #(OBS_PERIOD / 8);
    rst_obs_n = 1'b0;
    obs_cycles(20);
    rst_obs_n = 1'b1;
  endtask

  // Wait for the lanes to run again
  task automatic wait_restart(string cause);
    int waited;
    waited = 0;
    while ((awaiting_restart || !lanes_running) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (awaiting_restart || !lanes_running) begin
      fail($sformatf("lanes did not restart after %s", cause));
    end
    core_cycles(200);
  endtask

  // Run one capture and check it
  task automatic run_capture(int delay, bit expect_done);
    int waited;
    int expected_first;
    int first_slot;
    obs_delay = 16'(delay);
    obs_received = 0;
    obs_order_ok = 1'b1;
    mark_launch_time = -1;
    event_next_edge = -1;
    core_cycles(4);
    capture_arm = 1'b1;
    core_cycles(1);

    // Rewrite OBS_DELAY while armed, which must not change the capture
    obs_delay = 16'($urandom_range(0, 65535));
    core_cycles(7);
    mark_lane = $urandom_range(0, 3);
    mark_instant = next_instant[mark_lane] + 3;
    note($sformatf("capture with OBS_DELAY %0d, marker on lane %0d instant %0d", delay, mark_lane, mark_instant));
    waited = 0;
    while (obs_done !== 1'b1 && obs_failed !== 1'b1 && capture_arm && waited < 8000) begin
      core_cycles(1);
      waited++;
    end
    if (!expect_done) begin
      return;
    end
    if (obs_done !== 1'b1) begin
      fail("capture did not finish");
    end else begin
      // Check the event against the marked launch
      if (mark_launch_time < 0 || event_time != mark_launch_time) begin
        fail($sformatf("launch event at %0.3f ns, marked I word left the pins at %0.3f ns", event_time, mark_launch_time));
      end
      if (mark_launch_edge % 2 != 0) begin
        fail($sformatf("marked sample launched at odd edge %0d", mark_launch_edge));
      end

      // Check the delay from event to capture
      // The event is taken two clk_obs edges after its first sampling edge.
      // Slots are counted from the first even edge after that, and the first
      // captured sample starts OBS_DELAY slots later. Metastability can add
      // one sample, so that is accepted too.
      first_slot = event_next_edge + 3 + ((event_next_edge + 3) % 2);
      expected_first = first_slot + 2 * delay - 2;
      if (obs_first_edge != expected_first && obs_first_edge != expected_first + 2) begin
        fail($sformatf("first captured sample from edge %0d, expected %0d (event first sampled at obs edge %0d)",
                       obs_first_edge, expected_first, event_next_edge));
      end else begin
        note($sformatf("captured 512 samples from obs edge %0d, event sampled at obs edge %0d", obs_first_edge, event_next_edge));
      end
      core_cycles(300);
      if (obs_received != 512) begin
        fail($sformatf("capture delivered %0d samples", obs_received));
      end
    end
    capture_arm = 1'b0;
    mark_lane = -1;
    mark_instant = -1;
    core_cycles(20);
  endtask

  // Check that the lanes kept step with no underflow
  task automatic check_underflows(int expected, string where);
    if (underflow_count != 16'(expected) || bench_underflows != expected || underflow_pulses != expected) begin
      fail($sformatf("%s: underflow count %0d, pulses %0d, zero slots at the pins %0d, expected %0d",
                     where, underflow_count, underflow_pulses, bench_underflows, expected));
    end else begin
      note($sformatf("%s: %0d underflows counted, pulsed and seen at the pins", where, expected));
    end
  endtask

  task automatic clear_underflows();
    @(posedge clk_core);
    #(CORE_PERIOD / 8);
    underflow_clear = 1'b1;
    core_cycles(1);
    underflow_clear = 1'b0;
    core_cycles(1);
    bench_underflows = 0;
    underflow_pulses = 0;
    if (underflow_count != 16'd0) begin
      fail("underflow count not cleared by its request");
    end
  endtask

  // Check the clock gate wrapper
  int gate_pulses = 0;

  always @(posedge gate_clk) begin
    gate_pulses++;
  end

  task automatic check_clock_gate();
    int start;
    int expected [4] = '{0, 10, 10, 10};
    for (int setting = 0; setting < 4; setting++) begin
      @(negedge clk_core);
      gate_enable = (setting == 1);
      gate_rst = (setting == 2);
      gate_test_enable = (setting == 3);
      @(negedge clk_core);
      start = gate_pulses;
      repeat (10) @(negedge clk_core);
      if (gate_pulses - start != expected[setting]) begin
        fail($sformatf("clock gate setting %0d gave %0d pulses in 10 cycles", setting, gate_pulses - start));
      end
    end
    gate_enable = 1'b0;
    gate_rst = 1'b0;
    gate_test_enable = 1'b0;
    note("clock gate: held off, enabled, forced by reset and by test enable");
  endtask

  // Scan mode
  task automatic run_scan();
    int scan_edges;
    int root_edges;
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_obs_n = 1'b0;
    #100ns;
    scan_edges = 0;
    root_edges = 0;
    fork
      begin
        #200ns;
      end
      begin
        forever begin
          @(posedge scan_clk);
          scan_edges++;
        end
      end
      begin
        forever begin
          @(posedge root_core or posedge root_tx or posedge root_obs or posedge root_cfg);
          root_edges++;
        end
      end
    join_any
    disable fork;
    if (root_edges != scan_edges) begin
      fail($sformatf("in test mode the roots gave %0d edge events against %0d scan_clk edges", root_edges, scan_edges));
    end
    if (core_rst || cfg_rst || tx_rst || obs_rst || !core_run || !cfg_run) begin
      fail("test mode does not bypass the reset synchronizers");
    end
    if (core_rst_tx || core_rst_obs || tx_rst_core || obs_rst_core) begin
      fail("test mode does not bypass the reset views");
    end
    note($sformatf("test mode: every root follows scan_clk (%0d edges) and every reset is released", scan_edges));
  endtask

  // Main sequence
  initial begin
    #1ps;
    if (test_name == "scan") begin
      run_scan();
    end else begin
      // Power up with every reset asserted
      note("power-up: all resets asserted");
      lane_reset_started();
      #100ns;
      rst_cfg_n = 1'b1;
      @(posedge clk_obs);
      #(OBS_PERIOD / 8);
      rst_obs_n = 1'b1;
      @(posedge clk_tx);
      #(TX_PERIOD / 8);
      rst_tx_n = 1'b1;
      #($urandom_range(0, 20) * 1ns);
      rst_core_n = 1'b1;
      released_at = $realtime;
      writer_on = 1'b1;
      check_clock_gate();
      wait_restart("power-up");

      // Full-rate traffic
      note("traffic: one write per clk_core cycle for 8 us");
      clear_underflows();
      #8us;
      check_underflows(0, "traffic");

      // Underflow on one lane, then on all
      note("underflow: lane 3 starved, then every lane");
      clear_underflows();
      lane_paused[3] = 1'b1;
      #300ns;
      lane_paused[3] = 1'b0;
      #300ns;
      writer_on = 1'b0;
      #200ns;
      writer_on = 1'b1;
      #500ns;
      if (bench_underflows < 20) begin
        fail($sformatf("only %0d zero slots while starved", bench_underflows));
      end

      // Leave the underflow toggle at one, then reset clk_tx
      // The reset returns the toggle to zero, which must not count.
      for (int attempt = 0; attempt < 20 && bench_underflows % 2 == 0; attempt++) begin
        writer_on = 1'b0;
        #($urandom_range(60, 75) * 1ns);
        writer_on = 1'b1;
        #300ns;
      end
      check_underflows(bench_underflows, "underflow");
      if (bench_underflows % 2 == 0) begin
        fail("could not leave an odd number of underflows");
      end
      note("reset: rst_tx_n after an odd number of underflows");
      pulse_tx_reset();
      wait_restart("rst_tx_n after underflows");
      check_underflows(bench_underflows, "underflow across rst_tx_n");

      // Each reset alone in mid-traffic
      // The later rounds keep the FIFOs nearly empty, where a pointer that
      // jumps too early would expose old entries.
      for (int round = 0; round < 3; round++) begin
        fill_limit = round == 0 ? 16 : 3;
        note($sformatf("writer keeps at most %0d samples in each lane FIFO", fill_limit));
        #($urandom_range(100, 900) * 1ns);
        note("reset: rst_core_n alone");
        pulse_core_reset();
        wait_restart("rst_core_n");

        #($urandom_range(100, 900) * 1ns);
        note("reset: rst_tx_n alone");
        pulse_tx_reset();
        wait_restart("rst_tx_n");

        #($urandom_range(100, 900) * 1ns);
        note("reset: rst_obs_n alone, lanes must not notice");
        pulse_obs_reset();
        #500ns;

        #($urandom_range(100, 900) * 1ns);
        note("reset: rst_cfg_n alone");
        rst_cfg_n = 1'b0;
        #40ns;
        rst_cfg_n = 1'b1;
        #200ns;
      end

      fill_limit = 16;

      // A tx reset first sampled at an even and at an odd framing edge
      for (int parity = 0; parity < 2; parity++) begin
        #($urandom_range(100, 900) * 1ns);
        if (parity == 1) begin
          note("reset: rst_tx_n first sampled at an odd edge");
        end else begin
          note("reset: rst_tx_n first sampled at an even edge");
        end
        pulse_tx_reset_at(parity);
        wait_restart("rst_tx_n");
      end

      // Core and tx resets together
      note("reset: rst_core_n and rst_tx_n together");
      fork
        pulse_core_reset();
        pulse_tx_reset();
      join
      wait_restart("rst_core_n with rst_tx_n");
      clear_underflows();
      #2us;
      check_underflows(0, "traffic after resets");

      // Short resets
      // These are shorter than the specified minimum and shorter than the
      // FIFO flush handshake, which they exercise. A tx reset of under three
      // cycles is left out, because the launch flops enter reset two edges
      // after it is sampled and can show an earlier byte at edge 0. A core
      // reset of under 8 ns is left out, because clk_tx can miss it.
      fill_limit = 3;
      for (int round = 0; round < 6; round++) begin
        int length;
        #($urandom_range(100, 600) * 1ns);
        if (round % 2 == 0) begin
          length = $urandom_range(3, 19);
          note($sformatf("reset: rst_tx_n for %0d clk_tx cycles", length));
          @(posedge clk_tx);
          #(TX_PERIOD / 8);
          lane_reset_started();
          rst_tx_n = 1'b0;
          tx_cycles(length);
          rst_tx_n = 1'b1;
          released_at = $realtime;
        end else begin
          length = $urandom_range(8, 40);
          note($sformatf("reset: rst_core_n for %0d ns", length));
          lane_reset_started();
          rst_core_n = 1'b0;
          #(length * 1ns);
          rst_core_n = 1'b1;
          released_at = $realtime;
        end
        wait_restart("a short reset");
      end

      fill_limit = 16;

      // Observation captures
      note("observation: captures with two delays");
      run_capture(0, 1'b1);
      run_capture($urandom_range(1, 40), 1'b1);

      note("observation: rst_obs_n during a capture must fail it");
      fork
        run_capture(5, 1'b0);
        begin
          wait (obs_received > 50);
          pulse_obs_reset();
        end
      join
      if (obs_failed !== 1'b1) begin
        fail("obs_failed not raised by rst_obs_n during the capture");
      end else begin
        note("capture failed on rst_obs_n as required");
      end
      capture_arm = 1'b0;
      mark_lane = -1;
      mark_instant = -1;
      core_cycles(20);
      if (obs_failed !== 1'b0) begin
        fail("obs_failed not cleared with the arm");
      end

      note("observation: parity after rst_obs_n alone");
      #($urandom_range(10, 200) * 1ns);
      pulse_obs_reset();
      #200ns;
      run_capture($urandom_range(0, 9), 1'b1);

      note("observation: rst_core_n during a capture, then a clean capture");
      fork
        run_capture(3, 1'b0);
        begin
          wait (obs_received > 20);
          capture_arm = 1'b0;
          pulse_core_reset();
        end
      join
      mark_lane = -1;
      mark_instant = -1;
      wait_restart("rst_core_n during a capture");
      run_capture(2, 1'b1);
    end

    note($sformatf("checked %0d lane sample slots", slots_seen));
    report_launches();
    report_converter();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// Port-level bench of the reset mends

module ports_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_tb_pkg::*;

  localparam logic [31:0] START = 32'h8000_0000;
  localparam logic [31:0] ABORT = 32'h4000_0000;
  localparam int FAIL_CFG_RESET = 14;
  localparam int AXI_TIMEOUT = 2000;
  localparam int HISTORY = 64;

  // Loopback delay of the observation lane in samples, and the OBS_DELAY that matches it
  localparam int OBS_PATH = 7;
  localparam int OBS_DELAY_MATCH = 7;

  // Ports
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

  dpd dut (.*);

  // Run control
  string  test_name;
  int     seed;
  real    core_period;
  real    cfg_period;
  real    tx_period;
  real    obs_period;
  real    instant_period;
  int     errors;
  logic [63:0] random_state;

  function automatic void note(string text);
    $display("[ports_tb] %10.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("[ports_tb] %10.1f ns ERROR %s: %s", $realtime, test_name, text);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Clocks
  task automatic core_clock();
    clk_core = 0;
    clk_cfg = 0;
    forever begin
      #(core_period / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 0;
    end
  endtask

  task automatic tx_clock(real phase);
    clk_tx = 0;
    #(phase);
    forever begin
      clk_tx = 1;
      #(tx_period / 2.0);
      clk_tx = 0;
      #(tx_period / 2.0);
    end
  endtask

  task automatic obs_clock(real phase);
    clk_obs = 0;
    #(phase);
    forever begin
      clk_obs = 1;
      #(obs_period / 2.0);
      clk_obs = 0;
      #(obs_period / 2.0);
    end
  endtask

  task automatic scan_clock();
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  endtask

  // CFR source
  // Every sample word of an antenna is distinct, so a word read at the lanes or in a
  // capture names the beat it came from.
  logic [31:0] source_data [$];
  logic [1:0]  source_antenna [$];
  int          generated [4];
  logic [31:0] accepted_word [4][$];
  int          accepted_index [4][logic [31:0]];
  bit          stream_on;
  bit          flush_request;
  real         next_due;
  longint      beats_accepted;
  longint      core_cycle;

  function automatic logic [31:0] sample_word(int antenna);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(generated[antenna] * 40503 + 4660 + 9000 * antenna);
    q_part = 16'(random_word());
    generated[antenna]++;
    return {i_part, q_part};
  endfunction

  function automatic void push_instant();
    for (int a = 0; a < 4; a++) begin
      source_data.push_back(sample_word(a));
      source_antenna.push_back(2'(a));
    end
  endfunction

  task automatic cfr_source();
    bit presenting;
    bit ready_seen;
    presenting = 0;
    ready_seen = 0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (presenting && ready_seen && source_data.size() > 0) begin
        accepted_index[cfr_antenna][cfr_data] = accepted_word[cfr_antenna].size();
        accepted_word[cfr_antenna].push_back(cfr_data);
        beats_accepted++;
        void'(source_data.pop_front());
        void'(source_antenna.pop_front());
      end
      #(0.1 * core_period);
      if (flush_request) begin
        source_data.delete();
        source_antenna.delete();
        flush_request = 0;
      end
      if (stream_on && rst_core_n === 1'b1) begin
        while ($realtime >= next_due) begin
          push_instant();
          next_due += instant_period;
        end
      end else begin
        next_due = $realtime;
      end
      presenting = source_data.size() > 0;
      cfr_valid = presenting;
      cfr_data = presenting ? source_data[0] : random_word();
      cfr_antenna = presenting ? source_antenna[0] : 2'(random_word());
      #(0.65 * core_period);
      ready_seen = cfr_ready === 1'b1;
    end
  endtask

  task automatic stream_start();
    next_due = $realtime;
    stream_on = 1;
  endtask

  // Two instants ahead of the pacing keep the lane FIFOs two samples fuller
  task automatic stream_ahead();
    push_instant();
    push_instant();
  endtask

  // DAC lanes, sampled a quarter period after each clk_tx edge
  typedef struct {
    int          count;
    logic [31:0] high;
    logic [31:0] low;
    logic [3:0]  clock_high;
    logic [3:0]  clock_low;
    real         time_ns;
  } lane_edge_t;

  lane_edge_t lane_log [$];
  int         tx_edge;
  real        history_time [HISTORY];
  logic [31:0] history_word [HISTORY][4];
  int         history_head;
  longint     slots_seen;

  task automatic lane_decoder();
    lane_edge_t record;
    logic [31:0] i_words;
    bit have_i;
    real i_time;
    tx_edge = -1;
    have_i = 0;
    i_time = 0.0;
    i_words = 0;
    forever begin
      @(posedge clk_tx);
      record.time_ns = $realtime;
      if (rst_tx_n === 1'b1) tx_edge++;
      else tx_edge = -1;
      record.count = tx_edge;
      #(tx_period / 4.0);
      record.high = {dac3_data, dac2_data, dac1_data, dac0_data};
      record.clock_high = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};
      @(negedge clk_tx);
      #(tx_period / 4.0);
      record.low = {dac3_data, dac2_data, dac1_data, dac0_data};
      record.clock_low = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};
      lane_log.push_back(record);
      if (lane_log.size() > 4096) void'(lane_log.pop_front());

      // Keep whole samples for the observation loop
      if (record.count < 0) begin
        have_i = 0;
      end else if (record.count % 2 == 0) begin
        have_i = 1;
        i_time = record.time_ns;
        for (int n = 0; n < 4; n++) i_words[8 * n +: 8] = record.high[8 * n +: 8];
        history_head = (history_head + 1) % HISTORY;
        history_time[history_head] = -1.0;
        for (int n = 0; n < 4; n++) history_word[history_head][n] = {record.high[8 * n +: 8], record.low[8 * n +: 8], 16'h0};
      end else if (have_i) begin
        for (int n = 0; n < 4; n++) history_word[history_head][n][15:0] = {record.high[8 * n +: 8], record.low[8 * n +: 8]};
        history_time[history_head] = i_time;
        slots_seen++;
        have_i = 0;
      end
    end
  endtask

  // Lane clock transitions, for whole pulses
  real clock_rise [4][$];
  real clock_fall [4][$];

  always @(posedge dac0_clk) clock_rise[0].push_back($realtime);
  always @(posedge dac1_clk) clock_rise[1].push_back($realtime);
  always @(posedge dac2_clk) clock_rise[2].push_back($realtime);
  always @(posedge dac3_clk) clock_rise[3].push_back($realtime);
  always @(negedge dac0_clk) clock_fall[0].push_back($realtime);
  always @(negedge dac1_clk) clock_fall[1].push_back($realtime);
  always @(negedge dac2_clk) clock_fall[2].push_back($realtime);
  always @(negedge dac3_clk) clock_fall[3].push_back($realtime);

  // Data pin changes, for the converter's view of the lanes
  bit          pin_logging;
  real         pin_time [4][$];
  logic [7:0]  pin_value [4][$];

  always @(dac0_data) if (pin_logging) begin pin_time[0].push_back($realtime); pin_value[0].push_back(dac0_data); end
  always @(dac1_data) if (pin_logging) begin pin_time[1].push_back($realtime); pin_value[1].push_back(dac1_data); end
  always @(dac2_data) if (pin_logging) begin pin_time[2].push_back($realtime); pin_value[2].push_back(dac2_data); end
  always @(dac3_data) if (pin_logging) begin pin_time[3].push_back($realtime); pin_value[3].push_back(dac3_data); end

  function automatic logic [7:0] lane_pins(int lane);
    case (lane)
      0: return dac0_data;
      1: return dac1_data;
      2: return dac2_data;
      default: return dac3_data;
    endcase
  endfunction

  // Start the lane records afresh
  function automatic void lane_records_clear();
    for (int lane = 0; lane < 4; lane++) begin
      clock_rise[lane].delete();
      clock_fall[lane].delete();
      pin_time[lane].delete();
      pin_value[lane].delete();
      pin_time[lane].push_back($realtime);
      pin_value[lane].push_back(lane_pins(lane));
    end
    pin_logging = 1;
  endfunction

  function automatic logic [7:0] pin_at(int lane, real when);
    for (int n = pin_time[lane].size() - 1; n >= 0; n--)
      if (pin_time[lane][n] < when) return pin_value[lane][n];
    return 'x;
  endfunction

  // Word that the converter takes for a lane clock pulse rising at the given time
  function automatic logic [15:0] converter_word(int lane, real rise);
    real fall;
    fall = -1.0;
    foreach (clock_fall[lane][n])
      if (fall < 0.0 && clock_fall[lane][n] > rise) fall = clock_fall[lane][n];
    if (fall < 0.0) return {pin_at(lane, rise + tx_period / 4.0), 8'hxx};
    return {pin_at(lane, rise + tx_period / 4.0), pin_at(lane, fall + tx_period / 4.0)};
  endfunction

  // Observation lane: one DAC lane, OBS_PATH samples late
  int obs_antenna;

  function automatic logic [31:0] observation_source(real target);
    int best;
    best = -1;
    for (int n = 0; n < HISTORY; n++)
      if (history_time[n] > 0.0 && history_time[n] <= target && (best < 0 || history_time[n] > history_time[best])) best = n;
    if (best >= 0 && target - history_time[best] < 2.5 * tx_period) return history_word[best][obs_antenna];
    return 0;
  endfunction

  task automatic obs_driver();
    int edge_count;
    int next_edge;
    logic [31:0] sample;
    edge_count = -1;
    sample = 0;
    obs_data = 0;
    forever begin
      @(negedge clk_obs);
      #(obs_period / 4.0);
      next_edge = (rst_obs_n === 1'b1) ? edge_count + 1 : -1;
      if (next_edge >= 0 && next_edge % 2 == 0) sample = observation_source($realtime - real'(OBS_PATH) * 2.0 * tx_period);
      obs_data = (next_edge % 2 == 0) ? sample[31:24] : sample[15:8];
      @(posedge clk_obs);
      edge_count = (rst_obs_n === 1'b1) ? edge_count + 1 : -1;
      #(obs_period / 4.0);
      obs_data = (edge_count % 2 == 0) ? sample[23:16] : sample[7:0];
    end
  endtask

  // AXI4-Lite, driven 6% and sampled 75% into a clk_cfg cycle
  real  write_handshake_time;
  event write_handshake;
  int   write_response_edge;
  real  read_handshake_time;
  event read_started;

  // Number the clk_cfg rising edges, to be read between edges
  int cfg_edge;

  always @(posedge clk_cfg) cfg_edge++;

  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    #(0.06 * cfg_period);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    int cycles;
    answered = 0;
    response = 2'bxx;
    cfg_drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      #(0.69 * cfg_period);
      address_seen = axi_awvalid && axi_awready === 1'b1;
      data_seen = axi_wvalid && axi_wready === 1'b1;
      @(posedge clk_cfg);
      if (address_seen) address_done = 1;
      if (data_seen) data_done = 1;
      if (address_done && data_done) begin
        write_handshake_time = $realtime;
        ->write_handshake;
      end
      #(0.06 * cfg_period);
      if (address_done) axi_awvalid = 0;
      if (data_done) axi_wvalid = 0;
      cycles++;
      if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
        if (rst_cfg_n === 1'b1) fail($sformatf("write to 0x%04h: no AWREADY or WREADY", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    axi_bready = 1;
    cycles = 0;
    forever begin
      #(0.69 * cfg_period);
      response_seen = axi_bvalid === 1'b1;
      if (response_seen) begin
        response = axi_bresp;
        write_response_edge = cfg_edge;
      end
      @(posedge clk_cfg);
      #(0.06 * cfg_period);
      if (response_seen) begin
        answered = 1;
        break;
      end
      cycles++;
      if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
        if (rst_cfg_n === 1'b1) fail($sformatf("write to 0x%04h: no BVALID", address));
        break;
      end
    end
    axi_bready = 0;
  endtask

  // A read keeps waiting for two edges after rst_cfg_n falls, because a read whose
  // RVALID is up at edge r+1 still completes.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    bit address_seen;
    bit response_seen;
    int cycles;
    int reset_edges;
    answered = 0;
    response = 2'bxx;
    data = 'x;
    reset_edges = 0;
    cfg_drive_point();
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    cycles = 0;
    forever begin
      #(0.69 * cfg_period);
      address_seen = axi_arready === 1'b1;
      @(posedge clk_cfg);
      if (address_seen) begin
        read_handshake_time = $realtime;
        ->read_started;
      end
      #(0.06 * cfg_period);
      if (address_seen) break;
      cycles++;
      if (rst_cfg_n !== 1'b1) reset_edges++;
      if (reset_edges > 2 || cycles > AXI_TIMEOUT) begin
        if (reset_edges == 0) fail($sformatf("read of 0x%04h: no ARREADY", address));
        axi_arvalid = 0;
        axi_rready = 0;
        return;
      end
    end
    axi_arvalid = 0;
    cycles = 0;
    forever begin
      #(0.69 * cfg_period);
      response_seen = axi_rvalid === 1'b1;
      if (response_seen) begin
        response = axi_rresp;
        data = axi_rdata;
      end
      @(posedge clk_cfg);
      #(0.06 * cfg_period);
      if (response_seen) begin
        answered = 1;
        break;
      end
      cycles++;
      if (rst_cfg_n !== 1'b1) reset_edges++;
      if (reset_edges > 2 || cycles > AXI_TIMEOUT) begin
        if (reset_edges == 0) fail($sformatf("read of 0x%04h: no RVALID", address));
        break;
      end
    end
    axi_rready = 0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, response, answered);
    if (!answered || response !== OKAY)
      fail($sformatf("write of %08h to 0x%04h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (!answered || response !== OKAY) fail($sformatf("read of 0x%04h answered %0d, expected OKAY", address, response));
  endtask

  // Resets
  task automatic core_reset_pulse();
    rst_core_n = 0;
    flush_request = 1;
    #40.0;
    rst_core_n = 1;
  endtask

  task automatic cfg_reset_after_edge(real fraction);
    @(posedge clk_cfg);
    #(fraction * cfg_period);
    rst_cfg_n = 0;
    #40.0;
    rst_cfg_n = 1;
  endtask

  // Assert rst_cfg_n now for 40 ns and tell whether STATUS showed an enabled bit to
  // the last read that can complete, the one whose RVALID rises at edge r. irq
  // follows STATUS one clk_cfg cycle later, so irq high between r and r+1 says that.
  task automatic cfg_reset_now(output bit readable);
    rst_cfg_n = 0;
    fork
      begin
        #40.0;
        rst_cfg_n = 1;
      end
    join_none
    @(posedge clk_cfg);
    #(0.75 * cfg_period);
    readable = irq === 1'b1;
    wait (rst_cfg_n === 1'b1);
  endtask

  // rst_tx_n low for exactly 20 rising edges, the first of them the next edge
  task automatic tx_reset_pulse();
    #(0.1 * tx_period);
    rst_tx_n = 0;
    repeat (19) @(posedge clk_tx);
    @(posedge clk_tx);
    #(0.1 * tx_period);
    rst_tx_n = 1;
  endtask

  task automatic startup();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_tx_n = 0;
    rst_obs_n = 0;
    #50.0;
    @(posedge clk_cfg);
    #(0.3 * core_period);
    rst_core_n = 1;
    rst_cfg_n = 1;
    fork
      begin
        @(posedge clk_tx);
        #(0.1 * tx_period);
        rst_tx_n = 1;
      end
      begin
        @(posedge clk_obs);
        #(0.1 * obs_period);
        rst_obs_n = 1;
      end
    join
    repeat (4) @(posedge clk_cfg);
    note("resets released");
  endtask

  // Wait until the lanes carry samples again
  task automatic wait_lanes(real limit_ns);
    real start;
    longint seen;
    start = $realtime;
    seen = slots_seen;
    forever begin
      @(posedge clk_tx);
      if (lane_log.size() > 0 && lane_log[$].count >= 0 && lane_log[$].high != 0) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("the lanes did not start within %0.0f ns", limit_ns));
        break;
      end
    end
    #200.0;
  endtask

  // Learning pass helpers
  task automatic start_pass(int antenna, int shift);
    obs_antenna = antenna;
    reg_write(REG_LEARN_CONTROL, START | (32'(shift) << 8) | 32'(antenna));
  endtask

  function automatic int step_of(logic [31:0] learn_status);
    return int'(learn_status[3:1]);
  endfunction

  // Poll until BUSY reads 0 or the limit passes
  task automatic wait_idle(output logic [31:0] learn_status, input real limit_ns, input string what);
    real start;
    start = $realtime;
    forever begin
      reg_read(REG_LEARN_STATUS, learn_status);
      if (!learn_status[0]) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: pass still busy after %0.0f ns (LEARN_STATUS %08h)", what, limit_ns, learn_status));
        break;
      end
      #20.0;
    end
  endtask

  // Poll until STEP reads at least the one given, or the pass is over
  task automatic wait_step(int step, real limit_ns, output logic [31:0] learn_status);
    real start;
    start = $realtime;
    forever begin
      reg_read(REG_LEARN_STATUS, learn_status);
      if (!learn_status[0] || step_of(learn_status) >= step) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("pass never reached step %0d (LEARN_STATUS %08h)", step, learn_status));
        break;
      end
    end
  endtask

  // Ends of both captures and the offset that matches them
  task automatic capture_shift(int antenna, output int shift, output bit found);
    logic [31:0] reference;
    logic [31:0] observation;
    int counts [int];
    int best;
    found = 0;
    shift = 0;
    for (int n = 0; n < 6; n++) begin
      reg_read(REFERENCE_WINDOW + 16'(4 * n * 97), reference);
      reg_read(OBSERVATION_WINDOW + 16'(4 * n * 97), observation);
      if (accepted_index[antenna].exists(reference) && accepted_index[antenna].exists(observation)) begin
        int difference;
        difference = accepted_index[antenna][observation] - accepted_index[antenna][reference];
        if (counts.exists(difference)) counts[difference]++;
        else counts[difference] = 1;
      end
    end
    best = 0;
    foreach (counts[d]) if (counts[d] > best) begin
      best = counts[d];
      shift = d;
    end
    found = best >= 4;
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h1F);
  endtask

`include "ports_tests.svh"

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", limit_ns));
    $display("[ports_tb] FAIL");
    $finish;
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    beats_accepted = 0;
    stream_on = 0;
    flush_request = 0;
    next_due = 0.0;
    history_head = 0;
    slots_seen = 0;
    obs_antenna = 0;
    pin_logging = 0;
    write_handshake_time = 0.0;
    write_response_edge = -1;
    cfg_edge = 0;
    read_handshake_time = 0.0;
    for (int a = 0; a < 4; a++) generated[a] = 1;
    for (int n = 0; n < HISTORY; n++) history_time[n] = 0.0;

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_tx_n = 0;
    rst_obs_n = 0;
    cfr_valid = 0;
    cfr_data = 0;
    cfr_antenna = 0;
    obs_data = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "lane_reset";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_period = 0.8928572;
    cfg_period = 2.0 * core_period;
    tx_period = 2.0345053;
    obs_period = 2.0345053;
    instant_period = 2.0 * tx_period;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_word());
    note($sformatf("seed %0d", seed));

    fork
      core_clock();
      tx_clock(real'(random_range(1, 1000)) * tx_period / 1000.0);
      obs_clock(real'(random_range(1, 1000)) * obs_period / 1000.0);
      scan_clock();
      cfr_source();
      lane_decoder();
      obs_driver();
      watchdog(400000.0);
    join_none

    startup();
    case (test_name)
      "lane_reset": test_lane_reset();
      "window_core_reset": test_window_core_reset();
      "pass_antenna": test_pass_antenna();
      "pass_end_report": test_pass_end_report();
      "report_boundary": test_report_boundary();
      "busy_step": test_busy_step();
      "pass_settings": test_pass_settings();
      "pass_cfg_reset": test_pass_cfg_reset();
      "start_cfg_reset": test_start_cfg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("[ports_tb] PASS");
    else $display("[ports_tb] FAIL");
    $finish;
  end

endmodule

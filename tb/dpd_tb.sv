// Dianthus-DPD top-level testbench

module dpd_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_tb_pkg::*;

  // The block's default; the model and the tap checks follow it
  localparam int XTALK_TAPS = 1;

  // The observation loop copies the observed lane OBS_PATH samples late. OBS_DELAY is
  // set one lower because the launch event itself arrives about one sample late.
  localparam int OBS_PATH = 8;
  localparam int OBS_DELAY_SETTING = OBS_PATH - 1;

  localparam real RUN_LIMIT_NS = 150000.0;
  localparam int AXI_TIMEOUT = 1000;
  localparam int HISTORY = 64;
  localparam int CASE_WORDS = 600;
  localparam logic [63:0] NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Window access time and the port-to-FIFO latency bound, both in clk_core cycles
  localparam int WINDOW_ACCESS_CYCLES = 24;
  localparam int PORT_TO_FIFO_CYCLES = 24;

  localparam int STREAM_OFF = 0;
  localparam int STREAM_PACED = 1;
  localparam int STREAM_PERIOD_PACED = 2;
  localparam int STREAM_PERIOD_FULL = 3;
  localparam int STREAM_BROKEN = 4;
  localparam int STREAM_CUT = 5;
  localparam int STREAM_HOLD = 6;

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

  // Records
  typedef struct packed {
    logic        gap;
    logic [1:0]  antenna;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] y;
    logic [31:0] y1;
    logic [6:0]  idx;
    logic [6:0]  idx1;
    logic        bypass;
    logic [31:0] serial;
    logic [63:0] cycle;
  } sample_t;

  typedef struct packed {
    sample_t [3:0] lane;
    logic [31:0]   epoch;
  } instant_t;

  typedef struct packed {
    logic [3:0][31:0] word;
    logic [31:0]      epoch;
    logic             grace;
    logic             must_zero;
    logic [63:0]      time_ps;
  } slot_t;

  typedef struct packed {
    logic [1:0]  antenna;
    logic [31:0] x;
    logic [31:0] y;
    logic [63:0] cycle;
  } beat_record_t;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] offer_edge;
    logic [63:0] handshake_edge;
    logic [63:0] response_edge;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic [1:0]  expected_response;
    logic [31:0] expected;
  } window_access_t;

  // Run control
  string  test_name;
  int     seed;
  real    core_period;
  real    cfg_period;
  real    tx_period;
  real    obs_period;
  real    instant_period;
  int     errors;
  bit     judge;
  logic [63:0] random_state;

  // Clock and reset bookkeeping
  logic [63:0] core_cycle;
  logic [63:0] cfg_cycle;
  logic [63:0] cfg_reset_edge;
  logic [1:0]  core_sync;
  logic [1:0]  cfg_sync;
  real    core_reset_since;
  real    tx_reset_since;
  real    last_reset_time;
  bit     garbage_inputs;

  // CFR source
  beat_t  source_queue [$];
  beat_t  period_beats [$];
  int     period_position;
  int     stream_mode;
  real    next_due;
  bit     flush_request;
  bit     broken_toggle;
  int     hold_antenna;
  int     hold_gaps;
  bit     count_stalls;
  int     stall_cycles;
  int     ready_drops_in_file;
  bit     watch_file_ready;
  longint beats_accepted;
  longint burst_end_count;
  int     burst_request;
  bit     burst_armed;
  logic [63:0] burst_first_edge;
  logic [63:0] burst_last_edge;
  bit     burst_done;

  // Datapath model
  logic [31:0] history [4][3];
  logic [31:0] previous_y [4];
  logic [6:0]  previous_index [4];
  logic [15:0] tap_word [4][2][4];
  logic        model_bypass;
  logic [31:0] model_loop_gain;
  int          open_count;
  int          open_epoch;
  sample_t     open_samples [4];
  logic        pending_beat;
  logic [1:0]  pending_antenna;
  logic [31:0] pending_data;
  int          pending_position;
  logic [63:0] pending_cycle;
  int          epoch;
  bit          instant_error_expected;
  instant_t    expected_instants [$];
  beat_record_t beat_log [$];
  logic [63:0] unchecked_from;
  logic [63:0] unchecked_to;
  int          first_serial_after_reset;
  int          case_serial_base;

  // Table model
  logic [31:0] table_word [4][2][2][ENTRIES];
  bit          table_known [4][2][2][ENTRIES];
  int          active_half [4];
  bit          table_valid [4];
  int          pending_flips [4];
  logic [63:0] force_cycle [4];

  // Lane checker
  slot_t       slot_queue [$];
  int          checker_epoch;
  bit          lanes_started;
  longint      underflow_slots;
  longint      underflow_base;
  longint      samples_checked;
  real         latency_sum;
  longint      latency_count;
  logic [31:0] observed_word [int];
  logic [31:0] file_expected [4][$];
  bit          file_active;
  int          saturated_high;
  int          saturated_low;

  // Lane history for the observation loop
  real         history_time [HISTORY];
  logic [31:0] history_word [HISTORY][4];
  int          history_head;

  // Observation driver
  int           obs_antenna;
  logic [31:0]  obs_gain;
  bit           obs_ramp;
  int           obs_ramp_value;

  // AXI
  int          axi_latency;

  // Case files
  logic [47:0] case_words [CASE_WORDS];
  logic [47:0] case_data [$];

  // Progress and errors
  function automatic void note(string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("[%10.1f ns] ERROR %s: %s", $realtime, test_name, text);
    if (errors == 40) $display("[%10.1f ns] further errors are counted but not printed", $realtime);
  endfunction

  // Random numbers, xorshift64 seeded from +seed
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_sample();
    int amplitude;
    case (random_range(0, 3))
      0: amplitude = 2000;
      1: amplitude = 9000;
      2: amplitude = 18000;
      default: amplitude = 23000;
    endcase
    return pack(random_range(-amplitude, amplitude), random_range(-amplitude, amplitude));
  endfunction

  // Source queue
  function automatic void push_beat(bit gap, int antenna, logic [31:0] data);
    beat_t beat;
    beat.gap = gap;
    beat.antenna = 2'(antenna);
    beat.data = data;
    source_queue.push_back(beat);
  endfunction

  function automatic void push_instant();
    for (int a = 0; a < ANTENNAS; a++) push_beat(0, a, random_sample());
  endfunction

  function automatic void push_period_instant();
    for (int n = 0; n < 4; n++) begin
      source_queue.push_back(period_beats[period_position]);
      period_position = (period_position + 1) % period_beats.size();
    end
  endfunction

  // Every beat of a cut instant is discarded, the lone antenna 3 beat as well
  function automatic void push_cut_instant();
    push_beat(0, 0, random_sample());
    push_beat(0, 1, random_sample());
    push_beat(0, 2, random_sample());
    push_beat(1, 0, 32'h0);
    push_beat(0, 3, random_sample());
  endfunction

  function automatic void push_broken_instant();
    push_beat(0, 0, random_sample());
    push_beat(0, 1, random_sample());
    push_beat(0, 2, random_sample());
    push_beat(1, 0, 32'h0);
    push_beat(0, 3, random_sample());
  endfunction

  // Datapath model
  function automatic logic [31:0] cancel(logic [31:0] x, int antenna);
    longint acc_i;
    longint acc_q;
    int neighbour;
    longint tap_i;
    longint tap_q;
    acc_i = 128 * longint'(word_i(x));
    acc_q = 128 * longint'(word_q(x));
    for (int side = 0; side < 2; side++) begin
      neighbour = antenna - 1 + 2 * side;
      if (neighbour < 0 || neighbour >= ANTENNAS) continue;
      for (int k = 0; k < XTALK_TAPS; k++) begin
        tap_i = longint'($signed(tap_word[antenna][side][k][15:8]));
        tap_q = longint'($signed(tap_word[antenna][side][k][7:0]));
        acc_i -= tap_i * word_i(history[neighbour][k]) - tap_q * word_q(history[neighbour][k]);
        acc_q -= tap_i * word_q(history[neighbour][k]) + tap_q * word_i(history[neighbour][k]);
      end
    end
    return pack(sat16((acc_i + 64) >>> 7), sat16((acc_q + 64) >>> 7));
  endfunction

  function automatic sample_t finalize(logic [1:0] antenna, logic [31:0] x, logic [63:0] cycle);
    sample_t sample;
    beat_record_t record;
    sample.y = cancel(x, int'(antenna));
    sample.idx = 7'(envelope_index(sample.y));
    sample.y1 = previous_y[antenna];
    sample.idx1 = previous_index[antenna];
    sample.bypass = model_bypass;
    sample.cycle = cycle;
    sample.serial = beat_log.size();
    record.antenna = antenna;
    record.x = x;
    record.y = sample.y;
    record.cycle = cycle;
    beat_log.push_back(record);
    previous_y[antenna] = sample.y;
    previous_index[antenna] = sample.idx;
    return sample;
  endfunction

  // One clk_core edge: the beat accepted at this edge, if any
  function automatic void model_edge(bit valid, logic [1:0] antenna, logic [31:0] data, logic [63:0] cycle);
    sample_t sample;
    instant_t instant;
    int position;

    // Update the history of the new beat first
    if (valid) begin
      for (int k = 2; k > 0; k--) history[antenna][k] = history[antenna][k - 1];
      history[antenna][0] = data;
    end

    // Finish the previous beat with its neighbours of this edge
    if (pending_beat) begin
      sample = finalize(pending_antenna, pending_data, pending_cycle);
      if (pending_position >= 0) open_samples[pending_position] = sample;
      if (pending_position == 3) begin
        for (int a = 0; a < ANTENNAS; a++) instant.lane[a] = open_samples[a];
        instant.epoch = open_epoch;
        expected_instants.push_back(instant);
      end
    end

    // Frame the new beat
    position = -1;
    if (open_count > 0) begin
      if (!valid) begin
        open_count = 0;
        instant_error_expected = 1;
      end else if (int'(antenna) == open_count) begin
        position = open_count;
        open_count = (open_count == 3) ? 0 : open_count + 1;
      end else begin
        instant_error_expected = 1;
        open_count = 0;
        if (antenna == 0) begin
          position = 0;
          open_count = 1;
          open_epoch = epoch;
        end
      end
    end else if (valid) begin
      if (antenna == 0) begin
        position = 0;
        open_count = 1;
        open_epoch = epoch;
      end else begin
        instant_error_expected = 1;
      end
    end

    pending_beat = valid;
    pending_antenna = antenna;
    pending_data = data;
    pending_position = position;
    pending_cycle = cycle;
  endfunction

  function automatic void model_reset();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < 3; k++) history[a][k] = 0;
      previous_y[a] = 0;
      previous_index[a] = 0;
    end
    open_count = 0;
    pending_beat = 0;
  endfunction

  // Register state that rst_cfg_n returns to reset values
  // TABLE_STATUS belongs to the clk_core domain and keeps its value.
  function automatic void register_reset();
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++) tap_word[a][side][k] = 0;
    model_bypass = 1;
    model_loop_gain = LOOP_GAIN_RESET;
    instant_error_expected = 0;
    underflow_base = underflow_slots;
  endfunction

  // Register and table state after rst_cfg_n together with rst_core_n
  function automatic void config_reset();
    register_reset();
    core_table_reset();
  endfunction

  // Table state that rst_core_n returns to reset values
  // Applied at the release, since every sample accepted before the reset has left the lanes by then.
  // The table memories keep their contents, so only the half selection and the valid bits clear.
  function automatic void core_table_reset();
    for (int a = 0; a < ANTENNAS; a++) begin
      active_half[a] = 0;
      table_valid[a] = 0;
      pending_flips[a] = 0;
      force_cycle[a] = NEVER;
    end
  endfunction

  // Table model
  function automatic int final_half(int antenna);
    return active_half[antenna] ^ (pending_flips[antenna] & 1);
  endfunction

  function automatic bit final_valid(int antenna);
    return table_valid[antenna] || pending_flips[antenna] > 0;
  endfunction

  function automatic void shadow_write(int antenna, int tap, int entry, logic [31:0] value);
    int half;
    half = 1 - final_half(antenna);
    table_word[antenna][half][tap][entry] = value;
    table_known[antenna][half][tap][entry] = 1;
  endfunction

  function automatic logic [31:0] shadow_word(int antenna, int tap, int entry);
    return table_word[antenna][1 - final_half(antenna)][tap][entry];
  endfunction

  // A write in progress at rst_cfg_n lands if its AW and W handshakes completed before the first
  // clk_cfg edge that samples the reset low
  function automatic bit cut_write_lands(logic [63:0] handshake_edge, logic [63:0] reset_edge);
    return handshake_edge < reset_edge;
  endfunction

  // Accesses that the table update engine serves
  function automatic bit needs_engine(bit write, logic [15:0] address, logic [31:0] data);
    if (address >= TABLE_WINDOW && address < REFERENCE_WINDOW) return 1;
    if (address >= REFERENCE_WINDOW && address < OBSERVATION_WINDOW + 16'h0800) return !write;
    if (write && address == REG_TABLE_CONTROL) return data[3:0] != 0;
    if (write && address == REG_LEARN_CONTROL) return data[31:30] != 0;
    return 0;
  endfunction

  // Serve a table window access that waits for its memory at rst_cfg_n, then the later accesses
  // The waiting access holds the engine until it ends, no earlier than the first free cycle of its
  // memory (free_edge) and no later than one window access time after it. It is never answered,
  // and its write lands as cut_write_lands gives unless rst_core_n asserts before free_edge. Until
  // it ends, an access that needs the engine answers SLVERR with read data 0 and changes nothing.
  // After it, table window accesses are served in handshake order, a write ahead of a read of the
  // same edge. Other accesses keep the outcome that the caller put in them. The queue is left in
  // handshake order.
  function automatic void window_after_cfg_reset(window_access_t waiting, logic [63:0] reset_edge,
                                                 logic [63:0] core_reset_edge, logic [63:0] free_edge,
                                                 ref window_access_t later [$]);
    window_access_t access;
    logic [63:0] end_edge;
    int offset;
    int n;
    end_edge = free_edge + WINDOW_ACCESS_CYCLES / 2;

    // Land the waiting write
    if (core_reset_edge != NEVER && core_reset_edge >= free_edge)
      fail("bench: rst_core_n asserted after the waiting access could start, which the rule does not cover");
    offset = int'(waiting.address - TABLE_WINDOW);
    if (waiting.write && cut_write_lands(waiting.handshake_edge, reset_edge) && core_reset_edge == NEVER)
      shadow_write(offset / 1024, (offset / 512) % 2, (offset / 4) % 128, waiting.data);

    // Order the later accesses
    for (int k = 1; k < later.size(); k++) begin
      access = later[k];
      n = k;
      while (n > 0 && (later[n - 1].handshake_edge > access.handshake_edge
                       || (later[n - 1].handshake_edge == access.handshake_edge && !later[n - 1].write && access.write))) begin
        later[n] = later[n - 1];
        n--;
      end
      later[n] = access;
    end

    // Refuse or serve each one
    foreach (later[k]) begin
      if (!needs_engine(later[k].write, later[k].address, later[k].data)) continue;
      if (later[k].handshake_edge < free_edge) begin
        later[k].expected_response = SLVERR;
        later[k].expected = 0;
        continue;
      end
      if (later[k].handshake_edge < end_edge || later[k].address >= REFERENCE_WINDOW) begin
        fail($sformatf("bench: no outcome modelled for 0x%04h at edge %0d (memory free from edge %0d)",
                       later[k].address, later[k].handshake_edge, free_edge));
        continue;
      end
      offset = int'(later[k].address - TABLE_WINDOW);
      later[k].expected_response = OKAY;
      if (later[k].write) shadow_write(offset / 1024, (offset / 512) % 2, (offset / 4) % 128, later[k].data);
      else later[k].expected = shadow_word(offset / 1024, (offset / 512) % 2, (offset / 4) % 128);
    end
  endfunction

  function automatic void commit_flips(int antenna, int flips);
    active_half[antenna] ^= flips & 1;
    if (flips > 0) table_valid[antenna] = 1;
    pending_flips[antenna] -= flips;
    if (pending_flips[antenna] == 0) force_cycle[antenna] = NEVER;
  endfunction

  function automatic bit lane_expected(int antenna, sample_t sample, int flips, output logic [31:0] word);
    int half;
    bit valid;
    logic [31:0] g0;
    logic [31:0] g1;
    half = active_half[antenna] ^ (flips & 1);
    valid = table_valid[antenna] || flips > 0;
    word = 0;
    if (sample.bypass || !valid) begin
      g0 = pack(UNITY, 0);
      g1 = 0;
    end else begin
      if (!table_known[antenna][half][0][sample.idx] || !table_known[antenna][half][1][sample.idx1]) return 0;
      g0 = table_word[antenna][half][0][sample.idx];
      g1 = table_word[antenna][half][1][sample.idx1];
    end
    word = gain_output(sample.y, sample.y1, g0, g1);
    return 1;
  endfunction

  // Lane checker
  function automatic void check_lane(int antenna, sample_t sample, logic [31:0] observed);
    logic [31:0] expected;
    logic [31:0] first;
    bit known;
    bit first_known;
    bit matched;
    int limit;
    limit = pending_flips[antenna];
    if (limit > 0 && sample.cycle > force_cycle[antenna]) begin
      commit_flips(antenna, limit);
      limit = 0;
    end
    matched = 0;
    first = 0;
    first_known = 0;
    for (int f = 0; f <= limit; f++) begin
      known = lane_expected(antenna, sample, f, expected);
      if (f == 0) begin
        first = expected;
        first_known = known;
      end
      if (known && expected == observed) begin
        if (f > 0) commit_flips(antenna, f);
        matched = 1;
        break;
      end
    end
    observed_word[int'(sample.serial)] = observed;
    samples_checked++;
    if (word_i(observed) == 32767 || word_q(observed) == 32767) saturated_high++;
    if (word_i(observed) == -32768 || word_q(observed) == -32768) saturated_low++;
    if (sample.cycle >= unchecked_from && sample.cycle <= unchecked_to) return;
    if (!matched) begin
      if (!first_known)
        fail($sformatf("lane %0d: sample %0d reads a table entry that the bench never loaded", antenna, sample.serial));
      else
        fail($sformatf("lane %0d: sample %0d (accepted in cycle %0d) is %08h, expected %08h",
                       antenna, sample.serial, sample.cycle, observed, first));
    end
  endfunction

  function automatic void check_slot(slot_t slot);
    bit all_zero;
    bit expected_zero;
    instant_t instant;
    logic [31:0] expected;
    if (!judge) return;
    all_zero = (slot.word == '0);

    // Drop what a reset flushed
    if (int'(slot.epoch) != checker_epoch) begin
      while (expected_instants.size() > 0 && int'(expected_instants[0].epoch) < int'(slot.epoch))
        void'(expected_instants.pop_front());
      checker_epoch = slot.epoch;
      lanes_started = 0;
    end

    if (slot.must_zero) begin
      if (!all_zero) fail($sformatf("lanes carry %032h during a reset", slot.word));
      return;
    end

    if (all_zero) begin
      expected_zero = 0;
      if (expected_instants.size() > 0 && int'(expected_instants[0].epoch) == checker_epoch) begin
        expected_zero = 1;
        for (int a = 0; a < ANTENNAS; a++) begin
          if (!lane_expected(a, expected_instants[0].lane[a], 0, expected) || expected != 0) expected_zero = 0;
        end
      end
      if (!expected_zero) begin
        if (lanes_started && !slot.grace) begin
          underflow_slots++;
        end
        return;
      end
    end

    if (!lanes_started) begin
      lanes_started = 1;
    end

    if (expected_instants.size() == 0) begin
      fail($sformatf("lanes carry %032h with no sample due", slot.word));
      return;
    end
    instant = expected_instants.pop_front();

    // A reset can zero the lanes between the I and the Q word of its first slot
    if (slot.grace) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (!lane_expected(a, instant.lane[a], pending_flips[a], expected)) continue;
        if (slot.word[a] != expected && slot.word[a] != {expected[31:16], 16'h0} && slot.word[a] != 0)
          fail($sformatf("lane %0d: %08h as a reset begins, expected %08h or zero", a, slot.word[a], expected));
      end
      return;
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      check_lane(a, instant.lane[a], slot.word[a]);
      if (file_active) begin
        if (file_expected[a].size() == 0)
          fail($sformatf("lane %0d: %08h beyond the case's expected outputs", a, slot.word[a]));
        else if (file_expected[a][0] != slot.word[a])
          fail($sformatf("lane %0d: %08h, case file expects %08h", a, slot.word[a], file_expected[a][0]));
        if (file_expected[a].size() > 0) void'(file_expected[a].pop_front());
      end
    end
    latency_sum += real'(slot.time_ps) / 1000.0 - (real'(instant.lane[0].cycle) * core_period);
    latency_count++;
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

  // CFR port: source, handshake monitor and model, one pass per clk_core cycle
  task automatic core_process();
    beat_t head;
    bit presenting;
    bit ready_seen;
    bit ready_early;
    bit accepted;
    int hold_ready;
    presenting = 0;
    ready_seen = 0;
    hold_ready = 0;
    head = '0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
      accepted = presenting && cfr_valid && ready_seen;

      // Check the handshake against the reset synchronizer
      if (judge && accepted && !core_sync[1]) fail("a CFR beat was accepted while the clk_core domain is in reset");
      if (judge && count_stalls && presenting && cfr_valid && !ready_seen) stall_cycles++;
      if (watch_file_ready && presenting && cfr_valid && !ready_seen && beats_accepted > 0) ready_drops_in_file++;
      if (stream_mode == STREAM_HOLD && !(accepted && cfr_antenna == 2'(hold_antenna))) hold_gaps++;

      // Feed the model, which is held in reset with the block's clk_core logic
      if (!core_sync[1]) model_reset();
      else if (!garbage_inputs) model_edge(accepted, cfr_antenna, cfr_data, core_cycle);
      core_sync[1] = core_sync[0];
      core_sync[0] = rst_core_n;
      if (accepted) begin
        beats_accepted++;
        if (cfr_antenna == 0) hold_ready = 3;
        if (burst_armed && beats_accepted == burst_end_count) begin
          burst_last_edge = core_cycle;
          burst_done = 1;
          burst_armed = 0;
        end
      end
      if (!garbage_inputs && presenting && (accepted || head.gap) && source_queue.size() > 0) void'(source_queue.pop_front());

      #(0.12 * core_period);
      ready_early = (cfr_ready === 1'b1);

      // Pace the stream
      if (flush_request) begin
        source_queue.delete();
        flush_request = 0;
      end
      if (burst_request > 0 && source_queue.size() == 0) begin
        for (int n = 0; n < burst_request; n++) push_instant();
        burst_end_count = beats_accepted + 4 * burst_request;
        burst_first_edge = core_cycle + 1;
        burst_armed = 1;
        next_due += real'(burst_request) * instant_period;
        burst_request = 0;
      end
      if (rst_core_n === 1'b1) begin
        case (stream_mode)
          STREAM_PACED:
            while ($realtime >= next_due) begin
              push_instant();
              next_due += instant_period;
            end
          STREAM_PERIOD_PACED:
            while ($realtime >= next_due) begin
              push_period_instant();
              next_due += instant_period;
            end
          STREAM_PERIOD_FULL:
            while (source_queue.size() < 8) push_period_instant();
          STREAM_BROKEN:
            while ($realtime >= next_due) begin
              push_instant();
              if (broken_toggle) push_beat(0, 3, random_sample());
              broken_toggle = !broken_toggle;
              next_due += instant_period;
            end
          STREAM_CUT:
            while ($realtime >= next_due) begin
              push_cut_instant();
              next_due += instant_period;
            end
          STREAM_HOLD:
            while (source_queue.size() < 4) push_beat(0, hold_antenna, random_sample());
          default: ;
        endcase
      end

      // Present the next beat
      if (garbage_inputs) begin
        presenting = 1;
        head = '0;
        cfr_valid = 1'(random_word());
        cfr_antenna = 2'(random_word());
        cfr_data = random_word();
      end else if (source_queue.size() > 0) begin
        head = source_queue[0];
        presenting = 1;
        cfr_valid = !head.gap;
        cfr_antenna = head.antenna;
        cfr_data = head.gap ? random_word() : head.data;
      end else begin
        presenting = 0;
        head = '0;
        cfr_valid = 0;
        cfr_antenna = 2'(random_word());
        cfr_data = random_word();
      end

      #(0.63 * core_period);
      ready_seen = (cfr_ready === 1'b1);
      if (judge && !garbage_inputs) begin
        if (ready_seen != ready_early) fail("cfr_ready changed between two clk_core edges");
        if (!core_sync[1] && ready_seen) fail("cfr_ready is 1 while the clk_core domain is in reset");
        if (rst_tx_n !== 1'b1 && $realtime - tx_reset_since > 3.0 * tx_period + 4.0 * core_period && ready_seen)
          fail("cfr_ready is 1 while the clk_tx domain is in reset");
        if (hold_ready > 0) begin
          if (!ready_seen && rst_core_n === 1'b1 && rst_tx_n === 1'b1 && $realtime - last_reset_time > 200.0)
            fail("cfr_ready fell inside an instant");
          hold_ready--;
        end
      end
    end
  endtask

  // DAC lanes: decode at the pins a quarter period after each edge
  task automatic lane_decoder();
    logic [3:0][7:0] high;
    logic [3:0][7:0] low;
    logic [3:0][15:0] i_word;
    slot_t slot;
    int edge_count;
    int reset_edges;
    bit have_i;
    bit grace;
    bit must_zero;
    real i_time;
    real edge_time;
    edge_count = -1;
    reset_edges = 0;
    have_i = 0;
    grace = 0;
    must_zero = 0;
    i_time = 0.0;
    forever begin
      @(posedge clk_tx);
      edge_time = $realtime;
      if (rst_tx_n === 1'b1) begin
        edge_count++;
        reset_edges = 0;
      end else begin
        edge_count = -1;
        reset_edges++;
      end

      #(tx_period / 4.0);
      high = {dac3_data, dac2_data, dac1_data, dac0_data};
      if (judge && edge_count >= 4 && {dac3_clk, dac2_clk, dac1_clk, dac0_clk} !== 4'b1111)
        fail("a lane clock is not high after a rising clk_tx edge");

      @(negedge clk_tx);
      #(tx_period / 4.0);
      low = {dac3_data, dac2_data, dac1_data, dac0_data};
      if (judge && edge_count >= 4 && {dac3_clk, dac2_clk, dac1_clk, dac0_clk} !== 4'b0000)
        fail("a lane clock is not low after a falling clk_tx edge");

      // The launch flops reset two edges after rst_tx_n is sampled low, so one more high byte can follow
      if (judge && ((reset_edges >= 4 && high !== '0) || (reset_edges >= 3 && low !== '0)))
        fail("lanes are not zero while rst_tx_n is asserted");
      if (judge && reset_edges >= 4 && {dac3_clk, dac2_clk, dac1_clk, dac0_clk} !== 4'b0000)
        fail("a lane clock toggles while rst_tx_n is asserted");

      if (edge_count < 0) begin
        have_i = 0;
      end else if (edge_count % 2 == 0) begin
        for (int n = 0; n < 4; n++) i_word[n] = {high[n], low[n]};
        i_time = edge_time;
        have_i = 1;
        grace = 0;
        must_zero = 0;
        if (rst_core_n !== 1'b1) begin
          if (edge_time - core_reset_since >= 2.0 * core_period + 8.0 * tx_period) must_zero = 1;
          else grace = 1;
        end
      end else if (have_i) begin
        for (int n = 0; n < 4; n++) slot.word[n] = {i_word[n], high[n], low[n]};
        slot.epoch = 32'(epoch);
        slot.grace = grace;
        slot.must_zero = must_zero;
        slot.time_ps = 64'(longint'(i_time * 1000.0));
        history_head = (history_head + 1) % HISTORY;
        history_time[history_head] = i_time;
        for (int n = 0; n < 4; n++) history_word[history_head][n] = slot.word[n];
        check_slot(slot);
        have_i = 0;
      end
    end
  endtask

  // Observation lane: the observed DAC lane, OBS_PATH samples late, through the loop gain
  function automatic logic [31:0] loop_product(logic [31:0] gain, logic [31:0] word);
    longint p_i;
    longint p_q;
    p_i = (longint'(word_i(gain)) * word_i(word) - longint'(word_q(gain)) * word_q(word) + 8192) >>> 14;
    p_q = (longint'(word_i(gain)) * word_q(word) + longint'(word_q(gain)) * word_i(word) + 8192) >>> 14;
    return pack(sat16(p_i), sat16(p_q));
  endfunction

  function automatic logic [31:0] observation_source(real target);
    int best;
    best = -1;
    for (int n = 0; n < HISTORY; n++) begin
      if (history_time[n] <= target && history_time[n] > 0.0 && (best < 0 || history_time[n] > history_time[best])) best = n;
    end
    if (best >= 0 && target - history_time[best] < 2.5 * tx_period) return loop_product(obs_gain, history_word[best][obs_antenna]);
    return 0;
  endfunction

  task automatic obs_driver();
    int edge_count;
    int next_edge;
    logic [31:0] sample;
    edge_count = -1;
    sample = '0;
    obs_data = 0;
    forever begin
      @(negedge clk_obs);
      #(obs_period / 4.0);
      next_edge = (rst_obs_n === 1'b1) ? edge_count + 1 : -1;
      if (next_edge >= 0 && next_edge % 2 == 0) begin
        sample = observation_source($realtime - real'(OBS_PATH) * 2.0 * tx_period);
        if (obs_ramp) begin
          sample = pack(obs_ramp_value, 32767);
          if (obs_ramp_value >= 8) obs_ramp_value -= 8;
        end
      end
      if (next_edge < 0) obs_data = 8'(random_word());
      else obs_data = (next_edge % 2 == 0) ? sample[31:24] : sample[15:8];

      @(posedge clk_obs);
      edge_count = (rst_obs_n === 1'b1) ? edge_count + 1 : -1;
      #(obs_period / 4.0);
      if (edge_count < 0) obs_data = 8'(random_word());
      else obs_data = (edge_count % 2 == 0) ? sample[23:16] : sample[7:0];
    end
  endtask

  // AXI handshake monitor
  task automatic axi_monitor();
    bit handshake;
    bit outputs_early;
    bit outputs_late;
    logic [4:0] early;
    logic [4:0] late;
    handshake = 0;
    forever begin
      @(posedge clk_cfg);
      cfg_cycle++;
      if (rst_cfg_n === 1'b0 && cfg_sync[0] === 1'b1) cfg_reset_edge = cfg_cycle;
      if (judge && handshake && !cfg_sync[1]) fail("an AXI handshake completed while the clk_cfg domain is in reset");
      cfg_sync[1] = cfg_sync[0];
      cfg_sync[0] = rst_cfg_n;
      #(0.06 * cfg_period);
      early = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
      outputs_early = early !== 5'b0;
      #(0.69 * cfg_period);
      handshake = (axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1)
               || (axi_arvalid && axi_arready === 1'b1) || (axi_bready && axi_bvalid === 1'b1)
               || (axi_rready && axi_rvalid === 1'b1);
      late = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
      outputs_late = late !== 5'b0;
      if (judge && late !== early) fail("an AXI ready or valid output changed between two clk_cfg edges");
      if (judge && !cfg_sync[1] && outputs_late) fail("an AXI ready or valid output is 1 while the clk_cfg domain is in reset");
      if (judge && !cfg_sync[1] && outputs_early) fail("an AXI ready or valid output is 1 just after the clk_cfg domain entered reset");
    end
  endtask

  // AXI transactions, driven 6% and sampled 75% into a clk_cfg cycle
  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(0.06 * cfg_period);
  endtask

  task automatic cfg_sample();
    #(0.69 * cfg_period);
  endtask

  // One agent per direction, so that a read and a write can start in the same cycle. Each
  // transaction body exists once, which keeps the compiled bench small.
  bit          write_pending;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic [63:0] write_offer_edge;
  logic [63:0] write_accept_edge;
  logic [63:0] write_response_edge;
  int          write_latency;
  bit          write_dropped;
  bit          read_pending;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_latency;
  bit          read_dropped;
  logic [63:0] read_offer_edge;
  logic [63:0] read_accept_edge;
  logic [63:0] read_response_edge;

  task automatic write_agent();
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    bit have_response;
    logic [1:0] held;
    int cycles;
    int delay;
    forever begin
      cfg_edge();
      if (!write_pending) continue;

      // Address and data
      write_dropped = 0;
      write_response = 2'bxx;
      write_accept_edge = NEVER;
      write_response_edge = NEVER;
      write_offer_edge = cfg_cycle;
      axi_awaddr = write_address;
      axi_awvalid = 1;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_wvalid = 1;
      address_done = 0;
      data_done = 0;
      cycles = 0;
      while (!(address_done && data_done) && !write_dropped) begin
        cfg_sample();
        address_seen = axi_awvalid && axi_awready === 1'b1;
        data_seen = axi_wvalid && axi_wready === 1'b1;
        cfg_edge();
        if (address_seen) begin
          address_done = 1;
          axi_awvalid = 0;
        end
        if (data_seen) begin
          data_done = 1;
          axi_wvalid = 0;
        end
        if (address_done && data_done) write_accept_edge = cfg_cycle;
        cycles++;
        if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
          if (rst_cfg_n === 1'b1) fail($sformatf("AXI write to 0x%04h: no AWREADY or WREADY", write_address));
          axi_awvalid = 0;
          axi_wvalid = 0;
          write_dropped = 1;
        end
      end

      // Response after a random BREADY delay
      delay = random_range(0, 2);
      axi_bready = !write_dropped && delay == 0;
      cycles = 0;
      have_response = 0;
      held = 0;
      while (!write_dropped) begin
        cfg_sample();
        response_seen = axi_bvalid === 1'b1;
        if (response_seen && !have_response) begin
          have_response = 1;
          held = axi_bresp;
          write_latency = cycles;
          write_response_edge = cfg_cycle;
        end else if (response_seen && axi_bresp !== held) begin
          fail($sformatf("AXI write to 0x%04h: BRESP changed while BVALID waited", write_address));
        end else if (have_response && !response_seen) begin
          fail($sformatf("AXI write to 0x%04h: BVALID fell before BREADY", write_address));
        end
        cfg_edge();
        if (response_seen && axi_bready) break;
        cycles++;
        if (cycles >= delay) axi_bready = 1;
        if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
          if (rst_cfg_n === 1'b1) fail($sformatf("AXI write to 0x%04h: no BVALID", write_address));
          write_dropped = 1;
        end
      end
      axi_bready = 0;
      write_response = write_dropped ? 2'bxx : held;
      write_pending = 0;
    end
  endtask

  task automatic read_agent();
    bit address_seen;
    bit response_seen;
    bit have_response;
    logic [31:0] held_data;
    logic [1:0] held;
    int cycles;
    int delay;
    forever begin
      cfg_edge();
      if (!read_pending) continue;

      // Address
      read_dropped = 0;
      read_accept_edge = NEVER;
      read_response_edge = NEVER;
      read_offer_edge = cfg_cycle;
      axi_araddr = read_address;
      axi_arvalid = 1;
      cycles = 0;
      while (!read_dropped) begin
        cfg_sample();
        address_seen = axi_arready === 1'b1;
        cfg_edge();
        if (address_seen) begin
          read_accept_edge = cfg_cycle;
          break;
        end
        cycles++;
        if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
          if (rst_cfg_n === 1'b1) fail($sformatf("AXI read of 0x%04h: no ARREADY", read_address));
          read_dropped = 1;
        end
      end
      axi_arvalid = 0;

      // Data after a random RREADY delay
      delay = random_range(0, 2);
      axi_rready = !read_dropped && delay == 0;
      cycles = 0;
      have_response = 0;
      held = 0;
      held_data = 0;
      while (!read_dropped) begin
        cfg_sample();
        response_seen = axi_rvalid === 1'b1;
        if (response_seen && !have_response) begin
          have_response = 1;
          held = axi_rresp;
          held_data = axi_rdata;
          read_latency = cycles;
          read_response_edge = cfg_cycle;
        end else if (response_seen && (axi_rresp !== held || axi_rdata !== held_data)) begin
          fail($sformatf("AXI read of 0x%04h: RDATA or RRESP changed while RVALID waited", read_address));
        end else if (have_response && !response_seen) begin
          fail($sformatf("AXI read of 0x%04h: RVALID fell before RREADY", read_address));
        end
        cfg_edge();
        if (response_seen && axi_rready) break;
        cycles++;
        if (cycles >= delay) axi_rready = 1;
        if (rst_cfg_n !== 1'b1 || cycles > AXI_TIMEOUT) begin
          if (rst_cfg_n === 1'b1) fail($sformatf("AXI read of 0x%04h: no RVALID", read_address));
          read_dropped = 1;
        end
      end
      axi_rready = 0;
      read_data = read_dropped ? 'x : held_data;
      read_response = read_dropped ? 2'bxx : held;
      read_pending = 0;
    end
  endtask

  // The agent starts a request at its next drive point
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1;
    wait (!write_pending);
    response = write_response;
    axi_latency = write_latency;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
    axi_latency = read_latency;
  endtask

  // Register access
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write of %08h to 0x%04h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of 0x%04h answered %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s (0x%04h) reads %08h, expected %08h", name, address, data, value));
  endtask

  task automatic expect_response(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                 logic [1:0] expected, string what);
    logic [1:0] response;
    logic [31:0] read_data;
    if (write) axi_write(address, data, strobe, response);
    else axi_read(address, read_data, response);
    if (response !== expected)
      fail($sformatf("%s: %s 0x%04h answered %0d, expected %0d", what, write ? "write to" : "read of", address, response, expected));
    if (!write && expected == SLVERR && response === SLVERR && read_data !== 0)
      fail($sformatf("%s: SLVERR read of 0x%04h returned %08h, expected 0", what, address, read_data));
  endtask

  // Configuration with the model kept in step
  function automatic bit tap_exists(int antenna, int side, int k);
    return k < XTALK_TAPS && antenna - 1 + 2 * side >= 0 && antenna - 1 + 2 * side < ANTENNAS;
  endfunction

  task automatic set_tap(int antenna, int side, int k, logic [15:0] value);
    reg_write(tap_address(antenna, side, k), {16'h0, value});
    if (tap_exists(antenna, side, k)) tap_word[antenna][side][k] = value;
  endtask

  // Write full-range values to the taps that do not exist as well, so that a datapath that
  // uses one of them shows on the lanes.
  task automatic set_random_taps();
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++)
          if (tap_exists(a, side, k)) set_tap(a, side, k, {8'(random_range(-12, 12)), 8'(random_range(-12, 12))});
          else set_tap(a, side, k, 16'(random_word()));
  endtask

  task automatic set_bypass(bit bypass);
    reg_write(REG_CONFIG, {31'h0, bypass});
    model_bypass = bypass;
  endtask

  task automatic table_write(int antenna, int tap, int entry, logic [31:0] value);
    reg_write(table_address(antenna, tap, entry), value);
    shadow_write(antenna, tap, entry, value);
  endtask

  function automatic logic [31:0] near_unity_entry(int tap);
    if (tap == 0) return pack(UNITY + random_range(-2500, 2500), random_range(-2000, 2000));
    return pack(random_range(-1500, 1500), random_range(-1500, 1500));
  endfunction

  task automatic load_random_tables(int antenna);
    for (int tap = 0; tap < 2; tap++)
      for (int entry = 0; entry < ENTRIES; entry++)
        table_write(antenna, tap, entry, near_unity_entry(tap));
  endtask

  task automatic swap_tables(logic [3:0] mask);
    reg_write(REG_TABLE_CONTROL, {28'h0, mask});
    for (int a = 0; a < ANTENNAS; a++) if (mask[a]) pending_flips[a]++;
  endtask

  function automatic logic [31:0] expected_table_status();
    logic [31:0] value;
    value = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      value[a] = final_valid(a);
      value[8 + a] = final_half(a) != 0;
    end
    return value;
  endfunction

  // Poll TABLE_STATUS until it shows every requested swap, then hold later samples to it
  task automatic confirm_tables(string what);
    logic [31:0] value;
    logic [31:0] expected;
    expected = expected_table_status();
    for (int n = 0; n < 60; n++) begin
      reg_read(REG_TABLE_STATUS, value);
      if (value == expected) break;
      #50.0;
    end
    if (value !== expected) begin
      fail($sformatf("%s: TABLE_STATUS reads %08h, expected %08h", what, value, expected));
      return;
    end
    for (int a = 0; a < ANTENNAS; a++)
      if (pending_flips[a] > 0) force_cycle[a] = core_cycle + 40;
  endtask

  // Traffic control
  task automatic stream_start(int mode);
    next_due = $realtime;
    stream_mode = mode;
  endtask

  task automatic stream_stop();
    stream_mode = STREAM_OFF;
  endtask

  // Two instants ahead of the pacing keep the lane FIFOs two samples fuller
  task automatic raise_fill();
    wait_instants(20);
    push_instant();
    push_instant();
    wait_instants(20);
  endtask

  // Wait until every accepted instant has left on the lanes
  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (source_queue.size() > 0 || expected_instants.size() > 0 || open_count > 0 || pending_beat) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%0d instants never left on the lanes", expected_instants.size()));
        expected_instants.delete();
        return;
      end
    end
    repeat (20) @(posedge clk_tx);
  endtask

  // Instants ahead of the pacing, offered back to back once the source queue is empty.
  // Returns beats per 1000 cycles from the first offer to the last acceptance.
  task automatic run_burst(input int instants, output int figure);
    int cycles;
    burst_done = 0;
    burst_request = instants;
    cycles = 0;
    while (!burst_done) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == 20000) begin
        fail($sformatf("a burst of %0d beats never completed", 4 * instants));
        burst_request = 0;
        burst_armed = 0;
        figure = 0;
        return;
      end
    end
    figure = int'(real'(4000 * instants) / real'(burst_last_edge - burst_first_edge + 1));
    note($sformatf("%0d beats in %0d cycles", 4 * instants, burst_last_edge - burst_first_edge + 1));
  endtask

  task automatic wait_instants(int count);
    longint target;
    int cycles;
    target = beats_accepted + 4 * count;
    cycles = 0;
    while (beats_accepted < target) begin
      @(posedge clk_core);
      cycles++;
      if (cycles == 10000 * count) begin
        fail($sformatf("the block accepted %0d of %0d instants", (beats_accepted - target) / 4 + count, count));
        return;
      end
    end
  endtask

  // Resets at their minimum length
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 0;
    core_reset_since = $realtime;
    last_reset_time = $realtime;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_table_reset();
    epoch++;
    first_serial_after_reset = beat_log.size();
    flush_request = 1;
    next_due = $realtime;
    last_reset_time = $realtime;
  endtask

  task automatic cfg_reset_assert();
    @(posedge clk_cfg);
    #(0.3 * core_period);
    rst_cfg_n = 0;
    last_reset_time = $realtime;
    register_reset();
    unchecked_from = core_cycle - 150;
    unchecked_to = core_cycle + 20;
  endtask

  task automatic cfg_reset_release();
    rst_cfg_n = 1;
    last_reset_time = $realtime;
  endtask

  task automatic tx_reset_assert();
    @(posedge clk_tx);
    #(0.1 * tx_period);
    rst_tx_n = 0;
    tx_reset_since = $realtime;
    last_reset_time = $realtime;
  endtask

  task automatic tx_reset_release();
    @(posedge clk_tx);
    #(0.1 * tx_period);
    rst_tx_n = 1;
    epoch++;
    first_serial_after_reset = beat_log.size();
    last_reset_time = $realtime;
  endtask

  task automatic obs_reset_assert();
    @(posedge clk_obs);
    #(0.1 * obs_period);
    rst_obs_n = 0;
    last_reset_time = $realtime;
  endtask

  task automatic obs_reset_release();
    @(posedge clk_obs);
    #(0.1 * obs_period);
    rst_obs_n = 1;
    last_reset_time = $realtime;
  endtask

  task automatic pulse_core_reset();
    core_reset_assert();
    #40.0;
    core_reset_release();
  endtask

  task automatic pulse_cfg_reset();
    cfg_reset_assert();
    #40.0;
    cfg_reset_release();
  endtask

  // rst_tx_n is sampled low by exactly 20 rising edges
  task automatic pulse_tx_reset();
    tx_reset_assert();
    repeat (19) @(posedge clk_tx);
    tx_reset_release();
  endtask

  task automatic pulse_obs_reset();
    obs_reset_assert();
    repeat (19) @(posedge clk_obs);
    obs_reset_release();
  endtask

  // Power-on reset of every domain together
  task automatic startup();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_tx_n = 0;
    rst_obs_n = 0;
    core_reset_since = $realtime;
    tx_reset_since = $realtime;
    #30.0;
    judge = 1;
    #20.0;
    @(posedge clk_cfg);
    #(0.3 * core_period);
    rst_core_n = 1;
    rst_cfg_n = 1;
    model_reset();
    config_reset();
    epoch++;
    fork
      begin
        @(posedge clk_tx);
        #(0.1 * tx_period);
        rst_tx_n = 1;
        epoch++;
      end
      begin
        @(posedge clk_obs);
        #(0.1 * obs_period);
        rst_obs_n = 1;
      end
    join
    last_reset_time = $realtime;
    repeat (4) @(posedge clk_cfg);
    note("reset released");
  endtask

  // Case files from tests/cases
  task automatic read_case(string name);
    for (int n = 0; n < CASE_WORDS; n++) case_words[n] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    case_data.delete();
    if (case_words[0] === '1 || $isunknown(case_words[0]) || int'(case_words[0]) >= CASE_WORDS) begin
      fail($sformatf("case file tests/cases/%s.hex is missing or unreadable", name));
      return;
    end
    for (int n = 1; n <= int'(case_words[0]); n++) case_data.push_back(case_words[n]);
  endtask

  // Apply a case's writes over AXI and to the model
  task automatic apply_case_writes(string name);
    logic [47:0] writes [$];
    logic [15:0] address;
    logic [31:0] data;
    int offset;
    read_case({name, "_writes"});
    writes = case_data;
    foreach (writes[n]) begin
      address = writes[n][47:32];
      data = writes[n][31:0];
      if (address == REG_CONFIG) begin
        set_bypass(data[0]);
      end else if (address == REG_TABLE_CONTROL) begin
        swap_tables(data[3:0]);
      end else if (address >= REG_XTALK_TAP && address < REG_XTALK_TAP + 16'h80) begin
        offset = int'(address) - int'(REG_XTALK_TAP);
        if (!tap_exists(offset / 32, (offset / 16) % 2, (offset / 4) % 4))
          fail($sformatf("case %s writes tap address 0x%04h, which XTALK_TAPS = %0d does not have", name, address, XTALK_TAPS));
        set_tap(offset / 32, (offset / 16) % 2, (offset / 4) % 4, data[15:0]);
      end else if (address >= TABLE_WINDOW && address < REFERENCE_WINDOW) begin
        offset = int'(address) - int'(TABLE_WINDOW);
        table_write(offset / 1024, (offset / 512) % 2, (offset / 4) % 128, data);
      end else begin
        reg_write(address, data);
        if (address == REG_LOOP_GAIN) model_loop_gain = data;
      end
    end
  endtask

  task automatic load_case_beats(string name);
    beat_t beat;
    read_case({name, "_beats"});
    source_queue.delete();
    foreach (case_data[n]) begin
      beat.gap = case_data[n][39:36] == 0;
      beat.antenna = case_data[n][33:32];
      beat.data = case_data[n][31:0];
      source_queue.push_back(beat);
    end
  endtask

  task automatic load_case_expected(string name);
    read_case({name, "_expected"});
    for (int a = 0; a < ANTENNAS; a++) file_expected[a].delete();
    foreach (case_data[n]) file_expected[int'(case_data[n][33:32])].push_back(case_data[n][31:0]);
  endtask

  // Run one datapath case file through the block
  task automatic run_datapath_case(string name, bit watch_ready);
    int remaining;
    note($sformatf("case %s", name));
    apply_case_writes(name);
    load_case_expected(name);
    file_active = 1;
    ready_drops_in_file = 0;
    beats_accepted = 0;
    case_serial_base = beat_log.size();
    watch_file_ready = watch_ready;
    load_case_beats(name);
    wait_drained();
    watch_file_ready = 0;
    file_active = 0;
    remaining = 0;
    for (int a = 0; a < ANTENNAS; a++) remaining += file_expected[a].size();
    if (remaining > 0) fail($sformatf("case %s: %0d expected lane outputs never appeared", name, remaining));
    if (ready_drops_in_file > 0)
      fail($sformatf("case %s: cfr_ready was 0 in %0d cycles after the first beat", name, ready_drops_in_file));
    confirm_tables(name);
  endtask

  // Offline check of the bench model against a datapath case file
  task automatic model_check_case(string name);
    logic [47:0] writes [$];
    logic [47:0] beats [$];
    logic [31:0] expected [4][$];
    logic [31:0] word;
    int offset;
    int mismatches;
    instant_t instant;
    read_case({name, "_writes"});
    writes = case_data;
    read_case({name, "_beats"});
    beats = case_data;
    read_case({name, "_expected"});
    foreach (case_data[n]) expected[int'(case_data[n][33:32])].push_back(case_data[n][31:0]);

    model_reset();
    config_reset();
    expected_instants.delete();
    foreach (writes[n]) begin
      offset = int'(writes[n][47:32]);
      if (offset == int'(REG_CONFIG)) model_bypass = writes[n][0];
      else if (offset == int'(REG_TABLE_CONTROL)) begin
        for (int a = 0; a < ANTENNAS; a++) if (writes[n][a]) commit_flips(a, 1);
      end else if (offset >= int'(REG_XTALK_TAP) && offset < int'(REG_XTALK_TAP) + 128) begin
        offset -= int'(REG_XTALK_TAP);
        if (tap_exists(offset / 32, (offset / 16) % 2, (offset / 4) % 4))
          tap_word[offset / 32][(offset / 16) % 2][(offset / 4) % 4] = writes[n][15:0];
        else
          fail($sformatf("case %s writes tap address 0x%04h, which XTALK_TAPS = %0d does not have", name, writes[n][47:32], XTALK_TAPS));
      end else if (offset >= int'(TABLE_WINDOW) && offset < int'(REFERENCE_WINDOW)) begin
        offset -= int'(TABLE_WINDOW);
        shadow_write(offset / 1024, (offset / 512) % 2, (offset / 4) % 128, writes[n][31:0]);
      end
    end
    foreach (beats[n]) model_edge(beats[n][39:36] != 0, beats[n][33:32], beats[n][31:0], 64'(n));
    model_edge(0, 0, 0, 64'(beats.size()));

    mismatches = 0;
    while (expected_instants.size() > 0) begin
      instant = expected_instants.pop_front();
      for (int a = 0; a < ANTENNAS; a++) begin
        void'(lane_expected(a, instant.lane[a], 0, word));
        if (expected[a].size() == 0 || expected[a][0] != word) mismatches++;
        if (expected[a].size() > 0) void'(expected[a].pop_front());
      end
    end
    for (int a = 0; a < ANTENNAS; a++) mismatches += expected[a].size();
    if (mismatches > 0) fail($sformatf("bench model disagrees with case %s in %0d outputs", name, mismatches));
    else note($sformatf("bench model agrees with case %s", name));

    model_reset();
    config_reset();
    beat_log.delete();
    for (int a = 0; a < ANTENNAS; a++)
      for (int h = 0; h < 2; h++)
        for (int t = 0; t < 2; t++)
          for (int e = 0; e < ENTRIES; e++) table_known[a][h][t][e] = 0;
  endtask

  // Learning pass model
  logic [31:0] capture_reference [CAPTURE];
  logic [31:0] capture_observation [CAPTURE];
  logic [31:0] trained [2][ENTRIES];
  bit          trained_known [2][ENTRIES];
  longint      energy [3];

  function automatic void fill_tables(int antenna);
    int half;
    half = final_half(antenna);
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) begin
        if (final_valid(antenna)) begin
          trained[t][e] = table_word[antenna][half][t][e];
          trained_known[t][e] = table_known[antenna][half][t][e];
        end else begin
          trained[t][e] = (t == 0) ? pack(UNITY, 0) : 0;
          trained_known[t][e] = 1;
        end
      end
  endfunction

  // Offset search and block LMS over the captures, on the filled tables
  function automatic int learn_update(logic [31:0] gain, int shift);
    int offset;
    logic [31:0] e;
    int index;
    int previous;
    for (int d = -1; d <= 1; d++) begin
      energy[d + 1] = 0;
      for (int k = 1; k < CAPTURE - 1; k++)
        energy[d + 1] += error_energy(loop_error(capture_reference[k], capture_observation[k + d], gain));
    end
    offset = 0;
    if (energy[0] < energy[1]) offset = -1;
    if (energy[2] < energy[offset + 1]) offset = 1;
    for (int k = 1; k < CAPTURE - 1; k++) begin
      e = loop_error(capture_reference[k], capture_observation[k + offset], gain);
      index = envelope_index(capture_reference[k]);
      previous = envelope_index(capture_reference[k - 1]);
      trained[0][index] = update_entry(trained[0][index], e, capture_reference[k], shift);
      trained[1][previous] = update_entry(trained[1][previous], e, capture_reference[k - 1], shift);
    end
    return offset;
  endfunction

  // Offline check of the bench's update against a learning case
  task automatic model_check_learning(string name);
    logic [47:0] reference [$];
    logic [47:0] observation [$];
    logic [47:0] start [$];
    logic [47:0] expected [$];
    logic [47:0] params [$];
    logic [31:0] gain;
    int period;
    int offset;
    int mismatches;
    read_case({name, "_writes"});
    gain = LOOP_GAIN_RESET;
    foreach (case_data[n]) if (case_data[n][47:32] == REG_LOOP_GAIN) gain = case_data[n][31:0];
    read_case({name, "_ref"});
    reference = case_data;
    read_case({name, "_obs"});
    observation = case_data;
    read_case({name, "_start"});
    start = case_data;
    read_case({name, "_expected"});
    expected = case_data;
    read_case({name, "_params"});
    params = case_data;
    if (params.size() < 6 || start.size() != 256 || expected.size() != 256) begin
      fail($sformatf("learning case %s is incomplete", name));
      return;
    end
    period = int'(params[2]);
    mismatches = 0;
    for (int a = -1; a <= 1; a++) begin
      for (int n = 0; n < CAPTURE; n++) begin
        capture_reference[n] = reference[n % period][31:0];
        capture_observation[n] = observation[(n + a + period) % period][31:0];
      end
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < ENTRIES; e++) trained[t][e] = start[128 * t + e][31:0];
      offset = learn_update(gain, int'(params[0][13:8]));
      if (offset != -a) mismatches++;
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < ENTRIES; e++) if (trained[t][e] != expected[128 * t + e][31:0]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("bench learning model disagrees with case %s in %0d words", name, mismatches));
    else note($sformatf("bench learning model agrees with case %s", name));
  endtask

  // Learning pass control
  task automatic clear_status();
    reg_write(REG_STATUS, 32'h1F);
    instant_error_expected = 0;
  endtask

  task automatic wait_pass_end(output logic [31:0] status, output logic [31:0] learn_status, input real limit_ns);
    real start;
    int last_step;
    int step;
    start = $realtime;
    last_step = 0;
    forever begin
      reg_read(REG_LEARN_STATUS, learn_status);
      step = int'(learn_status[3:1]);
      if (learn_status[0] && step < last_step) fail($sformatf("LEARN_STATUS.STEP went back from %0d to %0d", last_step, step));
      if (learn_status[0]) last_step = step;
      reg_read(REG_STATUS, status);
      if (!learn_status[0] && (status[PASS_DONE] || status[PASS_FAILED])) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("learning pass still busy after %0.0f ns (LEARN_STATUS %08h)", limit_ns, learn_status));
        break;
      end
      #100.0;
    end
    reg_read(REG_LEARN_STATUS, learn_status);
  endtask

  // Stop also when the pass has already ended
  task automatic wait_step(int step, real limit_ns);
    logic [31:0] learn_status;
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      reg_read(REG_LEARN_STATUS, learn_status);
      if (learn_status[0] && int'(learn_status[3:1]) >= step) break;
      reg_read(REG_STATUS, status);
      if (status[PASS_DONE] || status[PASS_FAILED]) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("learning pass never reached step %0d (LEARN_STATUS %08h)", step, learn_status));
        break;
      end
    end
  endtask

  task automatic start_pass(int antenna, int shift);
    obs_antenna = antenna;
    reg_write(REG_LEARN_CONTROL, 32'h8000_0000 | (32'(shift) << 8) | 32'(antenna));
  endtask

  // A failed pass: its cause, no swap and the tables untouched
  task automatic expect_pass_failure(int antenna, int cause, string what);
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [31:0] expected;
    wait_pass_end(status, learn_status, 20000.0);
    if (!status[PASS_FAILED] || status[PASS_DONE])
      fail($sformatf("%s: STATUS %08h, expected PASS_FAILED without PASS_DONE", what, status));
    expected = 0;
    expected[5:4] = 2'(antenna);
    expected[cause] = 1;
    if ((learn_status & (32'h0000_0031 | (32'h1 << cause))) !== expected)
      fail($sformatf("%s: LEARN_STATUS %08h, expected cause bit %0d and antenna %0d", what, learn_status, cause, antenna));
    else
      note($sformatf("%s: pass failed with LEARN_STATUS %08h", what, learn_status));
    confirm_tables(what);
    reg_write(REG_STATUS, (32'h1 << PASS_FAILED) | (32'h1 << PASS_DONE));
  endtask

  // Read the last pass's capture words (every stride-th, and the first and last few)
  logic [31:0] read_reference [CAPTURE];
  logic [31:0] read_observation [CAPTURE];
  bit          read_mask [CAPTURE];

  task automatic read_captures(int stride);
    for (int n = 0; n < CAPTURE; n++) begin
      read_mask[n] = (n % stride == 0) || n < 8 || n >= CAPTURE - 8;
      read_reference[n] = 0;
      read_observation[n] = 0;
      if (read_mask[n]) begin
        reg_read(REFERENCE_WINDOW + 16'(4 * n), read_reference[n]);
        reg_read(OBSERVATION_WINDOW + 16'(4 * n), read_observation[n]);
      end
    end
  endtask

  // One learning case: stream its period, run the pass, check captures, status and trained tables
  task automatic run_learning_case(string name, int mode, int stride, output int alignment, output real latency_ns);
    logic [47:0] params [$];
    logic [47:0] reference [$];
    logic [47:0] observation [$];
    logic [47:0] start [$];
    logic [47:0] expected [$];
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [31:0] word;
    logic [31:0] expected_status;
    int antenna;
    int period;
    int rotation;
    int mismatches;
    bit found;
    real pass_start;
    beat_t beat;

    note($sformatf("learning case %s", name));
    read_case({name, "_params"});
    params = case_data;
    read_case({name, "_ref"});
    reference = case_data;
    read_case({name, "_obs"});
    observation = case_data;
    read_case({name, "_start"});
    start = case_data;
    read_case({name, "_expected"});
    expected = case_data;
    alignment = 9;
    latency_ns = 0.0;
    if (params.size() < 6 || start.size() != 256 || expected.size() != 256) return;
    antenna = int'(params[0][1:0]);
    period = int'(params[2]);

    // Configure while idle
    stream_stop();
    wait_drained();
    apply_case_writes(name);
    obs_antenna = antenna;
    obs_gain = params[1][31:0];

    // Stream two periods before the pass
    read_case({name, "_beats"});
    period_beats.delete();
    foreach (case_data[n]) begin
      beat.gap = 0;
      beat.antenna = case_data[n][33:32];
      beat.data = case_data[n][31:0];
      period_beats.push_back(beat);
    end
    period_position = 0;
    stream_start(mode);
    wait_instants(2 * period);
    confirm_tables(name);

    // Check the fill against the case, then stand the trained tables in for the swap
    fill_tables(antenna);
    mismatches = 0;
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++)
        if (!trained_known[t][e] || trained[t][e] != start[128 * t + e][31:0]) mismatches++;
    if (mismatches > 0) fail($sformatf("%s: the bench's fill of antenna %0d differs from the case in %0d entries", name, antenna, mismatches));
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) shadow_write(antenna, t, e, expected[128 * t + e][31:0]);
    pending_flips[antenna]++;

    clear_status();
    latency_sum = 0.0;
    latency_count = 0;
    pass_start = $realtime;
    reg_write(REG_LEARN_CONTROL, params[0][31:0]);
    wait_pass_end(status, learn_status, 40000.0);
    if (latency_count > 0) latency_ns = latency_sum / real'(latency_count);
    $display("FIGURE %s_pass_ns %0d", name, int'($realtime - pass_start));
    if (!status[PASS_DONE] || status[PASS_FAILED]) begin
      fail($sformatf("%s: STATUS %08h, LEARN_STATUS %08h after the pass, expected PASS_DONE", name, status, learn_status));
      return;
    end
    note($sformatf("%s: pass done in %0.0f ns, LEARN_STATUS %08h, mean lane latency %0.1f ns",
                   name, $realtime - pass_start, learn_status, latency_ns));

    // Captures must hold the case's period, with the observation within one sample
    read_captures(stride);
    rotation = -1;
    for (int r = 0; r < period && rotation < 0; r++) begin
      found = 1;
      for (int n = 0; n < CAPTURE && found; n++)
        if (read_mask[n] && read_reference[n] != reference[(r + n) % period][31:0]) found = 0;
      if (found) rotation = r;
    end
    if (rotation < 0) begin
      fail($sformatf("%s: the reference capture is not the antenna's canceller output", name));
      return;
    end
    for (int a = -1; a <= 1 && alignment == 9; a++) begin
      found = 1;
      for (int n = 0; n < CAPTURE && found; n++)
        if (read_mask[n] && read_observation[n] != observation[(rotation + n + a + period) % period][31:0]) found = 0;
      if (found) alignment = a;
    end
    if (alignment == 9) begin
      fail($sformatf("%s: the observation capture is not the loopback within one sample of the reference", name));
      return;
    end
    expected_status = params[alignment == 0 ? 3 : alignment == -1 ? 4 : 5][31:0];
    if (learn_status !== expected_status)
      fail($sformatf("%s: LEARN_STATUS %08h, expected %08h for alignment %0d", name, learn_status, expected_status, alignment));

    // Update from the captures as read, against the case's trained tables
    for (int n = 0; n < CAPTURE; n++) begin
      capture_reference[n] = reference[(rotation + n) % period][31:0];
      capture_observation[n] = observation[(rotation + n + alignment + period) % period][31:0];
    end
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) trained[t][e] = start[128 * t + e][31:0];
    if (learn_update(model_loop_gain, int'(params[0][13:8])) != -alignment)
      fail($sformatf("%s: the bench's offset search does not pick %0d", name, -alignment));
    mismatches = 0;
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) if (trained[t][e] != expected[128 * t + e][31:0]) mismatches++;
    if (mismatches > 0) fail($sformatf("%s: the bench's update differs from the case in %0d entries", name, mismatches));

    // Bring the trained tables into the shadow half and read them
    confirm_tables({name, " after the pass"});
    swap_tables(4'(1 << antenna));
    confirm_tables({name, " swap back"});
    mismatches = 0;
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) begin
        reg_read(table_address(antenna, t, e), word);
        if (word !== expected[128 * t + e][31:0]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: trained T%0d[%0d] reads %08h, expected %08h", name, t, e, word, expected[128 * t + e][31:0]));
        end
      end
    if (mismatches > 0) fail($sformatf("%s: %0d trained entries differ", name, mismatches));
    else note($sformatf("%s: 256 trained entries match, pairing offset %0d", name, -alignment));
    swap_tables(4'(1 << antenna));
    confirm_tables({name, " trained tables active"});
  endtask

  // Runs
  task automatic run_workload();
    logic [31:0] value;
    real traffic_start;
    int figure;
    startup();
    note("taps and tables for all antennas");
    set_random_taps();
    for (int a = 0; a < ANTENNAS; a++) load_random_tables(a);
    swap_tables(4'hF);
    set_bypass(0);
    repeat (20) @(posedge clk_core);

    note("sustained traffic at 4 x 245.76 MS/s");
    traffic_start = $realtime;
    $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
    stream_start(STREAM_PACED);
    confirm_tables("tables loaded");
    wait (lanes_started);
    stall_cycles = 0;
    count_stalls = 1;
    wait_instants(400);

    note("new tables for antenna 2 while traffic runs");
    load_random_tables(2);
    swap_tables(4'b0100);
    confirm_tables("antenna 2 swapped in traffic");
    wait_instants(200);
    count_stalls = 0;
    $display("FIGURE sustained_stall_cycles %0d", stall_cycles);
    if (stall_cycles > 0) note($sformatf("%0d stall cycles at the sustained rate", stall_cycles));

    reg_read(REG_UNDERFLOW_COUNT, value);
    if (value !== 0) fail($sformatf("UNDERFLOW_COUNT is %0d during sustained traffic", value));
    reg_read(REG_STATUS, value);
    if (value[INSTANT_ERROR] || value[UNDERFLOW]) fail($sformatf("STATUS %08h during sustained traffic", value));

    note("128-beat back-to-back burst");
    run_burst(32, figure);
    $display("FIGURE peak_beats_per_kcycle %0d", figure);

    wait_instants(300);
    stream_stop();
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    wait_drained();
    note($sformatf("%0d samples checked on the lanes, mean latency to the lane %0.1f ns",
                   samples_checked, latency_sum / real'(latency_count)));
  endtask

  // UNDERFLOW_COUNT against the zero slots seen since the last clear
  task automatic check_underflow_count(string what);
    logic [31:0] value;
    longint seen_before;
    longint seen_after;
    seen_before = underflow_slots - underflow_base;
    reg_read(REG_UNDERFLOW_COUNT, value);
    seen_after = underflow_slots - underflow_base;
    // The block counts a slot when it starts and the bench when its last byte is in, and a clear
    // lands somewhere inside its write, so the count may lag by the slots of one AXI write.
    if (longint'(value) < seen_before - 8 || longint'(value) > seen_after + 2)
      fail($sformatf("UNDERFLOW_COUNT %s reads %0d, the lanes sent %0d to %0d zero slots", what, value, seen_before, seen_after));
    else
      note($sformatf("UNDERFLOW_COUNT %s reads %0d, %0d to %0d zero slots seen", what, value, seen_before, seen_after));
  endtask

  task automatic run_peak();
    int figure;
    longint start_beats;
    logic [63:0] start_cycle;
    startup();
    set_random_taps();
    stream_start(STREAM_PACED);
    wait_instants(200);

    note("128-beat burst on the paced stream");
    run_burst(32, figure);
    $display("FIGURE peak_beats_per_kcycle %0d", figure);
    if (figure < 1000) note($sformatf("the 128-beat burst stalled: %0d beats per 1000 cycles", figure));
    wait_instants(100);

    note("256-beat burst, throttled by cfr_ready");
    run_burst(64, figure);
    note($sformatf("256 beats at %0d beats per 1000 cycles", figure));
    wait_instants(100);

    note("full-rate offer for 2 us, accepted at the lane rate");
    stream_stop();
    wait_drained();
    period_beats.delete();
    for (int n = 0; n < 64; n++) begin
      beat_t beat;
      beat.gap = 0;
      beat.antenna = 2'(n % 4);
      beat.data = random_sample();
      period_beats.push_back(beat);
    end
    period_position = 0;
    stream_start(STREAM_PERIOD_FULL);
    wait (lanes_started);
    start_beats = beats_accepted;
    start_cycle = core_cycle;
    #2000.0;
    figure = int'(real'(beats_accepted - start_beats) * 1000.0 / real'(core_cycle - start_cycle));
    note($sformatf("%0d beats per 1000 cycles accepted at full offer", figure));
    if (figure < 860 || figure > 900) fail($sformatf("full offer accepted %0d beats per 1000 cycles, expected the lane rate of 878", figure));
    stream_stop();
    wait_drained();

    note("restart from underflow");
    stream_start(STREAM_PACED);
    wait_instants(100);
    stream_stop();
    wait_drained();
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [15:0] first;
    logic [15:0] last;
    logic [15:0] unmapped [10];
    logic [15:0] capture_ends [4];
    int existing;
    unmapped = '{16'h002C, 16'h0030, 16'h0080, 16'h00FC, 16'h0180, 16'h0200, 16'h0FFC, 16'h3000, 16'h7FF0, 16'hFFFC};
    capture_ends = '{REFERENCE_WINDOW, REFERENCE_WINDOW + 16'h7FC, OBSERVATION_WINDOW, OBSERVATION_WINDOW + 16'h7FC};
    startup();

    note("register reset values");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONFIG, 32'h1, "CONFIG");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(REG_UNDERFLOW_COUNT, 32'h0, "UNDERFLOW_COUNT");
    expect_register(REG_LEARN_CONTROL, LEARN_CONTROL_RESET, "LEARN_CONTROL");
    expect_register(REG_LEARN_STATUS, 32'h0, "LEARN_STATUS");
    expect_register(REG_OBS_DELAY, 32'h0, "OBS_DELAY");
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN");
    expect_register(REG_TABLE_CONTROL, 32'h0, "TABLE_CONTROL");
    expect_register(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS");
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++) expect_register(tap_address(a, side, k), 32'h0, "XTALK_TAP");
    if (irq !== 1'b0) fail("irq is not 0 after reset");

    note("read and write every RW register");
    reg_write(REG_CONFIG, 32'hFFFF_FFFE);
    expect_register(REG_CONFIG, 32'h0, "CONFIG");
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_register(REG_CONFIG, 32'h1, "CONFIG");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_write(REG_LEARN_CONTROL, 32'h3FFF_FFFF);
    expect_register(REG_LEARN_CONTROL, 32'h0000_3F03, "LEARN_CONTROL");
    reg_write(REG_LEARN_CONTROL, 32'h0000_2A02);
    expect_register(REG_LEARN_CONTROL, 32'h0000_2A02, "LEARN_CONTROL");
    reg_write(REG_LEARN_CONTROL, LEARN_CONTROL_RESET);
    reg_write(REG_OBS_DELAY, 32'hFFFF_FFFF);
    expect_register(REG_OBS_DELAY, 32'h0000_FFFF, "OBS_DELAY");
    reg_write(REG_OBS_DELAY, 32'h0000_5A5A);
    expect_register(REG_OBS_DELAY, 32'h0000_5A5A, "OBS_DELAY");
    reg_write(REG_LOOP_GAIN, 32'h8001_7FFE);
    expect_register(REG_LOOP_GAIN, 32'h8001_7FFE, "LOOP_GAIN");
    reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);

    note("crosstalk taps: existing taps hold their value, the others read 0");
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++) reg_write(tap_address(a, side, k), 32'hFFFF_0000 | 32'(16'hA5C3 ^ 16'(a * 64 + side * 16 + k)));
    existing = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++) begin
          if (tap_exists(a, side, k)) begin
            expect_register(tap_address(a, side, k), 32'(16'hA5C3 ^ 16'(a * 64 + side * 16 + k)), "XTALK_TAP");
            existing++;
          end else begin
            expect_register(tap_address(a, side, k), 32'h0, "XTALK_TAP that does not exist");
          end
          reg_write(tap_address(a, side, k), 32'h0);
        end
    note($sformatf("%0d of 32 tap addresses hold a tap at XTALK_TAPS = %0d", existing, XTALK_TAPS));

    note("read-only registers, strobes and unmapped addresses");
    expect_response(1, REG_ID, 32'h0, 4'hF, SLVERR, "RO register");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_response(1, REG_LEARN_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "RO register");
    expect_register(REG_LEARN_STATUS, 32'h0, "LEARN_STATUS after a write");
    expect_response(1, REG_TABLE_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "RO register");
    expect_register(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS after a write");
    expect_response(1, REG_UNDERFLOW_COUNT, 32'h0, 4'hF, OKAY, "UNDERFLOW_COUNT clear");
    expect_response(1, REG_TABLE_CONTROL, 32'h0, 4'hF, OKAY, "TABLE_CONTROL without a swap");
    expect_register(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS after a write of 0 to TABLE_CONTROL");
    expect_response(1, REG_CONFIG, 32'h0, 4'b0001, SLVERR, "partial strobe");
    expect_response(1, REG_CONFIG, 32'h0, 4'b0000, SLVERR, "empty strobe");
    expect_response(1, REG_CONFIG, 32'h0, 4'b1110, SLVERR, "partial strobe");
    expect_response(1, REG_CONFIG, 32'h0, 4'b0111, SLVERR, "partial strobe");
    expect_register(REG_CONFIG, 32'h1, "CONFIG after partial-strobe writes");
    expect_response(1, table_address(1, 0, 3), 32'h1234_5678, 4'b0011, SLVERR, "partial strobe to the table window");
    expect_response(1, REG_LOOP_GAIN + 16'h2, 32'h0, 4'hF, OKAY, "address bits [1:0] ignored");
    expect_register(REG_LOOP_GAIN, 32'h0, "LOOP_GAIN written through an unaligned address");
    reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    expect_register(REG_ID + 16'h3, ID_VALUE, "ID through an unaligned address");
    foreach (unmapped[n]) begin
      expect_response(0, unmapped[n], 32'h0, 4'hF, DECERR, "unmapped address");
      expect_response(1, unmapped[n], 32'hFFFF_FFFF, 4'hF, DECERR, "unmapped address");
    end
    expect_register(REG_CONFIG, 32'h1, "CONFIG after unmapped writes");

    note("first and last word of every table and of both capture windows");
    for (int a = 0; a < ANTENNAS; a++)
      for (int t = 0; t < 2; t++) begin
        first = table_address(a, t, 0);
        last = table_address(a, t, ENTRIES - 1);
        axi_write(first, pack(1000 * a + 100 * t + 1, -1), 4'hF, response);
        if (response !== OKAY) fail($sformatf("table write to 0x%04h answered %0d", first, response));
        else if (2 * (axi_latency + 1) > 24) fail($sformatf("table write to 0x%04h took %0d clk_cfg cycles", first, axi_latency));
        axi_write(last, pack(1000 * a + 100 * t + 2, -2), 4'hF, response);
        if (response !== OKAY) fail($sformatf("table write to 0x%04h answered %0d", last, response));
        shadow_write(a, t, 0, pack(1000 * a + 100 * t + 1, -1));
        shadow_write(a, t, ENTRIES - 1, pack(1000 * a + 100 * t + 2, -2));
      end
    for (int a = 0; a < ANTENNAS; a++)
      for (int t = 0; t < 2; t++) begin
        axi_read(table_address(a, t, 0), value, response);
        if (response !== OKAY || value !== pack(1000 * a + 100 * t + 1, -1))
          fail($sformatf("table 0x%04h reads %08h (%0d)", table_address(a, t, 0), value, response));
        if (2 * (axi_latency + 1) > 24) fail($sformatf("table read of 0x%04h took %0d clk_cfg cycles", table_address(a, t, 0), axi_latency));
        axi_read(table_address(a, t, ENTRIES - 1), value, response);
        if (response !== OKAY || value !== pack(1000 * a + 100 * t + 2, -2))
          fail($sformatf("table 0x%04h reads %08h (%0d)", table_address(a, t, ENTRIES - 1), value, response));
      end
    for (int n = 0; n < 16; n++) begin
      int a;
      int t;
      int e;
      a = random_range(0, 3);
      t = random_range(0, 1);
      e = random_range(1, ENTRIES - 2);
      value = random_word();
      table_write(a, t, e, value);
      axi_read(table_address(a, t, e), read_value, response);
      if (response !== OKAY || read_value !== value)
        fail($sformatf("table 0x%04h reads %08h after a write of %08h", table_address(a, t, e), read_value, value));
    end
    foreach (capture_ends[n]) begin
      axi_read(capture_ends[n], value, response);
      if (response !== OKAY) fail($sformatf("capture read of 0x%04h answered %0d", capture_ends[n], response));
      if (2 * (axi_latency + 1) > 24) fail($sformatf("capture read of 0x%04h took %0d clk_cfg cycles", capture_ends[n], axi_latency));
      expect_response(1, capture_ends[n], 32'h0, 4'hF, SLVERR, "write to the capture window");
    end

    note("STATUS write-1-to-clear and irq");
    push_beat(0, 1, random_sample());
    repeat (60) @(posedge clk_core);
    expect_register(REG_STATUS, 32'h1, "STATUS after a lone antenna-1 beat");
    if (irq !== 1'b0) fail("irq is 1 with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge clk_cfg);
    if (irq !== 1'b1) fail("irq is 0 with INSTANT_ERROR set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1E);
    repeat (4) @(posedge clk_cfg);
    if (irq !== 1'b0) fail("irq is 1 with only other bits enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_STATUS, 32'h1E);
    expect_register(REG_STATUS, 32'h1, "STATUS after writing 0 to its set bit");
    reg_write(REG_STATUS, 32'h1);
    instant_error_expected = 0;
    expect_register(REG_STATUS, 32'h0, "STATUS after write-1-to-clear");
    repeat (4) @(posedge clk_cfg);
    if (irq !== 1'b0) fail("irq stays 1 after STATUS was cleared");

    note("read and write in the same cycle: the write is served first");
    reg_write(REG_OBS_DELAY, 32'h0000_1111);
    fork
      axi_write(REG_OBS_DELAY, 32'h0000_2222, 4'hF, response);
      axi_read(REG_OBS_DELAY, read_value, read_response);
    join
    if (response !== OKAY || read_response !== OKAY || read_value !== 32'h0000_2222)
      fail($sformatf("simultaneous read returned %08h (%0d), expected the new value 00002222", read_value, read_response));

    note("a swap exchanges the halves seen through the window");
    for (int e = 0; e < 4; e++) table_write(3, 0, e, pack(e + 11, e + 22));
    stream_start(STREAM_PACED);
    swap_tables(4'b1000);
    confirm_tables("software swap");
    for (int e = 0; e < 4; e++) table_write(3, 0, e, pack(e + 33, e + 44));
    for (int e = 0; e < 4; e++) begin
      axi_read(table_address(3, 0, e), value, response);
      if (value !== pack(e + 33, e + 44)) fail($sformatf("shadow entry %0d reads %08h after the swap", e, value));
    end
    swap_tables(4'b1000);
    confirm_tables("swap back");
    for (int e = 0; e < 4; e++) begin
      axi_read(table_address(3, 0, e), value, response);
      if (value !== pack(e + 11, e + 22)) fail($sformatf("shadow entry %0d reads %08h after the second swap", e, value));
    end
    stream_stop();
    wait_drained();

    note("underflow: count and status");
    for (int n = 0; n < 4; n++) push_instant();
    wait_drained();
    repeat (200) @(posedge clk_core);
    check_underflow_count("after the stream stopped");
    reg_read(REG_STATUS, value);
    if (value[UNDERFLOW] !== 1'b1) fail($sformatf("STATUS %08h without UNDERFLOW after underflow", value));
    reg_write(REG_IRQ_ENABLE, 32'h2);
    repeat (4) @(posedge clk_cfg);
    if (irq !== 1'b1) fail("irq is 0 with UNDERFLOW set and enabled");
    underflow_base = underflow_slots;
    reg_write(REG_UNDERFLOW_COUNT, 32'h0);
    check_underflow_count("after a clear");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_STATUS, 32'h1F);
    instant_error_expected = 0;
  endtask

  task automatic run_learn();
    string cases [2];
    int modes [2];
    int strides [2];
    int alignment [2];
    real latency [2];
    cases = '{"learn_unity", "learn_saturate"};
    modes = '{STREAM_PERIOD_FULL, STREAM_PERIOD_PACED};
    strides = '{1, 8};
    foreach (cases[n]) model_check_learning(cases[n]);
    startup();
    reg_write(REG_OBS_DELAY, OBS_DELAY_SETTING);

    // The first case runs at full offer, the second paced after rst_obs_n alone
    foreach (cases[n]) begin
      if (n > 0) begin
        note("rst_obs_n alone, then a pass that depends on the observation parity");
        pulse_obs_reset();
      end
      run_learning_case(cases[n], modes[n], strides[n], alignment[n], latency[n]);
    end

    if (alignment[0] != 9 && alignment[1] != 9)
      note($sformatf("pairing at full offer (lane latency %0.1f ns): offset %0d; paced (%0.1f ns): offset %0d",
                     latency[0], -alignment[0], latency[1], -alignment[1]));
    run_ramp_pass(0);
    stream_stop();
    wait_drained();
  endtask

  task automatic run_learn_errors();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [1:0] response;
    int refused_half;
    startup();
    reg_write(REG_OBS_DELAY, OBS_DELAY_SETTING);
    reg_write(REG_LOOP_GAIN, 32'h3C00_0200);
    obs_gain = pack(UNITY, 0);
    stream_start(STREAM_PACED);
    wait_instants(100);
    raise_fill();

    note("window access, swap and START during a pass on antenna 0");
    clear_status();
    start_pass(0, 24);
    wait_step(1, 2000.0);
    expect_response(1, table_address(0, 0, 5), 32'h1111_2222, 4'hF, SLVERR, "table write to the pass antenna");
    expect_response(0, table_address(0, 1, 7), 32'h0, 4'hF, SLVERR, "table read of the pass antenna");
    table_write(3, 0, 5, 32'h1234_4321);
    axi_read(table_address(3, 0, 5), value, response);
    if (response !== OKAY || value !== 32'h1234_4321) fail($sformatf("antenna 3 table reads %08h (%0d) during a pass on 0", value, response));
    expect_response(0, REFERENCE_WINDOW, 32'h0, 4'hF, SLVERR, "capture read while busy");
    expect_response(0, OBSERVATION_WINDOW + 16'h10, 32'h0, 4'hF, SLVERR, "capture read while busy");
    refused_half = final_half(0);
    reg_write(REG_TABLE_CONTROL, 32'b1001);
    pending_flips[3]++;
    reg_read(REG_STATUS, status);
    if (!status[SWAP_REFUSED]) fail($sformatf("STATUS %08h without SWAP_REFUSED after a swap of the pass antenna", status));
    confirm_tables("refused swap");
    reg_write(REG_LEARN_CONTROL, 32'h8000_1802);
    reg_read(REG_LEARN_STATUS, value);
    if (!value[0] || value[5:4] != 0) fail($sformatf("LEARN_STATUS %08h after START while busy", value));
    reg_write(REG_LEARN_CONTROL, 32'h4000_1800);
    expect_pass_failure(0, FAIL_ABORT, "ABORT");
    if (final_half(0) != refused_half) fail("antenna 0 tables swapped after a refused swap and ABORT");
    clear_status();

    note("rst_tx_n during the capture");
    start_pass(1, 24);
    wait_step(2, 4000.0);
    pulse_tx_reset();
    expect_pass_failure(1, FAIL_TX_RESET, "rst_tx_n during capture");
    raise_fill();

    note("rst_obs_n during the capture");
    wait_instants(50);
    start_pass(2, 24);
    wait_step(2, 4000.0);
    pulse_obs_reset();
    expect_pass_failure(2, FAIL_OBS_RESET, "rst_obs_n during capture");

    // The reset meets a cycle that pushes an observation sample at one of the two parities
    for (int parity = 0; parity < 2; parity++) begin
      note($sformatf("rst_obs_n while observation samples are stored, parity %0d", parity));
      wait_instants(20);
      start_pass(2, 24);
      wait_step(2, 4000.0);
      #600.0;
      if (parity == 1) @(posedge clk_obs);
      pulse_obs_reset();
      expect_pass_failure(2, FAIL_OBS_RESET, "rst_obs_n while observation samples are stored");
    end

    note("underflow during the capture");
    start_pass(0, 24);
    wait_step(2, 4000.0);
    stream_stop();
    #200.0;
    stream_start(STREAM_PACED);
    expect_pass_failure(0, FAIL_UNDERFLOW, "underflow during capture");
    raise_fill();

    note("the marked sample discarded by broken instants");
    wait_instants(50);
    stream_start(STREAM_BROKEN);
    start_pass(3, 24);
    wait_step(2, 4000.0);
    #400.0;
    stream_start(STREAM_PACED);
    expect_pass_failure(3, FAIL_KILLED, "marked sample discarded");

    note("one broken instant during the capture");
    wait_instants(50);
    clear_status();
    start_pass(2, 24);
    wait_step(2, 4000.0);
    #300.0;
    push_broken_instant();
    expect_pass_failure(2, FAIL_KILLED, "broken instant during capture");
    instant_error_expected = 1;
    reg_read(REG_STATUS, value);
    if (!value[INSTANT_ERROR]) fail($sformatf("STATUS %08h without INSTANT_ERROR", value));

    // Every beat is discarded from START on, so the marked sample is one of them
    note("the marked sample itself discarded");
    wait_instants(20);
    clear_status();
    stream_start(STREAM_CUT);
    start_pass(1, 24);
    expect_pass_failure(1, FAIL_KILLED, "marked sample itself discarded");
    reg_read(REG_STATUS, value);
    if (!value[INSTANT_ERROR]) fail($sformatf("STATUS %08h without INSTANT_ERROR after cut instants", value));
    stream_start(STREAM_PACED);
    raise_fill();
    clear_status();

    run_ramp_pass(63);
    stream_stop();
    wait_drained();
  endtask

  // A pass on a full-scale corner against a falling observation ramp
  // Antenna 0 carries (32767, 32767), beyond the top envelope index, so every pair updates
  // T0[127] and T1[127]. The observation falls by 8 every sample while the reference is
  // constant, so E(d) rises with d and the pass must take -1. With a unity loop gain the
  // error is (32767 - oI, 0), so u is (+, -) in every pair: MU_SHIFT 0 drives both entries
  // to (32767, -32768), and MU_SHIFT 34 and above round every update to zero.
  task automatic run_ramp_pass(int shift);
    logic [31:0] status;
    logic [31:0] learn_status;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] observed [8];
    string what;
    int entries [5];
    beat_t beat;
    entries = '{0, 1, 64, 126, 127};
    what = $sformatf("MU_SHIFT %0d pass", shift);

    note($sformatf("a pass with MU_SHIFT %0d, a full-scale reference and a falling observation", shift));
    for (int k = 0; k < XTALK_TAPS; k++) set_tap(0, 1, k, 16'h0);
    period_beats.delete();
    for (int n = 0; n < 64; n++) begin
      beat.gap = 0;
      beat.antenna = 2'(n % 4);
      beat.data = (n % 4 == 0) ? pack(32767, 32767) : random_sample();
      period_beats.push_back(beat);
    end
    period_position = 0;
    stream_start(STREAM_PERIOD_PACED);
    wait_instants(40);
    reg_write(REG_LOOP_GAIN, pack(UNITY, 0));
    model_loop_gain = pack(UNITY, 0);

    // The model's fill with the two saturated entries stands in for the trained tables
    fill_tables(0);
    if (shift < 34)
      for (int t = 0; t < 2; t++) trained[t][ENTRIES - 1] = pack(32767, -32768);
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < ENTRIES; e++) shadow_write(0, t, e, trained[t][e]);
    pending_flips[0]++;

    clear_status();
    obs_ramp_value = 30000;
    obs_ramp = 1;
    start_pass(0, shift);
    wait_pass_end(status, learn_status, 40000.0);
    obs_ramp = 0;
    if (!status[PASS_DONE] || status[PASS_FAILED])
      fail($sformatf("%s: STATUS %08h, LEARN_STATUS %08h, expected PASS_DONE", what, status, learn_status));
    else if (learn_status !== 32'h0000_00C0)
      fail($sformatf("%s: LEARN_STATUS %08h, expected 000000c0 (antenna 0, offset -1)", what, learn_status));
    else
      note($sformatf("%s done, LEARN_STATUS %08h", what, learn_status));
    confirm_tables(what);

    // Check the ends of both captures
    foreach (observed[n]) begin
      reg_read(REFERENCE_WINDOW + 16'(4 * (n < 4 ? n : CAPTURE - 8 + n)), value);
      if (value !== pack(32767, 32767)) fail($sformatf("%s: reference sample reads %08h, expected 7fff7fff", what, value));
      reg_read(OBSERVATION_WINDOW + 16'(4 * (n < 4 ? n : CAPTURE - 8 + n)), observed[n]);
    end
    first = observed[0];
    foreach (observed[n]) begin
      value = pack(word_i(first) - 8 * (n < 4 ? n : CAPTURE - 8 + n), 32767);
      if (observed[n] !== value)
        fail($sformatf("%s: observation sample %0d reads %08h, expected %08h", what, n < 4 ? n : CAPTURE - 8 + n, observed[n], value));
    end

    // Bring the pass's half into the shadow and read it
    // Antenna 0 reads only entry 127 from now on, so that entry of the half that becomes
    // active is loaded first.
    table_write(0, 0, ENTRIES - 1, pack(UNITY, 0));
    table_write(0, 1, ENTRIES - 1, 0);
    swap_tables(4'b0001);
    confirm_tables({what, ", swap back"});
    foreach (entries[n])
      for (int t = 0; t < 2; t++) begin
        reg_read(table_address(0, t, entries[n]), value);
        if (value !== trained[t][entries[n]])
          fail($sformatf("%s: T%0d[%0d] reads %08h, expected %08h", what, t, entries[n], value, trained[t][entries[n]]));
      end
    swap_tables(4'b0001);
    confirm_tables({what, ", trained tables active"});
  endtask

  // Patterns of broken instants for the error run
  task automatic inject_pattern(int kind);
    case (kind)
      0: begin  // missing antenna
        push_beat(0, 0, random_sample());
        push_beat(0, 1, random_sample());
        push_beat(0, 3, random_sample());
      end
      1: begin  // gap inside an instant
        push_beat(0, 0, random_sample());
        push_beat(0, 1, random_sample());
        push_beat(1, 0, 0);
        push_beat(0, 2, random_sample());
        push_beat(0, 3, random_sample());
      end
      2: begin  // out-of-order index
        push_beat(0, 0, random_sample());
        push_beat(0, 2, random_sample());
        push_beat(0, 1, random_sample());
        push_beat(0, 3, random_sample());
      end
      3: begin  // lone beat with no instant open
        push_beat(0, 2, random_sample());
      end
      4: begin  // index 0 restarting an open instant
        push_beat(0, 0, random_sample());
        push_beat(0, 1, random_sample());
        push_instant();
      end
      5: begin  // gap right after antenna 0
        push_beat(0, 0, random_sample());
        push_beat(1, 0, 0);
        push_beat(0, 1, random_sample());
        push_beat(0, 2, random_sample());
        push_beat(0, 3, random_sample());
      end
      default: begin  // instant cut before antenna 3
        push_beat(0, 0, random_sample());
        push_beat(0, 1, random_sample());
        push_beat(0, 2, random_sample());
        push_beat(1, 0, 0);
        push_beat(0, 3, random_sample());
      end
    endcase
  endtask

  task automatic run_errors();
    logic [31:0] value;
    model_check_case("dp_broken");
    startup();
    run_datapath_case("dp_broken", 1);
    reg_read(REG_STATUS, value);
    if (!value[INSTANT_ERROR]) fail($sformatf("STATUS %08h without INSTANT_ERROR after case dp_broken", value));
    clear_status();

    note("own broken instants inside a paced stream");
    set_random_taps();
    stream_start(STREAM_PACED);
    wait_instants(150);
    reg_read(REG_STATUS, value);
    if (value[INSTANT_ERROR]) fail("INSTANT_ERROR set by whole instants");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int kind = 0; kind < 7; kind++) begin
      inject_pattern(kind);
      wait_instants(20);
      reg_read(REG_STATUS, value);
      if (!value[INSTANT_ERROR]) fail($sformatf("STATUS %08h without INSTANT_ERROR after pattern %0d", value, kind));
      if (irq !== 1'b1) fail($sformatf("irq is 0 after pattern %0d with INSTANT_ERROR enabled", kind));
      reg_write(REG_STATUS, 32'h1);
      instant_error_expected = 0;
      wait_instants(10);
      reg_read(REG_STATUS, value);
      if (value[INSTANT_ERROR]) fail($sformatf("INSTANT_ERROR set again after pattern %0d by whole instants", kind));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    stream_stop();
    wait_drained();
    note($sformatf("%0d samples checked on the lanes", samples_checked));
  endtask

  // Envelope sweep across every index step and the corners
  task automatic push_sweep_instant(logic [31:0] sample);
    push_beat(0, 0, sample);
    push_beat(0, 1, random_sample());
    push_beat(0, 2, random_sample());
    push_beat(0, 3, random_sample());
  endtask

  task automatic run_full_scale();
    int magnitude;
    int diagonal;
    logic [31:0] corners [12];
    int deltas [6];
    string cases [4];
    deltas = '{-2, -1, 0, 1, 2, 128};
    cases = '{"dp_identity", "dp_fullscale", "dp_taps", "dp_tables"};
    foreach (cases[n]) model_check_case(cases[n]);
    startup();

    // Each case starts from zero histories
    foreach (cases[n]) begin
      if (n > 0) pulse_core_reset();
      run_datapath_case(cases[n], 0);
      if (cases[n] == "dp_fullscale" && (!observed_word.exists(case_serial_base + 1) || observed_word[case_serial_base + 1] !== 32'h7FFF_0000))
        fail("R4: lane 1's first sample of case dp_fullscale is not 7fff0000");
    end

    note("envelope index sweep on antenna 0 with a distinct gain per entry");
    for (int k = 0; k < XTALK_TAPS; k++) set_tap(0, 1, k, 16'h0);
    for (int e = 0; e < ENTRIES; e++) begin
      if (e >= 100 && e < 110) table_write(0, 0, e, pack(-32768 + e, 64 * (e - 105)));
      else if (e >= 110) table_write(0, 0, e, pack(32767 - e, -32 * (e - 118)));
      else table_write(0, 0, e, pack(8192 + 96 * e, 4096 - 64 * e));
      table_write(0, 1, e, pack(256 * ((e % 9) - 4), 128 * ((e % 5) - 2)));
    end
    swap_tables(4'b0001);
    set_bypass(0);
    saturated_high = 0;
    saturated_low = 0;
    corners[0] = pack(32767, 32767);
    corners[1] = pack(-32768, -32768);
    corners[2] = pack(-32768, 32767);
    corners[3] = pack(32767, -32768);
    corners[4] = pack(-32768, 0);
    corners[5] = pack(0, -32768);
    corners[6] = pack(0, 0);
    corners[7] = pack(1, 0);
    corners[8] = pack(-1, -1);
    corners[9] = pack(32767, 0);
    corners[10] = pack(0, 32767);
    corners[11] = pack(23170, -23170);
    foreach (corners[n]) push_sweep_instant(corners[n]);
    for (int e = 0; e < ENTRIES; e++) begin
      foreach (deltas[n]) begin
        magnitude = 256 * e + deltas[n];
        if (magnitude < 0) magnitude = 0;
        if (magnitude > 32767) magnitude = 32767;
        diagonal = int'(real'(magnitude) * 0.70710678);
        case (n % 4)
          0: push_sweep_instant(pack(magnitude, 0));
          1: push_sweep_instant(pack(0, -magnitude));
          2: push_sweep_instant(pack(-diagonal, diagonal));
          default: push_sweep_instant(pack(diagonal, -diagonal));
        endcase
      end
      while (source_queue.size() >= 64) @(posedge clk_core);
    end
    wait_drained();
    confirm_tables("sweep tables");
    note($sformatf("outputs at +32767: %0d, at -32768: %0d", saturated_high, saturated_low));
    if (saturated_high == 0 || saturated_low == 0) fail("the sweep never saturated the output stage in both directions");
  endtask

  // Reset behaviour
  task automatic expect_reset_values(string what);
    expect_register(REG_CONFIG, 32'h1, {what, ": CONFIG"});
    expect_register(REG_STATUS, 32'h0, {what, ": STATUS"});
    expect_register(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    expect_register(REG_LEARN_CONTROL, LEARN_CONTROL_RESET, {what, ": LEARN_CONTROL"});
    expect_register(REG_OBS_DELAY, 32'h0, {what, ": OBS_DELAY"});
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, {what, ": LOOP_GAIN"});
    expect_register(REG_TABLE_STATUS, expected_table_status(), {what, ": TABLE_STATUS"});
    expect_register(REG_LEARN_STATUS, 32'h0, {what, ": LEARN_STATUS"});
    expect_register(REG_UNDERFLOW_COUNT, 32'h0, {what, ": UNDERFLOW_COUNT"});
    for (int a = 0; a < ANTENNAS; a++)
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++) expect_register(tap_address(a, side, k), 32'h0, {what, ": XTALK_TAP"});
  endtask

  // The first beat offered after a reset must reach the lanes
  task automatic expect_first_instant(string what);
    wait_instants(40);
    repeat (100) @(posedge clk_core);
    if (!observed_word.exists(first_serial_after_reset))
      fail($sformatf("%s: the first beat accepted after the reset never reached the lanes", what));
    else if (beat_log[first_serial_after_reset].antenna != 0)
      fail($sformatf("%s: the first beat accepted after the reset is not antenna 0", what));
  endtask

  task automatic run_resets_alone();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    startup();
    set_random_taps();
    load_random_tables(2);
    swap_tables(4'b0100);
    set_bypass(0);
    reg_write(REG_OBS_DELAY, OBS_DELAY_SETTING);
    obs_gain = pack(UNITY, 0);
    stream_start(STREAM_PACED);
    confirm_tables("antenna 2 tables");
    wait_instants(150);

    note("rst_core_n alone during a pass and an outstanding table read");
    clear_status();
    start_pass(1, 24);
    wait_step(2, 4000.0);
    fork
      axi_read(table_address(2, 1, 9), read_value, response);
      core_reset_assert();
    join
    if (response !== SLVERR || read_value !== 0)
      fail($sformatf("table read outstanding at rst_core_n answered %0d with %08h, expected SLVERR and 0", response, read_value));
    #(40.0 - ($realtime - core_reset_since));
    core_reset_release();
    axi_read(table_address(2, 0, 3), read_value, response);
    if (response === OKAY && read_value !== table_word[2][1 - final_half(2)][0][3] && table_known[2][1 - final_half(2)][0][3])
      fail($sformatf("table read in the first cycle after rst_core_n returned %08h", read_value));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("table read in the first cycle after rst_core_n answered %0d", response));
    expect_pass_failure(1, FAIL_CORE_RESET, "rst_core_n during a pass");
    expect_register(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS after rst_core_n");
    expect_first_instant("rst_core_n");
    axi_read(table_address(2, 0, 3), read_value, response);
    if (response !== OKAY) fail($sformatf("table read after rst_core_n answered %0d", response));
    wait_instants(100);

    note("rst_tx_n alone");
    pulse_tx_reset();
    expect_first_instant("rst_tx_n");
    wait_instants(100);

    note("rst_obs_n alone during a capture");
    start_pass(3, 24);
    wait_step(2, 4000.0);
    pulse_obs_reset();
    expect_pass_failure(3, FAIL_OBS_RESET, "rst_obs_n during capture");
    wait_instants(100);
    swap_tables(4'b0100);
    confirm_tables("antenna 2 tables before rst_cfg_n");

    note("rst_cfg_n alone with a write in progress");
    fork
      axi_write(REG_OBS_DELAY, 32'h0000_0033, 4'hF, response);
      cfg_reset_assert();
    join
    while ($realtime < last_reset_time + 40.0) @(posedge clk_cfg);
    #(0.03 * cfg_period);
    cfg_reset_release();
    #(0.03 * cfg_period);
    axi_read(REG_CONFIG, value, response);
    if (response !== OKAY || value !== 32'h1)
      fail($sformatf("CONFIG read in the first cycle after rst_cfg_n returned %08h (%0d)", value, response));
    expect_reset_values("after rst_cfg_n");
    wait_instants(100);
    cfg_reset_window_writes();
    wait_instants(40);
    stream_stop();
    wait_drained();
    note($sformatf("%0d samples checked on the lanes", samples_checked));
  endtask

  // rst_cfg_n at successive points of a table window write
  // No read is in progress, so the write must land exactly when its address and data handshakes
  // completed before the first clk_cfg edge that samples rst_cfg_n low. Nothing else in the window
  // may change.
  task automatic cfg_reset_window_writes();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] expected;
    logic [1:0] response;
    bit must_land;
    int entry;
    int landed;
    string pattern;
    string expected_pattern;
    landed = 0;
    pattern = "";
    expected_pattern = "";
    note("rst_cfg_n during table window writes");
    for (int n = 0; n < 8; n++) begin
      entry = 20 + 2 * n;
      previous = random_word();
      written = ~previous;
      table_write(1, 0, entry, previous);
      table_write(1, 0, entry + 1, previous ^ 32'h0F0F_0F0F);
      table_write(1, 1, entry, previous ^ 32'hF0F0_F0F0);
      fork
        axi_write(table_address(1, 0, entry), written, 4'hF, response);
        begin
          repeat (n) @(posedge clk_cfg);
          cfg_reset_assert();
        end
      join
      while ($realtime < last_reset_time + 40.0) @(posedge clk_cfg);
      #(0.03 * cfg_period);
      cfg_reset_release();
      repeat (2) @(posedge clk_cfg);

      // Expect the outcome from the handshake edge and the reset edge
      must_land = cut_write_lands(write_accept_edge, cfg_reset_edge);
      expected = must_land ? written : previous;
      expected_pattern = {expected_pattern, must_land ? "L" : "-"};
      if (must_land) shadow_write(1, 0, entry, written);

      // Read the entry and its neighbours in the window
      reg_read(table_address(1, 0, entry), value);
      if (value === written) begin
        landed++;
        pattern = {pattern, "L"};
      end else begin
        pattern = {pattern, "-"};
      end
      if (value !== expected)
        fail({$sformatf("rst_cfg_n %0d during a table write: T0[%0d] reads %08h, expected %08h", n, entry, value, expected),
              $sformatf(" (handshakes at clk_cfg edge %0d, rst_cfg_n first sampled low at edge %0d)",
                        write_accept_edge, cfg_reset_edge)});
      reg_read(table_address(1, 0, entry + 1), value);
      if (value !== (previous ^ 32'h0F0F_0F0F))
        fail($sformatf("rst_cfg_n %0d during a table write: T0[%0d] changed to %08h", n, entry + 1, value));
      reg_read(table_address(1, 1, entry), value);
      if (value !== (previous ^ 32'hF0F0_F0F0))
        fail($sformatf("rst_cfg_n %0d during a table write: T1[%0d] changed to %08h", n, entry, value));
    end
    note($sformatf("%0d of 8 interrupted table writes landed (%s, expected %s, rst_cfg_n one clk_cfg cycle later each time)",
                   landed, pattern, expected_pattern));
  endtask

  // Window accesses across rst_cfg_n while antenna 0's table is read in every cycle
  // Each round holds its own waiting access, so that an access answered late on one round
  // cannot hide the outcome of the next.
  task automatic run_window_reset();
    startup();
    set_random_taps();
    load_random_tables(0);
    swap_tables(4'b0001);
    set_bypass(0);
    stream_start(STREAM_PACED);
    confirm_tables("antenna 0 tables");
    for (int e = 99; e <= 101; e++)
      for (int t = 0; t < 2; t++) table_write(1, t, e, random_word());
    wait_instants(50);

    window_reset_round("waiting write, then a write elsewhere and a read of the waiting entry", 1, 40,
                       table_address(0, 0, 41), 0, table_address(0, 0, 40), 0, 0);
    window_reset_round("waiting write, then a write and a read of one other entry", 1, 50,
                       table_address(0, 0, 51), 0, table_address(0, 0, 51), 1, 0);
    window_reset_round("waiting read, then a write and a read of one other entry", 0, 60,
                       table_address(0, 0, 61), 0, table_address(0, 0, 61), 1, 0);
    window_reset_round("waiting write, then a swap and a TABLE_STATUS read", 1, 80,
                       REG_TABLE_CONTROL, 32'h0000_0003, REG_TABLE_STATUS, 0, 0);
    window_reset_round("waiting write, then a pass start and a LEARN_STATUS read", 1, 90,
                       REG_LEARN_CONTROL, 32'h8000_1801, REG_LEARN_STATUS, 0, 0);
    window_reset_round("waiting write, then a write and a read of antenna 1's table", 1, 100,
                       table_address(1, 0, 100), 0, table_address(1, 0, 100), 0, 0);
    window_reset_round("waiting write, then a CONFIG write and a capture read", 1, 110,
                       REG_CONFIG, 32'h0, REFERENCE_WINDOW + 16'(4 * 110), 0, 0);
    window_reset_round("waiting write, then rst_core_n alone", 1, 70,
                       REG_OBS_DELAY, 32'h0000_0005, REG_OBS_DELAY, 1, 1);
    stream_stop();
    wait_drained();
    note($sformatf("%0d samples checked on the lanes", samples_checked));
  endtask

  // Offer one access and record its edges and answer
  task automatic offer_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output window_access_t access);
    access = '0;
    access.write = write;
    access.address = address;
    access.data = data;
    access.expected_response = OKAY;
    if (write) begin
      axi_write(address, data, 4'hF, access.response);
      access.offer_edge = write_offer_edge;
      access.handshake_edge = write_accept_edge;
      access.response_edge = write_response_edge;
    end else begin
      axi_read(address, access.read_data, access.response);
      access.offer_edge = read_offer_edge;
      access.handshake_edge = read_accept_edge;
      access.response_edge = read_response_edge;
    end
  endtask

  // One access waits for antenna 0's table through rst_cfg_n, and a write and a read follow in the
  // first cycle after the release while the table is still held. Register accesses come next, and
  // with core_reset rst_core_n is then pulsed alone. Once whole instants have freed the table, a
  // table write and read of antenna 0 are offered together, and every entry touched is read back.
  task automatic window_reset_round(string what, bit cut_write, int cut_entry, logic [15:0] write_address,
                                    logic [31:0] write_data, logic [15:0] read_address, bit read_written,
                                    bit core_reset);
    window_access_t waiting;
    window_access_t access;
    window_access_t read_access;
    window_access_t later [$];
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [63:0] release_edge;
    logic [63:0] stream_edge;
    logic [63:0] free_edge;
    logic [63:0] core_reset_edge;
    int entries [4];
    int offset;
    int gaps;
    int refused;
    int errors_before;
    int cycles;
    bit offers_done;
    string kind;

    note(what);
    errors_before = errors;

    // Restore taps and bypass with the stream stopped, since rst_cfg_n cleared them
    stream_stop();
    wait_drained();
    set_random_taps();
    set_bypass(0);
    stream_start(STREAM_PACED);

    // Load the entries while the table has free cycles
    entries = '{cut_entry - 1, cut_entry, cut_entry + 1, cut_entry + 2};
    foreach (entries[n])
      for (int t = 0; t < 2; t++) table_write(0, t, entries[n], random_word());
    wait_instants(20);

    // Keep antenna 0's table busy with a beat of index 0 in every cycle
    hold_antenna = 0;
    stream_start(STREAM_HOLD);
    repeat (40) @(posedge clk_core);
    hold_gaps = 0;

    // Start the access that will wait, then assert rst_cfg_n well after its handshakes
    kind = cut_write ? "write" : "read";
    waiting = '0;
    waiting.write = cut_write;
    waiting.address = table_address(0, 0, cut_entry);
    waiting.data = ~shadow_word(0, 0, cut_entry);
    write_accept_edge = NEVER;
    read_accept_edge = NEVER;
    fork
      if (cut_write) axi_write(waiting.address, waiting.data, 4'hF, response);
      else axi_read(waiting.address, read_value, response);
      begin
        cycles = 0;
        while ((cut_write ? write_accept_edge : read_accept_edge) == NEVER && cycles < 100) begin
          @(posedge clk_cfg);
          cycles++;
        end
        repeat (20) @(posedge clk_cfg);
        if ((cut_write ? write_response_edge : read_response_edge) != NEVER)
          fail($sformatf("%s: the waiting %s of T0[%0d] was answered while every cycle read the table", what, kind, cut_entry));
        cfg_reset_assert();
      end
    join
    waiting.handshake_edge = cut_write ? write_accept_edge : read_accept_edge;
    if (waiting.handshake_edge == NEVER)
      fail($sformatf("%s: the %s of T0[%0d] was never accepted", what, kind, cut_entry));
    if (!(cut_write ? write_dropped : read_dropped))
      fail($sformatf("%s: the waiting %s of T0[%0d] was answered, expected no response", what, kind, cut_entry));
    note($sformatf("%s of T0[%0d] accepted at clk_cfg edge %0d, rst_cfg_n first sampled low at edge %0d",
                   kind, cut_entry, waiting.handshake_edge, cfg_reset_edge));

    // Release at the minimum length
    #(40.0 - ($realtime - last_reset_time));
    cfg_reset_release();
    release_edge = cfg_cycle + 1;
    core_reset_edge = NEVER;
    offers_done = 0;
    if (write_address >= TABLE_WINDOW) begin
      offset = int'(write_address - TABLE_WINDOW);
      do write_data = random_word();
      while (write_data == shadow_word(offset / 1024, (offset / 512) % 2, (offset / 4) % 128) || write_data == waiting.data);
    end
    fork
      begin
        // Offer a write and a read in the first cycle after the release
        fork
          begin
            offer_access(1, write_address, write_data, access);
            if (write_address == REG_CONFIG) model_bypass = write_data[0];
          end
          offer_access(0, read_address, 0, read_access);
        join
        if (access.offer_edge != release_edge || read_access.offer_edge != release_edge)
          fail($sformatf("%s: the write and the read were offered at edges %0d and %0d, not in the first cycle after the release (edge %0d)",
                         what, access.offer_edge, read_access.offer_edge, release_edge));
        if (read_address == REG_TABLE_STATUS) read_access.expected = expected_table_status();
        if (read_address == REG_LEARN_STATUS) read_access.expected = 32'h0;
        if (read_address == REG_OBS_DELAY) read_access.expected = write_data;
        later.push_back(access);
        later.push_back(read_access);

        // Offer register accesses, which are served as usual
        // No pass runs in this test, so LEARN_STATUS keeps its reset value. CONFIG is left alone
        // here because a late answer would change the bypass while samples reach the lanes.
        offer_access(0, REG_LEARN_STATUS, 0, access);
        access.expected = 32'h0;
        later.push_back(access);
        offer_access(1, REG_OBS_DELAY, 32'(cut_entry), access);
        later.push_back(access);
        offer_access(0, REG_OBS_DELAY, 0, access);
        access.expected = 32'(cut_entry);
        later.push_back(access);
        offer_access(0, REG_LEARN_CONTROL, 0, access);
        access.expected = LEARN_CONTROL_RESET;
        later.push_back(access);

        // Pulse rst_core_n alone while the access still waits
        if (core_reset) begin
          repeat (4) @(posedge clk_cfg);
          gaps = hold_gaps;
          core_reset_assert();
          core_reset_edge = cfg_cycle;
          #40.0;
          core_reset_release();
          repeat (20) @(posedge clk_cfg);
        end
        offers_done = 1;
      end
      begin
        // Hold the table until the offers end, or long enough for a late answer to show
        while (!offers_done && cfg_cycle < release_edge + 200) @(posedge clk_cfg);
        repeat (4) @(posedge clk_cfg);
        if (!core_reset) gaps = hold_gaps;
        stream_edge = cfg_cycle;
        stream_start(STREAM_PACED);
      end
    join
    if (gaps > 0)
      fail($sformatf("%s: antenna 0 had %0d cycles without a beat while its table was to be read in every cycle", what, gaps));

    // Offer a write and a read together once the waiting access must have ended
    // The held beats still queued (up to four) and the port-to-FIFO bound place the last held
    // table read at most this many clk_cfg edges after the switch to whole instants.
    free_edge = stream_edge + (4 + PORT_TO_FIFO_CYCLES) / 2;
    while (cfg_cycle < free_edge + WINDOW_ACCESS_CYCLES / 2) @(posedge clk_cfg);
    do value = random_word();
    while (value == shadow_word(0, 0, cut_entry + 1) || value == waiting.data || value == later[0].data);
    fork
      offer_access(1, table_address(0, 0, cut_entry + 1), value, access);
      offer_access(0, table_address(0, 0, read_written ? cut_entry + 1 : cut_entry), 0, read_access);
    join
    later.push_back(access);
    later.push_back(read_access);

    // Compare every answer with the rule
    window_after_cfg_reset(waiting, cfg_reset_edge, core_reset_edge, free_edge, later);
    foreach (later[k]) begin
      kind = later[k].write ? "write to" : "read of";
      if (later[k].response !== later[k].expected_response)
        fail($sformatf("%s: %s 0x%04h at edge %0d answered %0d, expected %0d", what, kind, later[k].address,
                       later[k].handshake_edge, later[k].response, later[k].expected_response));
      else if (!later[k].write && later[k].read_data !== later[k].expected)
        fail($sformatf("%s: read of 0x%04h at edge %0d returned %08h, expected %08h", what, later[k].address,
                       later[k].handshake_edge, later[k].read_data, later[k].expected));
      if (later[k].expected_response == SLVERR && later[k].response_edge >= free_edge)
        fail($sformatf("%s: %s 0x%04h answered at edge %0d, after the table freed, expected at once", what, kind,
                       later[k].address, later[k].response_edge));
    end
    refused = 0;
    foreach (later[k]) if (later[k].response === SLVERR) refused++;
    note($sformatf("release at edge %0d, %0d of %0d accesses answered SLVERR, whole instants from edge %0d, write and read served at edges %0d and %0d",
                   release_edge, refused, later.size(), stream_edge, access.response_edge, read_access.response_edge));

    // Read back every entry touched, in both halves after rst_core_n
    for (int pass = 0; pass <= int'(core_reset); pass++) begin
      if (pass > 0) begin
        swap_tables(4'b0001);
        confirm_tables({what, ": swap after rst_core_n"});
      end
      foreach (entries[n])
        for (int t = 0; t < 2; t++) begin
          reg_read(table_address(0, t, entries[n]), value);
          if (value !== shadow_word(0, t, entries[n]))
            fail($sformatf("%s: T%0d[%0d] in half %0d reads %08h, expected %08h", what, t, entries[n],
                           1 - final_half(0), value, shadow_word(0, t, entries[n])));
        end
    end
    for (int e = 99; e <= 101; e++)
      for (int t = 0; t < 2; t++) begin
        reg_read(table_address(1, t, e), value);
        if (value !== shadow_word(1, t, e))
          fail($sformatf("%s: antenna 1 T%0d[%0d] reads %08h, expected %08h", what, t, e, value, shadow_word(1, t, e)));
      end

    // Check that the refused commands changed nothing
    expect_register(REG_TABLE_STATUS, expected_table_status(), {what, ": TABLE_STATUS"});
    expect_register(REG_LEARN_STATUS, 32'h0, {what, ": LEARN_STATUS"});
    reg_read(REG_STATUS, value);
    if (value[PASS_DONE] || value[PASS_FAILED] || value[SWAP_REFUSED])
      fail($sformatf("%s: STATUS reads %08h, expected no pass or swap event", what, value));
    wait_instants(30);
    clear_status();
    if (errors > errors_before) note($sformatf("%0d errors in this round", errors - errors_before));
  endtask

  task automatic assert_all_resets(real offset_ns);
    fork
      begin
        @(posedge clk_core);
        #(0.3 * core_period + offset_ns);
        rst_core_n = 0;
        rst_cfg_n = 0;
        core_reset_since = $realtime;
        last_reset_time = $realtime;
        config_reset();
        unchecked_from = core_cycle - 150;
        unchecked_to = core_cycle + 20;
        #40.0;
        core_reset_release();
        cfg_reset_release();
      end
      begin
        tx_reset_assert();
        repeat (19) @(posedge clk_tx);
        tx_reset_release();
      end
      begin
        obs_reset_assert();
        pulse_obs_release();
      end
    join
  endtask

  task automatic pulse_obs_release();
    repeat (19) @(posedge clk_obs);
    obs_reset_release();
  endtask

  task automatic run_resets_together();
    logic [63:0] anchor;
    startup_random();

    note("traffic, then the four resets together at each cycle of a FIFO transfer");
    set_random_taps();
    stream_start(STREAM_PACED);
    wait_instants(60);
    for (int k = 0; k < 16; k++) begin
      wait_instants(1);
      anchor = beat_log.size() > 0 ? beat_log[beat_log.size() - 1].cycle : core_cycle;
      while (core_cycle < anchor + 14 + k) @(posedge clk_core);
      assert_all_resets(0.0);
      wait_instants(40);
    end
    expect_reset_values("after the sweep");

    note("rst_core_n alone and rst_tx_n alone across a transfer");
    for (int k = 0; k < 8; k++) begin
      wait_instants(1);
      anchor = beat_log[beat_log.size() - 1].cycle;
      while (core_cycle < anchor + 16 + 2 * k) @(posedge clk_core);
      if (k % 2 == 0) pulse_core_reset();
      else pulse_tx_reset();
      wait_instants(40);
    end
    expect_first_instant("last reset");
    stream_stop();
    wait_drained();
    note($sformatf("%0d samples checked on the lanes", samples_checked));
  endtask

  // Start with every reset released and random inputs, then reset everything together
  task automatic startup_random();
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_tx_n = 1;
    rst_obs_n = 1;
    garbage_inputs = 1;
    fork
      repeat (random_range(50, 300)) begin
        @(posedge clk_cfg);
        #(0.06 * cfg_period);
        axi_awvalid = 1'(random_word());
        axi_awaddr = 16'(random_word());
        axi_wvalid = 1'(random_word());
        axi_wdata = random_word();
        axi_wstrb = 4'(random_word());
        axi_bready = 1'(random_word());
        axi_arvalid = 1'(random_word());
        axi_araddr = 16'(random_word());
        axi_rready = 1'(random_word());
      end
    join
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_since = $realtime;
    fork
      tx_reset_assert();
      obs_reset_assert();
    join
    garbage_inputs = 0;
    #30.0;
    judge = 1;
    #10.0;
    fork
      begin
        rst_core_n = 1;
        rst_cfg_n = 1;
        model_reset();
        config_reset();
        epoch++;
        flush_request = 1;
      end
      begin
        repeat (19) @(posedge clk_tx);
        tx_reset_release();
      end
      pulse_obs_release();
    join
    last_reset_time = $realtime;
    repeat (4) @(posedge clk_cfg);
    note("reset released from a random start");
  endtask

  // Watchdog
  task automatic watchdog();
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", RUN_LIMIT_NS));
    $display("BENCH FAIL");
    $finish;
  endtask

  // Main
  logic [31:0] final_status;
  bit          bench_ready = 0;
  bit          run_done = 0;

  initial begin
    errors = 0;
    judge = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    cfg_reset_edge = 0;
    core_sync = 0;
    cfg_sync = 0;
    core_reset_since = 0.0;
    tx_reset_since = 0.0;
    last_reset_time = 0.0;
    garbage_inputs = 0;
    stream_mode = STREAM_OFF;
    next_due = 0.0;
    flush_request = 0;
    broken_toggle = 0;
    hold_antenna = 0;
    hold_gaps = 0;
    count_stalls = 0;
    stall_cycles = 0;
    ready_drops_in_file = 0;
    watch_file_ready = 0;
    beats_accepted = 0;
    burst_end_count = 0;
    burst_armed = 0;
    burst_request = 0;
    burst_first_edge = 0;
    burst_last_edge = 0;
    burst_done = 0;
    period_position = 0;
    epoch = 0;
    open_epoch = 0;
    checker_epoch = 0;
    lanes_started = 0;
    underflow_slots = 0;
    underflow_base = 0;
    samples_checked = 0;
    latency_sum = 0.0;
    latency_count = 0;
    file_active = 0;
    saturated_high = 0;
    saturated_low = 0;
    history_head = 0;
    obs_antenna = 0;
    obs_gain = pack(UNITY, 0);
    obs_ramp = 0;
    obs_ramp_value = 0;
    axi_latency = 0;
    write_pending = 0;
    read_pending = 0;
    write_latency = 0;
    read_latency = 0;
    write_dropped = 0;
    write_offer_edge = NEVER;
    write_accept_edge = NEVER;
    write_response_edge = NEVER;
    read_dropped = 0;
    read_offer_edge = NEVER;
    read_accept_edge = NEVER;
    read_response_edge = NEVER;
    unchecked_from = NEVER;
    unchecked_to = 0;
    first_serial_after_reset = 0;
    case_serial_base = 0;
    for (int n = 0; n < HISTORY; n++) begin
      history_time[n] = 0.0;
      for (int a = 0; a < ANTENNAS; a++) history_word[n][a] = 0;
    end
    for (int a = 0; a < ANTENNAS; a++)
      for (int h = 0; h < 2; h++)
        for (int t = 0; t < 2; t++)
          for (int e = 0; e < ENTRIES; e++) begin
            table_word[a][h][t][e] = 0;
            table_known[a][h][t][e] = 0;
          end
    model_reset();
    config_reset();
    for (int a = 0; a < ANTENNAS; a++) open_samples[a] = '0;
    pending_antenna = 0;
    pending_data = 0;
    pending_position = -1;
    pending_cycle = 0;

    // Ports at rest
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

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8928572;
    cfg_period = 2.0 * core_period;
    tx_period = 2.0345053;
    obs_period = 2.0345053;
    instant_period = 2.0 * tx_period;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_word());
    $display("[%10.1f ns] %s: seed %0d, clk_core %0.7f ns, clk_cfg %0.7f ns, clk_tx and clk_obs %0.7f ns",
             $realtime, test_name, seed, core_period, cfg_period, tx_period);

    fork
      core_clock();
      tx_clock(real'(random_range(1, 1000)) * tx_period / 1000.0);
      obs_clock(real'(random_range(1, 1000)) * obs_period / 1000.0);
      scan_clock();
      core_process();
      lane_decoder();
      obs_driver();
      axi_monitor();
      write_agent();
      read_agent();
      watchdog();
    join_none

    // Each run sits in its own initial block below, so that each compiles to its own function
    if (!(test_name inside {"workload", "resets_alone", "resets_together", "axi", "learn", "learn_errors",
                            "errors", "full_scale", "peak", "window_reset"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
    bench_ready = 1;
    wait (run_done);

    // Sticky error flag against the model
    reg_read(REG_STATUS, final_status);
    if (final_status[INSTANT_ERROR] !== instant_error_expected)
      fail($sformatf("STATUS.INSTANT_ERROR is %0d at the end, the stream gives %0d", final_status[INSTANT_ERROR], instant_error_expected));

    if (samples_checked == 0 && test_name != "axi") fail("no lane sample was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets_alone") begin
      run_resets_alone();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets_together") begin
      run_resets_together();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axi") begin
      run_axi();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "learn") begin
      run_learn();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "learn_errors") begin
      run_learn_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "full_scale") begin
      run_full_scale();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "peak") begin
      run_peak();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "window_reset") begin
      run_window_reset();
      run_done = 1;
    end
  end

endmodule

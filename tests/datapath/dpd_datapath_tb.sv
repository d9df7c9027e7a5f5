// Datapath unit testbench

`timescale 1ps/1ps

module dpd_datapath_tb #(
  parameter int XTALK_TAPS = 2
);

  localparam int HALF_PERIOD = 446;
  localparam int HISTORY = 4096;
  localparam int FIFO_DEPTH = 16;

  // Device under test
  logic                                  clk = 1'b0;
  logic                                  rst = 1'b1;
  logic                                  cfr_valid = 1'b0;
  logic                                  cfr_ready;
  logic [31:0]                           cfr_data = '0;
  logic [1:0]                            cfr_antenna = '0;
  logic [3:0][4:0]                       lane_room;
  logic                                  tx_rst = 1'b0;
  logic                                  bypass = 1'b1;
  logic [3:0][1:0][XTALK_TAPS-1:0][15:0] taps;
  logic [3:0]                            active_half = '0;
  logic [3:0]                            table_valid = '0;
  logic                                  instant_error;
  logic                                  datapath_empty;
  logic [3:0]                            lane_wr_en;
  logic [32:0]                           lane_wr_data;
  logic                                  ref_valid;
  logic [1:0]                            ref_antenna;
  logic [31:0]                           ref_data;
  logic                                  ref_kill;
  logic                                  ref_marked;
  logic                                  mark_arm = 1'b0;
  logic [1:0]                            mark_antenna = '0;
  logic                                  mark_done;
  logic                                  mark_killed;
  logic [3:0]                            eng_free;
  logic [3:0]                            eng_req = '0;
  logic [3:0]                            eng_we = '0;
  logic [3:0]                            eng_tap = '0;
  logic [3:0][7:0]                       eng_addr = '0;
  logic [3:0][31:0]                      eng_wdata = '0;
  logic [3:0][31:0]                      eng_rdata;

  dpd_datapath #(
    .XTALK_TAPS (XTALK_TAPS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .cfr_valid      (cfr_valid),
    .cfr_ready      (cfr_ready),
    .cfr_data       (cfr_data),
    .cfr_antenna    (cfr_antenna),
    .lane_room      (lane_room),
    .tx_rst         (tx_rst),
    .bypass         (bypass),
    .taps           (taps),
    .active_half    (active_half),
    .table_valid    (table_valid),
    .instant_error  (instant_error),
    .datapath_empty (datapath_empty),
    .lane_wr_en     (lane_wr_en),
    .lane_wr_data   (lane_wr_data),
    .ref_valid      (ref_valid),
    .ref_antenna    (ref_antenna),
    .ref_data       (ref_data),
    .ref_kill       (ref_kill),
    .ref_marked     (ref_marked),
    .mark_arm       (mark_arm),
    .mark_antenna   (mark_antenna),
    .mark_done      (mark_done),
    .mark_killed    (mark_killed),
    .eng_free       (eng_free),
    .eng_req        (eng_req),
    .eng_we         (eng_we),
    .eng_tap        (eng_tap),
    .eng_addr       (eng_addr),
    .eng_wdata      (eng_wdata),
    .eng_rdata      (eng_rdata)
  );

  always #HALF_PERIOD clk = ~clk;

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          max_latency = 24;
  int          seed = 1;
  logic [31:0] random_state = 32'h2545_f491;
  string       phase = "reset";

  // Count an error and report it
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    end
  endtask

  // Draw from a xorshift generator, so both simulators see one sequence
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end else begin
      return int'(value);
    end
  endfunction

  function automatic int upper16(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int lower16(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] pack16(input int i, input int q);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = 16'(i);
    lower = 16'(q);
    return {upper, lower};
  endfunction

  // Envelope index as the arithmetic specification defines it
  function automatic int envelope_index(input int i, input int q);
    int x;
    int y;
    int x_next;
    int r;
    int index;
    x = (i < 0) ? -i : i;
    y = (q < 0) ? -q : q;
    for (int step = 0; step < 10; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
      end
      x = x_next;
    end
    r = (x + 2) >>> 2;
    index = (r * 622) >>> 16;
    return (index > 127) ? 127 : index;
  endfunction

  // Configuration mirrored by the model
  int          tap_i [4][2][3];
  int          tap_q [4][2][3];
  logic [31:0] table0 [4][256];
  logic [31:0] table1 [4][256];
  bit          written [4][2][256];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : tap_bus
    for (genvar side = 0; side < 2; side++) begin : side_bus
      for (genvar tap = 0; tap < XTALK_TAPS; tap++) begin : tap_field
        assign taps[antenna][side][tap] = {8'(tap_i[antenna][side][tap]), 8'(tap_q[antenna][side][tap])};
      end
    end
  end

  // Model state
  int          history_i [4][3];
  int          history_q [4][3];
  int          previous_i [4];
  int          previous_q [4];
  int          previous_index [4];
  bit          model_mark_taken;
  bit          model_flush;
  bit          gate_last;
  int          model_hold;

  // Beats by sequence number
  int          earlier;
  int          beat_count = 0;
  int          oldest_beat = 0;
  int          beat_cycle [HISTORY];
  int          beat_antenna [HISTORY];
  int          beat_i [HISTORY];
  int          beat_q [HISTORY];
  int          beat_y_i [HISTORY];
  int          beat_y_q [HISTORY];
  bit          beat_kill [HISTORY];
  bit          beat_marked [HISTORY];
  logic [32:0] beat_word [HISTORY];
  int          accepted_at [HISTORY];

  // Expected lane writes
  int          lane_expect [4][64];
  int          lane_head [4];
  int          lane_tail [4];
  int          lane_occupancy [4];
  int          drain_period = 1;
  int          latency_min [4];
  int          latency_max [4];
  int          writes [4];
  int          kills = 0;
  int          drops = 0;
  int          error_pulses = 0;
  int          marks = 0;
  int          canceller_saturations = 0;
  int          output_saturations = 0;
  int          index_seen [128];
  logic [32:0] last_word [4];
  int          mark_kills = 0;

  // Engine agent
  bit          engine_on = 1'b0;
  logic [3:0]  free_seen = '0;
  logic [3:0]  allowed;
  int          entry;
  logic [40:0] directed [4][256];
  int          directed_head [4];
  int          directed_tail [4];
  int          run_cycles = 0;
  int          read_cycle [$];
  int          read_antenna [$];
  logic [31:0] read_expect [$];
  int          engine_writes = 0;
  int          engine_reads = 0;
  int          engine_free_cycles [4];

  // Driver queue
  bit          discard_valid;
  int          discard_antenna;
  int          discard_cycle;
  logic [31:0] discard_data;
  bit          send_valid [$];
  int          send_antenna [$];
  logic [31:0] send_data [$];

  // Report the lane FIFO room between clock edges
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_room[lane] = 5'(FIFO_DEPTH - lane_occupancy[lane]);
    end
  end

  // Drive the CFR stream, holding a beat until it is taken
  always @(negedge clk) begin
    if (rst || send_valid.size() == 0) begin
      cfr_valid = 1'b0;
    end else if (!send_valid[0]) begin
      cfr_valid = 1'b0;
      discard_valid = send_valid.pop_front();
      discard_antenna = send_antenna.pop_front();
      discard_data = send_data.pop_front();
    end else begin
      cfr_valid = 1'b1;
      cfr_antenna = 2'(send_antenna[0]);
      cfr_data = send_data[0];
      if (cfr_ready) begin
        discard_valid = send_valid.pop_front();
        discard_antenna = send_antenna.pop_front();
        discard_data = send_data.pop_front();
      end
    end
  end

  // Drive engine requests in the cycle after eng_free
  // Directed writes go first, then random traffic on the shadow halves.
  always @(negedge clk) begin
    allowed = free_seen;
    free_seen = eng_free;
    for (int antenna = 0; antenna < 4; antenna++) begin
      eng_req[antenna] = 1'b0;
      if (free_seen[antenna]) begin
        engine_free_cycles[antenna]++;
      end
      if (!rst && allowed[antenna] && directed_head[antenna] != directed_tail[antenna]) begin
        eng_req[antenna] = 1'b1;
        eng_we[antenna] = 1'b1;
        {eng_tap[antenna], eng_addr[antenna], eng_wdata[antenna]} = directed[antenna][directed_head[antenna] % 256];
        directed_head[antenna]++;
      end else if (engine_on && !rst && allowed[antenna] && random_below(2) == 0) begin
        entry = random_below(128);
        eng_req[antenna] = 1'b1;
        eng_tap[antenna] = 1'(random_below(2));
        eng_addr[antenna] = {!active_half[antenna], 7'(entry)};
        eng_we[antenna] = !written[antenna][eng_tap[antenna]][entry] || random_below(2) == 0;
        eng_wdata[antenna] = random32();
        if (eng_we[antenna]) begin
          written[antenna][eng_tap[antenna]][entry] = 1'b1;
        end
      end
      if (eng_req[antenna] && eng_we[antenna]) begin
        if (eng_tap[antenna]) begin
          table1[antenna][eng_addr[antenna]] = eng_wdata[antenna];
        end else begin
          table0[antenna][eng_addr[antenna]] = eng_wdata[antenna];
        end
        engine_writes++;
      end else if (eng_req[antenna]) begin
        read_cycle.push_back(cycle);
        read_antenna.push_back(antenna);
        read_expect.push_back(eng_tap[antenna] ? table1[antenna][eng_addr[antenna]] : table0[antenna][eng_addr[antenna]]);
        engine_reads++;
      end
    end
  end

  // Check the grant against the beats in flight
  // eng_free in cycle c grants the channel load at edge c+2, which a beat
  // accepted at edge c-11 would use.
  always @(negedge clk) begin
    if (run_cycles > 13) begin
      earlier = accepted_at[(cycle - 11) % HISTORY];
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (eng_free[antenna] != (earlier < 0 || beat_antenna[earlier % HISTORY] != antenna)) begin
          fail($sformatf("eng_free[%0d] is %0d", antenna, eng_free[antenna]));
        end
      end
    end
  end

  int          number;
  int          age;
  int          antenna;
  int          lane;
  bit          accept;
  bit          empty;
  longint      accumulate_i;
  longint      accumulate_q;
  int          neighbour;
  int          index;
  bit          unity;
  logic [31:0] gain0;
  logic [31:0] gain1;
  longint      z_i;
  longint      z_q;
  int          out_i;
  int          out_q;
  int          latency;

  int          member;

  // Run the model and compare at every clock edge
  always @(posedge clk) begin
    cycle++;
    run_cycles = rst ? 0 : run_cycles + 1;
    accept = cfr_valid && cfr_ready;
    accepted_at[cycle % HISTORY] = -1;

    if (rst) begin
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 3; k++) begin
          history_i[a][k] = 0;
          history_q[a][k] = 0;
        end
        previous_i[a] = 0;
        previous_q[a] = 0;
        previous_index[a] = 0;
      end
      model_mark_taken = 1'b0;
      model_flush = 1'b0;
      model_hold = 0;
      gate_last = 1'b0;
    end else begin
      // Refuse a new instant while the tx flush runs
      if (accept && model_hold == 0 && gate_last) begin
        fail("beat accepted during a tx reset flush");
      end
      gate_last = tx_rst || model_flush;

      // Keep ready for the three beats after antenna 0
      if (model_hold != 0 && !cfr_ready) begin
        fail("cfr_ready fell inside an instant");
      end

      // Record the beat and update its antenna's history
      if (accept) begin
        number = beat_count;
        beat_count++;
        beat_cycle[number % HISTORY] = cycle;
        beat_antenna[number % HISTORY] = int'(cfr_antenna);
        beat_i[number % HISTORY] = upper16(cfr_data);
        beat_q[number % HISTORY] = lower16(cfr_data);
        accepted_at[cycle % HISTORY] = number;
        for (int k = 2; k > 0; k--) begin
          history_i[cfr_antenna][k] = history_i[cfr_antenna][k - 1];
          history_q[cfr_antenna][k] = history_q[cfr_antenna][k - 1];
        end
        history_i[cfr_antenna][0] = upper16(cfr_data);
        history_q[cfr_antenna][0] = lower16(cfr_data);
      end

      // Mirror the instant hold and the tx flush
      empty = 1'b1;
      for (int edge_back = 1; edge_back <= 21; edge_back++) begin
        if (cycle - edge_back > 0 && accepted_at[(cycle - edge_back) % HISTORY] >= 0) begin
          empty = 1'b0;
        end
      end
      for (number = oldest_beat; number < beat_count; number++) begin
        if (cycle - beat_cycle[number % HISTORY] == 20) begin
          antenna = beat_antenna[number % HISTORY];
          if (!beat_kill[number % HISTORY] && !(tx_rst || model_flush)) begin
            lane_expect[antenna][lane_tail[antenna] % 64] = number;
            lane_tail[antenna]++;
          end else if (!beat_kill[number % HISTORY]) begin
            drops++;
          end
        end
      end
      model_flush = tx_rst || (model_flush && !(empty && !accept));
      model_hold = (accept && cfr_antenna == 2'd0) ? 3 : (model_hold > 0 ? model_hold - 1 : 0);

      for (number = oldest_beat; number < beat_count; number++) begin
        age = cycle - beat_cycle[number % HISTORY];
        antenna = beat_antenna[number % HISTORY];

        // Cancel with the histories after the next cycle's beat
        if (age == 1) begin
          accumulate_i = 128 * beat_i[number % HISTORY];
          accumulate_q = 128 * beat_q[number % HISTORY];
          for (int side = 0; side < 2; side++) begin
            neighbour = antenna - 1 + 2 * side;
            if (neighbour >= 0 && neighbour <= 3) begin
              for (int k = 0; k < XTALK_TAPS; k++) begin
                accumulate_i -= tap_i[antenna][side][k] * history_i[neighbour][k] - tap_q[antenna][side][k] * history_q[neighbour][k];
                accumulate_q -= tap_i[antenna][side][k] * history_q[neighbour][k] + tap_q[antenna][side][k] * history_i[neighbour][k];
              end
            end
          end
          beat_y_i[number % HISTORY] = sat16((accumulate_i + 64) >>> 7);
          beat_y_q[number % HISTORY] = sat16((accumulate_q + 64) >>> 7);
          if (beat_y_i[number % HISTORY] != (accumulate_i + 64) >>> 7 || beat_y_q[number % HISTORY] != (accumulate_q + 64) >>> 7) begin
            canceller_saturations++;
          end
        end

        // Kill every beat outside a whole instant
        if (age == 4) begin
          beat_kill[number % HISTORY] = 1'b0;
          for (int position = 0; position < 4; position++) begin
            member = accepted_at[(beat_cycle[number % HISTORY] - antenna + position) % HISTORY];
            if (member < 0 || beat_antenna[member % HISTORY] != position) begin
              beat_kill[number % HISTORY] = 1'b1;
            end
          end
          if (beat_kill[number % HISTORY]) begin
            kills++;
          end
          beat_marked[number % HISTORY] = mark_arm && !model_mark_taken && antenna == int'(mark_antenna);
        end

        // Look up the gains and apply them
        if (age == 13) begin
          index = envelope_index(beat_y_i[number % HISTORY], beat_y_q[number % HISTORY]);
          unity = bypass || !table_valid[antenna];
          gain0 = unity ? 32'h4000_0000 : table0[antenna][{active_half[antenna], 7'(index)}];
          gain1 = unity ? 32'h0000_0000 : table1[antenna][{active_half[antenna], 7'(previous_index[antenna])}];
          z_i = longint'(beat_y_i[number % HISTORY]) * upper16(gain0) - longint'(beat_y_q[number % HISTORY]) * lower16(gain0)
              + longint'(previous_i[antenna]) * upper16(gain1) - longint'(previous_q[antenna]) * lower16(gain1);
          z_q = longint'(beat_y_i[number % HISTORY]) * lower16(gain0) + longint'(beat_y_q[number % HISTORY]) * upper16(gain0)
              + longint'(previous_i[antenna]) * lower16(gain1) + longint'(previous_q[antenna]) * upper16(gain1);
          out_i = sat16((z_i + 8192) >>> 14);
          out_q = sat16((z_q + 8192) >>> 14);
          if (out_i != (z_i + 8192) >>> 14 || out_q != (z_q + 8192) >>> 14) begin
            output_saturations++;
          end
          index_seen[index]++;
          beat_word[number % HISTORY] = {beat_marked[number % HISTORY], pack16(out_i, out_q)};
          previous_i[antenna] = beat_y_i[number % HISTORY];
          previous_q[antenna] = beat_y_q[number % HISTORY];
          previous_index[antenna] = index;
        end
      end

      // Take the marker once per arming
      model_mark_taken = mark_arm && (model_mark_taken || (beat_count > 0 && accepted_at[(cycle - 4) % HISTORY] >= 0
                         && beat_antenna[accepted_at[(cycle - 4) % HISTORY] % HISTORY] == int'(mark_antenna)));

      // Compare the reference tap
      number = accepted_at[(cycle - 5) % HISTORY];
      if (cycle > 5 && number >= 0) begin
        if (!ref_valid || int'(ref_antenna) != beat_antenna[number % HISTORY]
            || ref_data != pack16(beat_y_i[number % HISTORY], beat_y_q[number % HISTORY])
            || ref_kill != beat_kill[number % HISTORY] || ref_marked != beat_marked[number % HISTORY]) begin
          fail($sformatf("reference tap: got valid %0d antenna %0d data %08x kill %0d marked %0d, expected antenna %0d data %08x kill %0d marked %0d",
                         ref_valid, ref_antenna, ref_data, ref_kill, ref_marked, beat_antenna[number % HISTORY],
                         pack16(beat_y_i[number % HISTORY], beat_y_q[number % HISTORY]), beat_kill[number % HISTORY],
                         beat_marked[number % HISTORY]));
        end
        if (mark_done != beat_marked[number % HISTORY] || mark_killed != (beat_marked[number % HISTORY] && beat_kill[number % HISTORY])) begin
          fail("mark_done or mark_killed wrong");
        end
        if (mark_done) begin
          marks++;
        end
        if (mark_killed) begin
          mark_kills++;
        end
      end else if (ref_valid || mark_done || mark_killed) begin
        fail("reference tap valid without a beat");
      end

      // Compare every lane write with the model
      for (lane = 0; lane < 4; lane++) begin
        if (lane_wr_en[lane]) begin
          lane_occupancy[lane]++;
          if (lane_occupancy[lane] > FIFO_DEPTH) begin
            fail($sformatf("lane %0d FIFO overflow", lane));
          end
          if (lane_head[lane] == lane_tail[lane]) begin
            fail($sformatf("unexpected write on lane %0d", lane));
          end else begin
            number = lane_expect[lane][lane_head[lane] % 64];
            lane_head[lane]++;
            latency = cycle - beat_cycle[number % HISTORY];
            if (lane_wr_data !== beat_word[number % HISTORY]) begin
              fail($sformatf("lane %0d wrote %09x, expected %09x", lane, lane_wr_data, beat_word[number % HISTORY]));
            end
            if (latency > max_latency) begin
              fail($sformatf("lane %0d written %0d cycles after acceptance, bound %0d", lane, latency, max_latency));
            end
            if (latency < latency_min[lane]) begin
              latency_min[lane] = latency;
            end
            if (latency > latency_max[lane]) begin
              latency_max[lane] = latency;
            end
            writes[lane]++;
            last_word[lane] = lane_wr_data;
          end
        end
        if (lane_head[lane] != lane_tail[lane]) begin
          number = lane_expect[lane][lane_head[lane] % 64];
          if (cycle - beat_cycle[number % HISTORY] > max_latency) begin
            fail($sformatf("lane %0d write of beat %0d not done within %0d cycles", lane, number, max_latency));
            lane_head[lane]++;
          end
        end
      end

      // Drain the lane FIFOs in lockstep
      if (cycle % drain_period == 0) begin
        for (lane = 0; lane < 4; lane++) begin
          if (lane_occupancy[lane] > 0) begin
            lane_occupancy[lane]--;
          end
        end
      end

      // Compare engine reads
      while (read_cycle.size() > 0 && read_cycle[0] + 4 <= cycle) begin
        if (read_cycle[0] + 4 == cycle && eng_rdata[read_antenna[0]] !== read_expect[0]) begin
          fail($sformatf("engine read on antenna %0d returned %08x, expected %08x", read_antenna[0], eng_rdata[read_antenna[0]], read_expect[0]));
        end
        discard_cycle = read_cycle.pop_front();
        discard_antenna = read_antenna.pop_front();
        discard_data = read_expect.pop_front();
      end

      if (instant_error) begin
        error_pulses++;
      end

      // Retire beats past the write
      while (oldest_beat < beat_count && cycle - beat_cycle[oldest_beat % HISTORY] > 30) begin
        oldest_beat++;
      end
    end
  end

  // Queue one beat
  task automatic send_beat(input int antenna, input int i, input int q);
    send_valid.push_back(1'b1);
    send_antenna.push_back(antenna);
    send_data.push_back(pack16(i, q));
  endtask

  // Queue an idle cycle
  task automatic send_gap();
    send_valid.push_back(1'b0);
    send_antenna.push_back(0);
    send_data.push_back('0);
  endtask

  // Draw a sample, often at full scale
  function automatic int draw_sample(input bit full_scale);
    int choice;
    if (!full_scale) begin
      return int'($signed(random32() & 32'hffff)) >>> random_below(4);
    end
    choice = random_below(6);
    case (choice)
      0: return 32767;
      1: return -32768;
      2: return 32766;
      3: return -32767;
      4: return int'($signed(16'(random32())));
      default: return 0;
    endcase
  endfunction

  function automatic int draw_tap(input bit full_scale);
    if (full_scale && random_below(2) == 0) begin
      return random_below(2) == 0 ? 127 : -128;
    end
    return int'($signed(8'(random32())));
  endfunction

  // Queue whole instants of random samples
  task automatic send_instants(input int count, input bit full_scale, input int gap_percent);
    for (int instant = 0; instant < count; instant++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        send_beat(antenna, draw_sample(full_scale), draw_sample(full_scale));
      end
      if (random_below(100) < gap_percent) begin
        send_gap();
      end
    end
  endtask

  // Wait until every beat has been sent and written
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(negedge clk);
      if (send_valid.size() == 0 && datapath_empty) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_head[lane] != lane_tail[lane]) begin
        fail($sformatf("lane %0d still expects %0d writes", lane, lane_tail[lane] - lane_head[lane]));
      end
    end
  endtask

  // Set random taps on every existing neighbour
  task automatic set_taps(input bit full_scale);
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int side = 0; side < 2; side++) begin
        for (int tap = 0; tap < 3; tap++) begin
          if (tap < XTALK_TAPS && antenna - 1 + 2 * side >= 0 && antenna - 1 + 2 * side <= 3) begin
            tap_i[antenna][side][tap] = draw_tap(full_scale);
            tap_q[antenna][side][tap] = draw_tap(full_scale);
          end else begin
            tap_i[antenna][side][tap] = 0;
            tap_q[antenna][side][tap] = 0;
          end
        end
      end
    end
  endtask

  // Fill the shadow halves through the engine port and swap
  task automatic load_tables(input bit full_scale);
    phase = "table load";
    engine_on = 1'b1;
    while (!all_written()) begin
      @(negedge clk);
    end
    engine_on = 1'b0;
    repeat (8) @(negedge clk);
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < 2; tap++) begin
        for (int entry = 0; entry < 128; entry++) begin
          written[antenna][tap][entry] = 1'b0;
        end
      end
    end
    if (full_scale) begin
      force_extreme_tables();
    end
    active_half = ~active_half;
    table_valid = 4'hf;
  endtask

  function automatic bit all_written();
    bit complete;
    complete = 1'b1;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < 2; tap++) begin
        for (int entry = 0; entry < 128; entry++) begin
          complete = complete && written[antenna][tap][entry];
        end
      end
    end
    return complete;
  endfunction

  // Write full-scale gains into every third shadow entry
  task automatic force_extreme_tables();
    logic [31:0] word;
    for (int position = 0; position < 128; position += 3) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        word = random_below(2) == 0 ? 32'h7fff_8000 : 32'h8000_7fff;
        directed[antenna][directed_tail[antenna] % 256] = {1'(position % 2), !active_half[antenna], 7'(position), word};
        directed_tail[antenna]++;
      end
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      while (directed_head[antenna] != directed_tail[antenna]) begin
        @(negedge clk);
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // Send the full-scale case with both neighbours at -32768
  task automatic send_saturation_case();
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int side = 0; side < 2; side++) begin
        for (int tap = 0; tap < 3; tap++) begin
          tap_i[antenna][side][tap] = 0;
          tap_q[antenna][side][tap] = 0;
        end
      end
    end
    tap_i[1][0][0] = 1;
    tap_i[1][1][0] = 1;
    send_beat(0, -32768, 0);
    send_beat(1, 32767, 0);
    send_beat(2, -32768, 0);
    send_beat(3, 0, 0);
  endtask

  // Break instants in every way the interface defines
  task automatic send_broken_instants();
    send_instants(2, 1'b0, 0);
    send_beat(0, 100, 200);
    send_beat(1, 300, 400);
    send_gap();
    send_instants(1, 1'b0, 0);
    send_beat(0, 500, 600);
    send_beat(2, 700, 800);
    send_instants(1, 1'b0, 0);
    send_beat(2, 900, 1000);
    send_instants(1, 1'b0, 0);
    send_beat(0, 1100, 1200);
    send_beat(1, 1300, 1400);
    send_beat(2, 1500, 1600);
    send_beat(0, 1700, 1800);
    send_beat(1, 1900, 2000);
    send_beat(2, 2100, 2200);
    send_beat(3, 2300, 2400);
    send_beat(3, 2500, 2600);
    send_beat(1, 2700, 2800);
    send_beat(0, 2900, 3000);
    send_beat(0, 3100, 3200);
    send_beat(1, 3300, 3400);
    send_beat(2, 3500, 3600);
    send_beat(3, 3700, 3800);
    send_instants(2, 1'b0, 0);
  endtask

  int checked;

  initial begin
    if ($value$plusargs("max_latency=%d", max_latency)) begin
      $display("bench: latency bound %0d cycles from the command line", max_latency);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);
    end
    $display("bench: XTALK_TAPS=%0d, seed %0d, latency bound %0d", XTALK_TAPS, seed, max_latency);

    for (int lane = 0; lane < 4; lane++) begin
      latency_min[lane] = 1000;
      last_word[lane] = '0;
      latency_max[lane] = 0;
      writes[lane] = 0;
      lane_occupancy[lane] = 0;
      lane_room[lane] = 5'(FIFO_DEPTH);
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      directed_head[lane] = 0;
      directed_tail[lane] = 0;
      engine_free_cycles[lane] = 0;
    end
    for (int entry = 0; entry < HISTORY; entry++) begin
      accepted_at[entry] = -1;
    end
    for (int index = 0; index < 128; index++) begin
      index_seen[index] = 0;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int side = 0; side < 2; side++) begin
        for (int tap = 0; tap < 3; tap++) begin
          tap_i[antenna][side][tap] = 0;
          tap_q[antenna][side][tap] = 0;
        end
      end
    end

    // Reset
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Pass samples through with zero taps and unity gain
    phase = "pass-through";
    $display("bench: %s", phase);
    send_instants(20, 1'b0, 20);
    wait_idle();

    // Cancel with random taps at unity gain
    phase = "canceller";
    $display("bench: %s", phase);
    set_taps(1'b0);
    send_instants(100, 1'b0, 10);
    wait_idle();

    // Saturate the canceller at full scale
    phase = "canceller saturation";
    $display("bench: %s", phase);
    send_saturation_case();
    wait_idle();
    $display("bench: antenna 1 at full scale against -32768 neighbours wrote I = %0d", upper16(last_word[1][31:0]));
    if (last_word[1][31:16] != 16'h7fff) begin
      fail("full-scale canceller case did not saturate to +32767");
    end
    set_taps(1'b1);
    send_instants(100, 1'b1, 0);
    wait_idle();
    if (error_pulses != 0) begin
      fail($sformatf("%0d instant errors on whole instants", error_pulses));
    end
    $display("bench: %0d canceller outputs saturated", canceller_saturations);
    if (canceller_saturations == 0) begin
      fail("no canceller output saturated");
    end

    // Load tables through the engine port while traffic runs
    phase = "table load";
    $display("bench: %s under traffic", phase);
    set_taps(1'b0);
    send_instants(400, 1'b0, 0);
    load_tables(1'b0);
    wait_idle();
    bypass = 1'b0;
    $display("bench: engine wrote %0d and read %0d entries", engine_writes, engine_reads);

    // Apply the gain tables
    phase = "gain tables";
    $display("bench: %s", phase);
    send_instants(200, 1'b0, 10);
    wait_idle();
    send_instants(100, 1'b1, 0);
    wait_idle();

    // Keep unity gain on antennas whose tables are not valid
    phase = "table valid";
    $display("bench: %s", phase);
    table_valid = 4'b1010;
    send_instants(100, 1'b0, 0);
    wait_idle();
    table_valid = 4'hf;

    // Share the table ports with engine traffic at full rate
    phase = "port sharing";
    $display("bench: %s", phase);
    for (int lane = 0; lane < 4; lane++) begin
      engine_free_cycles[lane] = 0;
    end
    checked = cycle;
    engine_on = 1'b1;
    send_instants(300, 1'b0, 0);
    wait_idle();
    engine_on = 1'b0;
    repeat (8) @(negedge clk);
    $display("bench: engine free cycles per antenna over %0d cycles: %0d %0d %0d %0d", cycle - checked,
             engine_free_cycles[0], engine_free_cycles[1], engine_free_cycles[2], engine_free_cycles[3]);
    $display("bench: engine wrote %0d and read %0d entries", engine_writes, engine_reads);

    // Full-scale gains
    phase = "gain saturation";
    $display("bench: %s", phase);
    load_tables(1'b1);
    send_instants(200, 1'b1, 0);
    wait_idle();
    $display("bench: %0d outputs saturated, %0d samples at index 127", output_saturations, index_seen[127]);
    if (output_saturations == 0 || index_seen[127] == 0) begin
      fail("the output or the index never saturated");
    end

    // Broken instants
    phase = "broken instants";
    $display("bench: %s", phase);
    error_pulses = 0;
    checked = kills;
    send_broken_instants();
    wait_idle();
    $display("bench: %0d beats killed, %0d instant error pulses", kills - checked, error_pulses);
    if (kills - checked != 11) begin
      fail($sformatf("%0d beats killed, expected 11", kills - checked));
    end
    if (error_pulses != 7) begin
      fail($sformatf("%0d instant error pulses, expected 7", error_pulses));
    end

    // Capture marker
    phase = "marker";
    $display("bench: %s", phase);
    send_instants(20, 1'b0, 0);
    mark_antenna = 2'd2;
    mark_arm = 1'b1;
    while (!mark_done) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    mark_arm = 1'b0;
    wait_idle();
    mark_antenna = 2'd1;
    mark_arm = 1'b1;
    send_beat(0, 1, 2);
    send_beat(1, 3, 4);
    send_gap();
    send_instants(3, 1'b0, 0);
    while (!mark_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    mark_arm = 1'b0;
    wait_idle();
    $display("bench: %0d marked samples, %0d of them killed", marks, mark_kills);
    if (marks != 2 || mark_kills != 1) begin
      fail($sformatf("%0d marked samples with %0d killed, expected 2 with 1 killed", marks, mark_kills));
    end

    // Slow lanes hold cfr_ready low
    phase = "credit";
    $display("bench: %s", phase);
    drain_period = 5;
    send_instants(200, 1'b0, 0);
    wait_idle();
    repeat (100) @(negedge clk);

    // Stop the lanes, so the FIFOs fill up to the credit limit
    drain_period = 1 << 30;
    send_instants(30, 1'b0, 0);
    repeat (200) @(negedge clk);
    $display("bench: stopped lanes hold %0d %0d %0d %0d samples with %0d beats waiting", lane_occupancy[0],
             lane_occupancy[1], lane_occupancy[2], lane_occupancy[3], send_valid.size());
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_occupancy[lane] < FIFO_DEPTH - 1) begin
        fail($sformatf("lane %0d stopped at %0d samples, credit too cautious", lane, lane_occupancy[lane]));
      end
    end
    drain_period = 1;
    wait_idle();

    // tx reset in mid-traffic
    phase = "tx reset";
    $display("bench: %s", phase);
    checked = drops;
    send_instants(60, 1'b0, 0);
    repeat (40) @(negedge clk);
    tx_rst = 1'b1;
    repeat (50) @(negedge clk);
    tx_rst = 1'b0;
    wait_idle();
    $display("bench: %0d samples dropped at the tx reset", drops - checked);
    if (drops == checked) begin
      fail("no sample dropped at the tx reset");
    end
    send_instants(20, 1'b0, 0);
    wait_idle();

    // Drop every sample in flight after a short tx reset
    // A pulse shorter than the pipeline shows that the flush lasts until the
    // datapath is empty, not just as long as the reset.
    checked = drops;
    send_instants(40, 1'b0, 0);
    repeat (30) @(negedge clk);
    tx_rst = 1'b1;
    repeat (3) @(negedge clk);
    tx_rst = 1'b0;
    wait_idle();
    $display("bench: %0d samples dropped at a 3-cycle tx reset", drops - checked);
    if (drops - checked < 16) begin
      fail("a short tx reset dropped fewer samples than were in flight");
    end

    // Report the index range and the latency per antenna
    checked = 0;
    for (int index = 0; index < 128; index++) begin
      if (index_seen[index] != 0) begin
        checked++;
      end
    end
    $display("bench: %0d of 128 index values used", checked);
    for (int lane = 0; lane < 4; lane++) begin
      $display("bench: antenna %0d: %0d writes, latency %0d to %0d cycles", lane, writes[lane], latency_min[lane], latency_max[lane]);
      if (writes[lane] == 0) begin
        fail($sformatf("no write on lane %0d", lane));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * HALF_PERIOD * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

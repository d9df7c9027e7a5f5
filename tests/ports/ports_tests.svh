// Tests of the port bench

  // Common start of the pass tests: traffic, every antenna's tables valid, matched loop delay
  task automatic pass_setup();
    stream_start();
    stream_ahead();
    wait_lanes(5000.0);
    reg_write(REG_TABLE_CONTROL, 32'hF);
    reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
    clear_status();
  endtask

  // Defect 1: the last sample before rst_tx_n is sent whole
  function automatic logic [15:0] lane_word(lane_edge_t record, int lane);
    return {record.high[8 * lane +: 8], record.low[8 * lane +: 8]};
  endfunction

  function automatic string edge_name(int offset);
    if (offset == 0) return "a";
    return $sformatf("a%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic test_lane_reset();
    int usable [2];
    int parity;
    real a_time;
    int first;
    int reset_at;
    int zero_at;
    int edge_two;
    string names [2] = '{"even", "odd"};
    lane_edge_t edges [$];
    stream_start();
    stream_ahead();
    wait_lanes(5000.0);
    usable = '{0, 0};
    for (int round = 0; round < 14; round++) begin
      bit round_usable;
      logic [31:0] last_sample [4];
      int errors_before;
      errors_before = errors;
      parity = round % 2;
      #(real'(random_range(0, 400)) * 0.1);
      lane_records_clear();

      // Assert after an edge whose successor a has the wanted parity
      forever begin
        @(posedge clk_tx);
        #(0.05 * tx_period);
        if (tx_edge >= 8 && (tx_edge + 1) % 2 == parity) break;
      end
      #(0.05 * tx_period);
      a_time = $realtime - 0.1 * tx_period + tx_period;
      rst_tx_n = 0;
      repeat (19) @(posedge clk_tx);
      @(posedge clk_tx);
      #(0.1 * tx_period);
      rst_tx_n = 1;
      note($sformatf("round %0d: rst_tx_n low for 20 edges from an %s edge a", round, names[parity]));
      wait_lanes(5000.0);
      pin_logging = 0;

      // Find edge a, the reset edge and edges 0 and 2 of the new framing
      edges = lane_log;
      first = -1;
      for (int n = 0; n < edges.size(); n++)
        if (edges[n].time_ns > a_time - 0.2 && edges[n].time_ns < a_time + 0.2) first = n;
      if (first < 4) begin
        fail("bench: edge a is not in the lane record");
        continue;
      end
      zero_at = -1;
      for (int n = first + 1; n < edges.size(); n++)
        if (edges[n].count == 0) begin
          zero_at = n;
          break;
        end
      if (zero_at < 0 || zero_at + 8 >= edges.size() || edges[first].count != -1 || edges[first - 1].count < 0
          || (edges[first - 1].count + 1) % 2 != parity) begin
        fail($sformatf("bench: edge a not framed as planned (count %0d before, %0d at a)", edges[first - 1].count, edges[first].count));
        continue;
      end

      // Reset edge: the first even edge after a, so a+2 for even a and a+1 for odd a
      reset_at = first + 2 - parity;
      edge_two = zero_at + 2;

      // Last sample: the successor of the sample in the slot before it, whole on the pins
      round_usable = 1;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] previous;
        logic [31:0] expected;
        logic [15:0] i_word;
        logic [15:0] q_word;
        int index;
        previous = {lane_word(edges[reset_at - 4], lane), lane_word(edges[reset_at - 3], lane)};
        if (!accepted_index[lane].exists(previous)) begin
          note($sformatf("round %0d lane %0d: the slot before edge %s holds %08h, not a sample, so the round is not used",
                         round, lane, edge_name(reset_at - 2 - first), previous));
          round_usable = 0;
          break;
        end
        index = accepted_index[lane][previous];
        if (index + 1 >= accepted_word[lane].size()) begin
          fail("bench: the lane shows a sample that has no successor");
          round_usable = 0;
          break;
        end
        expected = accepted_word[lane][index + 1];
        last_sample[lane] = expected;
        i_word = lane_word(edges[reset_at - 2], lane);
        q_word = lane_word(edges[reset_at - 1], lane);
        if (i_word == 0 && q_word == 0) begin
          note($sformatf("round %0d lane %0d: the last slot is zero, so the round is not used", round, lane));
          round_usable = 0;
          break;
        end
        if (i_word !== expected[31:16])
          fail($sformatf("round %0d lane %0d: the I word after edge %s reads %04h, expected the whole word %04h",
                         round, lane, edge_name(reset_at - 2 - first), i_word, expected[31:16]));
        if (q_word !== expected[15:0])
          fail($sformatf("round %0d lane %0d: the Q word after edge %s reads %04h, expected the whole word %04h",
                         round, lane, edge_name(reset_at - 1 - first), q_word, expected[15:0]));
      end
      if (round_usable) usable[parity]++;

      // Pins: one stray byte after the reset edge, then zero until edge 2
      for (int n = reset_at; n < edge_two; n++) begin
        if (edges[n].low !== 0)
          fail($sformatf("round %0d: lane data %08h after the falling edge of %s, expected 0", round, edges[n].low, edge_name(n - first)));
        if (n > reset_at && edges[n].high !== 0)
          fail($sformatf("round %0d: lane data %08h after edge %s, expected 0", round, edges[n].high, edge_name(n - first)));
      end

      // Lane clocks as sampled: pulses up to the last word, low from the reset edge, back at edge 2
      for (int n = reset_at - 2; n < reset_at; n++)
        if (edges[n].clock_high !== 4'hF || edges[n].clock_low !== 4'h0)
          fail($sformatf("round %0d: lane clocks %h and %h around edge %s, expected a normal pulse", round,
                         edges[n].clock_high, edges[n].clock_low, edge_name(n - first)));
      for (int n = reset_at; n < edge_two; n++)
        if (edges[n].clock_high !== 4'h0 || edges[n].clock_low !== 4'h0)
          fail($sformatf("round %0d: lane clocks %h and %h around edge %s (edge %0d of the new framing), expected low", round,
                         edges[n].clock_high, edges[n].clock_low, edge_name(n - first), edges[n].count));
      if (edges[edge_two].clock_high !== 4'hF || edges[edge_two].clock_low !== 4'h0)
        fail($sformatf("round %0d: lane clocks %h and %h around edge 2 after the reset, expected the first pulse", round,
                       edges[edge_two].clock_high, edges[edge_two].clock_low));

      // Pulses: the last one whole and for the last word, none until edge 2, the first after edge 2
      for (int lane = 0; lane < 4; lane++) begin
        real last_edge;
        real restart_edge;
        real last_rise;
        real next_rise;
        real fall;
        last_edge = edges[reset_at - 1].time_ns;
        restart_edge = edges[edge_two].time_ns;
        last_rise = -1.0;
        next_rise = -1.0;
        foreach (clock_rise[lane][m]) begin
          real rise;
          rise = clock_rise[lane][m];
          if (rise > last_edge - 0.25 * tx_period && rise < last_edge + 0.25 * tx_period) last_rise = rise;
          if (rise >= last_edge + 0.25 * tx_period && next_rise < 0.0) next_rise = rise;
        end
        if (last_rise < 0.0) begin
          fail($sformatf("round %0d: dac%0d_clk gives no pulse for the last word, after edge %s", round, lane, edge_name(reset_at - 1 - first)));
          continue;
        end
        fall = -1.0;
        foreach (clock_fall[lane][f]) if (fall < 0.0 && clock_fall[lane][f] > last_rise) fall = clock_fall[lane][f];
        if (fall < 0.0 || fall - last_rise < 0.45 * tx_period || fall - last_rise > 0.55 * tx_period)
          fail($sformatf("round %0d: dac%0d_clk pulse of %0.3f ns for the last word, expected a whole pulse", round, lane, fall - last_rise));
        if (next_rise < 0.0 || next_rise < restart_edge - 0.25 * tx_period)
          fail($sformatf("round %0d: dac%0d_clk rises %0.3f ns after edge a, after the reset edge and before edge 2", round, lane,
                         next_rise - edges[first].time_ns));
        else if (next_rise > restart_edge + 0.25 * tx_period)
          fail($sformatf("round %0d: the first dac%0d_clk pulse after the reset rises %0.3f ns after edge 2, expected just after it",
                         round, lane, next_rise - restart_edge));
      end

      // Converter view: data at each lane clock edge plus a quarter period
      for (int lane = 0; lane < 4; lane++) begin
        real last_edge;
        logic [15:0] taken [$];
        real taken_at [$];
        int restart;
        last_edge = edges[reset_at - 1].time_ns;
        foreach (clock_rise[lane][m])
          if (clock_rise[lane][m] > edges[reset_at - 2].time_ns - 0.25 * tx_period
              && clock_rise[lane][m] < edges[edges.size() - 2].time_ns) begin
            taken.push_back(converter_word(lane, clock_rise[lane][m]));
            taken_at.push_back(clock_rise[lane][m]);
          end
        if (taken.size() < 2) begin
          fail($sformatf("round %0d: the converter on lane %0d takes no words from the last sample on", round, lane));
          continue;
        end
        if (round_usable && {taken[0], taken[1]} !== last_sample[lane])
          fail($sformatf("round %0d: the converter on lane %0d takes %04h %04h as the last sample, expected %08h",
                         round, lane, taken[0], taken[1], last_sample[lane]));

        // Every later word zero until a whole sample starts on an even edge of the new framing
        restart = -1;
        for (int n = 2; n < taken.size(); n++) begin
          int slot;
          slot = -1;
          for (int e = reset_at; e < edges.size(); e++)
            if (taken_at[n] > edges[e].time_ns - 0.25 * tx_period && taken_at[n] < edges[e].time_ns + 0.25 * tx_period) slot = e;
          if (taken[n] === 16'h0000) continue;
          if (slot >= edge_two && edges[slot].count % 2 == 0 && n + 1 < taken.size()) begin
            restart = n;
            break;
          end

          // A restart sample can have an I word of zero
          if (slot > edge_two && edges[slot].count % 2 == 1 && accepted_index[lane].exists({taken[n - 1], taken[n]})) begin
            restart = n - 1;
            break;
          end
          fail($sformatf("round %0d: the converter on lane %0d takes %04h after the last whole sample, at %0.3f ns after edge a, a half sample",
                         round, lane, taken[n], taken_at[n] - edges[first].time_ns));
          break;
        end
        if (restart < 0)
          fail($sformatf("round %0d: the converter on lane %0d sees no restart in the record", round, lane));
        else if (!accepted_index[lane].exists({taken[restart], taken[restart + 1]}))
          fail($sformatf("round %0d: the converter on lane %0d restarts with %04h %04h, not a whole sample",
                         round, lane, taken[restart], taken[restart + 1]));
      end

      // Show lane 0 around the reset when the round failed
      if (errors > errors_before && errors <= 60)
        for (int n = reset_at - 4; n <= reset_at + 2; n++)
          note($sformatf("round %0d: edge %s: lane 0 data %02h %02h, dac0_clk %b %b", round, edge_name(n - first),
                         edges[n].high[7:0], edges[n].low[7:0], edges[n].clock_high[0], edges[n].clock_low[0]));
    end
    note($sformatf("%0d rounds usable with an even edge a and %0d with an odd one", usable[0], usable[1]));
    if (usable[0] < 5 || usable[1] < 5) fail("too few rounds with a sample in the slot before the reset edge");
  endtask

  // Defect 2: a table window write cut by rst_core_n
  task automatic test_window_core_reset();
    string pattern;
    logic [31:0] old_word [64];
    logic [31:0] neighbour [64];
    int point;
    point = 0;
    pattern = "";
    for (int n = 0; n < 64; n++) begin
      neighbour[n] = random_word();
      reg_write(table_address(1, 1, n), neighbour[n]);
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay <= 12; delay++) begin
        logic [31:0] new_word;
        logic [31:0] seen;
        logic [1:0] response;
        bit answered;
        bit done;
        real fraction;
        int entry;
        entry = point;
        point++;
        fraction = phase ? 0.8 : 0.3;

        // Known old value
        old_word[entry] = random_word();
        new_word = ~old_word[entry];
        reg_write(table_address(2, 0, entry), old_word[entry]);
        reg_read(table_address(2, 0, entry), seen);
        if (seen !== old_word[entry]) fail($sformatf("bench: entry %0d reads %08h after its plain write of %08h", entry, seen, old_word[entry]));

        // The write, and rst_core_n a whole number of clk_core cycles after its handshakes
        done = 0;
        fork
          begin
            axi_write(table_address(2, 0, entry), new_word, response, answered);
            done = 1;
          end
        join_none
        @(write_handshake);
        #((real'(delay) + fraction) * core_period);
        core_reset_pulse();
        wait (done);
        #100.0;
        reg_read(table_address(2, 0, entry), seen);
        if (!answered) begin
          fail($sformatf("write cut %0d.%0d cycles after its handshakes was never answered", delay, phase ? 8 : 3));
          pattern = {pattern, "?"};
        end else if (response === OKAY) begin
          pattern = {pattern, seen === new_word ? "L" : "x"};
          if (seen !== new_word)
            fail($sformatf("write cut %0d.%0d cycles after its handshakes answered OKAY but the write did not land (entry reads %08h, written %08h)",
                           delay, phase ? 8 : 3, seen, new_word));
        end else if (response === SLVERR) begin
          pattern = {pattern, seen === old_word[entry] ? "-" : "X"};
          if (seen !== old_word[entry])
            fail($sformatf("write cut %0d.%0d cycles after its handshakes answered SLVERR but the write landed (entry reads %08h, old %08h)",
                           delay, phase ? 8 : 3, seen, old_word[entry]));
        end else begin
          pattern = {pattern, "?"};
          fail($sformatf("write cut %0d.%0d cycles after its handshakes answered %0d", delay, phase ? 8 : 3, response));
        end
      end
      note($sformatf("rst_core_n %0.1f cycle after clk_core edges 0 to 12 after the handshakes: %s", phase ? 0.8 : 0.3, pattern));
      pattern = "";
    end

    // Neighbours untouched
    for (int n = 0; n < 64; n++) begin
      logic [31:0] seen;
      reg_read(table_address(1, 1, n), seen);
      if (seen !== neighbour[n]) fail($sformatf("entry %0d of antenna 1 tap 1 reads %08h, written %08h", n, seen, neighbour[n]));
    end
    note("legend: L OKAY and landed, - SLVERR and unchanged, x OKAY but unchanged, X SLVERR but landed");
  endtask

  // Defect 3: LEARN_STATUS.ANTENNA of a pass that outlives rst_cfg_n
  task automatic test_pass_antenna();
    int antennas [3] = '{1, 2, 3};
    int steps [3] = '{3, 4, 4};
    real delays [3] = '{500.0, 200.0, 9000.0};
    pass_setup();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] learn_status;
      logic [31:0] status;
      logic [31:0] tables_before;
      logic [31:0] tables_after;
      int antenna;
      int wrong;
      real start;
      antenna = antennas[round];
      clear_status();
      reg_read(REG_TABLE_STATUS, tables_before);
      start_pass(antenna, 0);
      wait_step(steps[round], 40000.0, learn_status);
      #(delays[round]);
      reg_read(REG_LEARN_STATUS, learn_status);
      note($sformatf("pass on antenna %0d: rst_cfg_n after LEARN_STATUS %08h", antenna, learn_status));
      cfg_reset_after_edge(0.15);
      repeat (4) @(posedge clk_cfg);

      // Every read names the pass antenna, during the pass and after it
      wrong = 0;
      start = $realtime;
      forever begin
        reg_read(REG_LEARN_STATUS, learn_status);
        if (int'(learn_status[5:4]) != antenna) begin
          if (wrong < 2)
            fail($sformatf("LEARN_STATUS.ANTENNA reads %0d, expected %0d (LEARN_STATUS %08h, %s)",
                           learn_status[5:4], antenna, learn_status, learn_status[0] ? "busy" : "idle"));
          wrong++;
        end
        if (!learn_status[0]) break;
        if ($realtime - start > 40000.0) begin
          fail($sformatf("pass still busy 40 us after rst_cfg_n (LEARN_STATUS %08h)", learn_status));
          break;
        end
        #50.0;
      end
      reg_read(REG_STATUS, status);
      reg_read(REG_TABLE_STATUS, tables_after);
      note($sformatf("pass on antenna %0d ended: LEARN_STATUS %08h, STATUS %08h, TABLE_STATUS %08h to %08h",
                     antenna, learn_status, status, tables_before, tables_after));
      if (!status[PASS_DONE] || status[PASS_FAILED])
        fail($sformatf("pass on antenna %0d: STATUS %08h, expected PASS_DONE", antenna, status));
      if (tables_after[8 + antenna] == tables_before[8 + antenna] || !tables_after[antenna])
        fail($sformatf("pass on antenna %0d: TABLE_STATUS %08h to %08h, expected a swap", antenna, tables_before, tables_after));
      reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
      #100.0;
    end
  endtask

  // Report of a pass, read once the registers are out of reset, and never again after a clear
  task automatic expect_report_once(string what, int antenna, bit failed, int cause, int offset);
    logic [31:0] learn_status;
    logic [31:0] status;
    reg_read(REG_LEARN_STATUS, learn_status);
    reg_read(REG_STATUS, status);
    note($sformatf("%s: LEARN_STATUS %08h, STATUS %08h", what, learn_status, status));
    if (!status[PASS_DONE] && !status[PASS_FAILED]) begin
      fail($sformatf("%s: STATUS %08h after the reset shows neither PASS_DONE nor PASS_FAILED (LEARN_STATUS %08h)", what, status, learn_status));
      return;
    end
    if (learn_status[0]) fail($sformatf("%s: LEARN_STATUS %08h still busy", what, learn_status));
    if (int'(learn_status[5:4]) != antenna) fail($sformatf("%s: LEARN_STATUS %08h names antenna %0d, expected %0d", what, learn_status, learn_status[5:4], antenna));
    if (failed) begin
      if (!status[PASS_FAILED] || status[PASS_DONE] || !learn_status[cause])
        fail($sformatf("%s: STATUS %08h and LEARN_STATUS %08h, expected PASS_FAILED with cause bit %0d", what, status, learn_status, cause));
    end else begin
      if (!status[PASS_DONE] || status[PASS_FAILED] || learn_status[14:8] != 0)
        fail($sformatf("%s: STATUS %08h and LEARN_STATUS %08h, expected PASS_DONE", what, status, learn_status));
      if (int'($signed(learn_status[7:6])) != offset)
        fail($sformatf("%s: LEARN_STATUS %08h gives OFFSET %0d, the captures give %0d", what, learn_status, $signed(learn_status[7:6]), offset));
    end
    reg_write(REG_STATUS, 32'h0000_000C);
    #200.0;
    reg_read(REG_STATUS, status);
    if (status[PASS_DONE] || status[PASS_FAILED]) fail($sformatf("%s: the end of the pass was reported again (STATUS %08h)", what, status));
  endtask

  // End of a pass after rst_cfg_n: gone with STATUS if a read before the reset could show it, else shown once
  task automatic expect_end_after_reset(string what, bit readable, int antenna, bit failed, int cause, int offset);
    logic [31:0] learn_status;
    logic [31:0] status;
    if (!readable) begin
      expect_report_once(what, antenna, failed, cause, offset);
      return;
    end
    reg_read(REG_LEARN_STATUS, learn_status);
    reg_read(REG_STATUS, status);
    note($sformatf("%s: readable before the reset, then LEARN_STATUS %08h, STATUS %08h", what, learn_status, status));
    if (learn_status[0]) fail($sformatf("%s: LEARN_STATUS %08h still busy", what, learn_status));
    for (int n = 0; n < 2; n++) begin
      if (status[PASS_DONE] || status[PASS_FAILED])
        fail($sformatf("%s: the end was readable before the reset and is shown again after it (STATUS %08h)", what, status));
      #200.0;
      reg_read(REG_STATUS, status);
    end
  endtask

  // Defect 4: a pass end while rst_cfg_n holds the registers
  task automatic test_pass_end_report();
    logic [31:0] learn_status;
    logic [31:0] status;
    logic [31:0] tables_before;
    logic [31:0] tables_after;
    real start;
    real pass_time;
    int shift;
    bit found;
    real offsets [3] = '{-28.0, -20.0, -12.0};

    // ABORT whose handshakes complete k edges before r, with the pass waiting in step 2
    pass_setup();
    stream_on = 0;
    #500.0;
    for (int k = 1; k <= 3; k++) begin
      logic [1:0] response;
      bit answered;
      bit done;
      bit readable;
      clear_status();
      reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
      reg_read(REG_TABLE_STATUS, tables_before);
      start_pass(k, 0);
      wait_step(2, 5000.0, learn_status);
      #200.0;
      reg_read(REG_LEARN_STATUS, learn_status);
      if (!learn_status[0] || step_of(learn_status) != 2) fail($sformatf("bench: pass not waiting in step 2 (LEARN_STATUS %08h)", learn_status));
      done = 0;
      fork
        begin
          axi_write(REG_LEARN_CONTROL, ABORT | 32'(k), response, answered);
          done = 1;
        end
      join_none
      @(write_handshake);
      repeat (k - 1) @(posedge clk_cfg);
      #(0.15 * cfg_period);
      cfg_reset_now(readable);
      wait (done);
      repeat (4) @(posedge clk_cfg);
      expect_end_after_reset($sformatf("ABORT at edge r-%0d", k), readable, k, 1, FAIL_ABORT, 0);
      reg_read(REG_TABLE_STATUS, tables_after);
      if (tables_after !== tables_before) fail($sformatf("ABORT at edge r-%0d: TABLE_STATUS %08h to %08h", k, tables_before, tables_after));
      reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
      #100.0;
    end

    // Both resets before the registers are out of reset: the end is lost
    clear_status();
    start_pass(0, 0);
    wait_step(2, 5000.0, learn_status);
    #200.0;
    @(posedge clk_cfg);
    #(0.15 * cfg_period);
    rst_cfg_n = 0;
    #10.0;
    rst_core_n = 0;
    flush_request = 1;
    #30.0;
    rst_cfg_n = 1;
    #10.0;
    rst_core_n = 1;
    repeat (4) @(posedge clk_cfg);
    reg_read(REG_LEARN_STATUS, learn_status);
    reg_read(REG_STATUS, status);
    note($sformatf("rst_core_n inside rst_cfg_n at step 2: LEARN_STATUS %08h, STATUS %08h", learn_status, status));
    if (learn_status !== 0 || status[PASS_DONE] || status[PASS_FAILED])
      fail($sformatf("rst_core_n inside rst_cfg_n: LEARN_STATUS %08h and STATUS %08h, expected their reset values", learn_status, status));

    // rst_cfg_n over the natural end of a pass, placed from a pass timed by irq
    reg_write(REG_TABLE_CONTROL, 32'hF);
    reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
    stream_start();
    stream_ahead();
    wait_lanes(5000.0);
    clear_status();
    reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
    start_pass(2, 0);
    start = $realtime;
    while (irq !== 1'b1 && $realtime - start < 60000.0) @(posedge clk_cfg);
    pass_time = $realtime - start;
    if (irq !== 1'b1) fail("timing pass: irq never rose");
    capture_shift(2, shift, found);
    if (!found || shift < -1 || shift > 1) fail($sformatf("bench: the captures of the timing pass are %0d samples apart", shift));
    expect_report_once("timing pass", 2, 0, 0, -shift);
    note($sformatf("timing pass ends %0.1f ns after its START", pass_time));
    #100.0;
    foreach (offsets[n]) begin
      string what;
      bit readable;
      what = $sformatf("rst_cfg_n %0.0f ns before the expected end", -offsets[n]);
      clear_status();
      reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
      reg_read(REG_TABLE_STATUS, tables_before);
      start_pass(2, 0);
      start = $realtime;
      #(pass_time + offsets[n]);
      cfg_reset_now(readable);
      repeat (4) @(posedge clk_cfg);
      wait_idle(learn_status, 40000.0, what);
      capture_shift(2, shift, found);
      expect_end_after_reset(what, readable, 2, 0, 0, -shift);
      reg_read(REG_TABLE_STATUS, tables_after);
      if (tables_after[10] == tables_before[10]) fail($sformatf("%s: TABLE_STATUS %08h to %08h, expected a swap", what, tables_before, tables_after));
      reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
      #100.0;
    end
  endtask

  // One ABORT and, for a lead above 0, rst_cfg_n with edge r that many edges after the ABORT's handshakes
  task automatic boundary_point(int antenna, int lead, int latency, output int shown);
    logic [31:0] learn_status;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    bit done;
    bit readable;
    logic [1:0] probe_response;
    bit probe_answered;
    bit probe_saw;
    bit probe_done;
    int probe_reads;
    string what;
    clear_status();
    reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
    start_pass(antenna, 0);
    wait_step(2, 5000.0, learn_status);
    #200.0;
    reg_read(REG_LEARN_STATUS, learn_status);
    if (!learn_status[0] || step_of(learn_status) != 2) fail($sformatf("bench: pass not waiting in step 2 (LEARN_STATUS %08h)", learn_status));

    // ABORT, and from its handshakes STATUS read back to back until the reset
    done = 0;
    probe_saw = 0;
    probe_done = 0;
    probe_reads = 0;
    fork
      begin
        axi_write(REG_LEARN_CONTROL, ABORT | 32'(antenna), response, answered);
        done = 1;
      end
      begin
        @(write_handshake);
        while (lead > 0 && rst_cfg_n === 1'b1) begin
          axi_read(REG_STATUS, data, probe_response, probe_answered);
          if (probe_answered) begin
            probe_reads++;
            if (data[PASS_DONE] || data[PASS_FAILED]) probe_saw = 1;
          end
        end
        probe_done = 1;
      end
    join_none
    @(write_handshake);

    // Without a reset, find the edge at which STATUS shows the end
    shown = -1;
    if (lead == 0) begin
      for (int e = 1; e <= 60 && shown < 0; e++) begin
        @(posedge clk_cfg);
        #(0.75 * cfg_period);
        if (irq === 1'b1) shown = e - 1;
      end
      wait (probe_done);
      reg_read(REG_LEARN_STATUS, learn_status);
      note($sformatf("no reset: STATUS shows the end %0d edges after the ABORT's handshakes, LEARN_STATUS %08h", shown, learn_status));
      if (shown < 0) fail("bench: irq never followed the end of the pass");
      return;
    end

    // Edge r lead edges after the handshakes
    repeat (lead - 1) @(posedge clk_cfg);
    #(0.15 * cfg_period);
    cfg_reset_now(readable);
    wait (done);
    wait (probe_done);
    repeat (4) @(posedge clk_cfg);
    #100.0;
    what = $sformatf("ABORT at r-%0d, end due at r%s%0d", lead, latency - lead < 0 ? "-" : "+", latency - lead < 0 ? lead - latency : latency - lead);
    note($sformatf("%s: readable before the reset %s, %0d reads completed before it, %s", what, readable ? "yes" : "no",
                   probe_reads, probe_saw ? "one showed the end" : "none showed the end"));
    if (probe_saw && !readable) fail($sformatf("%s: a read before the reset showed the end, but irq had not followed STATUS by edge r", what));
    if (!readable) begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (!status[PASS_DONE] && !status[PASS_FAILED]) begin
        reg_read(REG_LEARN_STATUS, learn_status);
        fail($sformatf("%s: the end of the pass was lost, not readable before the reset and not shown after it (STATUS %08h, LEARN_STATUS %08h)",
                       what, status, learn_status));
        return;
      end
    end
    expect_end_after_reset(what, readable, antenna, 1, FAIL_ABORT, 0);
  endtask

  // One pass ended by rst_obs_n in step 2, and a write-1 clear of STATUS whose BVALID rises
  // clear_at edges after the reset asserts (none for -1). Edges are counted from that assertion.
  task automatic clear_point(int antenna, int clear_at, output int shown, output int cleared, output int last_high);
    logic [31:0] learn_status;
    logic [31:0] status;
    logic [1:0] response;
    bit answered;
    bit clear_done;
    int asserted;
    string what;
    shown = -1;
    cleared = -1;
    last_high = -1;
    clear_status();
    reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
    start_pass(antenna, 0);
    wait_step(2, 5000.0, learn_status);
    #300.0;

    // rst_obs_n for 20 clk_obs cycles, irq sampled every clk_cfg cycle, and the clear
    @(posedge clk_obs);
    #(0.1 * obs_period);
    rst_obs_n = 0;
    asserted = cfg_edge;
    clear_done = clear_at < 0;
    fork
      begin
        repeat (20) @(posedge clk_obs);
        #(0.1 * obs_period);
        rst_obs_n = 1;
      end
      begin
        for (int e = 0; e < 80; e++) begin
          @(posedge clk_cfg);
          #(0.75 * cfg_period);
          if (irq === 1'b1) begin
            if (shown < 0) shown = cfg_edge - 1 - asserted;
            last_high = cfg_edge - asserted;
          end
        end
      end
      begin
        if (clear_at >= 0) begin
          // The handshakes complete two edges before BVALID rises
          while (cfg_edge < asserted + clear_at - 4) begin
            @(posedge clk_cfg);
            #(0.5 * cfg_period);
          end
          axi_write(REG_STATUS, 32'h0000_000C, response, answered);
          if (!answered || response !== OKAY) fail($sformatf("write-1 clear of STATUS answered %0d", response));
          cleared = write_response_edge - asserted;
          clear_done = 1;
        end
      end
    join
    #200.0;
    reg_read(REG_STATUS, status);
    reg_read(REG_LEARN_STATUS, learn_status);
    what = $sformatf("rst_obs_n on antenna %0d", antenna);
    if (clear_at >= 0) what = $sformatf("%s, clear at edge %0d", what, cleared);
    note($sformatf("%s: STATUS showed the end at edge %0d, irq last high at sample %0d, then STATUS %08h, LEARN_STATUS %08h",
                   what, shown, last_high, status, learn_status));
    if (shown < 0) begin
      fail($sformatf("%s: irq never showed the end of the pass (STATUS %08h, LEARN_STATUS %08h)", what, status, learn_status));
    end else if (clear_at >= 0 && cleared > shown) begin
      if (status[PASS_DONE] || status[PASS_FAILED])
        fail($sformatf("%s: STATUS %08h shows the end again after a write-1 clear %0d edges after STATUS first showed it",
                       what, status, cleared - shown));
      if (last_high > cleared)
        fail($sformatf("%s: irq high %0d edges after the write-1 clear that came %0d edges after STATUS first showed the end",
                       what, last_high - cleared, cleared - shown));
    end else if (clear_at < 0 || cleared < shown) begin
      if (!status[PASS_FAILED] || status[PASS_DONE] || !learn_status[FAIL_OBS_RESET] || int'(learn_status[5:4]) != antenna)
        fail($sformatf("%s: STATUS %08h and LEARN_STATUS %08h, expected PASS_FAILED with FAIL_OBS_RESET on antenna %0d",
                       what, status, learn_status, antenna));
    end
    wait_idle(learn_status, 5000.0, what);
    clear_status();
  endtask

  // Rule A3: an end of a pass near rst_cfg_n is readable before the reset or shown once after it
  task automatic test_report_boundary();
    int latency;
    int points;
    int shown;
    int cleared;
    int last_high;
    int due;
    int after [int];
    pass_setup();
    stream_on = 0;
    #500.0;
    boundary_point(0, 0, 0, latency);
    points = 0;
    for (int k = -4; k <= 3; k++) begin
      if (latency - k < 1) begin
        note($sformatf("end due at r%s%0d needs the ABORT at or after edge r, left out", k < 0 ? "-" : "+", k < 0 ? -k : k));
        continue;
      end
      boundary_point((k + 5) % 4, latency - k, latency, shown);
      points++;
      #100.0;
    end
    note($sformatf("%0d points", points));
    if (points < 6) fail("too few points around edge r");

    // Write-1 clears from one edge before to six edges after the end is due
    stream_start();
    stream_ahead();
    wait_lanes(5000.0);
    clear_point(1, -1, due, cleared, last_high);
    note($sformatf("without a clear, STATUS shows the end %0d edges after rst_obs_n asserts", due));
    if (due < 5) begin
      fail("bench: no room to place a clear before the end");
      return;
    end
    for (int d = -1; d <= 6; d++) begin
      clear_point((d + 6) % 4, due + d, shown, cleared, last_high);
      if (cleared >= 0 && shown >= 0) after[cleared - shown] = 1;
    end

    // Fill in the first three edges, which the end's one-edge jitter can skip
    for (int n = 0; n < 12; n++) begin
      int missing;
      missing = 0;
      for (int k = 3; k >= 1; k--) if (!after.exists(k)) missing = k;
      if (missing == 0) break;
      clear_point(n % 4, due + missing + n % 2, shown, cleared, last_high);
      if (cleared >= 0 && shown >= 0) after[cleared - shown] = 1;
    end
    if (!after.exists(1) || !after.exists(2) || !after.exists(3))
      fail("too few write-1 clears in the first three edges after STATUS shows the end");
  endtask

  // Defect 5: BUSY and STEP in every read while rst_core_n ends a pass
  logic [31:0] stream_reads [$];
  bit          reading;
  bit          reader_done;

  task automatic read_stream();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    reader_done = 0;
    while (reading) begin
      axi_read(REG_LEARN_STATUS, data, response, answered);
      if (answered && response === OKAY) stream_reads.push_back(data);
      else fail($sformatf("LEARN_STATUS read answered %0d", response));
    end
    reader_done = 1;
  endtask

  task automatic test_busy_step();
    real period;
    real start;
    int points;
    logic [31:0] data;
    pass_setup();
    start = $realtime;
    for (int n = 0; n < 10; n++) reg_read(REG_LEARN_STATUS, data);
    period = ($realtime - start) / 10.0;
    points = int'($ceil(period / 0.45));
    note($sformatf("read period %0.3f ns, %0d reset points 0.45 ns apart", period, points));
    for (int mode = 2; mode <= 4; mode += 2) begin
      if (mode == 2) begin
        stream_on = 0;
        #500.0;
      end else begin
        stream_start();
        stream_ahead();
        wait_lanes(5000.0);
      end
      for (int j = 0; j < points; j += (mode == 2 ? 1 : 7)) begin
        logic [31:0] learn_status;
        logic [31:0] status;
        string seen;
        int antenna;
        int bad;
        int stale;
        antenna = j % 4;
        clear_status();
        start_pass(antenna, 0);
        wait_step(mode, 30000.0, learn_status);
        if (mode == 2) #100.0;
        stream_reads.delete();
        reading = 1;
        fork
          read_stream();
        join_none
        @(read_started);
        #(0.2 + 0.45 * real'(j));
        rst_core_n = 0;
        flush_request = 1;
        #40.0;
        rst_core_n = 1;
        #150.0;
        reading = 0;
        wait (reader_done);

        // Agreement in every read, and the distinct values in order
        bad = 0;
        stale = 0;
        seen = "";
        foreach (stream_reads[n]) begin
          if (!stream_reads[n][0] && (!stream_reads[n][FAIL_CORE_RESET] || int'(stream_reads[n][5:4]) != antenna)) begin
            if (stale < 1)
              fail($sformatf("step %0d point %0d: LEARN_STATUS %08h reads idle without FAIL_CORE_RESET on antenna %0d",
                             mode, j, stream_reads[n], antenna));
            stale++;
          end
          if (stream_reads[n][0] != (stream_reads[n][3:1] != 0)) begin
            if (bad < 2)
              fail($sformatf("step %0d point %0d: LEARN_STATUS %08h, BUSY and STEP disagree (BUSY %0d, STEP %0d)",
                             mode, j, stream_reads[n], stream_reads[n][0], stream_reads[n][3:1]));
            bad++;
          end
          if (n == 0 || stream_reads[n] != stream_reads[n - 1]) seen = {seen, $sformatf(" %04h", stream_reads[n][15:0])};
        end
        note($sformatf("step %0d point %0d (%0.2f ns into a read): %0d reads,%s", mode, j, 0.2 + 0.45 * real'(j), stream_reads.size(), seen));

        // The pass ends failed with FAIL_CORE_RESET and is reported
        reg_read(REG_LEARN_STATUS, learn_status);
        reg_read(REG_STATUS, status);
        if (learn_status[0] || !learn_status[FAIL_CORE_RESET] || int'(learn_status[5:4]) != antenna || !status[PASS_FAILED] || status[PASS_DONE])
          fail($sformatf("step %0d point %0d: LEARN_STATUS %08h and STATUS %08h, expected PASS_FAILED with FAIL_CORE_RESET on antenna %0d",
                         mode, j, learn_status, status, antenna));
        if (mode == 4) wait_lanes(5000.0);
        #100.0;
      end
    end
  endtask

  // Tables of an antenna set to known words and swapped in, so that a fill copies them
  logic [31:0] known_table [2][ENTRIES];

  task automatic load_known_tables(int antenna);
    for (int tap = 0; tap < 2; tap++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        known_table[tap][entry] = tap == 0 ? pack(UNITY + random_range(-2000, 2000), random_range(-2000, 2000))
                                           : pack(random_range(-1500, 1500), random_range(-1500, 1500));
        reg_write(table_address(antenna, tap, entry), known_table[tap][entry]);
      end
    reg_write(REG_TABLE_CONTROL, 32'(1) << antenna);
  endtask

  // Swap the trained tables back to the shadow half and compare them with the fill
  task automatic expect_tables_kept(int antenna, string what);
    int changed;
    reg_write(REG_TABLE_CONTROL, 32'(1) << antenna);
    #100.0;
    changed = 0;
    for (int tap = 0; tap < 2; tap++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [31:0] word;
        reg_read(table_address(antenna, tap, entry), word);
        if (word !== known_table[tap][entry]) begin
          if (changed < 3)
            fail($sformatf("%s: tap %0d entry %0d of antenna %0d trained to %08h from %08h", what, tap, entry, antenna, word, known_table[tap][entry]));
          changed++;
        end
      end
    note($sformatf("%s: %0d of 256 entries changed by the update", what, changed));
  endtask

  // Defect 6, settings: a pass keeps the settings of its START
  task automatic test_pass_settings();
    logic [31:0] learn_status;
    logic [31:0] status;
    logic [31:0] reference;
    int shift;
    bit found;
    pass_setup();

    // Unity loop gain and a matched delay give a zero error, so MU_SHIFT 0 keeps the fill
    load_known_tables(1);
    clear_status();
    start_pass(1, 0);
    reg_write(REG_OBS_DELAY, 32'h0);
    reg_write(REG_LOOP_GAIN, 32'h2000_0000);
    reg_write(REG_LEARN_CONTROL, 32'h0000_0502);
    reg_read(REG_LEARN_STATUS, learn_status);
    note($sformatf("OBS_DELAY 0, LOOP_GAIN 0x20000000 and LEARN_CONTROL 0x502 written, LEARN_STATUS %08h", learn_status));
    if (step_of(learn_status) != 1) fail($sformatf("bench: the writes did not fall in step 1 (LEARN_STATUS %08h)", learn_status));
    wait_idle(learn_status, 60000.0, "settings pass");
    reg_read(REG_STATUS, status);
    note($sformatf("settings pass: LEARN_STATUS %08h, STATUS %08h", learn_status, status));
    if (!status[PASS_DONE] || int'(learn_status[5:4]) != 1)
      fail($sformatf("settings pass: LEARN_STATUS %08h and STATUS %08h, expected PASS_DONE on antenna 1", learn_status, status));
    reg_read(REFERENCE_WINDOW, reference);
    if (!accepted_index[1].exists(reference)) fail($sformatf("reference capture starts with %08h, not a sample of antenna 1", reference));
    capture_shift(1, shift, found);
    if (!found || shift < -1 || shift > 1)
      fail($sformatf("observation capture is %0d samples off the reference, expected at most one with the OBS_DELAY of START", shift));
    else if (int'($signed(learn_status[7:6])) != -shift)
      fail($sformatf("settings pass: OFFSET %0d, the captures give %0d", $signed(learn_status[7:6]), -shift));
    expect_tables_kept(1, "settings pass");

    // MU_SHIFT 63 rounds every update to zero, whatever the loop gain
    reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
    reg_write(REG_LOOP_GAIN, 32'h2000_0000);
    #100.0;
    load_known_tables(3);
    clear_status();
    start_pass(3, 63);
    wait_step(2, 5000.0, learn_status);
    reg_write(REG_LEARN_CONTROL, 32'h0000_0000);
    reg_write(REG_OBS_DELAY, 32'h0);
    wait_idle(learn_status, 60000.0, "shift pass");
    reg_read(REG_STATUS, status);
    note($sformatf("shift pass: LEARN_STATUS %08h, STATUS %08h", learn_status, status));
    if (!status[PASS_DONE] || int'(learn_status[5:4]) != 3)
      fail($sformatf("shift pass: LEARN_STATUS %08h and STATUS %08h, expected PASS_DONE on antenna 3", learn_status, status));
    expect_tables_kept(3, "shift pass");
  endtask

  // Defect 6, resets: rst_cfg_n in steps 1 and 2 fails the pass, later it goes on
  task automatic test_pass_cfg_reset();
    string labels [5] = '{"step 1", "early step 2", "late step 2", "step 3", "step 4"};
    int steps [5] = '{1, 2, 2, 3, 4};
    real delays [5] = '{300.0, 100.0, 1600.0, 4000.0, 6000.0};
    pass_setup();
    foreach (labels[n]) begin
      logic [31:0] learn_status;
      logic [31:0] status;
      logic [31:0] tables_before;
      logic [31:0] tables_after;
      int step;
      clear_status();
      reg_read(REG_TABLE_STATUS, tables_before);
      start_pass(0, 0);
      wait_step(steps[n], 30000.0, learn_status);
      #(delays[n]);
      reg_read(REG_LEARN_STATUS, learn_status);
      step = step_of(learn_status);
      if (step != steps[n]) fail($sformatf("bench: %s read as LEARN_STATUS %08h", labels[n], learn_status));
      cfg_reset_after_edge(0.15);
      repeat (4) @(posedge clk_cfg);
      wait_idle(learn_status, 60000.0, labels[n]);
      reg_read(REG_STATUS, status);
      reg_read(REG_TABLE_STATUS, tables_after);
      note($sformatf("rst_cfg_n at %s: LEARN_STATUS %08h, STATUS %08h, TABLE_STATUS %08h to %08h",
                     labels[n], learn_status, status, tables_before, tables_after));
      if (step <= 2) begin
        if (!status[PASS_FAILED] || status[PASS_DONE] || !learn_status[FAIL_CFG_RESET] || tables_after !== tables_before)
          fail($sformatf("rst_cfg_n at %s: STATUS %08h, LEARN_STATUS %08h, TABLE_STATUS %08h to %08h, expected PASS_FAILED with FAIL_CFG_RESET and no swap",
                         labels[n], status, learn_status, tables_before, tables_after));
      end else begin
        if (!status[PASS_DONE] || status[PASS_FAILED] || learn_status[14:8] != 0 || tables_after[8] == tables_before[8])
          fail($sformatf("rst_cfg_n at %s: STATUS %08h, LEARN_STATUS %08h, TABLE_STATUS %08h to %08h, expected PASS_DONE and a swap",
                         labels[n], status, learn_status, tables_before, tables_after));
      end
      reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
      #100.0;
    end
  endtask

  // One START whose handshakes complete lead edges before edge r (0: at edge r)
  task automatic start_reset_point(int lead, int antenna);
    logic [31:0] learn_status;
    logic [31:0] first_read;
    logic [31:0] status;
    logic [31:0] tables_before;
    logic [31:0] tables_after;
    logic [1:0] response;
    bit answered;
    bit done;
    real handshake_before;
    real asserted;
    int measured;
    string what;
    what = lead == 0 ? $sformatf("START at edge r on antenna %0d", antenna)
                     : $sformatf("START at edge r-%0d on antenna %0d", lead, antenna);
    clear_status();
    reg_read(REG_TABLE_STATUS, tables_before);
    reg_read(REG_LEARN_STATUS, learn_status);
    if (learn_status[0]) fail($sformatf("bench: %s: a pass is still busy before the START (LEARN_STATUS %08h)", what, learn_status));

    // Launch the START and place rst_cfg_n against its handshakes
    obs_antenna = antenna;
    handshake_before = write_handshake_time;
    done = 0;
    fork
      begin
        axi_write(REG_LEARN_CONTROL, START | 32'(antenna), response, answered);
        done = 1;
      end
    join_none
    if (lead == 0) begin
      // AWREADY and WREADY are up, so the handshakes complete at the edge after AWVALID rises
      @(posedge axi_awvalid);
      #(0.09 * cfg_period);
    end else begin
      @(write_handshake);
      repeat (lead - 1) @(posedge clk_cfg);
      #(0.15 * cfg_period);
    end
    asserted = $realtime;
    rst_cfg_n = 0;
    #40.0;
    rst_cfg_n = 1;
    wait (done);
    measured = int'($floor((asserted - write_handshake_time) / cfg_period)) + 1;
    if (write_handshake_time == handshake_before || measured != lead) begin
      fail($sformatf("bench: %s: the handshakes completed %0d edges before edge r", what, measured));
      return;
    end
    repeat (4) @(posedge clk_cfg);

    // Read the end, then let BUSY fall
    reg_read(REG_LEARN_STATUS, first_read);
    learn_status = first_read;
    if (learn_status[0]) wait_idle(learn_status, 60000.0, what);
    reg_read(REG_STATUS, status);
    reg_read(REG_TABLE_STATUS, tables_after);
    note($sformatf("%s: B response %s, first LEARN_STATUS %08h, then LEARN_STATUS %08h, STATUS %08h, TABLE_STATUS %08h to %08h",
                   what, answered ? "given" : "not given", first_read, learn_status, status, tables_before, tables_after));

    // A START at edge r changes nothing
    if (lead == 0) begin
      if (status[PASS_DONE] || status[PASS_FAILED] || first_read !== 0)
        fail($sformatf("%s took effect: LEARN_STATUS %08h, STATUS %08h, expected their reset values", what, first_read, status));
      if (tables_after !== tables_before)
        fail($sformatf("%s: TABLE_STATUS %08h to %08h, expected no swap", what, tables_before, tables_after));
      return;
    end

    // A START before edge r starts a pass that the reset fails at once
    if (first_read[0])
      fail($sformatf("%s: LEARN_STATUS %08h still busy after the reset, expected the pass to have ended at once", what, first_read));
    if (!status[PASS_DONE] && !status[PASS_FAILED])
      fail($sformatf("%s was dropped: STATUS %08h shows no end after the reset (LEARN_STATUS %08h)", what, status, learn_status));
    else if (!status[PASS_FAILED] || status[PASS_DONE] || learn_status[14:8] != 7'h40 || int'(learn_status[5:4]) != antenna)
      fail($sformatf("%s: STATUS %08h and LEARN_STATUS %08h, expected PASS_FAILED with FAIL_CFG_RESET alone on antenna %0d",
                     what, status, learn_status, antenna));
    if (tables_after !== tables_before)
      fail($sformatf("%s: TABLE_STATUS %08h to %08h, the START before r swapped", what, tables_before, tables_after));
  endtask

  // A START just before rst_cfg_n starts a pass that the reset fails
  task automatic test_start_cfg_reset();
    int leads [10] = '{1, 1, 1, 1, 2, 2, 3, 3, 0, 0};
    int antennas [10] = '{1, 2, 3, 0, 1, 2, 3, 0, 1, 2};
    pass_setup();
    foreach (leads[n]) begin
      start_reset_point(leads[n], antennas[n]);
      reg_write(REG_OBS_DELAY, OBS_DELAY_MATCH);
      #100.0;
    end
  endtask

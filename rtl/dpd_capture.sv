// Reference and observation capture

module dpd_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic [1:0]  antenna,
  output logic        done,
  output logic [3:0]  fail,

  input  logic        ref_valid,
  input  logic [1:0]  ref_antenna,
  input  logic [31:0] ref_data,
  input  logic        ref_kill,
  input  logic        ref_marked,
  output logic        mark_arm,
  output logic [1:0]  mark_antenna,
  input  logic        mark_done,
  input  logic        mark_killed,

  input  logic        launch_event,
  output logic        obs_arm,
  input  logic        obs_valid,
  input  logic [31:0] obs_sample,
  input  logic        underflow,
  input  logic        tx_rst,
  input  logic        obs_rst,

  input  logic        ref_rd_en,
  input  logic [7:0]  ref_rd_addr,
  output logic [63:0] ref_rd_data,
  input  logic        obs_rd_en,
  input  logic [7:0]  obs_rd_addr,
  output logic [63:0] obs_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUN,
    HALT
  } state_t;

  state_t      state;
  logic        marked_seen;
  logic        ref_take;
  logic        obs_take;
  logic [9:0]  ref_count;
  logic [9:0]  obs_count;
  logic        ref_full;
  logic        obs_full;
  logic        antenna_killed;
  logic [3:0]  fail_now;
  logic        launch_sync;
  logic        launch_last;
  logic        launched;

  logic        ref_clk;
  logic        ref_bank_enable;
  logic [31:0] ref_even;
  logic [31:0] ref_odd;
  logic        ref_wr_en;
  logic [7:0]  ref_wr_addr;
  logic [63:0] ref_wr_data;

  logic        obs_clk;
  logic        obs_bank_enable;
  logic [31:0] obs_even;
  logic [31:0] obs_odd;
  logic        obs_wr_en;
  logic [7:0]  obs_wr_addr;
  logic [63:0] obs_wr_data;

  assign ref_full = ref_count[9];
  assign obs_full = obs_count[9];

  // Pick the samples to store
  assign marked_seen = ref_valid && ref_marked && (ref_antenna == antenna);
  assign ref_take = ref_valid && (ref_antenna == antenna) &&
                    (((state == ARMED) && ref_marked) || ((state == RUN) && !ref_full));
  assign obs_take = obs_valid && (state == RUN) && !obs_full;

  // Note the launch of the marked sample
  // The launch toggle and the underflow toggle cross from clk_tx through two-flop
  // synchronizers, and the two events are at least a sample slot apart, so they are seen
  // here in the order in which they happened on the lanes.
  dpd_sync #(
    .WIDTH (1)
  ) u_launch_sync (
    .clk (clk),
    .d   (launch_event),
    .q   (launch_sync)
  );

  always_ff @(posedge clk) begin
    launch_last <= launch_sync;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      launched <= 1'b0;
    end else if (state == RUN && launch_sync != launch_last) begin
      launched <= 1'b1;
    end
  end

  // Watch for a broken capture
  // A discarded sample counts until the reference capture is complete, a reset of the
  // converter or observation side until both are, and an underflow from the launch on.
  assign antenna_killed = ref_valid && (ref_antenna == antenna) && ref_kill;

  always_comb begin
    fail_now = 4'd0;
    if ((state == RUN) || marked_seen) begin
      fail_now[2] = tx_rst;
      fail_now[3] = obs_rst;
    end
    if (((state == RUN) && !ref_full) || marked_seen) begin
      fail_now[1] = antenna_killed;
    end
    if ((state == ARMED) || (state == RUN)) begin
      fail_now[1] = fail_now[1] | (mark_done && mark_killed);
    end
    if ((state == RUN) && launched) begin
      fail_now[0] = underflow;
    end
  end

  // Step through the capture
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
      fail <= 4'd0;
      done <= 1'b0;
      mark_arm <= 1'b0;
      obs_arm <= 1'b0;
      ref_count <= 10'd0;
      obs_count <= 10'd0;
    end else if (start) begin
      state <= ARMED;
      fail <= 4'd0;
      done <= 1'b0;
      mark_arm <= 1'b1;
      obs_arm <= 1'b1;
      ref_count <= 10'd0;
      obs_count <= 10'd0;
    end else begin
      if (ref_take) begin
        ref_count <= ref_count + 10'd1;
      end
      if (obs_take) begin
        obs_count <= obs_count + 10'd1;
      end
      if (mark_done || marked_seen) begin
        mark_arm <= 1'b0;
      end
      case (state)
        ARMED: begin
          if (marked_seen) begin
            state <= RUN;
          end
          if (fail_now != 4'd0) begin
            state <= HALT;
            fail <= fail_now;
            mark_arm <= 1'b0;
            obs_arm <= 1'b0;
          end
        end
        RUN: begin
          if (fail_now != 4'd0) begin
            state <= HALT;
            fail <= fail_now;
            mark_arm <= 1'b0;
            obs_arm <= 1'b0;
          end else if (ref_full && obs_full) begin
            state <= HALT;
            done <= 1'b1;
            obs_arm <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign mark_antenna = antenna;

  // Pack two reference samples a word
  assign ref_bank_enable = ref_take;

  dpd_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_bank_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (ref_clk)
  );

  // The even sample is held until the write of its word
  // The next even sample can arrive in the write cycle at the earliest, and it replaces the
  // held one at the end of that cycle, so the memory still takes the old value.
  always_ff @(posedge ref_clk) begin
    if (ref_take && !ref_count[0]) begin
      ref_even <= ref_data;
    end
    if (ref_take && ref_count[0]) begin
      ref_odd <= ref_data;
      ref_wr_addr <= ref_count[8:1];
    end
  end

  assign ref_wr_data = {ref_odd, ref_even};

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_wr_en <= 1'b0;
    end else begin
      ref_wr_en <= ref_take && ref_count[0];
    end
  end

  // Pack two observation samples a word
  assign obs_bank_enable = obs_take;

  dpd_clock_gate u_obs_gate (
    .clk         (clk),
    .enable      (obs_bank_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (obs_clk)
  );

  always_ff @(posedge obs_clk) begin
    if (obs_take && !obs_count[0]) begin
      obs_even <= obs_sample;
    end
    if (obs_take && obs_count[0]) begin
      obs_odd <= obs_sample;
      obs_wr_addr <= obs_count[8:1];
    end
  end

  assign obs_wr_data = {obs_odd, obs_even};

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_wr_en <= 1'b0;
    end else begin
      obs_wr_en <= obs_take && obs_count[0];
    end
  end

  // Share each memory between capture writes and engine reads
  // The engine reads only outside the capture step, so the two never meet.
  dpd_sram_256x64 u_ref_memory (
    .clk   (clk),
    .ce    (ref_wr_en | ref_rd_en),
    .we    (ref_wr_en),
    .addr  (ref_wr_en ? ref_wr_addr : ref_rd_addr),
    .wdata (ref_wr_data),
    .rdata (ref_rd_data)
  );

  dpd_sram_256x64 u_obs_memory (
    .clk   (clk),
    .ce    (obs_wr_en | obs_rd_en),
    .we    (obs_wr_en),
    .addr  (obs_wr_en ? obs_wr_addr : obs_rd_addr),
    .wdata (obs_wr_data),
    .rdata (obs_rd_data)
  );

endmodule

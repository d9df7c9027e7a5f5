// Core clock datapath

module dpd_datapath #(
  parameter int XTALK_TAPS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  cfr_valid,
  output logic                                  cfr_ready,
  input  logic [31:0]                           cfr_data,
  input  logic [1:0]                            cfr_antenna,

  input  logic [3:0][4:0]                       lane_room,
  input  logic                                  tx_rst,

  input  logic                                  bypass,
  input  logic [3:0][1:0][XTALK_TAPS-1:0][15:0] taps,
  input  logic [3:0]                            active_half,
  input  logic [3:0]                            table_valid,

  output logic                                  instant_error,
  output logic                                  datapath_empty,
  output logic [3:0]                            lane_wr_en,
  output logic [32:0]                           lane_wr_data,

  output logic                                  ref_valid,
  output logic [1:0]                            ref_antenna,
  output logic [31:0]                           ref_data,
  output logic                                  ref_kill,
  output logic                                  ref_marked,
  input  logic                                  mark_arm,
  input  logic [1:0]                            mark_antenna,
  output logic                                  mark_done,
  output logic                                  mark_killed,

  output logic [3:0]                            eng_free,
  input  logic [3:0]                            eng_req,
  input  logic [3:0]                            eng_we,
  input  logic [3:0]                            eng_tap,
  input  logic [3:0][7:0]                       eng_addr,
  input  logic [3:0][31:0]                      eng_wdata,
  output logic [3:0][31:0]                      eng_rdata
);

  // An engine read returns eng_rdata this many cycles after its request cycle
  localparam int ENG_READ_LATENCY = 3;

  logic                                  beat_valid;
  logic [3:0]                            beat_select;
  logic [1:0]                            beat_antenna;
  logic [31:0]                           beat_data;
  logic                                  beat_kill;
  logic [3:1]                            kill_earlier;
  logic                                  drop;
  logic                                  leave_valid;
  logic [1:0]                            leave_antenna;

  logic                                  own_valid;
  logic [1:0]                            own_antenna;
  logic                                  own_kill;
  logic [31:0]                           own_data;
  logic [1:0][XTALK_TAPS-1:0][15:0]      own_taps;
  logic [1:0][XTALK_TAPS-1:0][31:0]      neighbours;

  logic                                  middle_valid;
  logic [1:0]                            middle_antenna;
  logic                                  cancelled_valid;
  logic [1:0]                            cancelled_antenna;
  logic                                  cancelled_kill;
  logic                                  cancelled_marked;
  logic [31:0]                           cancelled_data;
  logic                                  mark_taken;

  logic                                  lookahead_valid;
  logic [1:0]                            lookahead_antenna;
  logic                                  rounded_valid;
  logic [1:0]                            rounded_antenna;
  logic                                  rounded_kill;
  logic                                  rounded_marked;
  logic [31:0]                           rounded_sample;
  logic [6:0]                            index;

  logic                                  table_out_valid;
  logic [1:0]                            table_out_antenna;
  logic                                  table_out_kill;
  logic                                  table_out_marked;
  logic [31:0]                           table_out_sample;
  logic [31:0]                           table_out_previous;
  logic [31:0]                           table_out_gain0;
  logic [31:0]                           table_out_gain1;

  logic                                  gain_valid;
  logic [1:0]                            gain_antenna;
  logic                                  gain_kill;
  logic                                  gain_marked;
  logic [33:0]                           gain_i;
  logic [33:0]                           gain_q;

  // Edge 0: input register and instant check
  dpd_cfr_input u_input (
    .clk            (clk),
    .rst            (rst),
    .cfr_valid      (cfr_valid),
    .cfr_ready      (cfr_ready),
    .cfr_data       (cfr_data),
    .cfr_antenna    (cfr_antenna),
    .lane_room      (lane_room),
    .tx_rst         (tx_rst),
    .leave_valid    (leave_valid),
    .leave_antenna  (leave_antenna),
    .beat_valid     (beat_valid),
    .beat_select    (beat_select),
    .beat_antenna   (beat_antenna),
    .beat_data      (beat_data),
    .beat_kill      (beat_kill),
    .kill_earlier   (kill_earlier),
    .instant_error  (instant_error),
    .drop           (drop),
    .datapath_empty (datapath_empty)
  );

  // Edge 1: neighbour crossbar
  dpd_crossbar #(
    .XTALK_TAPS (XTALK_TAPS)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (beat_valid),
    .beat_select  (beat_select),
    .beat_antenna (beat_antenna),
    .beat_data    (beat_data),
    .beat_kill    (beat_kill),
    .taps         (taps),
    .own_valid    (own_valid),
    .own_antenna  (own_antenna),
    .own_kill     (own_kill),
    .own_data     (own_data),
    .own_taps     (own_taps),
    .neighbours   (neighbours)
  );

  // Edges 2 to 4: crosstalk canceller
  dpd_canceller #(
    .XTALK_TAPS (XTALK_TAPS)
  ) u_canceller (
    .clk            (clk),
    .rst            (rst),
    .own_valid      (own_valid),
    .own_antenna    (own_antenna),
    .own_kill       (own_kill),
    .own_data       (own_data),
    .own_taps       (own_taps),
    .neighbours     (neighbours),
    .kill_earlier   (kill_earlier),
    .middle_valid   (middle_valid),
    .middle_antenna (middle_antenna),
    .out_valid      (cancelled_valid),
    .out_antenna    (cancelled_antenna),
    .out_kill       (cancelled_kill),
    .out_data       (cancelled_data)
  );

  // Mark the first sample of the armed antenna
  // The marker is taken once per arming, and mark_arm must fall before the
  // next sample can be marked.
  always_ff @(posedge clk) begin
    if (rst) begin
      cancelled_marked <= 1'b0;
      mark_taken <= 1'b0;
    end else begin
      cancelled_marked <= mark_arm && !mark_taken && middle_valid && middle_antenna == mark_antenna;
      mark_taken <= mark_arm && (mark_taken || (middle_valid && middle_antenna == mark_antenna));
    end
  end

  // Tap the reference stream at the canceller output
  assign ref_valid = cancelled_valid;
  assign ref_antenna = cancelled_antenna;
  assign ref_data = cancelled_data;
  assign ref_kill = cancelled_kill;
  assign ref_marked = cancelled_marked;
  assign mark_done = cancelled_valid && cancelled_marked;
  assign mark_killed = cancelled_valid && cancelled_marked && cancelled_kill;

  // Edges 5 to 12: envelope CORDIC, index register at edge 12
  dpd_cordic u_cordic (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (cancelled_valid),
    .in_antenna        (cancelled_antenna),
    .in_kill           (cancelled_kill),
    .in_marked         (cancelled_marked),
    .in_sample         (cancelled_data),
    .lookahead_valid   (lookahead_valid),
    .lookahead_antenna (lookahead_antenna),
    .out_valid         (rounded_valid),
    .out_antenna       (rounded_antenna),
    .out_kill          (rounded_kill),
    .out_marked        (rounded_marked),
    .out_sample        (rounded_sample),
    .index             (index)
  );

  // Edges 13 to 15: table read
  dpd_table_stage u_table (
    .clk               (clk),
    .rst               (rst),
    .bypass            (bypass),
    .active_half       (active_half),
    .table_valid       (table_valid),
    .in_valid          (rounded_valid),
    .in_antenna        (rounded_antenna),
    .in_kill           (rounded_kill),
    .in_marked         (rounded_marked),
    .in_sample         (rounded_sample),
    .index             (index),
    .lookahead_valid   (lookahead_valid),
    .lookahead_antenna (lookahead_antenna),
    .eng_free          (eng_free),
    .eng_req           (eng_req),
    .eng_we            (eng_we),
    .eng_tap           (eng_tap),
    .eng_addr          (eng_addr),
    .eng_wdata         (eng_wdata),
    .eng_rdata         (eng_rdata),
    .out_valid         (table_out_valid),
    .out_antenna       (table_out_antenna),
    .out_kill          (table_out_kill),
    .out_marked        (table_out_marked),
    .out_sample        (table_out_sample),
    .out_previous      (table_out_previous),
    .out_gain0         (table_out_gain0),
    .out_gain1         (table_out_gain1)
  );

  // Edges 16 to 18: gain stage
  dpd_gain_stage u_gain (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (table_out_valid),
    .in_antenna  (table_out_antenna),
    .in_kill     (table_out_kill),
    .in_marked   (table_out_marked),
    .in_sample   (table_out_sample),
    .in_previous (table_out_previous),
    .in_gain0    (table_out_gain0),
    .in_gain1    (table_out_gain1),
    .out_valid   (gain_valid),
    .out_antenna (gain_antenna),
    .out_kill    (gain_kill),
    .out_marked  (gain_marked),
    .out_i       (gain_i),
    .out_q       (gain_q)
  );

  // Edges 19 and 20: rounding and saturation, lane FIFO write at edge 21
  dpd_output_stage u_output (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (gain_valid),
    .in_antenna    (gain_antenna),
    .in_kill       (gain_kill),
    .in_marked     (gain_marked),
    .in_i          (gain_i),
    .in_q          (gain_q),
    .drop          (drop),
    .leave_valid   (leave_valid),
    .leave_antenna (leave_antenna),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_data  (lane_wr_data)
  );

endmodule

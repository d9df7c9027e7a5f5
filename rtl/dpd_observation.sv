// Observation lane

module dpd_observation (
  input  logic        clk_core,
  input  logic        clk_obs,
  input  logic        core_rst,
  input  logic        obs_rst,
  input  logic        core_rst_obs,
  input  logic        obs_rst_core,
  input  logic        scan_en,

  input  logic [7:0]  obs_data,
  input  logic        launch_event,
  input  logic        capture_arm,
  input  logic [15:0] obs_delay,

  output logic        obs_valid,
  output logic [31:0] obs_sample,
  output logic        obs_done,
  output logic        obs_failed
);

  logic [15:0] delay_held;
  logic        push;
  logic [31:0] push_data;
  logic        fifo_valid;
  logic [9:0]  received;

  // Hold the pass's OBS_DELAY while armed
  // The engine's copy changes only at START. This copy changes only while
  // the arm is low, so clk_obs reads a stable value when the arm reaches it.
  always_ff @(posedge clk_core) begin
    if (~capture_arm) begin
      delay_held <= obs_delay;
    end
  end

  // Capture on clk_obs
  dpd_obs_capture u_capture (
    .clk(clk_obs),
    .rst(obs_rst),
    .core_rst(core_rst_obs),
    .obs_data(obs_data),
    .capture_arm(capture_arm),
    .launch_event(launch_event),
    .obs_delay(delay_held),
    .push(push),
    .push_data(push_data)
  );

  // Cross to clk_core
  dpd_obs_fifo u_fifo (
    .clk_wr(clk_obs),
    .wr_rst(obs_rst),
    .wr_en(push),
    .wr_data(push_data),
    .test_enable(scan_en),
    .clk_rd(clk_core),
    .rd_rst(core_rst),
    .rd_wr_rst(obs_rst_core),
    .rd_valid(fifo_valid),
    .rd_data(obs_sample)
  );

  // Pass samples only while armed
  // Samples that arrive after the arm falls are popped and dropped, so none
  // is left over for the next capture.
  assign obs_valid = fifo_valid & capture_arm;

  // Count the samples and watch for rst_obs_n
  always_ff @(posedge clk_core) begin
    if (core_rst | ~capture_arm) begin
      received <= 10'd0;
      obs_done <= 1'b0;
      obs_failed <= 1'b0;
    end else begin
      if (obs_valid) begin
        received <= received + 10'd1;
      end
      obs_done <= obs_done | (obs_valid & (received == 10'd511));
      obs_failed <= obs_failed | obs_rst_core;
    end
  end

endmodule

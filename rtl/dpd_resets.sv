// Reset network

module dpd_resets (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_tx,
  input  logic clk_obs,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_tx_n,
  input  logic rst_obs_n,
  input  logic test_mode,

  output logic core_rst,
  output logic core_run,
  output logic cfg_rst,
  output logic cfg_run,
  output logic tx_rst,
  output logic tx_rst_early,
  output logic obs_rst,

  output logic core_rst_tx,
  output logic core_rst_obs,
  output logic tx_rst_core,
  output logic obs_rst_core
);

  logic core_view_tx;
  logic core_view_obs;
  logic tx_view_core;
  logic obs_view_core;
  logic tx_port_sampled;

  // Synchronize each domain reset
  dpd_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst(core_rst),
    .run(core_run)
  );

  dpd_reset_sync u_reset_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst(cfg_rst),
    .run(cfg_run)
  );

  // rst_tx_n and rst_obs_n are synchronous to their clocks. They still pass
  // two flops so that framing edge 0 lies a fixed two clocks before the
  // first edge at which the domain runs.
  dpd_reset_sync u_reset_tx (
    .clk(clk_tx),
    .rst_n(rst_tx_n),
    .test_mode(test_mode),
    .rst(tx_rst),
    .run()
  );

  // Sample rst_tx_n once for the launch flops
  // rst_tx_n is timed to clk_tx, so this flop shows its assertion one clock
  // before tx_rst does, early enough to stop the lanes after a whole sample.
  always_ff @(posedge clk_tx) begin
    tx_port_sampled <= rst_tx_n;
  end

  assign tx_rst_early = ~tx_port_sampled & ~test_mode;

  dpd_reset_sync u_reset_obs (
    .clk(clk_obs),
    .rst_n(rst_obs_n),
    .test_mode(test_mode),
    .rst(obs_rst),
    .run()
  );

  // Carry core reset to clk_tx and clk_obs
  dpd_sync #(
    .WIDTH(1)
  ) u_view_core_tx (
    .clk(clk_tx),
    .d(core_rst),
    .q(core_view_tx)
  );

  dpd_sync #(
    .WIDTH(1)
  ) u_view_core_obs (
    .clk(clk_obs),
    .d(core_rst),
    .q(core_view_obs)
  );

  // Carry tx and obs resets to clk_core
  dpd_sync #(
    .WIDTH(1)
  ) u_view_tx_core (
    .clk(clk_core),
    .d(tx_rst),
    .q(tx_view_core)
  );

  dpd_sync #(
    .WIDTH(1)
  ) u_view_obs_core (
    .clk(clk_core),
    .d(obs_rst),
    .q(obs_view_core)
  );

  // Bypass the views in test mode
  assign core_rst_tx = core_view_tx & ~test_mode;
  assign core_rst_obs = core_view_obs & ~test_mode;
  assign tx_rst_core = tx_view_core & ~test_mode;
  assign obs_rst_core = obs_view_core & ~test_mode;

endmodule

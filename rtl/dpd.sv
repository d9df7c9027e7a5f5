// Dianthus-DPD top level

module dpd #(
  parameter int XTALK_TAPS = 1
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_tx,
  input  logic        clk_obs,
  input  logic        scan_clk,

  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_tx_n,
  input  logic        rst_obs_n,

  input  logic        cfr_valid,
  output logic        cfr_ready,
  input  logic [31:0] cfr_data,
  input  logic [1:0]  cfr_antenna,

  output logic [7:0]  dac0_data,
  output logic        dac0_clk,
  output logic [7:0]  dac1_data,
  output logic        dac1_clk,
  output logic [7:0]  dac2_data,
  output logic        dac2_clk,
  output logic [7:0]  dac3_data,
  output logic        dac3_clk,

  input  logic [7:0]  obs_data,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_clock;
  logic cfg_clock;
  logic tx_clock;
  logic obs_clock;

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

  logic                                  bypass;
  logic [3:0][1:0][XTALK_TAPS-1:0][15:0] xtalk_taps;
  logic [31:0]                           loop_gain;
  logic [15:0]                           obs_delay;
  logic [15:0]                           pass_obs_delay;
  logic [3:0]                            active_half;
  logic [3:0]                            table_valid;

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
  logic [1:0]  instant_error_event;
  logic [1:0]  underflow_event;

  logic             instant_error;
  logic             datapath_empty;
  logic [3:0]       lane_wr_en;
  logic [32:0]      lane_wr_data;
  logic [3:0][4:0]  lane_room;
  logic             lane_hold;
  logic             underflow;
  logic [15:0]      underflow_count;
  logic             launch_event;
  logic [3:0][7:0]  dac_data;
  logic [3:0]       dac_clk;

  logic             ref_valid;
  logic [1:0]       ref_antenna;
  logic [31:0]      ref_data;
  logic             ref_kill;
  logic             ref_marked;
  logic             mark_arm;
  logic [1:0]       mark_antenna;
  logic             mark_done;
  logic             mark_killed;

  logic [3:0]       eng_free;
  logic [3:0]       eng_req;
  logic [3:0]       eng_we;
  logic [3:0]       eng_tap;
  logic [3:0][7:0]  eng_addr;
  logic [3:0][31:0] eng_wdata;
  logic [3:0][31:0] eng_rdata;

  logic        obs_arm;
  logic        obs_valid;
  logic [31:0] obs_sample;
  logic        obs_done;
  logic        obs_failed;

  // Select scan_clk at every root in test mode
  dpd_clock_mux u_core_clock_mux (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  dpd_clock_mux u_cfg_clock_mux (
    .clk       (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  dpd_clock_mux u_tx_clock_mux (
    .clk       (clk_tx),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  dpd_clock_mux u_obs_clock_mux (
    .clk       (clk_obs),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (obs_clock)
  );

  // Synchronize the four resets
  dpd_resets u_resets (
    .clk_core     (core_clock),
    .clk_cfg      (cfg_clock),
    .clk_tx       (tx_clock),
    .clk_obs      (obs_clock),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_tx_n     (rst_tx_n),
    .rst_obs_n    (rst_obs_n),
    .test_mode    (test_mode),
    .core_rst     (core_rst),
    .core_run     (core_run),
    .cfg_rst      (cfg_rst),
    .cfg_run      (cfg_run),
    .tx_rst       (tx_rst),
    .tx_rst_early (tx_rst_early),
    .obs_rst      (obs_rst),
    .core_rst_tx  (core_rst_tx),
    .core_rst_obs (core_rst_obs),
    .tx_rst_core  (tx_rst_core),
    .obs_rst_core (obs_rst_core)
  );

  // AXI4-Lite slave and registers
  dpd_axi_slave u_axi (
    .clk          (cfg_clock),
    .rst          (cfg_rst),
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
    .clk                 (cfg_clock),
    .rst                 (cfg_rst),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_resp         (access_resp),
    .access_rdata        (access_rdata),
    .core_rst            (core_rst),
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

  // Sample datapath and table memories
  dpd_datapath #(
    .XTALK_TAPS (XTALK_TAPS)
  ) u_datapath (
    .clk            (core_clock),
    .rst            (core_rst),
    .cfr_valid      (cfr_valid),
    .cfr_ready      (cfr_ready),
    .cfr_data       (cfr_data),
    .cfr_antenna    (cfr_antenna),
    .lane_room      (lane_room),
    .tx_rst         (tx_rst_core | lane_hold),
    .bypass         (bypass),
    .taps           (xtalk_taps),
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

  // Update engine and capture memories
  dpd_control u_control (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .cfg_rst             (cfg_rst),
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
    .tx_rst              (tx_rst_core),
    .obs_rst             (obs_rst_core)
  );

  // Lane FIFOs, reader and DDR launchers
  dpd_lanes u_lanes (
    .clk_core        (core_clock),
    .clk_tx          (tx_clock),
    .core_rst        (core_rst),
    .tx_rst          (tx_rst),
    .tx_rst_early    (tx_rst_early),
    .core_rst_tx     (core_rst_tx),
    .tx_rst_core     (tx_rst_core),
    .scan_en         (scan_en),
    .lane_wr_en      (lane_wr_en),
    .lane_wr_data    (lane_wr_data),
    .lane_room       (lane_room),
    .lane_hold       (lane_hold),
    .underflow       (underflow),
    .underflow_count (underflow_count),
    .underflow_clear (1'b0),
    .launch_event    (launch_event),
    .dac_data        (dac_data),
    .dac_clk         (dac_clk)
  );

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];
  assign dac0_clk = dac_clk[0];
  assign dac1_clk = dac_clk[1];
  assign dac2_clk = dac_clk[2];
  assign dac3_clk = dac_clk[3];

  // Observation capture and FIFO
  dpd_observation u_observation (
    .clk_core     (core_clock),
    .clk_obs      (obs_clock),
    .core_rst     (core_rst),
    .obs_rst      (obs_rst),
    .core_rst_obs (core_rst_obs),
    .obs_rst_core (obs_rst_core),
    .scan_en      (scan_en),
    .obs_data     (obs_data),
    .launch_event (launch_event),
    .capture_arm  (obs_arm),
    .obs_delay    (pass_obs_delay),
    .obs_valid    (obs_valid),
    .obs_sample   (obs_sample),
    .obs_done     (obs_done),
    .obs_failed   (obs_failed)
  );

  // Stitch scan chains in the flow
  assign scan_out = '0;

endmodule

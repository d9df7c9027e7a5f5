// Update engine and capture memories

module dpd_control #(
  parameter int ENG_READ_LATENCY = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_rst,
  input  logic             scan_en,

  input  logic             win_req,
  input  logic [2:0]       win_op,
  input  logic [11:0]      win_addr,
  input  logic [31:0]      win_wdata,
  output logic             win_ack,
  output logic             win_idle,
  output logic             win_error,
  output logic [31:0]      win_rdata,
  output logic             win_landed,
  input  logic [31:0]      loop_gain,
  input  logic [15:0]      obs_delay,
  output logic [15:0]      pass_obs_delay,

  output logic             pass_busy,
  output logic [2:0]       pass_step,
  output logic [1:0]       pass_antenna,
  output logic             pass_failed,
  output logic [5:0]       pass_fail_cause,
  output logic [1:0]       pass_offset,
  output logic             pass_report,
  input  logic             pass_report_ack,
  output logic [3:0]       table_valid,
  output logic [3:0]       active_half,
  input  logic             instant_error,
  input  logic             underflow,
  output logic [1:0]       instant_error_event,
  output logic [1:0]       underflow_event,

  input  logic [3:0]       eng_free,
  output logic [3:0]       eng_req,
  output logic [3:0]       eng_we,
  output logic [3:0]       eng_tap,
  output logic [3:0][7:0]  eng_addr,
  output logic [3:0][31:0] eng_wdata,
  input  logic [3:0][31:0] eng_rdata,

  input  logic             ref_valid,
  input  logic [1:0]       ref_antenna,
  input  logic [31:0]      ref_data,
  input  logic             ref_kill,
  input  logic             ref_marked,
  output logic             mark_arm,
  output logic [1:0]       mark_antenna,
  input  logic             mark_done,
  input  logic             mark_killed,

  input  logic             launch_event,
  output logic             obs_arm,
  input  logic             obs_valid,
  input  logic [31:0]      obs_sample,
  input  logic             tx_rst,
  input  logic             obs_rst
);

  logic        capture_start;
  logic        capture_stop;
  logic [1:0]  capture_antenna;
  logic        capture_done;
  logic [3:0]  capture_fail;
  logic        ref_rd_en;
  logic [7:0]  ref_rd_addr;
  logic [63:0] ref_rd_data;
  logic        obs_rd_en;
  logic [7:0]  obs_rd_addr;
  logic [63:0] obs_rd_data;

  dpd_engine #(
    .ENG_READ_LATENCY (ENG_READ_LATENCY)
  ) u_engine (
    .clk                 (clk),
    .rst                 (rst),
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
    .capture_start       (capture_start),
    .capture_stop        (capture_stop),
    .capture_antenna     (capture_antenna),
    .capture_done        (capture_done),
    .capture_fail        (capture_fail),
    .ref_rd_en           (ref_rd_en),
    .ref_rd_addr         (ref_rd_addr),
    .ref_rd_data         (ref_rd_data),
    .obs_rd_en           (obs_rd_en),
    .obs_rd_addr         (obs_rd_addr),
    .obs_rd_data         (obs_rd_data)
  );

  dpd_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (capture_start),
    .stop         (capture_stop),
    .antenna      (capture_antenna),
    .done         (capture_done),
    .fail         (capture_fail),
    .ref_valid    (ref_valid),
    .ref_antenna  (ref_antenna),
    .ref_data     (ref_data),
    .ref_kill     (ref_kill),
    .ref_marked   (ref_marked),
    .mark_arm     (mark_arm),
    .mark_antenna (mark_antenna),
    .mark_done    (mark_done),
    .mark_killed  (mark_killed),
    .launch_event (launch_event),
    .obs_arm      (obs_arm),
    .obs_valid    (obs_valid),
    .obs_sample   (obs_sample),
    .underflow    (underflow),
    .tx_rst       (tx_rst),
    .obs_rst      (obs_rst),
    .ref_rd_en    (ref_rd_en),
    .ref_rd_addr  (ref_rd_addr),
    .ref_rd_data  (ref_rd_data),
    .obs_rd_en    (obs_rd_en),
    .obs_rd_addr  (obs_rd_addr),
    .obs_rd_data  (obs_rd_data)
  );

endmodule

// DAC lanes

module dpd_lanes (
  input  logic             clk_core,
  input  logic             clk_tx,
  input  logic             core_rst,
  input  logic             tx_rst,
  input  logic             tx_rst_early,
  input  logic             core_rst_tx,
  input  logic             tx_rst_core,
  input  logic             scan_en,

  input  logic [3:0]       lane_wr_en,
  input  logic [32:0]      lane_wr_data,
  output wire  [3:0][4:0]  lane_room,
  output logic             lane_hold,

  output logic             underflow,
  output logic [15:0]      underflow_count,
  input  logic             underflow_clear,
  output logic             launch_event,

  output wire  [3:0][7:0]  dac_data,
  output wire  [3:0]       dac_clk
);

  logic             hold_tx;
  logic             hold_core;
  logic             flush_ack_core;
  logic             flush_ack_tx;
  logic             wr_block;
  logic             fifo_clear;
  logic             fifo_pop;
  wire  [3:0][4:0]  fifo_count;
  wire  [3:0][32:0] fifo_data;
  wire  [3:0]       fifo_flushed;
  wire  [3:0][7:0]  word_hi;
  wire  [3:0][7:0]  word_lo;
  wire  [3:0]       leaf_clk;
  logic             underflow_event;
  logic             underflow_toggle;
  logic             underflow_last;
  logic             launch_rst;
  logic             launch_rst_late;

  // Follow the reader's hold on the write side
  // The write side stops, clears its pointers and acknowledges. One hold
  // serves all four FIFOs, so an instant is dropped or kept on every lane
  // alike.
  dpd_sync #(
    .WIDTH(1)
  ) u_sync_hold (
    .clk(clk_core),
    .d(hold_tx),
    .q(hold_core)
  );

  always_ff @(posedge clk_core) begin
    flush_ack_core <= hold_core;
  end

  dpd_sync #(
    .WIDTH(1)
  ) u_sync_flush_ack (
    .clk(clk_tx),
    .d(flush_ack_core),
    .q(flush_ack_tx)
  );

  assign wr_block = core_rst | hold_core;
  assign lane_hold = wr_block;

  // Read the four FIFOs in lockstep
  dpd_lane_reader u_reader (
    .clk(clk_tx),
    .rst(tx_rst),
    .rst_early(tx_rst_early),
    .core_rst(core_rst_tx),
    .flush_ack(flush_ack_tx),
    .fifo_count(fifo_count),
    .fifo_data(fifo_data),
    .fifo_flushed(fifo_flushed),
    .hold(hold_tx),
    .fifo_clear(fifo_clear),
    .fifo_pop(fifo_pop),
    .word_hi(word_hi),
    .word_lo(word_lo),
    .launch_event(launch_event),
    .underflow_event(underflow_event),
    .launch_rst(launch_rst)
  );

  // Count underflows in the core domain
  // The tx reset returns the toggle to zero, which is not an underflow. The
  // tx reset view reaches clk_core at least a clk_tx cycle ahead of that
  // change, so it masks it.
  dpd_sync #(
    .WIDTH(1)
  ) u_sync_underflow (
    .clk(clk_core),
    .d(underflow_event),
    .q(underflow_toggle)
  );

  always_ff @(posedge clk_core) begin
    underflow_last <= underflow_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      underflow <= 1'b0;
    end else begin
      underflow <= (underflow_toggle ^ underflow_last) & ~tx_rst_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst | underflow_clear) begin
      underflow_count <= 16'd0;
    end else if (underflow & (underflow_count != 16'hFFFF)) begin
      underflow_count <= underflow_count + 16'd1;
    end
  end

  // Delay the launch reset for the falling launch flops
  // The copy is clocked from clk_tx itself, not from a lane leaf, so that each
  // leaf still drives only its own lane's launch flops.
  always_ff @(posedge clk_tx) begin
    launch_rst_late <= launch_rst;
  end

  // Lane 0
  dpd_lane_fifo u_fifo_lane0 (
    .clk_wr(clk_core),
    .wr_block(wr_block),
    .wr_clear(hold_core),
    .wr_en(lane_wr_en[0]),
    .wr_data(lane_wr_data),
    .wr_room(lane_room[0]),
    .test_enable(scan_en),
    .clk_rd(clk_tx),
    .rd_clear(fifo_clear),
    .rd_en(fifo_pop),
    .rd_data(fifo_data[0]),
    .rd_count(fifo_count[0]),
    .rd_flushed(fifo_flushed[0])
  );

  // Give each lane its own clk_tx leaf
  // The leaf buffer drives only the lane's 18 launch flops, and its name
  // starts like theirs so that placement finds the lane as one group.
  BUFx4_ASAP7_75t_R u_launch_lane0_leaf (
    .A(clk_tx),
    .Y(leaf_clk[0])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : u_launch_lane0_data
    dpd_ddr_launch u_pin (
      .clk(leaf_clk[0]),
      .rst(launch_rst),
      .rst_late(launch_rst_late),
      .hi(word_hi[0][bit_index]),
      .lo(word_lo[0][bit_index]),
      .pin(dac_data[0][bit_index])
    );
  end

  dpd_ddr_launch u_launch_lane0_clk (
    .clk(leaf_clk[0]),
    .rst(launch_rst),
    .rst_late(launch_rst_late),
    .hi(1'b1),
    .lo(1'b0),
    .pin(dac_clk[0])
  );

  // Lane 1
  dpd_lane_fifo u_fifo_lane1 (
    .clk_wr(clk_core),
    .wr_block(wr_block),
    .wr_clear(hold_core),
    .wr_en(lane_wr_en[1]),
    .wr_data(lane_wr_data),
    .wr_room(lane_room[1]),
    .test_enable(scan_en),
    .clk_rd(clk_tx),
    .rd_clear(fifo_clear),
    .rd_en(fifo_pop),
    .rd_data(fifo_data[1]),
    .rd_count(fifo_count[1]),
    .rd_flushed(fifo_flushed[1])
  );

  BUFx4_ASAP7_75t_R u_launch_lane1_leaf (
    .A(clk_tx),
    .Y(leaf_clk[1])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : u_launch_lane1_data
    dpd_ddr_launch u_pin (
      .clk(leaf_clk[1]),
      .rst(launch_rst),
      .rst_late(launch_rst_late),
      .hi(word_hi[1][bit_index]),
      .lo(word_lo[1][bit_index]),
      .pin(dac_data[1][bit_index])
    );
  end

  dpd_ddr_launch u_launch_lane1_clk (
    .clk(leaf_clk[1]),
    .rst(launch_rst),
    .rst_late(launch_rst_late),
    .hi(1'b1),
    .lo(1'b0),
    .pin(dac_clk[1])
  );

  // Lane 2
  dpd_lane_fifo u_fifo_lane2 (
    .clk_wr(clk_core),
    .wr_block(wr_block),
    .wr_clear(hold_core),
    .wr_en(lane_wr_en[2]),
    .wr_data(lane_wr_data),
    .wr_room(lane_room[2]),
    .test_enable(scan_en),
    .clk_rd(clk_tx),
    .rd_clear(fifo_clear),
    .rd_en(fifo_pop),
    .rd_data(fifo_data[2]),
    .rd_count(fifo_count[2]),
    .rd_flushed(fifo_flushed[2])
  );

  BUFx4_ASAP7_75t_R u_launch_lane2_leaf (
    .A(clk_tx),
    .Y(leaf_clk[2])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : u_launch_lane2_data
    dpd_ddr_launch u_pin (
      .clk(leaf_clk[2]),
      .rst(launch_rst),
      .rst_late(launch_rst_late),
      .hi(word_hi[2][bit_index]),
      .lo(word_lo[2][bit_index]),
      .pin(dac_data[2][bit_index])
    );
  end

  dpd_ddr_launch u_launch_lane2_clk (
    .clk(leaf_clk[2]),
    .rst(launch_rst),
    .rst_late(launch_rst_late),
    .hi(1'b1),
    .lo(1'b0),
    .pin(dac_clk[2])
  );

  // Lane 3
  dpd_lane_fifo u_fifo_lane3 (
    .clk_wr(clk_core),
    .wr_block(wr_block),
    .wr_clear(hold_core),
    .wr_en(lane_wr_en[3]),
    .wr_data(lane_wr_data),
    .wr_room(lane_room[3]),
    .test_enable(scan_en),
    .clk_rd(clk_tx),
    .rd_clear(fifo_clear),
    .rd_en(fifo_pop),
    .rd_data(fifo_data[3]),
    .rd_count(fifo_count[3]),
    .rd_flushed(fifo_flushed[3])
  );

  BUFx4_ASAP7_75t_R u_launch_lane3_leaf (
    .A(clk_tx),
    .Y(leaf_clk[3])
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : u_launch_lane3_data
    dpd_ddr_launch u_pin (
      .clk(leaf_clk[3]),
      .rst(launch_rst),
      .rst_late(launch_rst_late),
      .hi(word_hi[3][bit_index]),
      .lo(word_lo[3][bit_index]),
      .pin(dac_data[3][bit_index])
    );
  end

  dpd_ddr_launch u_launch_lane3_clk (
    .clk(leaf_clk[3]),
    .rst(launch_rst),
    .rst_late(launch_rst_late),
    .hi(1'b1),
    .lo(1'b0),
    .pin(dac_clk[3])
  );

endmodule

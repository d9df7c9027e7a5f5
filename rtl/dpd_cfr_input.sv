// CFR stream input and instant check

module dpd_cfr_input (
  input  logic            clk,
  input  logic            rst,

  input  logic            cfr_valid,
  output logic            cfr_ready,
  input  logic [31:0]     cfr_data,
  input  logic [1:0]      cfr_antenna,

  input  logic [3:0][4:0] lane_room,
  input  logic            tx_rst,
  input  logic            leave_valid,
  input  logic [1:0]      leave_antenna,

  output logic            beat_valid,
  output logic [3:0]      beat_select,
  output logic [1:0]      beat_antenna,
  output logic [31:0]     beat_data,
  output logic            beat_kill,
  output logic [3:1]      kill_earlier,
  output logic            instant_error,
  output logic            drop,
  output logic            datapath_empty
);

  logic            ready;
  logic            accept;
  logic            instant_open;
  logic [1:0]      expected;
  logic            continues;
  logic            starts;
  logic            breaks;
  logic [1:0]      hold;
  logic [1:0]      hold_next;
  logic [3:0][4:0] flight;
  logic [3:0]      leaving;
  logic            room_ok;
  logic            flush;
  logic            empty;

  // Gate ready with the domain reset
  // ready is a flop and rst comes from the reset synchronizer's flop, so
  // cfr_ready changes only from a clk_core edge.
  assign cfr_ready = ready & ~rst;
  assign accept = cfr_valid & cfr_ready;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_select <= '0;
    end else begin
      beat_valid <= accept;
      for (int antenna = 0; antenna < 4; antenna++) begin
        beat_select[antenna] <= accept && cfr_antenna == antenna;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_antenna <= cfr_antenna;
    beat_data <= cfr_data;
  end

  // Check the beat against the open instant
  assign continues = beat_valid && instant_open && beat_antenna == expected;
  assign starts = beat_valid && beat_antenna == 2'd0;
  assign breaks = instant_open && !continues;
  assign beat_kill = beat_valid && !continues && !starts;

  // Kill the earlier beats of a broken instant
  // They were accepted in the cycles just before, so the one accepted s
  // cycles earlier is in the register of edge s.
  for (genvar stage = 1; stage <= 3; stage++) begin : retro
    assign kill_earlier[stage] = breaks && expected >= stage;
  end

  // Track the open instant
  always_ff @(posedge clk) begin
    if (rst) begin
      instant_open <= 1'b0;
      expected <= 2'd0;
      instant_error <= 1'b0;
    end else begin
      instant_error <= breaks || beat_kill;
      if (continues) begin
        instant_open <= expected != 2'd3;
        expected <= expected + 2'd1;
      end else if (starts) begin
        instant_open <= 1'b1;
        expected <= 2'd1;
      end else begin
        instant_open <= 1'b0;
      end
    end
  end

  // Hold ready for the three beats after an antenna 0 beat
  assign hold_next = (accept && cfr_antenna == 2'd0) ? 2'd3 : (hold == 2'd0 ? 2'd0 : hold - 2'd1);

  // Count the samples in flight to each lane
  // A sample counts from edge 1 until it leaves the output register, and the
  // one in the input register is added separately.
  for (genvar lane = 0; lane < 4; lane++) begin : count
    assign leaving[lane] = leave_valid && leave_antenna == lane;

    always_ff @(posedge clk) begin
      if (rst) begin
        flight[lane] <= '0;
      end else if (beat_select[lane] && !leaving[lane]) begin
        flight[lane] <= flight[lane] + 5'd1;
      end else if (!beat_select[lane] && leaving[lane]) begin
        flight[lane] <= flight[lane] - 5'd1;
      end
    end
  end

  // Require room for every sample in flight plus two
  always_comb begin
    room_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if ({1'b0, lane_room[lane]} < {1'b0, flight[lane]} + {5'd0, beat_select[lane]} + 6'd2) begin
        room_ok = 1'b0;
      end
    end
  end

  assign empty = !beat_valid && flight == '0;
  assign datapath_empty = empty;

  // Drop every sample in flight at a tx reset
  assign drop = tx_rst || flush;

  // Update ready only between instants
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 2'd0;
      ready <= 1'b0;
      flush <= 1'b0;
    end else begin
      hold <= hold_next;
      flush <= tx_rst || (flush && !(empty && !accept));
      if (hold_next == 2'd0) begin
        ready <= room_ok && !tx_rst && !flush;
      end
    end
  end

endmodule

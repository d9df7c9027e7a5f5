// Observation capture

module dpd_obs_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic [7:0]  obs_data,
  input  logic        capture_arm,
  input  logic        launch_event,
  input  logic [15:0] obs_delay,
  output logic        push,
  output logic [31:0] push_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_EVENT,
    DELAY,
    CAPTURE,
    DONE
  } state_t;

  logic [7:0]  rise_capture;
  logic [7:0]  fall_capture;
  logic        odd_next;
  logic        have_i;
  logic        slot;
  logic [15:0] i_word;
  logic        armed;
  logic        event_now;
  logic        event_last;
  logic        event_seen;
  state_t      state;
  logic [15:0] delay_count;
  logic [8:0]  remaining;

  // Capture both edges at the pins
  always_ff @(posedge clk) begin
    rise_capture <= obs_data;
  end

  always_ff @(negedge clk) begin
    fall_capture <= obs_data;
  end

  // Count framing edges
  // After the reset the next edge is edge 2, which is even, so the word
  // captured from it is an I word.
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_next <= 1'b0;
      have_i <= 1'b0;
    end else begin
      odd_next <= ~odd_next;
      if (odd_next) begin
        have_i <= 1'b1;
      end
    end
  end

  // Assemble I and Q into a sample
  always_ff @(posedge clk) begin
    if (odd_next) begin
      i_word <= {rise_capture, fall_capture};
    end
  end

  assign slot = ~odd_next & have_i;

  always_ff @(posedge clk) begin
    if (slot) begin
      push_data <= {i_word, rise_capture, fall_capture};
    end
  end

  // Synchronize the arm and the launch event
  dpd_sync #(
    .WIDTH(1)
  ) u_sync_arm (
    .clk(clk),
    .d(capture_arm),
    .q(armed)
  );

  dpd_sync #(
    .WIDTH(1)
  ) u_sync_event (
    .clk(clk),
    .d(launch_event),
    .q(event_now)
  );

  always_ff @(posedge clk) begin
    event_last <= event_now;
  end

  assign event_seen = event_now ^ event_last;

  // Run the capture
  // obs_delay comes from clk_core and is held there while the arm is high.
  // It is loaded once, when the synchronized arm is first seen. A core reset
  // stops the capture but not the framing, which only rst_obs_n restarts.
  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      state <= IDLE;
      push <= 1'b0;
    end else begin
      push <= 1'b0;
      if (~armed) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            delay_count <= obs_delay;
            state <= WAIT_EVENT;
          end
          WAIT_EVENT: begin
            if (event_seen) begin
              state <= DELAY;
            end
          end
          DELAY: begin
            if (slot) begin
              if (delay_count == 16'd0) begin
                push <= 1'b1;
                remaining <= 9'd511;
                state <= CAPTURE;
              end else begin
                delay_count <= delay_count - 16'd1;
              end
            end
          end
          CAPTURE: begin
            if (slot) begin
              push <= 1'b1;
              remaining <= remaining - 9'd1;
              if (remaining == 9'd1) begin
                state <= DONE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule

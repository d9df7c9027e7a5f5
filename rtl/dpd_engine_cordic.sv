// Iterative envelope CORDIC

module dpd_engine_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] sample,
  output logic [6:0]  index,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    ROUND,
    SCALE,
    LIMIT
  } phase_t;

  phase_t             phase;
  logic [9:0]         stage;
  logic               add_step;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] x_step [10];
  logic signed [17:0] y_step [10];
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_operand;
  logic signed [17:0] y_operand;
  logic [15:0]        radius;
  logic [25:0]        scale_high;
  logic [20:0]        scale_low;
  logic [25:0]        scaled;
  logic               bank_enable;
  logic               bank_clk;

  // Sequence the micro-rotations
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      stage <= 10'd1;
      add_step <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      phase <= ROTATE;
      stage <= 10'd1;
      add_step <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        ROTATE: begin
          add_step <= !add_step;
          if (add_step) begin
            stage <= {stage[8:0], 1'b0};
          end
          if (add_step && stage[9]) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          phase <= SCALE;
        end
        SCALE: begin
          phase <= LIMIT;
        end
        LIMIT: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign bank_enable = start || (phase != IDLE);

  dpd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (bank_clk)
  );

  // Pre-rotate into the first quadrant
  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  // Rotate one step every two cycles
  // The shifted operands are registered in the first cycle and added in the second, so
  // the shift select and the 18-bit add are never in one path. The step is held one-hot.
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    for (int i = 0; i < 10; i++) begin
      x_step[i] = x >>> i;
      y_step[i] = y >>> i;
      x_shifted = x_shifted | ({18{stage[i]}} & x_step[i]);
      y_shifted = y_shifted | ({18{stage[i]}} & y_step[i]);
    end
  end

  assign scaled = scale_high - 26'(scale_low);

  always_ff @(posedge bank_clk) begin
    if (start) begin
      x <= sample_i[15] ? -18'(sample_i) : 18'(sample_i);
      y <= sample_q[15] ? -18'(sample_q) : 18'(sample_q);
    end else if (phase == ROTATE && add_step) begin
      if (!y[17]) begin
        x <= x + y_operand;
        y <= y - x_operand;
      end else begin
        x <= x - y_operand;
        y <= y + x_operand;
      end
    end
    if (phase == ROTATE && !add_step) begin
      x_operand <= x_shifted;
      y_operand <= y_shifted;
    end
    // Round to 16 bits with a bias
    if (phase == ROUND) begin
      radius <= 16'((x + 18'sd2) >>> 2);
    end
    // Scale by 622 as 640 - 18, one addition per cycle
    if (phase == SCALE) begin
      scale_high <= {radius, 9'd0} + {2'd0, radius, 7'd0};
      scale_low <= {radius, 4'd0} + {3'd0, radius, 1'd0};
    end
    if (phase == LIMIT) begin
      index <= (scaled[25:23] != 3'd0) ? 7'd127 : scaled[22:16];
    end
  end

endmodule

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
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] x_step [10];
  logic signed [17:0] y_step [10];
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        radius;
  logic [25:0]        scaled;
  logic               bank_enable;
  logic               bank_clk;

  // Sequence the micro-rotations
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      stage <= 10'd1;
      done <= 1'b0;
    end else if (start) begin
      phase <= ROTATE;
      stage <= 10'd1;
      done <= 1'b0;
    end else begin
      case (phase)
        ROTATE: begin
          stage <= {stage[8:0], 1'b0};
          if (stage[9]) begin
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

  // Rotate one step per cycle
  // The step is held one-hot, so each shift is a single AND-OR level instead of a
  // decoded shifter ahead of the adder.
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

  always_ff @(posedge bank_clk) begin
    if (start) begin
      x <= sample_i[15] ? -18'(sample_i) : 18'(sample_i);
      y <= sample_q[15] ? -18'(sample_q) : 18'(sample_q);
    end else if (phase == ROTATE) begin
      if (!y[17]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end
    end
    // Round to 16 bits with a bias
    if (phase == ROUND) begin
      radius <= 16'((x + 18'sd2) >>> 2);
    end
    if (phase == SCALE) begin
      scaled <= radius * 10'd622;
    end
    if (phase == LIMIT) begin
      index <= (scaled[25:23] != 3'd0) ? 7'd127 : scaled[22:16];
    end
  end

endmodule

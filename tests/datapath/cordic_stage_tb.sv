// CORDIC stage testbench

`timescale 1ps/1ps

module cordic_stage_tb;

  localparam int HALF_PERIOD = 446;

  logic                   clk = 1'b0;
  logic [4:0][17:0]       x_in;
  logic [4:0][17:0]       y_in;
  logic [4:0][17:0]       x_out;
  logic [4:0][17:0]       y_out;
  logic [4:0]             negative_out;
  logic [31:0]            random_state = 32'h1234_5678;
  int                     vectors = 200000;
  int                     errors = 0;
  int                     checked = 0;
  int                     expected_x [5];
  int                     expected_y [5];
  bit                     expected_valid [5];

  always #HALF_PERIOD clk = ~clk;

  // Stages with the shifts and widths of the pipeline
  function automatic int y_width(input int stage);
    case (stage)
      0: return 17;
      1: return 16;
      2: return 14;
      3: return 13;
      default: return 11;
    endcase
  endfunction

  for (genvar stage = 0; stage < 5; stage++) begin : stages
    dpd_cordic_stage #(
      .SHIFT   (2 * stage),
      .Y_WIDTH (y_width(stage))
    ) dut (
      .clk   (clk),
      .x_in         (x_in[stage]),
      .y_in         (y_in[stage]),
      .negative_in  (y_in[stage][17]),
      .x_out        (x_out[stage]),
      .y_out        (y_out[stage]),
      .negative_out (negative_out[stage])
    );
  end

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Apply two micro-rotations as the arithmetic specification defines them
  // The result packs a flag that every value fits 18 bits, then x and y.
  function automatic logic [64:0] rotate(input int shift, input int x_start, input int y_start);
    int x;
    int y;
    int x_next;
    bit fits;
    x = x_start;
    y = y_start;
    fits = 1'b1;
    for (int step = shift; step < shift + 2; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
      end
      x = x_next;
      fits = fits && x >= -131072 && x < 131072 && y >= -131072 && y < 131072;
    end
    return {fits, x, y};
  endfunction

  // Draw a pre-rotated pair, often at an edge of the range
  function automatic int draw_magnitude();
    case (random32() % 8)
      0: return 32768;
      1: return 0;
      2: return 32768 - int'(random32() % 64);
      3: return int'(random32() % 64);
      default: return int'(random32() % 32769);
    endcase
  endfunction

  int x;
  int y;
  bit fits;

  initial begin
    if ($value$plusargs("vectors=%d", vectors)) begin
      $display("bench: %0d vectors from the command line", vectors);
    end
    $display("bench: %0d random vectors through every stage", vectors);
    for (int vector = 0; vector <= vectors; vector++) begin
      @(negedge clk);
      for (int stage = 0; stage < 5; stage++) begin
        if (expected_valid[stage]) begin
          checked++;
          if (int'($signed(x_out[stage])) != expected_x[stage] || int'($signed(y_out[stage])) != expected_y[stage]
              || negative_out[stage] != (expected_y[stage] < 0)) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR shift %0d: got %0d %0d, expected %0d %0d", 2 * stage,
                       $signed(x_out[stage]), $signed(y_out[stage]), expected_x[stage], expected_y[stage]);
            end
          end
        end
        x = draw_magnitude();
        y = draw_magnitude();
        for (int earlier = 0; earlier < stage; earlier++) begin
          {fits, x, y} = rotate(2 * earlier, x, y);
        end
        x_in[stage] = 18'(x);
        y_in[stage] = 18'(y);
        {expected_valid[stage], expected_x[stage], expected_y[stage]} = rotate(2 * stage, x, y);
      end
    end
    $display("bench: %0d stage results compared, %0d wrong", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

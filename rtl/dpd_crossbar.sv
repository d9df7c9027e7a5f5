// Neighbour crossbar

module dpd_crossbar #(
  parameter int XTALK_TAPS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  beat_valid,
  input  logic [3:0]                            beat_select,
  input  logic [1:0]                            beat_antenna,
  input  logic [31:0]                           beat_data,
  input  logic                                  beat_kill,
  input  logic [3:0][1:0][XTALK_TAPS-1:0][15:0] taps,

  output logic                                  own_valid,
  output logic [1:0]                            own_antenna,
  output logic                                  own_kill,
  output logic [31:0]                           own_data,
  output logic [1:0][XTALK_TAPS-1:0][15:0]      own_taps,
  output logic [1:0][XTALK_TAPS-1:0][31:0]      neighbours
);

  logic [3:0][XTALK_TAPS-1:0][31:0] history;
  logic [3:0][XTALK_TAPS-1:0][31:0] shifted;
  logic [3:0][XTALK_TAPS-1:0][31:0] settled;
  logic [3:0]                       own_select;

  // Shift each antenna's history
  for (genvar antenna = 0; antenna < 4; antenna++) begin : shift
    if (XTALK_TAPS == 1) begin : single
      assign shifted[antenna] = beat_data;
    end else begin : several
      assign shifted[antenna] = {history[antenna][XTALK_TAPS-2:0], beat_data};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        history[antenna] <= '0;
      end else if (beat_select[antenna]) begin
        history[antenna] <= shifted[antenna];
      end
    end
  end

  // Hold each beat one cycle for its upper neighbour
  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= 1'b0;
      own_select <= '0;
    end else begin
      own_valid <= beat_valid;
      own_select <= beat_select;
    end
  end

  always_ff @(posedge clk) begin
    own_antenna <= beat_antenna;
    own_kill <= beat_kill;
    own_data <= beat_data;
    own_taps <= taps[beat_antenna];
  end

  // Apply the beat in the input register to the histories
  // The neighbours of the held beat are the histories as they stand after
  // the next cycle's beat, which is still in the input register.
  for (genvar antenna = 0; antenna < 4; antenna++) begin : settle
    assign settled[antenna] = beat_select[antenna] ? shifted[antenna] : history[antenna];
  end

  // Select the lower neighbour
  assign neighbours[0] = ({XTALK_TAPS * 32{own_select[1]}} & settled[0])
                       | ({XTALK_TAPS * 32{own_select[2]}} & settled[1])
                       | ({XTALK_TAPS * 32{own_select[3]}} & settled[2]);

  // Select the upper neighbour
  assign neighbours[1] = ({XTALK_TAPS * 32{own_select[0]}} & settled[1])
                       | ({XTALK_TAPS * 32{own_select[1]}} & settled[2])
                       | ({XTALK_TAPS * 32{own_select[2]}} & settled[3]);

endmodule

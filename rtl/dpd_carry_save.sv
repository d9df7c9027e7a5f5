// Carry-save adder tree

module dpd_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels down to two rows
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Compress every three rows into a sum and a shifted carry
  // Rows left over after the last group of three pass to the next level.
  function automatic logic [ROWS*WIDTH-1:0] compress(input logic [ROWS*WIDTH-1:0] rows_in, input int count);
    logic [ROWS*WIDTH-1:0] result;
    logic [WIDTH-1:0]      a;
    logic [WIDTH-1:0]      b;
    logic [WIDTH-1:0]      c;
    logic [WIDTH-1:0]      majority;
    result = '0;
    for (int group = 0; group < count / 3; group++) begin
      a = rows_in[3 * group * WIDTH +: WIDTH];
      b = rows_in[(3 * group + 1) * WIDTH +: WIDTH];
      c = rows_in[(3 * group + 2) * WIDTH +: WIDTH];
      majority = (a & b) | (a & c) | (b & c);
      result[2 * group * WIDTH +: WIDTH] = a ^ b ^ c;
      result[(2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end
    for (int row = 3 * (count / 3); row < count; row++) begin
      result[(row - count / 3) * WIDTH +: WIDTH] = rows_in[row * WIDTH +: WIDTH];
    end
    return result;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce level by level
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    wire [ROWS*WIDTH-1:0] rows_out;

    if (level == 0) begin : first
      assign rows_out = compress(rows, ROWS);
    end else begin : next
      assign rows_out = compress(tree[level - 1].rows_out, rows_after(level));
    end
  end

  // Take the last two rows
  if (LEVELS == 0) begin : direct
    assign sum = rows[0];
    if (ROWS > 1) begin : two_rows
      assign carry = rows[1];
    end else begin : one_row
      assign carry = '0;
    end
  end else begin : reduced
    assign sum = tree[LEVELS - 1].rows_out[WIDTH-1:0];
    assign carry = tree[LEVELS - 1].rows_out[2*WIDTH-1:WIDTH];
  end

endmodule

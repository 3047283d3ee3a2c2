// ----------------------------------------------------------------
// dbe_carry_save_tree.sv   Wallace reduction of rows to sum and carry
// ----------------------------------------------------------------
module dbe_carry_save_tree #(
  parameter int ROWS  = 13,
  parameter int WIDTH = 22) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[WIDTH*row +: WIDTH];
    end

    // Full adders on each group of three rows, the rest passed down
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_after(level) / 3) begin
          tree[level+1][2*group]   = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
          tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                    | (tree[level][3*group] & tree[level][3*group+2])
                                    | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (rows_after(level) / 3) && row < rows_after(level)) begin
          tree[level+1][row - rows_after(level) / 3] = tree[level][row];
        end
      end
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule

// Carry-save row compressor

module cei_smoother_compress #(
  parameter int WIDTH = 24,
  parameter int ROWS = 21,
  parameter int LEVELS = 5
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [ROWS]
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  // add every group of three rows into a sum row and a carry row
  always_comb begin
    tree = '{default: '{default: '0}};
    tree[0] = rows;
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < rows_after(level) / 3; g++) begin
        tree[level+1][2*g] = tree[level][3*g] ^ tree[level][3*g+1] ^ tree[level][3*g+2];
        tree[level+1][2*g+1] = (tree[level][3*g] & tree[level][3*g+1] | tree[level][3*g] & tree[level][3*g+2]
                              | tree[level][3*g+1] & tree[level][3*g+2]) << 1;
      end
      for (int r = 3 * (rows_after(level) / 3); r < rows_after(level); r++)
        tree[level+1][r - rows_after(level) / 3] = tree[level][r];
    end
  end

  // the rows past the last level's count stay zero
  assign reduced = tree[LEVELS];

endmodule

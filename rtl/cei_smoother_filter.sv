// Symmetric 9-tap filter, one real component

module cei_smoother_filter (
  input  logic                clk,

  // window x_(p-4) to x_(p+4), index k-1 holds the pair at distance k
  input  logic [13:0]         center,
  input  logic [3:0][15:0]    later,
  input  logic [3:0][15:0]    earlier,

  // x_p one cycle later, from the next place on the delay line
  input  logic [13:0]         center_late,

  // radix-4 Booth digits 0 to 3 of t1 to t4, digit 4 (bit 7) of t1 and t2, constant row bits
  input  logic [3:0][3:0]     booth_one,
  input  logic [3:0][3:0]     booth_two,
  input  logic [3:0][3:0]     booth_negate,
  input  logic [1:0]          booth_top,
  input  logic [8:0]          booth_constant,

  output logic [15:0]         result
);

  // Since t0 = 1024 - 2 (t1 + t2 + t3 + t4) for every tap set, the filter forms
  // 1024 x_p + sum t_k (x_(p+k) + x_(p-k) - 2 x_p), which needs four multipliers.
  // With the reflection folded back onto x_0 to x_127, no tap set gives a negative
  // weight, so |acc| <= 1024 * 8192: rows wrap at 24 bits and sat16 never acts.
  localparam int OFFSET_W = 17;
  localparam int SUM_W = 24;
  localparam int ROWS = 19;
  localparam int FIRST_LEVELS = 4;
  localparam int HELD_ROWS = 4;
  localparam int LAST_LEVELS = 2;

  // pre-add x_(p+k) + x_(p-k) + ~(2 x_p) + 1 through one carry-save level
  logic [OFFSET_W-1:0] near [4];
  logic [OFFSET_W-1:0] far [4];
  logic [OFFSET_W-1:0] twice;
  logic [OFFSET_W-1:0] majority [4];
  logic [OFFSET_W-1:0] offset [4];

  assign twice = ~(OFFSET_W'(signed'(center)) << 1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      near[k] = OFFSET_W'(signed'(later[k]));
      far[k] = OFFSET_W'(signed'(earlier[k]));
      majority[k] = near[k] & far[k] | near[k] & twice | far[k] & twice;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      offset[k] <= (near[k] ^ far[k] ^ twice) + {majority[k][OFFSET_W-2:0], 1'b1};
  end

  // form the Booth rows of t_k d_k, then 1024 x_p over the constant bits
  logic [SUM_W-1:0] single [4];
  logic [SUM_W-1:0] partial [ROWS];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      single[k] = SUM_W'(signed'(offset[k]));
      for (int digit = 0; digit < 4; digit++)
        partial[4*k+digit] = ((({SUM_W{booth_one[k][digit]}} & single[k])
                             | ({SUM_W{booth_two[k][digit]}} & (single[k] << 1)))
                             ^ {SUM_W{booth_negate[k][digit]}}) << (2 * digit);
    end
    for (int k = 0; k < 2; k++)
      partial[16+k] = ({SUM_W{booth_top[k]}} & single[k]) << 8;
    partial[18] = {center_late, 1'b0, booth_constant};
  end

  // Follow the bits that are zero by construction through the 3:2 levels, so that no
  // register holds a constant or a bit that no carry needs.
  function automatic logic [ROWS-1:0][SUM_W-1:0] zero_bits(input int levels);
    logic [ROWS-1:0][SUM_W-1:0] zero;
    logic [ROWS-1:0][SUM_W-1:0] next;
    int count;
    for (int row = 0; row < 16; row++)
      zero[row] = SUM_W'((1 << (2 * (row % 4))) - 1);
    zero[16] = SUM_W'(8'hff);
    zero[17] = SUM_W'(8'hff);
    zero[18] = SUM_W'(1 << 9);
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      next = '1;
      for (int g = 0; g < count / 3; g++) begin
        next[2*g] = zero[3*g] & zero[3*g+1] & zero[3*g+2];
        next[2*g+1] = {zero[3*g][SUM_W-2:0] & zero[3*g+1][SUM_W-2:0] | zero[3*g][SUM_W-2:0] & zero[3*g+2][SUM_W-2:0]
                      | zero[3*g+1][SUM_W-2:0] & zero[3*g+2][SUM_W-2:0], 1'b1};
      end
      for (int r = 3 * (count / 3); r < count; r++)
        next[r - count / 3] = zero[r];
      zero = next;
      count = 2 * (count / 3) + count % 3;
    end
    return zero;
  endfunction

  localparam logic [ROWS-1:0][SUM_W-1:0] HELD_ZERO = zero_bits(FIRST_LEVELS);
  localparam logic [ROWS-1:0][SUM_W-1:0] LAST_ZERO = zero_bits(FIRST_LEVELS + LAST_LEVELS);

  // reduce to four carry-save rows
  logic [SUM_W-1:0] reduced [ROWS];
  logic [SUM_W-1:0] held [HELD_ROWS];

  cei_smoother_compress #(
    .WIDTH  (SUM_W),
    .ROWS   (ROWS),
    .LEVELS (FIRST_LEVELS)
  ) u_first (
    .rows    (partial),
    .reduced (reduced)
  );

  for (genvar r = 0; r < HELD_ROWS; r++) begin : g_held
    for (genvar j = 0; j < SUM_W; j++) begin : g_bit
      if (HELD_ZERO[r][j]) begin : g_zero
        assign held[r][j] = 1'b0;
      end else begin : g_register
        always_ff @(posedge clk) begin
          held[r][j] <= reduced[r][j];
        end
      end
    end
  end

  // reduce to a sum row and a carry row
  logic [SUM_W-1:0] last [HELD_ROWS];
  logic [SUM_W-1:0] pair [2];

  cei_smoother_compress #(
    .WIDTH  (SUM_W),
    .ROWS   (HELD_ROWS),
    .LEVELS (LAST_LEVELS)
  ) u_last (
    .rows    (held),
    .reduced (last)
  );

  // drop the low sum bits that sit over zero carry bits, since they carry nothing
  for (genvar r = 0; r < 2; r++) begin : g_pair
    for (genvar j = 0; j < SUM_W; j++) begin : g_bit
      if (LAST_ZERO[r][j] || (j < 8 && &LAST_ZERO[1-r][j:0])) begin : g_zero
        assign pair[r][j] = 1'b0;
      end else begin : g_register
        always_ff @(posedge clk) begin
          pair[r][j] <= last[r][j];
        end
      end
    end
  end

  // add and keep the bits above the rounding point
  logic [SUM_W-1:0] total;

  assign total = pair[0] + pair[1];

  always_ff @(posedge clk) begin
    result <= total[SUM_W-1:8];
  end

endmodule

// Lane Gram matrix

module cei_lane_gram #(
  parameter int PART_W = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        sigma2,

  // residual matrix {d, c, b, a}, each {im, re}, in the cycle that forms it
  input  logic [127:0]       interpolated,

  // the same, registered and held over both product cycles
  input  logic [127:0]       residual,

  // first product cycle and first cycle of the final sums, one cycle early
  input  logic               cross_operands_next,
  input  logic               first_sums_next,

  // g11 and g22 in the first cycle, g12 real and imaginary in the second
  output logic signed [21:0] gram_x,
  output logic signed [21:0] gram_y,

  // determinant multiplicands, g22 and 0 in the first cycle, ~g12_re and ~g12_im in the second
  output logic signed [21:0] det_multiplicand_a,
  output logic signed [21:0] det_multiplicand_b
);

  localparam int PARTS = (16 + PART_W - 1) / PART_W;

  function automatic logic signed [15:0] part(logic [127:0] matrix, int index);
    return matrix[16 * index +: 16];
  endfunction

  // Phase copies
  logic [7:0] cross_operands;
  logic [3:0] first_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_operands <= '0;
      first_sums <= '0;
    end
    else begin
      cross_operands <= {8{cross_operands_next}};
      first_sums <= {4{first_sums_next}};
    end
  end

  // Multiplicands
  // They are loaded a cycle ahead, the squares from the interpolation and the cross terms
  // from the held residual, so that no select stands before the multipliers. The x side
  // squares a and c, then forms the real part of conj(a) b + conj(c) d. The y side squares
  // b and d, then forms its imaginary part with a_im and c_im negated.
  logic signed [15:0] x_multiplicand [4];
  logic signed [16:0] y_multiplicand [4];

  always_ff @(posedge clk) begin
    x_multiplicand[0] <= cross_operands[0] ? part(residual, 2) : part(interpolated, 0);
    x_multiplicand[1] <= cross_operands[1] ? part(residual, 3) : part(interpolated, 1);
    x_multiplicand[2] <= cross_operands[2] ? part(residual, 6) : part(interpolated, 4);
    x_multiplicand[3] <= cross_operands[3] ? part(residual, 7) : part(interpolated, 5);
    y_multiplicand[0] <= cross_operands[4] ? 17'(part(residual, 0)) : 17'(part(interpolated, 3));
    y_multiplicand[1] <= cross_operands[5] ? -17'(part(residual, 1)) : 17'(part(interpolated, 2));
    y_multiplicand[2] <= cross_operands[6] ? 17'(part(residual, 4)) : 17'(part(interpolated, 7));
    y_multiplicand[3] <= cross_operands[7] ? -17'(part(residual, 5)) : 17'(part(interpolated, 6));
  end

  // Split operands, the same in both cycles
  logic signed [15:0] x_split [4];
  logic signed [15:0] y_split [4];

  always_comb begin
    x_split[0] = part(residual, 0);
    x_split[1] = part(residual, 1);
    x_split[2] = part(residual, 4);
    x_split[3] = part(residual, 5);
    y_split[0] = part(residual, 3);
    y_split[1] = part(residual, 2);
    y_split[2] = part(residual, 7);
    y_split[3] = part(residual, 6);
  end

  // Products
  logic signed [15+PART_W:0] x_partial [4][PARTS];
  logic signed [16+PART_W:0] y_partial [4][PARTS];

  for (genvar i = 0; i < 4; i++) begin : product
    cei_lane_multiply #(
      .MULTIPLICAND_W (16),
      .MULTIPLIER_W   (16),
      .PART_W         (PART_W)
    ) u_x (
      .clk          (clk),
      .multiplicand (x_multiplicand[i]),
      .multiplier   (x_split[i]),
      .partial      (x_partial[i])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (17),
      .MULTIPLIER_W   (16),
      .PART_W         (PART_W)
    ) u_y (
      .clk          (clk),
      .multiplicand (y_multiplicand[i]),
      .multiplier   (y_split[i]),
      .partial      (y_partial[i])
    );
  end

  // Pair sums
  // Each register holds two whole products, entries 0 and 1 or 2 and 3.
  logic signed [33:0] x_pair [2];
  logic signed [33:0] y_pair [2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic signed [33:0] x_sum;
      logic signed [33:0] y_sum;
      x_sum = '0;
      y_sum = '0;
      for (int i = 2 * pair; i < 2 * pair + 2; i++) begin
        for (int p = 0; p < PARTS; p++) begin
          x_sum = x_sum + (34'(x_partial[i][p]) <<< (PART_W * p));
          y_sum = y_sum + (34'(y_partial[i][p]) <<< (PART_W * p));
        end
      end
      x_pair[pair] <= x_sum;
      y_pair[pair] <= y_sum;
    end
  end

  // Final sums
  // SIGMA2 enters before the shift at 2**12, which is exact because the shift floors.
  logic signed [34:0] x_total;
  logic signed [34:0] y_total;
  logic signed [21:0] x_scaled;
  logic signed [21:0] y_scaled;

  always_comb begin
    x_total = 35'(x_pair[0]) + 35'(x_pair[1]) + (first_sums[0] ? 35'(sigma2) <<< 12 : 35'sd0);
    y_total = 35'(y_pair[0]) + 35'(y_pair[1]) + (first_sums[1] ? 35'(sigma2) <<< 12 : 35'sd0);
    x_scaled = x_total[33:12];
    y_scaled = y_total[33:12];
  end

  always_ff @(posedge clk) begin
    gram_x <= x_scaled;
    gram_y <= y_scaled;
    det_multiplicand_a <= first_sums[2] ? y_scaled : ~x_scaled;
    det_multiplicand_b <= first_sums[3] ? 22'sd0 : ~y_scaled;
  end

endmodule

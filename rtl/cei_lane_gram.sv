// Lane Gram matrix

module cei_lane_gram (
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        sigma2,

  // residual matrix {d, c, b, a}, each {im, re}, and -a_im, -c_im, held over both product cycles
  input  logic [127:0]       residual,
  input  logic signed [16:0] minus_a_im,
  input  logic signed [16:0] minus_c_im,

  // second cycle of the products and of the sums, one cycle early
  input  logic               cross_products_next,
  input  logic               cross_sums_next,

  // g11 and g22 in the first cycle, g12 real and imaginary in the second
  output logic signed [21:0] gram_x,
  output logic signed [21:0] gram_y
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;

  assign a_re = residual[15:0];
  assign a_im = residual[31:16];
  assign b_re = residual[47:32];
  assign b_im = residual[63:48];
  assign c_re = residual[79:64];
  assign c_im = residual[95:80];
  assign d_re = residual[111:96];
  assign d_im = residual[127:112];

  // Phase copies
  // Each multiplier pair and the sums take their own copy, so that no select fans out
  // across the whole unit.
  logic [3:0] cross_products;
  logic       cross_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_products <= '0;
      cross_sums <= 1'b0;
    end
    else begin
      cross_products <= {4{cross_products_next}};
      cross_sums <= cross_sums_next;
    end
  end

  // Operands
  // The split operand stays the same in both cycles, so only the multiplicand carries a
  // select. The x side squares a and c, then forms the real part of conj(a) b + conj(c) d.
  // The y side squares b and d, then forms its imaginary part with a_im and c_im negated.
  logic signed [15:0] x_split [4];
  logic signed [15:0] x_multiplicand [4];
  logic signed [15:0] y_split [4];
  logic signed [16:0] y_multiplicand [4];

  always_comb begin
    x_split[0] = a_re;
    x_split[1] = a_im;
    x_split[2] = c_re;
    x_split[3] = c_im;
    y_split[0] = b_im;
    y_split[1] = b_re;
    y_split[2] = d_im;
    y_split[3] = d_re;
    x_multiplicand[0] = cross_products[0] ? b_re : a_re;
    x_multiplicand[1] = cross_products[1] ? b_im : a_im;
    x_multiplicand[2] = cross_products[2] ? d_re : c_re;
    x_multiplicand[3] = cross_products[3] ? d_im : c_im;
    y_multiplicand[0] = cross_products[0] ? 17'(a_re) : 17'(b_im);
    y_multiplicand[1] = cross_products[1] ? minus_a_im : 17'(b_re);
    y_multiplicand[2] = cross_products[2] ? 17'(c_re) : 17'(d_im);
    y_multiplicand[3] = cross_products[3] ? minus_c_im : 17'(d_re);
  end

  // Products
  logic signed [23:0] x_partial [4][2];
  logic signed [24:0] y_partial [4][2];

  for (genvar i = 0; i < 4; i++) begin : product
    cei_lane_multiply #(
      .MULTIPLICAND_W (16),
      .MULTIPLIER_W   (16),
      .PART_W         (8)
    ) u_x (
      .clk          (clk),
      .multiplicand (x_multiplicand[i]),
      .multiplier   (x_split[i]),
      .partial      (x_partial[i])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (17),
      .MULTIPLIER_W   (16),
      .PART_W         (8)
    ) u_y (
      .clk          (clk),
      .multiplicand (y_multiplicand[i]),
      .multiplier   (y_split[i]),
      .partial      (y_partial[i])
    );
  end

  // Sums
  // SIGMA2 enters before the shift at 2**12, which is exact because the shift floors.
  logic signed [34:0] x_sum;
  logic signed [34:0] y_sum;

  always_comb begin
    x_sum = cross_sums ? 35'sd0 : 35'(sigma2) <<< 12;
    y_sum = cross_sums ? 35'sd0 : 35'(sigma2) <<< 12;
    for (int i = 0; i < 4; i++) begin
      for (int part = 0; part < 2; part++) begin
        x_sum = x_sum + (35'(x_partial[i][part]) <<< (8 * part));
        y_sum = y_sum + (35'(y_partial[i][part]) <<< (8 * part));
      end
    end
  end

  always_ff @(posedge clk) begin
    gram_x <= x_sum[33:12];
    gram_y <= y_sum[33:12];
  end

endmodule

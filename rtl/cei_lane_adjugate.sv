// Lane adjugate product

module cei_lane_adjugate (
  input  logic               clk,
  input  logic               rst,

  // residual matrix {d, c, b, a}, g11, g22 and g12, held over both operand cycles
  input  logic [127:0]       residual,
  input  logic [20:0]        gram_11,
  input  logic [20:0]        gram_22,
  input  logic signed [21:0] gram_12_re,
  input  logic signed [21:0] gram_12_im,

  // second operand cycle, one cycle early
  input  logic               second_operands_next,

  // V >>> 12 as {V12 im, V12 re, V11 im, V11 re}, then the same of V21 and V22
  output logic signed [25:0] scaled [4]
);

  // Phase copies
  logic [3:0] second_operands;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_operands <= '0;
    end
    else begin
      second_operands <= {4{second_operands_next}};
    end
  end

  // Operands
  // The first cycle takes (g22, a, b, c, d) for V11 and V12, the second (g11, b, a, d, c)
  // for V21 and V22. Real parts add g_diag x and subtract g12_re y, imaginary parts the
  // reverse, and g12_im z is subtracted first and added second. The signs go into the g
  // operands, whose 22 bits hold every negated value, so the sums take plain rows.
  logic signed [21:0] diagonal_next;
  logic signed [21:0] diagonal_plus;
  logic signed [21:0] diagonal_minus;
  logic signed [21:0] cross_re_plus;
  logic signed [21:0] cross_re_minus;
  logic signed [21:0] cross_im_signed;
  logic [127:0]       swapped;

  assign diagonal_next = {1'b0, second_operands[0] ? gram_11 : gram_22};

  always_ff @(posedge clk) begin
    diagonal_plus <= diagonal_next;
    diagonal_minus <= -diagonal_next;
    cross_re_plus <= gram_12_re;
    cross_re_minus <= -gram_12_re;
    cross_im_signed <= second_operands[1] ? gram_12_im : -gram_12_im;
    swapped[63:0] <= second_operands[2] ? {residual[31:0], residual[63:32]} : residual[63:0];
    swapped[127:64] <= second_operands[3] ? {residual[95:64], residual[127:96]} : residual[127:64];
  end

  // Unit u forms one real part: 0 and 1 the real and imaginary parts of the first entry,
  // 2 and 3 those of the second.
  logic signed [15:0] x_operand [4];
  logic signed [15:0] y_operand [4];
  logic signed [15:0] z_operand [4];
  logic signed [21:0] x_gain [4];
  logic signed [21:0] y_gain [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      x_operand[u] = swapped[64 * (u / 2) + 16 * (u % 2) +: 16];
      y_operand[u] = swapped[64 * (u / 2) + 32 + 16 * (u % 2) +: 16];
      z_operand[u] = swapped[64 * (u / 2) + 32 + 16 * (1 - u % 2) +: 16];
      x_gain[u] = (u % 2 == 0) ? diagonal_plus : diagonal_minus;
      y_gain[u] = (u % 2 == 0) ? cross_re_minus : cross_re_plus;
    end
  end

  // Products
  logic signed [29:0] x_partial [4][2];
  logic signed [29:0] y_partial [4][2];
  logic signed [29:0] z_partial [4][2];

  for (genvar u = 0; u < 4; u++) begin : product
    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (8)
    ) u_x (
      .clk          (clk),
      .multiplicand (x_gain[u]),
      .multiplier   (x_operand[u]),
      .partial      (x_partial[u])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (8)
    ) u_y (
      .clk          (clk),
      .multiplicand (y_gain[u]),
      .multiplier   (y_operand[u]),
      .partial      (y_partial[u])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (8)
    ) u_z (
      .clk          (clk),
      .multiplicand (cross_im_signed),
      .multiplier   (z_operand[u]),
      .partial      (z_partial[u])
    );
  end

  // Sums
  logic signed [38:0] sum [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      sum[u] = '0;
      for (int part = 0; part < 2; part++) begin
        sum[u] = sum[u] + (39'(x_partial[u][part]) <<< (8 * part));
        sum[u] = sum[u] + (39'(y_partial[u][part]) <<< (8 * part));
        sum[u] = sum[u] + (39'(z_partial[u][part]) <<< (8 * part));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      scaled[u] <= sum[u][37:12];
    end
  end

endmodule

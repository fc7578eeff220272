// Lane adjugate product

module cei_lane_adjugate #(
  parameter int PART_W = 6
) (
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

  // load of the operands that are the same in both cycles of a bin
  input  logic               load_fixed_operands,

  // V >>> 12 as {V12 im, V12 re, V11 im, V11 re}, then the same of V21 and V22
  output logic signed [25:0] scaled [4]
);

  localparam int PARTS = (16 + PART_W - 1) / PART_W;
  localparam int PRODUCT_W = 22 + PART_W;

  // Phase copies
  logic [13:0] second_operands;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_operands <= '0;
    end
    else begin
      second_operands <= {14{second_operands_next}};
    end
  end

  // Operands
  // The first cycle takes (g22, a, b, c, d) for V11 and V12, the second (g11, b, a, d, c)
  // for V21 and V22. Real parts add g_diag x and subtract g12_re y, imaginary parts the
  // reverse, and g12_im z is subtracted first and added second. The signs go into the g
  // operands, whose 22 bits hold every negated value, so the sums take plain rows. Each
  // multiplier has its own operand registers to keep their fan-out small.
  //
  // Unit u forms one real part: 0 and 1 the real and imaginary parts of the first entry,
  // 2 and 3 those of the second. The y gains take g12_re in both cycles, so they load only
  // in the first.
  logic signed [21:0] diagonal;
  logic signed [21:0] cross_im;
  logic signed [21:0] x_gain [4];
  logic signed [21:0] y_gain [4];
  logic signed [21:0] z_gain [4];
  logic signed [15:0] x_operand [4];
  logic signed [15:0] y_operand [4];
  logic signed [15:0] z_operand [4];

  assign diagonal = {1'b0, second_operands[12] ? gram_11 : gram_22};
  assign cross_im = second_operands[13] ? gram_12_im : -gram_12_im;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      int first;
      int second;
      first = 64 * (u / 2) + 16 * (u % 2);
      second = first + 32;
      x_gain[u] <= (u % 2 == 0) ? diagonal : -diagonal;
      z_gain[u] <= cross_im;
      x_operand[u] <= second_operands[3 * u] ? residual[second +: 16] : residual[first +: 16];
      y_operand[u] <= second_operands[3 * u + 1] ? residual[first +: 16] : residual[second +: 16];
      z_operand[u] <= second_operands[3 * u + 2] ? residual[(first ^ 16) +: 16] : residual[(second ^ 16) +: 16];
      if (load_fixed_operands) begin
        y_gain[u] <= (u % 2 == 0) ? -gram_12_re : gram_12_re;
      end
    end
  end

  // Products
  logic signed [PRODUCT_W-1:0] x_partial [4][PARTS];
  logic signed [PRODUCT_W-1:0] y_partial [4][PARTS];
  logic signed [PRODUCT_W-1:0] z_partial [4][PARTS];

  for (genvar u = 0; u < 4; u++) begin : product
    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (PART_W)
    ) u_x (
      .clk          (clk),
      .multiplicand (x_gain[u]),
      .multiplier   (x_operand[u]),
      .partial      (x_partial[u])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (PART_W)
    ) u_y (
      .clk          (clk),
      .multiplicand (y_gain[u]),
      .multiplier   (y_operand[u]),
      .partial      (y_partial[u])
    );

    cei_lane_multiply #(
      .MULTIPLICAND_W (22),
      .MULTIPLIER_W   (16),
      .PART_W         (PART_W)
    ) u_z (
      .clk          (clk),
      .multiplicand (z_gain[u]),
      .multiplier   (z_operand[u]),
      .partial      (z_partial[u])
    );
  end

  // Product sums
  // Each register holds one whole product of the unit: g_diag x, g12_re y or g12_im z.
  logic signed [37:0] x_product [4];
  logic signed [37:0] y_product [4];
  logic signed [37:0] z_product [4];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic signed [37:0] x_sum;
      logic signed [37:0] y_sum;
      logic signed [37:0] z_sum;
      x_sum = '0;
      y_sum = '0;
      z_sum = '0;
      for (int p = 0; p < PARTS; p++) begin
        x_sum = x_sum + (38'(x_partial[u][p]) <<< (PART_W * p));
        y_sum = y_sum + (38'(y_partial[u][p]) <<< (PART_W * p));
        z_sum = z_sum + (38'(z_partial[u][p]) <<< (PART_W * p));
      end
      x_product[u] <= x_sum;
      y_product[u] <= y_sum;
      z_product[u] <= z_sum;
    end
  end

  // Scale
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic signed [38:0] total;
      total = 39'(x_product[u]) + 39'(y_product[u]) + 39'(z_product[u]);
      scaled[u] <= total[37:12];
    end
  end

endmodule

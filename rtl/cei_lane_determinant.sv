// Lane determinant and normalization

module cei_lane_determinant #(
  parameter int PART_W = 8
) (
  input  logic               clk,
  input  logic               rst,

  // g11 and g22 in the first cycle, g12 real and imaginary in the second
  input  logic signed [21:0] gram_x,
  input  logic signed [21:0] gram_y,

  // g22 and 0 in the first cycle, ~g12_re and ~g12_im in the second
  input  logic signed [21:0] multiplicand_a,
  input  logic signed [21:0] multiplicand_b,

  // g12 again, held over the second cycle of the product sums
  input  logic signed [21:0] gram_12_re,
  input  logic signed [21:0] gram_12_im,

  // second cycle of the product sums and of the total, one cycle early
  input  logic               correction_next,
  input  logic               accumulate_next,

  // load of the normalized result, once a bin
  input  logic               load_normalized,

  // det = M * 2**(exponent - 15) after the clamp, one cycle after the total
  output logic [5:0]         exponent,
  output logic [15:0]        mantissa
);

  localparam int PARTS = (22 + PART_W - 1) / PART_W;

  // Phase copies
  logic [1:0] correction;
  logic       accumulate;

  always_ff @(posedge clk) begin
    if (rst) begin
      correction <= '0;
      accumulate <= 1'b0;
    end
    else begin
      correction <= {2{correction_next}};
      accumulate <= accumulate_next;
    end
  end

  // Products
  // The first cycle forms g11 g22 on multiplier a, with b at 0. The second forms ~g g on
  // both, which is -g**2 - g, for the real part of g12 on a and the imaginary part on b.
  logic signed [21+PART_W:0] a_partial [PARTS];
  logic signed [21+PART_W:0] b_partial [PARTS];

  cei_lane_multiply #(
    .MULTIPLICAND_W (22),
    .MULTIPLIER_W   (22),
    .PART_W         (PART_W)
  ) u_a (
    .clk          (clk),
    .multiplicand (multiplicand_a),
    .multiplier   (gram_x),
    .partial      (a_partial)
  );

  cei_lane_multiply #(
    .MULTIPLICAND_W (22),
    .MULTIPLIER_W   (22),
    .PART_W         (PART_W)
  ) u_b (
    .clk          (clk),
    .multiplicand (multiplicand_b),
    .multiplier   (gram_y),
    .partial      (b_partial)
  );

  // Product sums
  // The second cycle adds g back to each ~g g.
  logic signed [43:0] a_sum;
  logic signed [43:0] b_sum;

  always_ff @(posedge clk) begin
    logic signed [43:0] a_total;
    logic signed [43:0] b_total;
    a_total = correction[0] ? 44'(gram_12_re) : 44'sd0;
    b_total = correction[1] ? 44'(gram_12_im) : 44'sd0;
    for (int p = 0; p < PARTS; p++) begin
      a_total = a_total + (44'(a_partial[p]) <<< (PART_W * p));
      b_total = b_total + (44'(b_partial[p]) <<< (PART_W * p));
    end
    a_sum <= a_total;
    b_sum <= b_total;
  end

  // Total
  // The first cycle leaves g11 g22 in the register, and the second adds it back.
  logic signed [43:0] det;

  always_ff @(posedge clk) begin
    det <= (accumulate ? det : 44'sd0) + a_sum + b_sum;
  end

  // Normalize
  // A determinant below 1 is clamped to 1, which gives exponent 0 and M = 2**15.
  logic [41:0] magnitude;
  logic [5:0]  leading;
  logic [56:0] aligned;

  always_comb begin
    magnitude = (det > 44'sd0) ? det[41:0] : 42'd1;
    leading = '0;
    for (int i = 1; i < 42; i++) begin
      if (magnitude[i]) begin
        leading = 6'(i);
      end
    end
    aligned = {magnitude, 15'b0} >> leading;
  end

  always_ff @(posedge clk) begin
    if (load_normalized) begin
      exponent <= leading;
      mantissa <= aligned[15:0];
    end
  end

endmodule

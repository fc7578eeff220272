// Lane determinant and normalization

module cei_lane_determinant (
  input  logic               clk,
  input  logic               rst,

  // g11 and g22 in the first cycle, g12 real and imaginary in the second
  input  logic signed [21:0] gram_x,
  input  logic signed [21:0] gram_y,

  // g12 again, held over the second sum cycle
  input  logic signed [21:0] gram_12_re,
  input  logic signed [21:0] gram_12_im,

  // second cycle of the products and of the sums, one cycle early
  input  logic               squares_next,
  input  logic               difference_next,

  // det = M * 2**(exponent - 15) after the clamp, one cycle after the sums
  output logic [5:0]         exponent,
  output logic [15:0]        mantissa
);

  // Phase copies
  logic [1:0] squares;
  logic [1:0] difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      squares <= '0;
      difference <= '0;
    end
    else begin
      squares <= {2{squares_next}};
      difference <= {2{difference_next}};
    end
  end

  // Products
  // The first cycle forms g11 g22 on multiplier a. The second forms ~g g on both, which
  // is -g**2 - g, for the real part of g12 on a and the imaginary part on b; the sums
  // add g back. Multiplier b is held at 0 in the first cycle.
  logic signed [21:0] a_multiplicand;
  logic signed [21:0] b_multiplicand;
  logic signed [29:0] a_partial [3];
  logic signed [29:0] b_partial [3];

  assign a_multiplicand = squares[0] ? ~gram_x : gram_y;
  assign b_multiplicand = squares[1] ? ~gram_y : 22'sd0;

  cei_lane_multiply #(
    .MULTIPLICAND_W (22),
    .MULTIPLIER_W   (22),
    .PART_W         (8)
  ) u_a (
    .clk          (clk),
    .multiplicand (a_multiplicand),
    .multiplier   (gram_x),
    .partial      (a_partial)
  );

  cei_lane_multiply #(
    .MULTIPLICAND_W (22),
    .MULTIPLIER_W   (22),
    .PART_W         (8)
  ) u_b (
    .clk          (clk),
    .multiplicand (b_multiplicand),
    .multiplier   (gram_y),
    .partial      (b_partial)
  );

  // Sum
  // The first cycle leaves g11 g22 in the register, and the second adds it back.
  logic signed [43:0] det;
  logic signed [43:0] sum;

  always_comb begin
    sum = difference[0] ? det : 44'sd0;
    sum = sum + (difference[1] ? 44'(gram_12_re) : 44'sd0);
    sum = sum + (difference[1] ? 44'(gram_12_im) : 44'sd0);
    for (int part = 0; part < 3; part++) begin
      sum = sum + (44'(a_partial[part]) <<< (8 * part));
      sum = sum + (44'(b_partial[part]) <<< (8 * part));
    end
  end

  always_ff @(posedge clk) begin
    det <= sum;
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
    exponent <= leading;
    mantissa <= aligned[15:0];
  end

endmodule

// Lane coefficient scaling

module cei_lane_coefficient (
  input  logic               clk,

  // Vr, one set of four real parts a cycle
  input  logic signed [25:0] scaled [4],

  // Q = 16 high + low + carry; high over both product cycles, low and carry over both
  // sums, one copy of low and carry for each unit
  input  logic [11:0]        quotient_high,
  input  logic [3:0]         quotient_low [4],
  input  logic               quotient_carry [4],

  // det exponent e, held over both rounding cycles
  input  logic [5:0]         exponent,

  // w = sat12((Vr Q + 2**(t-1)) >>> t) with t = e - 7, one set a cycle
  output logic signed [11:0] coefficient [4]
);

  // Products
  // The high quotient digits are known a cycle before the low one, so the multipliers
  // start on them and the sums add the low digit and the carry as gated rows of Vr.
  logic signed [31:0] partial [4][2];
  logic signed [25:0] scaled_late [4];

  for (genvar u = 0; u < 4; u++) begin : unit
    cei_lane_multiply #(
      .MULTIPLICAND_W    (26),
      .MULTIPLIER_W      (12),
      .PART_W            (6),
      .MULTIPLIER_SIGNED (1'b0)
    ) u_multiply (
      .clk          (clk),
      .multiplicand (scaled[u]),
      .multiplier   (quotient_high),
      .partial      (partial[u])
    );
  end

  always_ff @(posedge clk) begin
    scaled_late <= scaled;
  end

  // Sums
  logic signed [42:0] sum [4];
  logic signed [42:0] product [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      sum[u] = quotient_carry[u] ? 43'(scaled_late[u]) : 43'sd0;
      for (int part = 0; part < 2; part++) begin
        sum[u] = sum[u] + (43'(partial[u][part]) <<< (4 + 6 * part));
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        sum[u] = sum[u] + (quotient_low[u][bit_index] ? 43'(scaled_late[u]) <<< bit_index : 43'sd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

  // Round and saturate
  // Y = (P << 8) >>> e is floor(P * 2**(1 - t)) for every t, and (Y + 1) >>> 1 gives the
  // rounding of t >= 1 and the exact product of t <= 0. Y fits 13 bits exactly when P lies
  // in [-2**(e+4), 2**(e+4)), so a mask from e checks the range and only the low 13 bits
  // of Y are shifted out.
  logic [42:0] above;

  always_comb begin
    for (int i = 0; i < 43; i++) begin
      above[i] = (i >= int'(exponent) + 4);
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic signed [50:0] aligned;
      logic signed [12:0] window;
      logic               fits;
      logic signed [13:0] rounded;
      aligned = $signed({product[u], 8'b0}) >>> exponent;
      window = aligned[12:0];
      fits = ((product[u] ^ {43{product[u][42]}}) & above) == '0;
      rounded = (14'(window) + 14'sd1) >>> 1;
      if (!fits) begin
        coefficient[u] = product[u][42] ? -12'sd2048 : 12'sd2047;
      end
      else if (rounded == 14'sd2048) begin
        coefficient[u] = 12'sd2047;
      end
      else begin
        coefficient[u] = rounded[11:0];
      end
    end
  end

endmodule

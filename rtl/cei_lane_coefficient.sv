// Lane coefficient scaling

module cei_lane_coefficient (
  input  logic               clk,

  // Vr, one set of four real parts a cycle
  input  logic signed [25:0] scaled [4],

  // Q, held over both product cycles, a copy for each unit
  input  logic [16:0]        quotient [4],

  // det exponent e, held over both rounding cycles, a copy for each unit
  input  logic [5:0]         exponent [4],

  // w = sat12((Vr Q + 2**(t-1)) >>> t) with t = e - 7, one set a cycle
  output logic signed [11:0] coefficient [4]
);

  // Products
  // Q is cut into four digits of 4 bits, the top one 5 bits wide for Q = 2**16.
  logic signed [31:0] partial [4][4];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int p = 0; p < 4; p++) begin
        logic [4:0] digit;
        digit = (p == 3) ? quotient[u][16:12] : {1'b0, quotient[u][4 * p +: 4]};
        partial[u][p] <= 32'(scaled[u] * $signed({1'b0, digit}));
      end
    end
  end

  // Sums
  logic signed [42:0] product [4];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic signed [42:0] sum;
      sum = '0;
      for (int p = 0; p < 4; p++) begin
        sum = sum + (43'(partial[u][p]) <<< (4 * p));
      end
      product[u] <= sum;
    end
  end

  // Round and saturate
  // Y = (P << 8) >>> e is floor(P * 2**(1 - t)) for every t, and (Y + 1) >>> 1 gives the
  // rounding of t >= 1 and the exact product of t <= 0. Y fits 13 bits exactly when P lies
  // in [-2**(e+4), 2**(e+4)), so a mask from e checks the range and only the low 13 bits
  // of Y are shifted out.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic [42:0]        above;
      logic signed [50:0] aligned;
      logic signed [12:0] window;
      logic               fits;
      logic signed [13:0] rounded;
      for (int i = 0; i < 43; i++) begin
        above[i] = (i >= int'(exponent[u]) + 4);
      end
      aligned = $signed({product[u], 8'b0}) >>> exponent[u];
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

// Lane reciprocal

module cei_lane_reciprocal #(
  parameter int COPIES = 4
) (
  input  logic        clk,

  // M in [2**15, 2**16), in the cycle that forms its multiples
  input  logic [15:0] mantissa,

  // cycle of the multiples and of each digit
  input  logic        start,
  input  logic        first_digit,
  input  logic        second_digit,
  input  logic        third_digit,
  input  logic        last_digit,

  // Q = floor(2**31 / M), 17 bits, with a copy for each reader to keep their fan-out small
  output logic [16:0] quotient [COPIES]
);

  // Odd multiples
  // Only the odd multiples are registered, since the even ones are their shifts.
  logic [7:0][19:0] odd_multiple;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      odd_multiple[k] = 20'(2 * k + 1) * 20'(mantissa);
    end
  end

  // rebuild k M for k = 1 to 15
  function automatic logic [15:1][19:0] expand(logic [7:0][19:0] odd_values);
    for (int k = 1; k < 16; k++) begin
      int odd;
      int shift;
      odd = k;
      shift = 0;
      for (int step = 0; step < 3; step++) begin
        if (odd % 2 == 0) begin
          odd = odd / 2;
          shift = shift + 1;
        end
      end
      expand[k] = odd_values[odd / 2] << shift;
    end
  endfunction

  // Digit steps
  // Every digit comes from the same radix-16 step, the first from the partial remainder
  // 2**15. Step unit a takes the first two digits and unit b the last two, each with its
  // own copy of the multiples, so that the next mantissa can start while b finishes. The
  // remainder is held in four copies to keep the fan-out into the compares small. M =
  // 2**15 would give a first digit of 16; it runs as 15 with remainder M, every later digit
  // is then 15, and the quotient is set to 2**16 at the end.
  logic [7:0][19:0]  odd_a;
  logic [7:0][19:0]  odd_b;
  logic [15:1][19:0] multiple_a;
  logic [15:1][19:0] multiple_b;
  logic [15:0]       remainder_a [4];
  logic [15:0]       remainder_b [4];
  logic [3:0]        digit_a;
  logic [3:0]        digit_b;
  logic [15:0]       next_a;
  logic [15:0]       next_b;

  assign multiple_a = expand(odd_a);
  assign multiple_b = expand(odd_b);

  cei_lane_divide_step u_step_a (
    .remainder (remainder_a),
    .multiple  (multiple_a),
    .digit     (digit_a),
    .next      (next_a)
  );

  cei_lane_divide_step u_step_b (
    .remainder (remainder_b),
    .multiple  (multiple_b),
    .digit     (digit_b),
    .next      (next_b)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      odd_a <= odd_multiple;
    end
    if (second_digit) begin
      odd_b <= odd_a;
    end
    for (int i = 0; i < 4; i++) begin
      remainder_a[i] <= start ? 16'h8000 : next_a;
      remainder_b[i] <= second_digit ? next_a : next_b;
    end
  end

  // Collect the digits
  logic [3:0]  digit_1;
  logic [7:0]  digits_2;
  logic [11:0] digits_3;
  logic        carry_a;
  logic        carry_b;

  always_ff @(posedge clk) begin
    if (start) begin
      carry_a <= (mantissa == 16'h8000);
    end
    if (first_digit) begin
      digit_1 <= digit_a;
    end
    if (second_digit) begin
      digits_2 <= {digit_1, digit_a};
      carry_b <= carry_a;
    end
    if (third_digit) begin
      digits_3 <= {digits_2, digit_b};
    end
    if (last_digit) begin
      for (int i = 0; i < COPIES; i++) begin
        quotient[i] <= carry_b ? 17'h10000 : {1'b0, digits_3, digit_b};
      end
    end
  end

endmodule

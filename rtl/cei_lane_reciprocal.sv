// Lane reciprocal

module cei_lane_reciprocal #(
  parameter int COPIES = 4
) (
  input  logic        clk,
  input  logic        rst,

  // M in [2**15, 2**16), one cycle before the first digit
  input  logic [15:0] mantissa,

  // cycle of each digit
  input  logic        first_digit,
  input  logic        second_digit,
  input  logic        third_digit,
  input  logic        last_digit,

  // Q = floor(2**31 / M) = 16 high + low + carry, with a copy of low and carry for each
  // reader to keep their fan-out small
  output logic [11:0] quotient_high,
  output logic [3:0]  quotient_low [COPIES],
  output logic        quotient_carry [COPIES]
);

  // First digit
  // The first partial remainder is 2**19, so the digit floor(2**19 / M) lies in 8 to 15
  // and comes from constant compares on M. M = 2**15 would give 16; it runs as 15 with
  // remainder M, every later digit is then 15, and the carry adds the missing 1.
  logic [3:0]  lead_digit;
  logic [19:0] lead_product;
  logic [15:0] lead_remainder;

  always_comb begin
    lead_digit = 4'd8;
    for (int k = 9; k < 16; k++) begin
      if (mantissa <= 16'((2 ** 19) / k)) begin
        lead_digit = 4'(k);
      end
    end
    lead_product = 20'(lead_digit) * 20'(mantissa);
    lead_remainder = 16'(20'(2 ** 19) - lead_product);
  end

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

  // Hold for the shared step
  logic [15:0]      remainder_first;
  logic [3:0]       digit_first;
  logic [7:0][19:0] odd_held;
  logic             carry_held;

  always_ff @(posedge clk) begin
    remainder_first <= lead_remainder;
  end

  always_ff @(posedge clk) begin
    if (first_digit) begin
      digit_first <= lead_digit;
      odd_held <= odd_multiple;
      carry_held <= (mantissa == 16'h8000);
    end
  end

  // Shared step
  // It takes the second digit in one cycle and the third from its own result in the next.
  logic [15:1][19:0] multiple_held;
  logic [15:0]       shared_remainder;
  logic [3:0]        shared_digit;
  logic [15:0]       shared_next;
  logic [15:0]       remainder_shared;
  logic [3:0]        digit_shared;

  assign multiple_held = expand(odd_held);

  // A copy of the third-digit flag drives the remainder select alone.
  logic third_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      third_select <= 1'b0;
    end
    else begin
      third_select <= second_digit;
    end
  end

  assign shared_remainder = third_select ? remainder_shared : remainder_first;

  cei_lane_divide_step u_shared (
    .remainder (shared_remainder),
    .multiple  (multiple_held),
    .digit     (shared_digit),
    .next      (shared_next)
  );

  always_ff @(posedge clk) begin
    remainder_shared <= shared_next;
    digit_shared <= shared_digit;
  end

  // The next mantissa may replace the held multiples after the third digit, so the last
  // step takes its own copy.
  logic [7:0][19:0] odd_last;
  logic             carry_last;

  always_ff @(posedge clk) begin
    if (third_digit) begin
      quotient_high <= {digit_first, digit_shared, shared_digit};
      odd_last <= odd_held;
      carry_last <= carry_held;
    end
  end

  // Last step
  logic [15:1][19:0] multiple_last;
  logic [3:0]        last_digit_value;

  assign multiple_last = expand(odd_last);

  cei_lane_divide_step u_last (
    .remainder (remainder_shared),
    .multiple  (multiple_last),
    .digit     (last_digit_value),
    .next      ()
  );

  always_ff @(posedge clk) begin
    if (last_digit) begin
      for (int i = 0; i < COPIES; i++) begin
        quotient_low[i] <= last_digit_value;
        quotient_carry[i] <= carry_last;
      end
    end
  end

endmodule

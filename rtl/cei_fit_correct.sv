// Fit correction from the pass sums

module cei_fit_correct (
  input  logic               clk,
  input  logic               rst,

  // pass sums, held until done
  input  logic               start,
  input  logic signed [31:0] residual_sum,
  input  logic signed [39:0] double_sum,
  input  logic signed [43:0] triple_sum,

  // corrections
  output logic               done,
  output logic signed [23:0] correction_c0,
  output logic signed [23:0] correction_c1,
  output logic signed [23:0] correction_c2
);

  localparam logic [63:0] C00 = 64'd2474152882191;
  localparam logic [63:0] C02 = 64'd251719695;
  localparam logic [63:0] C11 = 64'd201338881;
  localparam logic [63:0] C22 = 64'd11800081;
  localparam logic [63:0] C20 = 64'd64440241921;
  localparam int LAST_STEP = 11;
  localparam int ROUND_STEP = 9;

  // radix-4 Booth digit i of a positive constant
  function automatic logic signed [2:0] booth_digit(input logic [63:0] constant, input logic [4:0] index);
    logic [64:0] padded;
    padded = {constant, 1'b0};
    case (padded[2 * index +: 3])
      3'b001, 3'b010: return 3'sd1;
      3'b011: return 3'sd2;
      3'b100: return -3'sd2;
      3'b101, 3'b110: return -3'sd1;
      default: return 3'sd0;
    endcase
  endfunction

  // multiple of a sum for one digit, inverted when negative (the 1 is added apart)
  function automatic logic [47:0] booth_term(input logic signed [44:0] multiplicand, input logic signed [2:0] digit);
    logic [47:0] wide;
    wide = 48'(multiplicand);
    case (digit)
      3'sd1: return wide;
      3'sd2: return wide << 1;
      -3'sd1: return ~wide;
      -3'sd2: return ~(wide << 1);
      default: return '0;
    endcase
  endfunction

  // two digits, the second weighted by 4
  function automatic logic [47:0] booth_pair(input logic signed [44:0] multiplicand, input logic signed [2:0] digit_low,
                                             input logic signed [2:0] digit_high);
    return booth_term(multiplicand, digit_low) + (booth_term(multiplicand, digit_high) << 2)
         + 48'(digit_low[2]) + (48'(digit_high[2]) << 2);
  endfunction

  logic signed [44:0] multiplicand_s0;
  logic signed [44:0] multiplicand_s1;
  logic signed [47:0] multiplicand_s2;
  logic signed [39:0] pair_c00;
  logic signed [47:0] pair_c02;
  logic signed [47:0] pair_c11;
  logic signed [47:0] pair_c22;
  logic signed [39:0] pair_c20;
  logic signed [47:0] accumulator [3];
  logic signed [47:0] total [3];
  logic [3:0]         step;
  logic [3:0]         digit_step;
  logic signed [2:0]  digit [10];
  logic [47:0]        round;
  logic [1:0]         forming;
  logic               running;
  logic               finishing;

  function automatic logic signed [23:0] saturate(input logic signed [47:0] value);
    if (value > 48'sd8388607)
      return 24'sd8388607;
    if (value < -48'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  // form S1 = 129 S0 - 2 B, and S2 = 8 C - 520 B + 16641 S0 over three cycles
  assign multiplicand_s0 = 45'(residual_sum);

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_s1 <= 45'((48'(residual_sum) << 7) + 48'(residual_sum) - (48'(double_sum) << 1));
      multiplicand_s2 <= (48'(triple_sum) << 3) - (48'(double_sum) << 9) - (48'(double_sum) << 3);
    end else if (forming[0]) begin
      multiplicand_s2 <= multiplicand_s2 + (48'(residual_sum) << 14) + (48'(residual_sum) << 8);
    end else if (forming[1]) begin
      multiplicand_s2 <= multiplicand_s2 + 48'(residual_sum);
    end
  end

  // register the constants' digits a step ahead, negated where the product is subtracted
  // Digit 0 loads as the accumulators clear. Between passes the digits keep those of step 12,
  // which nothing reads.
  assign digit_step = running ? step + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (forming[1] || running) begin
      digit[0] <= booth_digit(C00, 5'(2 * digit_step));
      digit[1] <= booth_digit(C00, 5'(2 * digit_step + 1));
      digit[2] <= -booth_digit(C02, 5'(2 * digit_step));
      digit[3] <= -booth_digit(C02, 5'(2 * digit_step + 1));
      digit[4] <= booth_digit(C11, 5'(2 * digit_step));
      digit[5] <= booth_digit(C11, 5'(2 * digit_step + 1));
      digit[6] <= booth_digit(C22, 5'(2 * digit_step));
      digit[7] <= booth_digit(C22, 5'(2 * digit_step + 1));
      digit[8] <= -booth_digit(C20, 5'(2 * digit_step));
      digit[9] <= -booth_digit(C20, 5'(2 * digit_step + 1));
    end
  end

  // multiply by the constants four bits a step, least significant first
  // The products of a step's digits are registered, and the accumulators take them a step
  // later. Each accumulation drops four bits; the flooring of the running sum is exact because
  // every later term is a multiple of the dropped weight. The 2^39 of the rounding joins with
  // the digits of step 9.
  assign round = step == 4'(ROUND_STEP) ? 48'd8 : 48'd0;

  // S0 has 32 bits and a digit pair at most 10 in size, so its products fit in 40 bits
  always_ff @(posedge clk) begin
    if (running) begin
      pair_c00 <= 40'(booth_pair(multiplicand_s0, digit[0], digit[1]));
      pair_c02 <= booth_pair(45'(multiplicand_s2), digit[2], digit[3]) + round;
      pair_c11 <= booth_pair(multiplicand_s1, digit[4], digit[5]) + round;
      pair_c22 <= booth_pair(45'(multiplicand_s2), digit[6], digit[7]);
      pair_c20 <= 40'(booth_pair(multiplicand_s0, digit[8], digit[9]) + round);
    end
  end

  assign total[0] = accumulator[0] + 48'(pair_c00) + pair_c02;
  assign total[1] = accumulator[1] + pair_c11;
  assign total[2] = accumulator[2] + pair_c22 + 48'(pair_c20);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (forming[1])
        accumulator[index] <= '0;
      else if (running && step != 4'd0)
        accumulator[index] <= step == 4'(LAST_STEP) ? total[index] : total[index] >>> 4;
    end
  end

  // wrap the constant phase like c0 itself, saturate the others
  always_ff @(posedge clk) begin
    if (finishing) begin
      correction_c0 <= accumulator[0][23:0];
      correction_c1 <= saturate(accumulator[1]);
      correction_c2 <= saturate(accumulator[2]);
    end
  end

  // step control
  always_ff @(posedge clk) begin
    if (rst) begin
      forming <= '0;
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      forming <= {forming[0], start};
      finishing <= running && step == 4'(LAST_STEP);
      done <= finishing;
      if (forming[1]) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        if (step == 4'(LAST_STEP))
          running <= 1'b0;
        step <= step + 4'd1;
      end
    end
  end

endmodule

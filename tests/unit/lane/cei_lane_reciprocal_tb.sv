// Lane reciprocal exhaustive testbench

`timescale 1ns / 1ps

module cei_lane_reciprocal_tb;

  logic        clk = 1'b0;
  logic [15:0] mantissa;
  logic [11:0] quotient_high;
  logic [3:0]  quotient_low [1];
  logic        quotient_carry [1];
  logic        rst = 1'b1;
  logic [9:13] started = '0;
  logic [15:0] started_mantissa [9:13];

  always #0.357 clk = !clk;

  // The mantissa enters at cycle 9 of the lane schedule and the digits are taken at
  // cycles 9 to 12, so index k of started marks a mantissa in its cycle k.
  cei_lane_reciprocal #(
    .COPIES (1)
  ) u_reciprocal (
    .clk            (clk),
    .rst            (rst),
    .mantissa       (mantissa),
    .first_digit    (started[9]),
    .second_digit   (started[10]),
    .third_digit    (started[11]),
    .last_digit     (started[12]),
    .quotient_high  (quotient_high),
    .quotient_low   (quotient_low),
    .quotient_carry (quotient_carry)
  );

  int checked = 0;
  int mismatches = 0;

  // check every quotient in its first sum cycle, the last that holds the high digits
  always @(posedge clk) begin
    if (started[13]) begin
      longint expected;
      longint quotient;
      expected = (longint'(1) << 31) / longint'(started_mantissa[13]);
      quotient = 16 * longint'(quotient_high) + longint'(quotient_low[0]) + longint'(quotient_carry[0]);
      checked++;
      if (quotient != expected) begin
        mismatches++;
        $error("reciprocal of %0d is %0d, expected %0d", started_mantissa[13], quotient, expected);
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 10; k <= 13; k++) begin
      started[k] <= started[k - 1];
      started_mantissa[k] <= started_mantissa[k - 1];
    end
  end

  // Sweep every mantissa, two or three cycles apart
  initial begin
    started[9] = 1'b0;
    mantissa = '0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (int m = 32768; m < 65536; m++) begin
      started[9] = 1'b1;
      mantissa = 16'(m);
      started_mantissa[9] = 16'(m);
      @(negedge clk);
      started[9] = 1'b0;
      mantissa = 16'($urandom);
      repeat ((m % 7 == 0) ? 2 : 1) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    $display("reciprocal test: %0d mantissas checked, %0d mismatches", checked, mismatches);
    if (checked != 32768 || mismatches != 0) begin
      $fatal(1, "reciprocal test: FAIL");
    end
    $display("%0d passed, %0d failed", checked, mismatches);
    $finish;
  end

endmodule

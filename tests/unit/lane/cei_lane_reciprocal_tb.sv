// Lane reciprocal exhaustive testbench

`timescale 1ns / 1ps

module cei_lane_reciprocal_tb;

  logic        clk = 1'b0;
  logic [15:0] mantissa;
  logic [16:0] quotient [1];
  logic [11:16] started = '0;
  logic [15:0] started_mantissa [11:16];

  always #0.357 clk = !clk;

  // The mantissa enters at cycle 11 of the lane schedule, the digits are formed at cycles
  // 12 to 15 and Q is read at 16 and 17, so index k of started marks a mantissa in its
  // cycle k.
  cei_lane_reciprocal #(
    .COPIES (1)
  ) u_reciprocal (
    .clk          (clk),
    .mantissa     (mantissa),
    .start        (started[11]),
    .first_digit  (started[12]),
    .second_digit (started[13]),
    .third_digit  (started[14]),
    .last_digit   (started[15]),
    .quotient     (quotient)
  );

  int checked = 0;
  int mismatches = 0;

  // check every quotient in its first product cycle
  always @(posedge clk) begin
    if (started[16]) begin
      longint expected;
      expected = (longint'(1) << 31) / longint'(started_mantissa[16]);
      checked++;
      if (longint'(quotient[0]) != expected) begin
        mismatches++;
        $error("reciprocal of %0d is %0d, expected %0d", started_mantissa[16], quotient[0], expected);
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 12; k <= 16; k++) begin
      started[k] <= started[k - 1];
      started_mantissa[k] <= started_mantissa[k - 1];
    end
  end

  // Sweep every mantissa, two or three cycles apart
  initial begin
    started[11] = 1'b0;
    mantissa = '0;
    repeat (2) @(negedge clk);
    for (int m = 32768; m < 65536; m++) begin
      started[11] = 1'b1;
      mantissa = 16'(m);
      started_mantissa[11] = 16'(m);
      @(negedge clk);
      started[11] = 1'b0;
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

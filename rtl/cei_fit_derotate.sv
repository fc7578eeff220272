// Fit derotation, second half

module cei_fit_derotate (
  input  logic               clk,

  // partial products of two entries times the phasor
  input  logic signed [23:0] left_high [4],
  input  logic signed [23:0] left_low [4],
  input  logic signed [23:0] right_high [4],
  input  logic signed [23:0] right_low [4],

  // a and b from the first cycle, c and d from the second
  input  logic               write_first,
  input  logic               write_second,
  output logic [127:0]       pilot_data
);

  // round, shift by 15 and saturate one part
  function automatic logic [15:0] scale(input logic signed [32:0] high, input logic signed [32:0] low);
    logic signed [32:0] product;
    logic signed [17:0] shifted;
    product = (high <<< 8) + low + 33'sd16384;
    shifted = 18'(product >>> 15);
    if (shifted > 18'sd32767)
      return 16'h7fff;
    if (shifted < -18'sd32768)
      return 16'h8000;
    return shifted[15:0];
  endfunction

  logic [63:0] pair;

  assign pair = {scale(33'(right_high[2]) + 33'(right_high[3]), 33'(right_low[2]) + 33'(right_low[3])),
                 scale(33'(right_high[0]) - 33'(right_high[1]), 33'(right_low[0]) - 33'(right_low[1])),
                 scale(33'(left_high[2]) + 33'(left_high[3]), 33'(left_low[2]) + 33'(left_low[3])),
                 scale(33'(left_high[0]) - 33'(left_high[1]), 33'(left_low[0]) - 33'(left_low[1]))};

  always_ff @(posedge clk) begin
    if (write_first)
      pilot_data[63:0] <= pair;
    if (write_second)
      pilot_data[127:64] <= pair;
  end

endmodule

// Fit complex multiply, first half

module cei_fit_complex_multiply (
  input  logic               clk,
  input  logic               load,

  // a twice, for the high and low bytes of b, and b twice, for the real and imaginary parts of a
  input  logic [31:0]        a_high,
  input  logic [31:0]        a_low,
  input  logic [31:0]        b_for_re,
  input  logic [31:0]        b_for_im,

  // products of re*re, im*im, re*im and im*re, with b split into high and low bytes
  output logic signed [23:0] high [4],
  output logic signed [23:0] low [4]
);

  logic signed [15:0] a_re_high;
  logic signed [15:0] a_im_high;
  logic signed [15:0] a_re_low;
  logic signed [15:0] a_im_low;
  logic signed [8:0]  b_re_high_for_re;
  logic signed [8:0]  b_re_low_for_re;
  logic signed [8:0]  b_im_high_for_re;
  logic signed [8:0]  b_im_low_for_re;
  logic signed [8:0]  b_re_high_for_im;
  logic signed [8:0]  b_re_low_for_im;
  logic signed [8:0]  b_im_high_for_im;
  logic signed [8:0]  b_im_low_for_im;

  // take the parts of both copies of a
  assign a_re_high = a_high[15:0];
  assign a_im_high = a_high[31:16];
  assign a_re_low = a_low[15:0];
  assign a_im_low = a_low[31:16];

  // split b into a signed high byte and an unsigned low byte, in both copies
  assign b_re_high_for_re = {b_for_re[15], b_for_re[15:8]};
  assign b_re_low_for_re = {1'b0, b_for_re[7:0]};
  assign b_im_high_for_re = {b_for_re[31], b_for_re[31:24]};
  assign b_im_low_for_re = {1'b0, b_for_re[23:16]};
  assign b_re_high_for_im = {b_for_im[15], b_for_im[15:8]};
  assign b_re_low_for_im = {1'b0, b_for_im[7:0]};
  assign b_im_high_for_im = {b_for_im[31], b_for_im[31:24]};
  assign b_im_low_for_im = {1'b0, b_for_im[23:16]};

  // a times b is ((high[0] - high[1]) << 8) + low[0] - low[1] in its real part
  // and ((high[2] + high[3]) << 8) + low[2] + low[3] in its imaginary part.
  always_ff @(posedge clk) begin
    if (load) begin
      high[0] <= a_re_high * b_re_high_for_re;
      high[1] <= a_im_high * b_im_high_for_im;
      high[2] <= a_re_high * b_im_high_for_re;
      high[3] <= a_im_high * b_re_high_for_im;
      low[0] <= a_re_low * b_re_low_for_re;
      low[1] <= a_im_low * b_im_low_for_im;
      low[2] <= a_re_low * b_im_low_for_re;
      low[3] <= a_im_low * b_re_low_for_im;
    end
  end

endmodule

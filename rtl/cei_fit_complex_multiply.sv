// Fit complex multiply, first half

module cei_fit_complex_multiply (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,

  // products of re*re, im*im, re*im and im*re, with b split into high and low bytes
  output logic signed [23:0] high [4],
  output logic signed [23:0] low [4]
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [8:0]  b_re_high;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_high;
  logic signed [8:0]  b_im_low;

  // split b into a signed high byte and an unsigned low byte
  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re_high = {b[15], b[15:8]};
  assign b_re_low = {1'b0, b[7:0]};
  assign b_im_high = {b[31], b[31:24]};
  assign b_im_low = {1'b0, b[23:16]};

  // a times b is ((high[0] - high[1]) << 8) + low[0] - low[1] in its real part
  // and ((high[2] + high[3]) << 8) + low[2] + low[3] in its imaginary part.
  always_ff @(posedge clk) begin
    high[0] <= a_re * b_re_high;
    high[1] <= a_im * b_im_high;
    high[2] <= a_re * b_im_high;
    high[3] <= a_im * b_re_high;
    low[0] <= a_re * b_re_low;
    low[1] <= a_im * b_im_low;
    low[2] <= a_re * b_im_low;
    low[3] <= a_im * b_re_low;
  end

endmodule

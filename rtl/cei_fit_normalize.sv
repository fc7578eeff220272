// Fit determinant and normalizing shift

module cei_fit_normalize (
  input  logic               clk,
  input  logic               rst,

  // partial products of H_xx H_yy (left) and H_xy H_yx (right)
  input  logic               partial_valid,
  input  logic signed [23:0] left_high [4],
  input  logic signed [23:0] left_low [4],
  input  logic signed [23:0] right_high [4],
  input  logic signed [23:0] right_low [4],

  // determinant with its shift
  output logic               det_valid,
  output logic signed [33:0] det_re,
  output logic signed [33:0] det_im,
  output logic [4:0]         shift
);

  logic               sum_valid;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] high_re;
  logic signed [33:0] high_im;
  logic signed [33:0] low_re;
  logic signed [33:0] low_im;
  logic [32:0]        magnitude_re;
  logic [32:0]        magnitude_im;
  logic [32:0]        magnitude;
  logic [4:0]         shift_next;

  // form the determinant exactly
  assign high_re = 34'(left_high[0]) - 34'(left_high[1]) - 34'(right_high[0]) + 34'(right_high[1]);
  assign high_im = 34'(left_high[2]) + 34'(left_high[3]) - 34'(right_high[2]) - 34'(right_high[3]);
  assign low_re = 34'(left_low[0]) - 34'(left_low[1]) - 34'(right_low[0]) + 34'(right_low[1]);
  assign low_im = 34'(left_low[2]) + 34'(left_low[3]) - 34'(right_low[2]) - 34'(right_low[3]);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_re <= (high_re <<< 8) + low_re;
      sum_im <= (high_im <<< 8) + low_im;
    end
  end

  // find the highest set bit of |re| | |im| above bit 15
  assign magnitude_re = sum_re[33] ? 33'(-sum_re) : sum_re[32:0];
  assign magnitude_im = sum_im[33] ? 33'(-sum_im) : sum_im[32:0];
  assign magnitude = magnitude_re | magnitude_im;

  always_comb begin
    shift_next = '0;
    for (int bit_index = 16; bit_index <= 32; bit_index++) begin
      if (magnitude[bit_index])
        shift_next = 5'(bit_index - 15);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      det_re <= sum_re;
      det_im <= sum_im;
      shift <= shift_next;
    end
  end

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
      det_valid <= sum_valid;
    end
  end

endmodule

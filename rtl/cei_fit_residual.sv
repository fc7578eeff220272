// Fit residual, unwrap and sums

module cei_fit_residual (
  input  logic               clk,
  input  logic               rst,

  // pass control
  input  logic               clear,
  input  logic               unwrap,

  // vectoring angle and model phase of the same pilot
  input  logic               angle_valid,
  input  logic [15:0]        angle,
  input  logic [15:0]        phase,

  // S0 and the cascaded sums after the 128th pilot
  output logic               sums_done,
  output logic signed [31:0] residual_sum,
  output logic signed [39:0] double_sum,
  output logic signed [43:0] triple_sum
);

  logic               theta_valid;
  logic [15:0]        theta;
  logic [15:0]        theta_previous;
  logic [15:0]        theta_step;
  logic               residual_valid;
  logic signed [23:0] residual;
  logic               single_valid;
  logic               double_valid;
  logic [6:0]         pilot_count;

  // residual against twice the model phase
  always_ff @(posedge clk) begin
    if (angle_valid)
      theta <= angle - {phase[14:0], 1'b0};
  end

  // unwrap in pass 1 only
  // Clearing theta_previous and the residual makes u_0 = theta_0 without a first-pilot flag.
  assign theta_step = theta - theta_previous;

  always_ff @(posedge clk) begin
    if (clear) begin
      theta_previous <= '0;
      residual <= '0;
    end else if (theta_valid) begin
      theta_previous <= theta;
      if (unwrap)
        residual <= residual + 24'(signed'(theta_step));
      else
        residual <= 24'(signed'(theta));
    end
  end

  // cascade the sums, each one stage behind the one before
  // After pilot 127 the double sum is the sum of u_p (128 - p) and the triple sum that of
  // u_p (128 - p)(129 - p) / 2, from which the corrector forms S1 and S2 without multipliers.
  always_ff @(posedge clk) begin
    if (clear) begin
      residual_sum <= '0;
      double_sum <= '0;
      triple_sum <= '0;
    end else begin
      if (residual_valid)
        residual_sum <= residual_sum + 32'(residual);
      if (single_valid)
        double_sum <= double_sum + 40'(residual_sum);
      if (double_valid)
        triple_sum <= triple_sum + 44'(double_sum);
    end
  end

  // valids and the pilot count
  always_ff @(posedge clk) begin
    if (rst) begin
      theta_valid <= 1'b0;
      residual_valid <= 1'b0;
      single_valid <= 1'b0;
      double_valid <= 1'b0;
      sums_done <= 1'b0;
      pilot_count <= '0;
    end else begin
      theta_valid <= angle_valid;
      residual_valid <= theta_valid;
      single_valid <= residual_valid;
      double_valid <= single_valid;
      sums_done <= double_valid && pilot_count == 7'd127;
      if (clear)
        pilot_count <= '0;
      else if (double_valid)
        pilot_count <= pilot_count + 7'd1;
    end
  end

endmodule

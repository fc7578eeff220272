// Lane radix-16 division step

module cei_lane_divide_step #(
  parameter int COPIES = 4
) (
  // the partial remainder, in copies that each feed a share of the compares
  input  logic [15:0]       remainder [COPIES],

  // k M for k = 1 to 15
  input  logic [15:1][19:0] multiple,

  // digit = floor(16 remainder / M), next = 16 remainder - digit M
  output logic [3:0]        digit,
  output logic [15:0]       next
);

  logic [16:1]       reached;
  logic [15:1][15:0] difference;

  // compare against every multiple at once
  always_comb begin
    reached[16] = 1'b0;
    for (int k = 1; k < 16; k++) begin
      logic [20:0] trial;
      trial = {1'b0, remainder[(k - 1) * COPIES / 15], 4'b0} - {1'b0, multiple[k]};
      reached[k] = !trial[20];
      difference[k] = trial[15:0];
    end
  end

  // select the last multiple reached
  // The multiples rise with k, so reached is a thermometer code and at most one k marks
  // its edge. With none reached the digit is 0.
  always_comb begin
    digit = '0;
    next = reached[1] ? '0 : {remainder[0][11:0], 4'b0};
    for (int k = 1; k < 16; k++) begin
      if (reached[k] && !reached[k + 1]) begin
        digit = digit | 4'(k);
        next = next | difference[k];
      end
    end
  end

endmodule

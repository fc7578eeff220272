// Bin lane

module cei_lane
  import cei_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // set control
  input  logic              active,
  input  logic [15:0]       sigma2,

  // pilot feed
  input  logic              pilot_valid,
  input  logic [6:0]        pilot_index,
  input  logic [127:0]      pilot_data,

  // bin issue, taken when bin mod LANES equals LANE
  input  logic              bin_valid,
  input  logic [9:0]        bin,

  // coefficient word, LANE_DEPTH cycles after issue
  output logic              out_valid,
  output logic [9:0]        out_bin,
  output logic [95:0]       out_data
);

  // Schedule, in cycles after issue
  // A bin reaches this lane at most every other cycle, so each multiplier and each sum
  // serves a bin in two consecutive cycles, and a value that both cycles read is held in
  // a register loaded once a bin. Such a register loads only in the first cycle of its bin,
  // while the multiplicands, products and sums, which change in both cycles, load in every
  // cycle of the open gate.
  //
  //   0      issue registered, pilot slots decoded
  //   1      pilot select, next minus here
  //   2      interpolation to R
  //   3-6    Gram products, pair sums and totals: g11 and g22, then g12
  //   6-9    det products, product sums and total: g11 g22, then |g12|^2
  //   10     clamp and normalization to e and M
  //   11     odd multiples of M
  //   12-15  reciprocal digits, two on each step unit
  //   11-15  adjugate operands, products, product sums and totals: V11 and V12, then V21 and V22
  //   16-18  Vr Q products and sums
  //   18-19  rounding, low half of the word, then high half
  localparam int DEPTH = 20;

  if (LANE_DEPTH != DEPTH) begin : depth_match
    $error("cei_pkg LANE_DEPTH is %0d, the lane schedule takes %0d cycles", LANE_DEPTH, DEPTH);
  end

  if (FEED_DEPTH + LANE_DEPTH + 1 > 28) begin : depth_limit
    $error("FEED_DEPTH + LANE_DEPTH + 1 is %0d, over the bin depth limit of 28", FEED_DEPTH + LANE_DEPTH + 1);
  end

  // Clock gate
  logic gated_clk;

  cei_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Issue tracking
  logic             take;
  logic [DEPTH:1]   issued_q;
  logic [DEPTH:0]   issued;

  assign take = bin_valid && (int'(bin) % LANES == LANE);
  assign issued = {issued_q, take};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issued_q <= '0;
    end
    else begin
      issued_q <= issued[DEPTH-1:0];
    end
  end

  assign out_valid = issued_q[DEPTH];

  // Decode the issue
  // The pilot slots and the fraction are decoded from the feeder's bin register, and each
  // 16-bit part of the pilot select takes its own copy of the slot selects.
  logic [6:0] pilot_issued;
  logic [2:0] here_slot;
  logic [2:0] next_slot;
  logic [9:0] bin_1;
  logic [2:0] here_select_1 [8];
  logic [2:0] next_select_1 [8];
  logic [2:0] fraction_1;

  assign pilot_issued = bin[9:3];
  assign here_slot = 3'b001 << (pilot_issued % 3);
  assign next_slot = {here_slot[1:0], here_slot[2]};

  always_ff @(posedge gated_clk) begin
    if (take) begin
      bin_1 <= bin;
      for (int j = 0; j < 8; j++) begin
        here_select_1[j] <= here_slot;
        next_select_1[j] <= next_slot;
      end
      fraction_1 <= (pilot_issued == 7'd127) ? 3'd0 : bin[2:0];
    end
  end

  // Pilot registers
  // They are read only in cycle 1, so pilot q may replace pilot q - 3 from the cycle
  // after the issue of the last bin that uses it.
  logic [127:0] pilot [3];
  logic [1:0]   pilot_slot;

  assign pilot_slot = 2'(pilot_index % 3);

  always_ff @(posedge gated_clk) begin
    if (pilot_valid) begin
      pilot[pilot_slot] <= pilot_data;
    end
  end

  // Pilot select
  // Pilot 127 has no successor, so its bins take fraction 0.
  logic [15:0]        here_2 [8];
  logic signed [16:0] step_2 [8];
  logic [2:0]         fraction_2 [8];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic [15:0] here;
      logic [15:0] next;
      here = '0;
      next = '0;
      for (int slot = 0; slot < 3; slot++) begin
        here = here | ({16{here_select_1[j][slot]}} & pilot[slot][16 * j +: 16]);
        next = next | ({16{next_select_1[j][slot]}} & pilot[slot][16 * j +: 16]);
      end
      if (issued[1]) begin
        here_2[j] <= here;
        step_2[j] <= 17'($signed(next)) - 17'($signed(here));
        fraction_2[j] <= fraction_1;
      end
    end
  end

  // Interpolation
  // R lies between the two pilots, so it fits 16 bits. The fraction selects shifted rows
  // of the step, and each part takes its own copy of the fraction. It is read only in
  // cycle 2, by residual_3 and by the Gram unit's first multiplicands.
  logic [127:0] interpolated;
  logic [127:0] residual_3;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [19:0] total;
      total = 20'($signed(here_2[j])) <<< 3;
      for (int k = 0; k < 3; k++) begin
        total = total + (fraction_2[j][k] ? 20'(step_2[j]) <<< k : 20'sd0);
      end
      interpolated[16 * j +: 16] = total[18:3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issued[2]) begin
      residual_3 <= interpolated;
    end
  end

  // Gram matrix
  logic signed [21:0] gram_x;
  logic signed [21:0] gram_y;
  logic signed [21:0] det_multiplicand_a;
  logic signed [21:0] det_multiplicand_b;

  cei_lane_gram u_gram (
    .clk                 (gated_clk),
    .rst                 (rst),
    .sigma2              (sigma2),
    .interpolated        (interpolated),
    .residual            (residual_3),
    .cross_operands_next (issued[2]),
    .first_sums_next     (issued[4]),
    .gram_x              (gram_x),
    .gram_y              (gram_y),
    .det_multiplicand_a  (det_multiplicand_a),
    .det_multiplicand_b  (det_multiplicand_b)
  );

  // Hold G
  // Each hold register is named for the first cycle in which it holds the bin.
  logic [20:0]        gram_11_7;
  logic [20:0]        gram_22_7;
  logic [20:0]        gram_11_9;
  logic [20:0]        gram_22_9;
  logic [20:0]        gram_11_11;
  logic [20:0]        gram_22_11;
  logic signed [21:0] gram_12_re_8;
  logic signed [21:0] gram_12_im_8;
  logic signed [21:0] gram_12_re_10;
  logic signed [21:0] gram_12_im_10;
  logic signed [21:0] gram_12_re_11;
  logic signed [21:0] gram_12_im_11;

  always_ff @(posedge gated_clk) begin
    if (issued[6]) begin
      gram_11_7 <= gram_x[20:0];
      gram_22_7 <= gram_y[20:0];
    end
    if (issued[7]) begin
      gram_12_re_8 <= gram_x;
      gram_12_im_8 <= gram_y;
    end
    if (issued[8]) begin
      gram_11_9 <= gram_11_7;
      gram_22_9 <= gram_22_7;
    end
    if (issued[9]) begin
      gram_12_re_10 <= gram_12_re_8;
      gram_12_im_10 <= gram_12_im_8;
    end
    if (issued[10]) begin
      gram_11_11 <= gram_11_9;
      gram_22_11 <= gram_22_9;
      gram_12_re_11 <= gram_12_re_10;
      gram_12_im_11 <= gram_12_im_10;
    end
  end

  // Determinant
  logic [5:0]  exponent;
  logic [15:0] mantissa;

  cei_lane_determinant u_determinant (
    .clk             (gated_clk),
    .rst             (rst),
    .gram_x          (gram_x),
    .gram_y          (gram_y),
    .multiplicand_a  (det_multiplicand_a),
    .multiplicand_b  (det_multiplicand_b),
    .gram_12_re      (gram_12_re_8),
    .gram_12_im      (gram_12_im_8),
    .correction_next (issued[7]),
    .accumulate_next (issued[8]),
    .load_normalized (issued[10]),
    .exponent        (exponent),
    .mantissa        (mantissa)
  );

  // Reciprocal
  logic [16:0] quotient [4];

  cei_lane_reciprocal #(
    .COPIES (4)
  ) u_reciprocal (
    .clk          (gated_clk),
    .mantissa     (mantissa),
    .start        (issued[11]),
    .first_digit  (issued[12]),
    .second_digit (issued[13]),
    .third_digit  (issued[14]),
    .last_digit   (issued[15]),
    .quotient     (quotient)
  );

  // Hold R for the adjugate
  logic [127:0] residual_5;
  logic [127:0] residual_7;
  logic [127:0] residual_9;
  logic [127:0] residual_11;

  always_ff @(posedge gated_clk) begin
    if (issued[4]) begin
      residual_5 <= residual_3;
    end
    if (issued[6]) begin
      residual_7 <= residual_5;
    end
    if (issued[8]) begin
      residual_9 <= residual_7;
    end
    if (issued[10]) begin
      residual_11 <= residual_9;
    end
  end

  // Adjugate product
  logic signed [25:0] scaled [4];
  logic signed [25:0] scaled_late [4];

  cei_lane_adjugate u_adjugate (
    .clk                  (gated_clk),
    .rst                  (rst),
    .residual             (residual_11),
    .gram_11              (gram_11_11),
    .gram_22              (gram_22_11),
    .gram_12_re           (gram_12_re_11),
    .gram_12_im           (gram_12_im_11),
    .second_operands_next (issued[11]),
    .load_fixed_operands  (issued[11]),
    .scaled               (scaled)
  );

  // Vr is ready a cycle before Q, so it waits one cycle.
  always_ff @(posedge gated_clk) begin
    scaled_late <= scaled;
  end

  // Hold e for the rounding
  logic [5:0] exponent_12;
  logic [5:0] exponent_14;
  logic [5:0] exponent_16;
  logic [5:0] exponent_18 [4];

  always_ff @(posedge gated_clk) begin
    if (issued[11]) begin
      exponent_12 <= exponent;
    end
    if (issued[13]) begin
      exponent_14 <= exponent_12;
    end
    if (issued[15]) begin
      exponent_16 <= exponent_14;
    end
    if (issued[17]) begin
      for (int u = 0; u < 4; u++) begin
        exponent_18[u] <= exponent_16;
      end
    end
  end

  // Coefficients
  logic signed [11:0] coefficient [4];

  cei_lane_coefficient u_coefficient (
    .clk         (gated_clk),
    .scaled      (scaled_late),
    .quotient    (quotient),
    .exponent    (exponent_18),
    .coefficient (coefficient)
  );

  // Output word
  // w_xx and w_xy are rounded a cycle before w_yx and w_yy.
  always_ff @(posedge gated_clk) begin
    if (issued[18]) begin
      out_data[47:0] <= {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
    end
    if (issued[19]) begin
      out_data[95:48] <= {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
    end
  end

  // Carry the bin number
  // Entry k holds the bin in cycles 2k and 2k + 1.
  logic [9:0] bin_number [1:DEPTH / 2 - 1];

  always_ff @(posedge gated_clk) begin
    if (issued[1]) begin
      bin_number[1] <= bin_1;
    end
    for (int k = 2; k < DEPTH / 2; k++) begin
      if (issued[2 * k - 1]) begin
        bin_number[k] <= bin_number[k - 1];
      end
    end
    if (issued[DEPTH - 1]) begin
      out_bin <= bin_number[DEPTH / 2 - 1];
    end
  end

`ifndef SYNTHESIS

  // Checks
  // The lane holds a value for two cycles only, and a stopped clock would freeze the bins
  // in flight, so the issue spacing and the clock enable are part of its contract. Every
  // check waits for a known low reset, since the synchronizer leaves rst unknown at power-up.
  issue_spacing: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    take |=> !take
  ) else $error("lane %0d: bins issued in consecutive cycles", LANE);

  enabled_in_use: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (take || pilot_valid || (|issued_q)) |-> active
  ) else $error("lane %0d: bin or pilot in the lane while active is low", LANE);

  // Record issues on the free-running clock
  // A reset drops the bins in flight, and the record drops them with it. Entry k holds
  // the issue and the bin of k cycles before.
  logic [DEPTH:1] issue_record;
  logic [9:0]     bin_record [1:DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_record <= '0;
    end
    else begin
      issue_record <= {issue_record[DEPTH-1:1], take};
    end
    bin_record[1] <= bin;
    for (int k = 2; k <= DEPTH; k++) begin
      bin_record[k] <= bin_record[k - 1];
    end
  end

  output_on_time: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    out_valid == issue_record[LANE_DEPTH]
  ) else $error("lane %0d: out_valid is %0b, an issue LANE_DEPTH cycles before says %0b", LANE, out_valid, issue_record[LANE_DEPTH]);

  output_bin: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    out_valid |-> out_bin == bin_record[LANE_DEPTH]
  ) else $error("lane %0d: out_bin %0d is not the bin issued LANE_DEPTH cycles before", LANE, out_bin);

`endif

endmodule

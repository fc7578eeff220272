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
  // a register loaded once a bin.
  //
  //   0      issue registered
  //   1      pilot select, next minus here
  //   2      interpolation to R
  //   3-5    Gram products and sums: g11 and g22, then g12
  //   5-7    det products and sums: g11 g22, then |g12|^2
  //   8      clamp and normalization to e and M
  //   9-12   reciprocal digits: first, shared step twice, last
  //   10-12  adjugate products and sums: V11 and V12, then V21 and V22
  //   12-14  Vr Q products and sums
  //   14-15  rounding, low half of the word, then high half
  localparam int DEPTH = 16;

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

  // Register the issue
  // The bin comes from the feeder across the floorplan, so the pilot select starts from a
  // local register.
  logic [9:0] bin_1;

  always_ff @(posedge gated_clk) begin
    bin_1 <= bin;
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
  logic [6:0]         pilot_here;
  logic [1:0]         slot_here;
  logic [1:0]         slot_next;
  logic [127:0]       here;
  logic [127:0]       next;
  logic [127:0]       here_2;
  logic [7:0][16:0]   step_2;
  logic [2:0]         fraction_2;

  assign pilot_here = bin_1[9:3];
  assign slot_here = 2'(pilot_here % 3);
  assign slot_next = (slot_here == 2'd2) ? 2'd0 : slot_here + 2'd1;
  assign here = pilot[slot_here];
  assign next = pilot[slot_next];

  always_ff @(posedge gated_clk) begin
    here_2 <= here;
    fraction_2 <= (pilot_here == 7'd127) ? 3'd0 : bin_1[2:0];
    for (int j = 0; j < 8; j++) begin
      step_2[j] <= 17'($signed(next[16 * j +: 16])) - 17'($signed(here[16 * j +: 16]));
    end
  end

  // Interpolation
  // R lies between the two pilots, so it fits 16 bits. The Gram unit also takes -a_im and
  // -c_im, formed as floor((-8 P - f step + 7) / 8) so that no negation follows the sum.
  logic [127:0]       residual;
  logic signed [16:0] minus_a_im;
  logic signed [16:0] minus_c_im;
  logic [127:0]       residual_3;
  logic signed [16:0] minus_a_im_3;
  logic signed [16:0] minus_c_im_3;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [19:0] weighted;
      weighted = $signed(step_2[j]) * $signed({1'b0, fraction_2});
      residual[16 * j +: 16] = 16'($signed(here_2[16 * j +: 16]) + (weighted >>> 3));
    end
    minus_a_im = 17'((20'sd7 - (20'($signed(here_2[31:16])) <<< 3) - $signed(step_2[1]) * $signed({1'b0, fraction_2})) >>> 3);
    minus_c_im = 17'((20'sd7 - (20'($signed(here_2[95:80])) <<< 3) - $signed(step_2[5]) * $signed({1'b0, fraction_2})) >>> 3);
  end

  always_ff @(posedge gated_clk) begin
    if (issued[2]) begin
      residual_3 <= residual;
      minus_a_im_3 <= minus_a_im;
      minus_c_im_3 <= minus_c_im;
    end
  end

  // Gram matrix
  logic signed [21:0] gram_x;
  logic signed [21:0] gram_y;

  cei_lane_gram u_gram (
    .clk                 (gated_clk),
    .rst                 (rst),
    .sigma2              (sigma2),
    .residual            (residual_3),
    .minus_a_im          (minus_a_im_3),
    .minus_c_im          (minus_c_im_3),
    .cross_products_next (issued[3]),
    .cross_sums_next     (issued[4]),
    .gram_x              (gram_x),
    .gram_y              (gram_y)
  );

  // Hold G
  // Each hold register is named for the first cycle in which it holds the bin.
  logic [20:0]        gram_11_6;
  logic [20:0]        gram_22_6;
  logic [20:0]        gram_11_8;
  logic [20:0]        gram_22_8;
  logic [20:0]        gram_11_9;
  logic [20:0]        gram_22_9;
  logic signed [21:0] gram_12_re_7;
  logic signed [21:0] gram_12_im_7;
  logic signed [21:0] gram_12_re_9;
  logic signed [21:0] gram_12_im_9;

  always_ff @(posedge gated_clk) begin
    if (issued[5]) begin
      gram_11_6 <= gram_x[20:0];
      gram_22_6 <= gram_y[20:0];
    end
    if (issued[6]) begin
      gram_12_re_7 <= gram_x;
      gram_12_im_7 <= gram_y;
    end
    if (issued[7]) begin
      gram_11_8 <= gram_11_6;
      gram_22_8 <= gram_22_6;
    end
    if (issued[8]) begin
      gram_11_9 <= gram_11_8;
      gram_22_9 <= gram_22_8;
      gram_12_re_9 <= gram_12_re_7;
      gram_12_im_9 <= gram_12_im_7;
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
    .gram_12_re      (gram_12_re_7),
    .gram_12_im      (gram_12_im_7),
    .squares_next    (issued[5]),
    .difference_next (issued[6]),
    .exponent        (exponent),
    .mantissa        (mantissa)
  );

  // Reciprocal
  logic [11:0] quotient_high;
  logic [3:0]  quotient_low [4];
  logic        quotient_carry [4];

  cei_lane_reciprocal #(
    .COPIES (4)
  ) u_reciprocal (
    .clk            (gated_clk),
    .rst            (rst),
    .mantissa       (mantissa),
    .first_digit    (issued[9]),
    .second_digit   (issued[10]),
    .third_digit    (issued[11]),
    .last_digit     (issued[12]),
    .quotient_high  (quotient_high),
    .quotient_low   (quotient_low),
    .quotient_carry (quotient_carry)
  );

  // Hold R for the adjugate
  logic [127:0] residual_5;
  logic [127:0] residual_7;
  logic [127:0] residual_9;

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
  end

  // Adjugate product
  logic signed [25:0] scaled [4];

  cei_lane_adjugate u_adjugate (
    .clk                  (gated_clk),
    .rst                  (rst),
    .residual             (residual_9),
    .gram_11              (gram_11_9),
    .gram_22              (gram_22_9),
    .gram_12_re           (gram_12_re_9),
    .gram_12_im           (gram_12_im_9),
    .second_operands_next (issued[9]),
    .scaled               (scaled)
  );

  // Hold e for the rounding
  logic [5:0] exponent_10;
  logic [5:0] exponent_12;
  logic [5:0] exponent_14;

  always_ff @(posedge gated_clk) begin
    if (issued[9]) begin
      exponent_10 <= exponent;
    end
    if (issued[11]) begin
      exponent_12 <= exponent_10;
    end
    if (issued[13]) begin
      exponent_14 <= exponent_12;
    end
  end

  // Coefficients
  logic signed [11:0] coefficient [4];

  cei_lane_coefficient u_coefficient (
    .clk            (gated_clk),
    .scaled         (scaled),
    .quotient_high  (quotient_high),
    .quotient_low   (quotient_low),
    .quotient_carry (quotient_carry),
    .exponent       (exponent_14),
    .coefficient    (coefficient)
  );

  // Output word
  // w_xx and w_xy are rounded a cycle before w_yx and w_yy.
  always_ff @(posedge gated_clk) begin
    if (issued[14]) begin
      out_data[47:0] <= {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
    end
    if (issued[15]) begin
      out_data[95:48] <= {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
    end
  end

  // Carry the bin number
  logic [9:0] bin_2;
  logic [9:0] bin_4;
  logic [9:0] bin_6;
  logic [9:0] bin_8;
  logic [9:0] bin_10;
  logic [9:0] bin_12;
  logic [9:0] bin_14;

  always_ff @(posedge gated_clk) begin
    if (issued[1]) begin
      bin_2 <= bin_1;
    end
    if (issued[3]) begin
      bin_4 <= bin_2;
    end
    if (issued[5]) begin
      bin_6 <= bin_4;
    end
    if (issued[7]) begin
      bin_8 <= bin_6;
    end
    if (issued[9]) begin
      bin_10 <= bin_8;
    end
    if (issued[11]) begin
      bin_12 <= bin_10;
    end
    if (issued[13]) begin
      bin_14 <= bin_12;
    end
    if (issued[15]) begin
      out_bin <= bin_14;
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
  // A reset drops the bins in flight, and the record drops them with it.
  logic [DEPTH:1] issue_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_record <= '0;
    end
    else begin
      issue_record <= {issue_record[DEPTH-1:1], take};
    end
  end

  output_on_time: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    out_valid == issue_record[LANE_DEPTH]
  ) else $error("lane %0d: out_valid is %0b, an issue LANE_DEPTH cycles before says %0b", LANE, out_valid, issue_record[LANE_DEPTH]);

  output_bin: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    out_valid |-> out_bin == $past(bin, LANE_DEPTH)
  ) else $error("lane %0d: out_bin %0d is not the bin issued LANE_DEPTH cycles before", LANE, out_bin);

`endif

endmodule

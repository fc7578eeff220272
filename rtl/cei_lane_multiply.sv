// Lane split multiplier

module cei_lane_multiply #(
  parameter int MULTIPLICAND_W = 16,
  parameter int MULTIPLIER_W = 16,
  parameter int PART_W = 8,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter int PARTS = (MULTIPLIER_W + PART_W - 1) / PART_W,
  parameter int PRODUCT_W = MULTIPLICAND_W + PART_W
) (
  input  logic                             clk,
  input  logic signed [MULTIPLICAND_W-1:0] multiplicand,
  input  logic        [MULTIPLIER_W-1:0]   multiplier,

  // part i weighs 2**(i * PART_W)
  output logic signed [PRODUCT_W-1:0]      partial [PARTS]
);

  logic signed [PART_W:0] slice [PARTS];

  // cut the multiplier into parts, the top one signed
  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      slice[i] = {1'b0, PART_W'(multiplier >> (i * PART_W))};
    end
    if (MULTIPLIER_SIGNED) begin
      slice[PARTS-1] = (PART_W + 1)'($signed(multiplier) >>> ((PARTS - 1) * PART_W));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PARTS; i++) begin
      partial[i] <= PRODUCT_W'(multiplicand * slice[i]);
    end
  end

endmodule

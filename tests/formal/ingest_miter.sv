// Ingest against its dropped-X mutant

module ingest_miter (
  input logic        clk,
  input logic        rst,
  input logic        pil_valid,
  input logic        pil_first,
  input logic        pil_ypol,
  input logic [95:0] pil_data,
  input logic        enable
);

  logic [14:0]      design_flags;
  logic [14:0]      mutant_flags;
  logic [3:0][27:0] design_data;
  logic [3:0][27:0] mutant_data;

  cei_ingest u_design (
    .clk, .rst, .pil_valid, .pil_first, .pil_ypol, .pil_data, .enable,
    .raw_write      (design_flags[0]),
    .raw_column     (design_flags[1]),
    .raw_addr       (design_flags[7:2]),
    .raw_wdata      (design_data),
    .pair_accept    (design_flags[8]),
    .pair_drop      (design_flags[9]),
    .err_short      (design_flags[10]),
    .err_long       (design_flags[11]),
    .err_orphan_y   (design_flags[12]),
    .err_repeated_x (design_flags[13]),
    .err_overrun    (design_flags[14])
  );

  cei_ingest_mutant u_mutant (
    .clk, .rst, .pil_valid, .pil_first, .pil_ypol, .pil_data, .enable,
    .raw_write      (mutant_flags[0]),
    .raw_column     (mutant_flags[1]),
    .raw_addr       (mutant_flags[7:2]),
    .raw_wdata      (mutant_data),
    .pair_accept    (mutant_flags[8]),
    .pair_drop      (mutant_flags[9]),
    .err_short      (mutant_flags[10]),
    .err_long       (mutant_flags[11]),
    .err_orphan_y   (mutant_flags[12]),
    .err_repeated_x (mutant_flags[13]),
    .err_overrun    (mutant_flags[14])
  );

  // reset both for three cycles, then compare every output in every cycle
  // The registers without a reset load from the pins each cycle, so three cycles make them equal.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb begin
    if (age != 2'd3)
      assume (rst);
    else
      assert (design_flags == mutant_flags && design_data == mutant_data);
  end

endmodule

// Baroda-CEI stage activity monitors

// count the cycles in which a stage receives a valid item
// Sampled at the edge of the free-running clock from the end of reset. A stage's count is
// taken only in cycles in which its unit's gate is open, so that no cycle is counted in
// which the gate already stops the stage's clock.
module baroda_cei_tb_stage_counter #(
  parameter string UNIT = "",
  parameter string STAGE = "",
  parameter int    STAGES = 1
) (
  input logic              clk,
  input logic              rst,
  input logic              gate,
  input logic [STAGES-1:0] valid
);
  longint counted;
  longint open;
  longint valid_open;
  longint valid_closed;
  bit     reset_seen;

  initial begin
    counted = 0;
    open = 0;
    valid_open = 0;
    valid_closed = 0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen = 1'b1;
    if (reset_seen && rst === 1'b0) begin
      counted++;
      if (gate === 1'b1)
        open++;
      for (int stage = 0; stage < STAGES; stage++) begin
        if (valid[stage] === 1'b1 && gate === 1'b1)
          valid_open++;
        if (valid[stage] === 1'b1 && gate !== 1'b1)
          valid_closed++;
      end
    end
  end

  // print the stage's line, the valid count summed over its STAGES registers
  final begin
    $display("stage activity\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", UNIT, STAGE, STAGES, valid_open, open, counted,
             valid_closed);
    if (counted == 0 || open == 0)
      $error("stage activity: %s.%s counted no open cycle", UNIT, STAGE);
    if (valid_closed != 0)
      $error("stage activity: %s.%s had a valid item in %0d cycles with the gate closed", UNIT, STAGE,
             valid_closed);
  end
endmodule

`define STAGE_COUNTER(target, instance, unit, name, count, valids) \
  bind target baroda_cei_tb_stage_counter #(.UNIT(unit), .STAGE(name), .STAGES(count)) instance ( \
    .clk(clk), .rst(rst), .gate(u_clock_gate.enable), .valid(valids));

// fit pass datapath and feeder
`STAGE_COUNTER(cei_fit, u_stage_products, "u_fit", "multiplier products", 1,
               operand_valid | feed_first | feed_second)
`STAGE_COUNTER(cei_fit, u_stage_sums, "u_fit", "normalize sums", 1, partial_valid)
`STAGE_COUNTER(cei_fit, u_stage_determinant, "u_fit", "normalize determinant", 1, u_normalize.sum_valid)
`STAGE_COUNTER(cei_fit, u_stage_cordic_input, "u_fit", "cordic input", 1, det_valid)
`STAGE_COUNTER(cei_fit, u_stage_cordic, "u_fit", "cordic stages", 16,
               {u_cordic.stage_valid[14], u_cordic.stage_valid[13], u_cordic.stage_valid[12], u_cordic.stage_valid[11], u_cordic.stage_valid[10], u_cordic.stage_valid[9], u_cordic.stage_valid[8], u_cordic.stage_valid[7], u_cordic.stage_valid[6], u_cordic.stage_valid[5], u_cordic.stage_valid[4], u_cordic.stage_valid[3], u_cordic.stage_valid[2], u_cordic.stage_valid[1], u_cordic.stage_valid[0],
                feeding ? issue : u_cordic.shifted_valid})
`STAGE_COUNTER(cei_fit, u_stage_cordic_tail, "u_fit", "cordic tail", 1,
               u_cordic.stage_valid[15] & u_cordic.stage_rotation[15])
`STAGE_COUNTER(cei_fit, u_stage_residual, "u_fit", "residual angle", 1, angle_valid)
`STAGE_COUNTER(cei_fit, u_stage_correction, "u_fit", "correction", 1,
               u_correct.running | u_correct.forming[1])

// lane, one register per bin or one in each of the bin's two cycles
`STAGE_COUNTER(cei_lane, u_stage_bin, "u_lane", "one cycle of a bin", 1, issued[1])
`STAGE_COUNTER(cei_lane, u_stage_bin_pair, "u_lane", "both cycles of a bin", 1, issued[1] | issued[2])

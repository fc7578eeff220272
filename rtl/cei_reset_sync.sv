// Reset synchronizer

module cei_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_sync
);

  logic stage1;
  logic stage2;

  // assert and release on the clock, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset_sync = stage2;

endmodule

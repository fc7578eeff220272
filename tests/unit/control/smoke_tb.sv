// Top-level smoke testbench, one pilot pair

`timescale 1ps / 1ps

module smoke_tb;

  import cei_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, aclk rising on every other clk edge
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial forever #357 clk = ~clk;

  initial begin
    #357;
    forever begin
      aclk = 1'b1;
      #714;
      aclk = 1'b0;
      #714;
    end
  end

  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // ports
  logic        pil_valid = 1'b0;
  logic        pil_first = 1'b0;
  logic        pil_ypol = 1'b0;
  logic [95:0] pil_data = '0;
  logic        coef_valid;
  logic        coef_replay;
  logic [9:0]  coef_bin;
  logic [95:0] coef_data;
  logic        model_valid;
  logic [71:0] model_data;
  logic        rpl_req = 1'b0;
  logic        rpl_busy;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [15:0] scan_out;

  baroda_cei u_dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .pil_valid     (pil_valid),
    .pil_first     (pil_first),
    .pil_ypol      (pil_ypol),
    .pil_data      (pil_data),
    .coef_valid    (coef_valid),
    .coef_replay   (coef_replay),
    .coef_bin      (coef_bin),
    .coef_data     (coef_data),
    .model_valid   (model_valid),
    .model_data    (model_data),
    .rpl_req       (rpl_req),
    .rpl_busy      (rpl_busy),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  `include "bus_tasks.svh"

  // count clk cycles
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // watch the east port
  logic [95:0] fresh [1024];
  int          fresh_count = 0;
  int          replay_count = 0;
  int          model_count = 0;
  longint      last_beat_cycle = -1;
  longint      first_fresh_cycle = -1;
  longint      last_fresh_cycle = -1;
  longint      model_cycle = -1;
  longint      previous_cycle = -1;

  always @(posedge clk) begin
    if (model_valid) begin
      model_count <= model_count + 1;
      model_cycle <= cycle;
    end
    if (coef_valid && !coef_replay) begin
      check(int'(coef_bin) == fresh_count, $sformatf("fresh bin %0d, expected %0d", coef_bin, fresh_count));
      if (fresh_count == 0)
        first_fresh_cycle <= cycle;
      else
        check(cycle - previous_cycle == 2 / LANES, "fresh words on schedule");
      check(!$isunknown(coef_data), $sformatf("fresh data of bin %0d is known", coef_bin));
      fresh[coef_bin] <= coef_data;
      fresh_count <= fresh_count + 1;
      last_fresh_cycle <= cycle;
      previous_cycle <= cycle;
    end
    if (coef_valid && coef_replay) begin
      check(int'(coef_bin) == replay_count, $sformatf("replay bin %0d, expected %0d", coef_bin, replay_count));
      check(coef_data == fresh[coef_bin], $sformatf("replay data of bin %0d", coef_bin));
      replay_count <= replay_count + 1;
    end
  end

  // check that no control output is unknown once both resets have passed
  logic settled = 1'b0;

  always @(posedge clk) begin
    if (settled && $isunknown({coef_valid, model_valid, rpl_busy, awready, wready, bvalid, arready, rvalid})) begin
      failures++;
      $display("FAIL %0t control output unknown", $time);
    end
  end

  // send one symbol, 64 beats with the given gap after each
  task automatic send_symbol(input logic ypol, input int gap);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      pil_valid = 1'b1;
      pil_first = (beat == 0);
      pil_ypol = ypol;
      for (int field = 0; field < 8; field++)
        pil_data[12 * field +: 12] = 12'($urandom_range(0, 4095)) >>> 2;
      @(negedge clk);
      pil_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    last_beat_cycle = cycle - 1 - gap;
  endtask

  logic [31:0] word;
  logic [1:0]  response;

  initial begin
    $display("smoke_tb: reset, LANES = %0d", LANES);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge aclk);
    settled = 1'b1;
    expect_read(16'h0010, OKAY, 32'h0);

    $display("smoke_tb: one pilot pair");
    send_symbol(1'b0, 0);
    repeat (40) @(negedge clk);
    send_symbol(1'b1, 0);
    $display("smoke_tb: last beat at cycle %0d", last_beat_cycle);

    while (fresh_count < 1024 && cycle < last_beat_cycle + 4000) @(negedge clk);
    check(fresh_count == 1024, $sformatf("%0d fresh words", fresh_count));
    check(model_count == 1 && model_cycle < first_fresh_cycle, "one model ahead of the first fresh word");
    $display("smoke_tb: first_coef_cycles %0d", first_fresh_cycle - last_beat_cycle);
    $display("smoke_tb: set_cycles %0d", last_fresh_cycle - last_beat_cycle);
    $display("smoke_tb: model at cycle %0d", model_cycle - last_beat_cycle);
    check(first_fresh_cycle - last_beat_cycle <= 1250, "first fresh word within 1,250 cycles");
    check(last_fresh_cycle - last_beat_cycle <= 1250 + 2048 / LANES, "last fresh word within its limit");

    repeat (10) @(negedge clk);
    axi_read(16'h0010, word, response);
    check(response == OKAY && word[2:0] == 3'b011, $sformatf("STATUS 0x%08h after the commit", word));
    expect_read(16'h0018, OKAY, 32'h0000_0001);
    for (int bin = 0; bin < 1024; bin += 341) begin
      expect_read(16'h8000 + 16'(16 * bin), OKAY, fresh[bin][31:0]);
      expect_read(16'h8000 + 16'(16 * bin) + 4, OKAY, fresh[bin][63:32]);
      expect_read(16'h8000 + 16'(16 * bin) + 8, OKAY, fresh[bin][95:64]);
    end

    $display("smoke_tb: replay");
    @(negedge clk);
    rpl_req = 1'b1;
    @(negedge clk);
    rpl_req = 1'b0;
    while (rpl_busy) @(negedge clk);
    check(replay_count == 1024, $sformatf("%0d replay words", replay_count));

    $display("smoke_tb: core reset while the lanes run, then one more pair");
    repeat (3400) @(negedge clk);
    fresh_count = 0;
    send_symbol(1'b0, 0);
    send_symbol(1'b1, 0);
    while (fresh_count < 300) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    fresh_count = 0;
    send_symbol(1'b0, 0);
    send_symbol(1'b1, 0);
    while (fresh_count < 1024 && cycle < last_beat_cycle + 4000) @(negedge clk);
    check(fresh_count == 1024, $sformatf("%0d fresh words after the core reset", fresh_count));
    repeat (10) @(negedge clk);
    expect_read(16'h0018, OKAY, 32'h0000_0001);

    $display("smoke_tb: %0d passed, %0d failed", passes, failures);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $error("smoke_tb failed");
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $error("smoke_tb timed out");
    $finish;
  end

endmodule

// Baroda-CEI four-state reset check

module baroda_cei_xcheck_tb;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic pil_valid;
  logic pil_first;
  logic pil_ypol;
  logic [95:0] pil_data;
  logic coef_valid;
  logic coef_replay;
  logic [9:0] coef_bin;
  logic [95:0] coef_data;
  logic model_valid;
  logic [71:0] model_data;
  logic rpl_req;
  logic rpl_busy;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  baroda_cei dut (.*);

  real period_ns;
  longint cycle;
  bit checking;
  int errors;
  int coef_words;
  int models;

  // clocks, aclk rising on every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    period_ns = 0.714286;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic next_clk();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // control outputs must be known once the synchronizers have acted
  initial begin
    checking = 1'b0;
    errors = 0;
    coef_words = 0;
    models = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({coef_valid, model_valid, rpl_busy, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid})) begin
        errors++;
        if (errors <= 10)
          $error("cycle %0d: unknown control output: coef_valid %b model_valid %b rpl_busy %b awready %b wready %b bvalid %b arready %b rvalid %b",
                 cycle, coef_valid, model_valid, rpl_busy, s_axi_awready, s_axi_wready, s_axi_bvalid,
                 s_axi_arready, s_axi_rvalid);
      end
      if (coef_valid === 1'b1)
        coef_words++;
      if (model_valid === 1'b1)
        models++;
    end
  end

  // hold the design's assertions until the core reset has acted
  // A random or unknown start state is not judged before reset, and the synchronized
  // reset takes two clk edges to assert.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  initial begin
    // every input unknown while both resets are asserted
    rst_n = 1'b0;
    aresetn = 1'b0;
    {pil_valid, pil_first, pil_ypol, pil_data, rpl_req} = 'x;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready} = 'x;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready, scan_en, scan_in} = 'x;
    $display("xcheck: both resets asserted, every other input unknown");
    repeat (8) next_clk();
    checking = 1'b1;
    repeat (24) next_clk();

    // valids, readies and scan enable driven low, data left unknown
    {pil_valid, rpl_req, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    scan_en = 1'b0;
    next_clk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("xcheck: resets released, data inputs unknown");
    repeat (200) next_clk();

    // a register read with a known address
    @(posedge aclk);
    #(period_ns / 4.0);
    s_axi_araddr = 16'h0010;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (40) next_clk();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;

    // a pair with known framing and unknown pilot values, then a replay request
    $display("xcheck: pair with unknown pilot values");
    for (int symbol = 0; symbol < 2; symbol++)
      for (int beat = 0; beat < 64; beat++) begin
        pil_valid = 1'b1;
        pil_first = (beat == 0);
        pil_ypol = (symbol == 1);
        next_clk();
      end
    pil_valid = 1'b0;
    pil_first = 'x;
    pil_ypol = 'x;
    repeat (100) next_clk();
    rpl_req = 1'b1;
    next_clk();
    rpl_req = 1'b0;

    // wait for the set and the replay, which take longer at one lane, then watch for extra words
    for (int waited = 0; waited < 8000 && (coef_words < 2048 || models < 1); waited++)
      next_clk();
    repeat (100) next_clk();

    $display("xcheck: %0d cycles, %0d coefficient words, %0d models, %0d unknown control cycles", cycle,
             coef_words, models, errors);
    if (errors == 0 && (coef_words != 2048 || models != 1))
      $display("BENCH FAIL expected 2048 coefficient words and one model");
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule

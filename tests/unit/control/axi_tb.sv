// Register interface unit testbench

`timescale 1ps / 1ps

module axi_tb;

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

  // resets
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic rst;
  logic areset;

  cei_reset_sync u_core_reset_sync (.clk(clk), .reset_n_async(rst_n), .reset_sync(rst));
  cei_reset_sync u_axi_reset_sync (.clk(aclk), .reset_n_async(aresetn), .reset_sync(areset));

  // bus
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

  // core side stub
  logic        enable;
  logic [2:0]  noise_sel;
  logic [15:0] sigma2;
  logic [31:0] conv_thresh;
  logic        clear_strobe;
  logic [4:0]  clear_mask;
  logic        active_valid = 1'b0;
  logic        active_set = 1'b0;
  logic        set_busy = 1'b0;
  logic        conv_status = 1'b0;
  logic [4:0]  errors = '0;
  logic [15:0] set_count = '0;
  logic [15:0] drop_count = '0;
  logic [71:0] model = '0;
  logic [31:0] correction = '0;
  logic        fetch_request;
  logic [9:0]  fetch_bin;
  logic        fetch_ack;
  logic [95:0] fetch_data;

  cei_axi u_axi (
    .aclk          (aclk),
    .areset        (areset),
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
    .enable        (enable),
    .noise_sel     (noise_sel),
    .sigma2        (sigma2),
    .conv_thresh   (conv_thresh),
    .clear_strobe  (clear_strobe),
    .clear_mask    (clear_mask),
    .core_reset    (rst),
    .active_valid  (active_valid),
    .active_set    (active_set),
    .set_busy      (set_busy),
    .conv_status   (conv_status),
    .errors        (errors),
    .set_count     (set_count),
    .drop_count    (drop_count),
    .model         (model),
    .correction    (correction),
    .fetch_request (fetch_request),
    .fetch_bin     (fetch_bin),
    .fetch_ack     (fetch_ack),
    .fetch_data    (fetch_data)
  );

  // stub bank contents, changed by bumping the generation
  int unsigned generation = 1;

  function automatic logic [95:0] bank_word(input logic [9:0] bin, input int unsigned gen);
    return {22'(gen), bin, 22'(gen * 7), bin, 22'(gen * 13), bin};
  endfunction

  // stub fetch responder on clk, acknowledge after fetch_delay cycles
  int          fetch_delay = 3;
  int          fetch_count = 0;
  int          fetch_wait;
  logic        stub_open;
  logic        stub_busy;
  logic        stub_ack;
  logic [95:0] stub_data;
  logic [9:0]  stub_bin;

  always @(posedge clk) begin
    if (rst) begin
      stub_open <= 1'b0;
      stub_busy <= 1'b0;
      stub_ack <= 1'b0;
    end else begin
      if (!fetch_request)
        stub_open <= 1'b1;
      if (stub_ack && !fetch_request)
        stub_ack <= 1'b0;
      if (fetch_request && stub_open && !stub_busy && !stub_ack) begin
        stub_open <= 1'b0;
        stub_busy <= 1'b1;
        stub_bin <= fetch_bin;
        fetch_wait <= fetch_delay;
        fetch_count <= fetch_count + 1;
      end
      if (stub_busy) begin
        if (fetch_wait > 0)
          fetch_wait <= fetch_wait - 1;
        else begin
          stub_busy <= 1'b0;
          stub_data <= bank_word(stub_bin, generation);
          if (fetch_request)
            stub_ack <= 1'b1;
        end
      end
    end
  end

  assign fetch_ack = stub_ack;
  assign fetch_data = stub_data;

  `include "bus_tasks.svh"

  // count clear strobes
  int strobe_cycles = 0;
  logic [4:0] last_mask;

  always @(posedge aclk) begin
    if (clear_strobe) begin
      strobe_cycles <= strobe_cycles + 1;
      last_mask <= clear_mask;
    end
  end

  // check that every ready and valid is low while the slave is in reset
  always @(posedge aclk) begin
    if (areset && (awready || wready || bvalid || arready || rvalid)) begin
      failures++;
      $display("FAIL %0t ready or valid high in reset", $time);
    end
  end

  // reset helpers
  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100 rst_n = 1'b1;
  endtask

  task automatic reset_bus(input int cycles);
    aresetn = 1'b0;
    repeat (cycles) @(posedge aclk);
    #100 aresetn = 1'b1;
  endtask

  // reset the core a number of clk cycles into a fetch
  task automatic fetch_with_core_reset(input int offset);
    logic [31:0] data;
    logic [1:0]  result;
    fork
      axi_read(16'h8000 + 16'(16 * offset), data, result);
      begin
        repeat (offset) @(posedge clk);
        reset_core(16);
      end
    join
    check((result == SLVERR && data == 0) || (result == OKAY && data == bank_word(10'(offset), generation)[31:0]),
          $sformatf("fetch with core reset at %0d ended %0d/0x%08h", offset, result, data));
    repeat (4) @(posedge aclk);
    expect_read(16'h8000 + 16'(16 * 100) + 0, OKAY, bank_word(100, generation)[31:0]);
  endtask

  // reset the slave a number of clk cycles into a fetch
  task automatic fetch_with_bus_reset(input int offset);
    fork
      begin
        @(negedge aclk);
        arvalid = 1'b1;
        araddr = 16'h8000 + 16'(16 * (200 + offset));
        wait_read_address();
        arvalid = 1'b0;
      end
      begin
        repeat (offset) @(posedge clk);
        reset_bus(8);
      end
    join
    repeat (2) @(negedge aclk);
    check(rvalid === 1'b0, "no read response after a bus reset");
    expect_read(16'h0000, OKAY, 32'h0000_0001);
    expect_read(16'h8000 + 16'(16 * 300) + 4, OKAY, bank_word(300, generation)[63:32]);
  endtask

  // reset the slave a number of clk cycles into a write that has its address only
  task automatic write_with_bus_reset(input int offset);
    fork
      begin
        @(negedge aclk);
        awvalid = 1'b1;
        awaddr = 16'h0008;
        while (!awready) @(negedge aclk);
        @(negedge aclk);
        awvalid = 1'b0;
      end
      begin
        repeat (offset) @(posedge clk);
        reset_bus(8);
      end
    join
    repeat (2) @(negedge aclk);
    check(bvalid === 1'b0, "no write response after a bus reset");
    expect_read(16'h0008, OKAY, 32'h0000_0100);
    axi_write(16'h0008, 32'h0000_0042, 4'hf, OKAY, 0, offset % 3);
    expect_read(16'h0008, OKAY, 32'h0000_0042);
  endtask

  logic [31:0] word;
  logic [1:0]  response;
  int          count_before;

  initial begin
    $display("axi_tb: reset both sides");
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(negedge aclk);

    $display("axi_tb: reset values");
    expect_read(16'h0000, OKAY, 32'h0000_0001);
    expect_read(16'h0004, OKAY, 32'h0000_0003);
    expect_read(16'h0008, OKAY, 32'h0000_0100);
    expect_read(16'h000c, OKAY, 32'h0000_1000);
    expect_read(16'h0010, OKAY, 32'h0000_0000);
    expect_read(16'h0014, OKAY, 32'h0000_0000);
    expect_read(16'h0018, OKAY, 32'h0000_0000);
    expect_read(16'h0020, OKAY, 32'h0000_0000);
    expect_read(16'h002c, OKAY, 32'h0000_0000);
    check(enable && noise_sel == 3'd3 && sigma2 == 16'h0100 && conv_thresh == 32'h1000, "setting levels after reset");
    $display("axi_tb: register read latency %0d aclk cycles", read_latency);

    $display("axi_tb: settings, both channel orders and strobes");
    axi_write(16'h0004, 32'hffff_fff5, 4'hf, OKAY, 0, 3);
    expect_read(16'h0004, OKAY, 32'h0000_0005);
    axi_write(16'h0008, 32'h1234_abcd, 4'hf, OKAY, 4, 0);
    expect_read(16'h0008, OKAY, 32'h0000_abcd);
    axi_write(16'h0008, 32'h0000_5500, 4'b0010, OKAY, 1, 1);
    expect_read(16'h0008, OKAY, 32'h0000_55cd);
    axi_write(16'h000c, 32'h8765_4321, 4'b1010, OKAY);
    expect_read(16'h000c, OKAY, 32'h8700_4300);
    axi_write(16'h000c, 32'h8765_4321, 4'b0101, OKAY, 2, 2);
    expect_read(16'h000c, OKAY, 32'h8765_4321);
    axi_write(16'h0000, 32'h0000_0000, 4'b0001, OKAY);
    expect_read(16'h0000, OKAY, 32'h0000_0000);
    check(!enable && noise_sel == 3'd5 && sigma2 == 16'h55cd && conv_thresh == 32'h8765_4321, "setting levels after writes");
    axi_write(16'h0000, 32'h0000_0001, 4'b1110, OKAY);
    expect_read(16'h0000, OKAY, 32'h0000_0000);
    axi_write(16'h0001, 32'h0000_0001, 4'b0001, OKAY);
    expect_read(16'h0003, OKAY, 32'h0000_0001);

    $display("axi_tb: read-only writes, refused writes and unmapped addresses");
    axi_write(16'h0014, 32'hffff_ffff, 4'hf, OKAY);
    axi_write(16'h0018, 32'hffff_ffff, 4'hf, OKAY);
    axi_write(16'h0020, 32'hffff_ffff, 4'hf, OKAY);
    axi_write(16'h002c, 32'hffff_ffff, 4'hf, OKAY);
    axi_write(16'h8000, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(16'hbffc, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(16'h001c, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(16'h0030, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(16'hc000, 32'hffff_ffff, 4'hf, SLVERR);
    expect_read(16'h001c, SLVERR, 32'h0);
    expect_read(16'h0040, SLVERR, 32'h0);
    expect_read(16'h4000, SLVERR, 32'h0);
    expect_read(16'hc000, SLVERR, 32'h0);
    expect_read(16'hfffc, SLVERR, 32'h0);
    expect_read(16'h000c, OKAY, 32'h8765_4321);

    $display("axi_tb: core levels");
    @(negedge clk);
    active_valid = 1'b1;
    active_set = 1'b1;
    set_busy = 1'b1;
    conv_status = 1'b1;
    errors = 5'b10110;
    set_count = 16'h1234;
    drop_count = 16'hfedc;
    model = {24'h800001, 24'h7fffff, 24'hc00000};
    correction = 32'hdead_beef;
    expect_read(16'h0010, OKAY, 32'h0000_160f);
    expect_read(16'h0018, OKAY, 32'hfedc_1234);
    expect_read(16'h0020, OKAY, 32'hffc0_0000);
    expect_read(16'h0024, OKAY, 32'h007f_ffff);
    expect_read(16'h0028, OKAY, 32'hff80_0001);
    expect_read(16'h002c, OKAY, 32'hdead_beef);

    $display("axi_tb: status clear strobe");
    strobe_cycles = 0;
    axi_write(16'h0010, 32'h0000_1500, 4'b0010, OKAY);
    repeat (2) @(posedge aclk);
    check(strobe_cycles == 1 && last_mask == 5'b10101, "clear strobe one aclk cycle with the written mask");
    axi_write(16'h0010, 32'h0000_1f00, 4'b1101, OKAY);
    repeat (2) @(posedge aclk);
    check(strobe_cycles == 2 && last_mask == 5'b00000, "clear strobe masked by wstrb");

    $display("axi_tb: coefficient window");
    fetch_count = 0;
    expect_read(16'h8000 + 16'(16 * 37) + 0, OKAY, bank_word(37, generation)[31:0]);
    $display("axi_tb: coefficient read latency %0d aclk cycles at %0d clk cycles of core delay", read_latency, fetch_delay);
    expect_read(16'h8000 + 16'(16 * 37) + 4, OKAY, bank_word(37, generation)[63:32]);
    expect_read(16'h8000 + 16'(16 * 37) + 8, OKAY, bank_word(37, generation)[95:64]);
    expect_read(16'h8000 + 16'(16 * 37) + 12, OKAY, 32'h0);
    check(fetch_count == 1, "words 1 to 3 of a held bin fetch nothing");
    generation++;
    expect_read(16'h8000 + 16'(16 * 37) + 8, OKAY, bank_word(37, generation - 1)[95:64]);
    expect_read(16'h8000 + 16'(16 * 1023) + 8, OKAY, bank_word(1023, generation)[95:64]);
    check(fetch_count == 2, "a word 2 miss fetches once");
    expect_read(16'h8000 + 16'(16 * 1023) + 4, OKAY, bank_word(1023, generation)[63:32]);
    expect_read(16'h8000 + 16'(16 * 1023), OKAY, bank_word(1023, generation)[31:0]);
    check(fetch_count == 3, "word 0 always fetches");
    fetch_delay = 40;
    expect_read(16'h8000 + 16'(16 * 5) + 4, OKAY, bank_word(5, generation)[63:32]);
    fetch_delay = 0;
    expect_read(16'h8000 + 16'(16 * 6), OKAY, bank_word(6, generation)[31:0]);
    $display("axi_tb: coefficient read latency %0d aclk cycles at %0d clk cycles of core delay", read_latency, fetch_delay);
    fetch_delay = 3;

    $display("axi_tb: window before the first commit");
    @(negedge clk);
    active_valid = 1'b0;
    expect_read(16'h8000, SLVERR, 32'h0);
    expect_read(16'h8000 + 16'(16 * 6) + 12, SLVERR, 32'h0);
    expect_read(16'h8000 + 16'(16 * 6) + 4, SLVERR, 32'h0);
    @(negedge clk);
    active_valid = 1'b1;

    $display("axi_tb: core in reset");
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(16'h0014, OKAY, 32'h0000_0001);
    expect_read(16'h0010, SLVERR, 32'h0);
    expect_read(16'h0018, SLVERR, 32'h0);
    expect_read(16'h0024, SLVERR, 32'h0);
    expect_read(16'h002c, SLVERR, 32'h0);
    expect_read(16'h8010, SLVERR, 32'h0);
    expect_read(16'h0008, OKAY, 32'h0000_55cd);
    axi_write(16'h0010, 32'h0000_1f00, 4'hf, OKAY);
    #100 rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    expect_read(16'h0014, OKAY, 32'h0000_0000);
    expect_read(16'h8000 + 16'(16 * 9), OKAY, bank_word(9, generation)[31:0]);

    $display("axi_tb: core reset in each cycle of a fetch");
    fetch_delay = 6;
    for (int offset = 0; offset < 24; offset++)
      fetch_with_core_reset(offset);

    $display("axi_tb: bus reset in each cycle of a fetch");
    for (int offset = 0; offset < 16; offset++)
      fetch_with_bus_reset(offset);

    $display("axi_tb: bus reset in each cycle of a write");
    for (int offset = 0; offset < 10; offset++)
      write_with_bus_reset(offset);

    $display("axi_tb: write and read together");
    fork
      axi_write(16'h000c, 32'h0bad_cafe, 4'hf, OKAY, 2, 0);
      expect_read(16'h8000 + 16'(16 * 77), OKAY, bank_word(77, generation)[31:0]);
    join
    expect_read(16'h000c, OKAY, 32'h0bad_cafe);

    $display("axi_tb: %0d passed, %0d failed", passes, failures);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $error("axi_tb failed");
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $error("axi_tb timed out");
    $finish;
  end

endmodule

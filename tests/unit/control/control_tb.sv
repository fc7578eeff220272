// Sequencer, east, banks and register interface testbench

`timescale 1ps / 1ps

module control_tb;

  import cei_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // fit stand-in timing from start, in clk cycles
  localparam int MODEL_CYCLE = 1100;
  localparam int ISSUE_CYCLE = 1110;
  localparam int BIN_STEP = 2 / LANES;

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

  // ingest stand-in
  logic       pair_accept = 1'b0;
  logic       pair_drop = 1'b0;
  logic [4:0] error_events = '0;

  // fit and lane stand-ins
  logic                   fit_done = 1'b0;
  logic                   feed_done = 1'b0;
  logic                   fit_model_valid = 1'b0;
  logic [71:0]            fit_model_data = '0;
  logic [31:0]            conv_measure = '0;
  logic                   conv_exceeded = 1'b0;
  logic [LANES-1:0]       lane_valid = '0;
  logic [LANES-1:0][9:0]  lane_bin = '0;
  logic [LANES-1:0][95:0] lane_data = '0;

  // east port
  logic        rpl_req = 1'b0;
  logic        rpl_busy;
  logic        coef_valid;
  logic        coef_replay;
  logic [9:0]  coef_bin;
  logic [95:0] coef_data;
  logic        model_valid;
  logic [71:0] model_data;

  // internal wiring, as in the top
  logic        enable;
  logic        start;
  logic [2:0]  noise_sel;
  logic [15:0] sigma2;
  logic [31:0] conv_thresh;
  logic        set_busy;
  logic        lane_active;
  logic        commit;
  logic        conv_status;
  logic [4:0]  errors;
  logic [15:0] set_count;
  logic [15:0] drop_count;
  logic [71:0] model;
  logic [31:0] correction;
  logic        enable_level;
  logic [2:0]  noise_sel_level;
  logic [15:0] sigma2_level;
  logic [31:0] conv_thresh_level;
  logic        clear_strobe;
  logic [4:0]  clear_mask;
  logic        active_valid;
  logic        active_set;
  logic        write_valid;
  logic [9:0]  write_bin;
  logic        replay_read;
  logic [9:0]  replay_bin;
  logic        replay_set;
  logic        replay_data_valid;
  logic [9:0]  replay_data_bin;
  logic [95:0] replay_data;
  logic        fetch_request;
  logic [9:0]  fetch_bin;
  logic        fetch_ack;
  logic [95:0] fetch_data;

  cei_seq u_seq (
    .clk (clk), .rst (rst),
    .pair_accept (pair_accept), .pair_drop (pair_drop),
    .err_short (error_events[0]), .err_long (error_events[1]), .err_orphan_y (error_events[2]),
    .err_repeated_x (error_events[3]), .err_overrun (error_events[4]),
    .fit_done (fit_done), .feed_done (feed_done),
    .conv_measure (conv_measure), .conv_exceeded (conv_exceeded),
    .coef_valid (coef_valid), .coef_replay (coef_replay), .coef_bin (coef_bin), .model_data (model_data),
    .enable_level (enable_level), .noise_sel_level (noise_sel_level), .sigma2_level (sigma2_level),
    .conv_thresh_level (conv_thresh_level), .clear_strobe (clear_strobe), .clear_mask (clear_mask),
    .enable (enable), .start (start), .noise_sel (noise_sel), .sigma2 (sigma2), .conv_thresh (conv_thresh),
    .set_busy (set_busy), .lane_active (lane_active), .commit (commit),
    .conv_status (conv_status), .errors (errors), .set_count (set_count), .drop_count (drop_count),
    .model (model), .correction (correction)
  );

  cei_east u_east (
    .clk (clk), .rst (rst),
    .lane_valid (lane_valid), .lane_bin (lane_bin), .lane_data (lane_data),
    .fit_model_valid (fit_model_valid), .fit_model_data (fit_model_data),
    .pair_accept (pair_accept), .set_busy (set_busy),
    .active_valid (active_valid), .active_set (active_set),
    .write_valid (write_valid), .write_bin (write_bin),
    .replay_read (replay_read), .replay_bin (replay_bin), .replay_set (replay_set),
    .replay_data_valid (replay_data_valid), .replay_data_bin (replay_data_bin), .replay_data (replay_data),
    .coef_valid (coef_valid), .coef_replay (coef_replay), .coef_bin (coef_bin), .coef_data (coef_data),
    .model_valid (model_valid), .model_data (model_data), .rpl_req (rpl_req), .rpl_busy (rpl_busy)
  );

  cei_coef u_coef (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .commit (commit), .active_valid (active_valid), .active_set (active_set),
    .write_valid (write_valid), .write_bin (write_bin), .write_data (coef_data),
    .replay_read (replay_read), .replay_bin (replay_bin), .replay_set (replay_set),
    .replay_data_valid (replay_data_valid), .replay_data_bin (replay_data_bin), .replay_data (replay_data),
    .fetch_request (fetch_request), .fetch_bin (fetch_bin), .fetch_ack (fetch_ack), .fetch_data (fetch_data)
  );

  cei_axi u_axi (
    .aclk (aclk), .areset (areset),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (wstrb),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .enable (enable_level), .noise_sel (noise_sel_level), .sigma2 (sigma2_level),
    .conv_thresh (conv_thresh_level), .clear_strobe (clear_strobe), .clear_mask (clear_mask),
    .core_reset (rst), .active_valid (active_valid), .active_set (active_set), .set_busy (set_busy),
    .conv_status (conv_status), .errors (errors), .set_count (set_count), .drop_count (drop_count),
    .model (model), .correction (correction),
    .fetch_request (fetch_request), .fetch_bin (fetch_bin), .fetch_ack (fetch_ack), .fetch_data (fetch_data)
  );

  `include "bus_tasks.svh"

  // coefficient of a bin in the set made by a given pair number
  function automatic logic [95:0] lane_word(input int pair, input logic [9:0] bin);
    return {16'(pair), 6'd0, bin, 16'(pair * 3 + 1), 6'd0, bin, 32'(pair * 1024 + int'(bin))};
  endfunction

  // count clk cycles
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // fit and lane stand-in, run on each start
  int     pair_number = 0;
  longint start_cycle;
  longint last_fresh_cycle;
  longint commit_cycle;
  int     stand_in_pair;

  always @(posedge clk) begin
    if (start) begin
      start_cycle <= cycle;
      stand_in_pair <= pair_number;
    end
  end

  // step the stand-in, inputs change on the falling edge of clk
  localparam int LAST_STEP = ISSUE_CYCLE + 1024 * BIN_STEP + LANE_DEPTH;

  logic stand_in_abort = 1'b0;
  int   fit_step = 0;

  always @(negedge clk) begin
    if (stand_in_abort)
      fit_step = 0;
    else if (start)
      fit_step = 1;
    else if (fit_step != 0 && fit_step < LAST_STEP)
      fit_step++;
    else
      fit_step = 0;
    fit_model_valid = (fit_step == MODEL_CYCLE);
    fit_done = (fit_step == MODEL_CYCLE + 1);
    fit_model_data = {24'(stand_in_pair + 2), 24'(-stand_in_pair), 24'(stand_in_pair | 24'h800000)};
    if (fit_model_valid) begin
      conv_measure = 32'(stand_in_pair * 100);
      conv_exceeded = stand_in_pair[0];
    end
    feed_done = (fit_step == ISSUE_CYCLE + 1024 * BIN_STEP);
    lane_valid = '0;
    if (fit_step >= ISSUE_CYCLE + LANE_DEPTH && (fit_step - ISSUE_CYCLE - LANE_DEPTH) % BIN_STEP == 0
        && (fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP < 1024) begin
      lane_valid[((fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP) % LANES] = 1'b1;
      lane_bin[((fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP) % LANES] = 10'((fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP);
      lane_data[((fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP) % LANES]
        = lane_word(stand_in_pair, 10'((fit_step - ISSUE_CYCLE - LANE_DEPTH) / BIN_STEP));
    end
  end

  // check that the lanes are clocked while they work
  always @(posedge clk) begin
    if (|lane_valid && !lane_active) begin
      failures++;
      $display("FAIL %0t lane word with the lanes' clock gate closed", $time);
    end
  end

  // watch the east port
  int     fresh_count = 0;
  int     replay_count = 0;
  int     replay_source = -1;
  int     replay_source_active = -1;
  longint first_replay_cycle = -1;
  longint last_replay_cycle = -1;
  longint previous_word_cycle = -1;
  logic   previous_replay = 1'b0;
  int     committed_pair = -1;

  always @(posedge clk) begin
    if (rst) begin
      fresh_count <= 0;
      replay_count <= 0;
    end else if (coef_valid) begin
      if (!coef_replay) begin
        check(int'(coef_bin) == fresh_count % 1024, $sformatf("fresh bin %0d, expected %0d", coef_bin, fresh_count % 1024));
        check(coef_data == lane_word(stand_in_pair, coef_bin), $sformatf("fresh data of bin %0d", coef_bin));
        if (coef_bin != 0)
          check(previous_word_cycle == cycle - BIN_STEP && !previous_replay, "fresh words on schedule");
        fresh_count <= fresh_count + 1;
        if (coef_bin == 10'd1023)
          last_fresh_cycle <= cycle;
      end else begin
        if (coef_bin == 0) begin
          first_replay_cycle <= cycle;
          replay_source <= committed_pair;
        end else
          check(previous_word_cycle == cycle - 1 && previous_replay, "replay words on consecutive cycles");
        check(int'(coef_bin) == replay_count % 1024, $sformatf("replay bin %0d, expected %0d", coef_bin, replay_count % 1024));
        check(coef_data == lane_word(coef_bin == 0 ? committed_pair : replay_source, coef_bin),
              $sformatf("replay data of bin %0d", coef_bin));
        replay_count <= replay_count + 1;
        last_replay_cycle <= cycle;
      end
      previous_word_cycle <= cycle;
      previous_replay <= coef_replay;
    end
  end

  // check that start follows pair_accept by one cycle
  logic accept_seen = 1'b0;

  always @(posedge clk) begin
    accept_seen <= pair_accept & ~set_busy & ~rst;
    if (!rst && start != accept_seen) begin
      failures++;
      $display("FAIL %0t start is not one cycle after pair_accept", $time);
    end
  end

  // track the committed set
  always @(posedge clk) begin
    if (commit && !rst) begin
      commit_cycle <= cycle;
      committed_pair <= stand_in_pair;
    end
  end

  // check the outputs while the core is in reset, from the first edge that sees it
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen && (coef_valid || model_valid || rpl_busy)) begin
      failures++;
      $display("FAIL %0t east valid or rpl_busy high in reset", $time);
    end
  end

  // drive the east and ingest inputs on the falling edge of clk
  task automatic request_replay();
    @(negedge clk);
    rpl_req = 1'b1;
    @(negedge clk);
    rpl_req = 1'b0;
  endtask

  task automatic accept_pair();
    @(negedge clk);
    pair_number++;
    pair_accept = 1'b1;
    @(negedge clk);
    pair_accept = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // run one pair to its commit
  task automatic run_pair();
    int words;
    words = fresh_count;
    accept_pair();
    while (!(commit_cycle > start_cycle && fresh_count - words >= 1024)) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    stand_in_abort = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    stand_in_abort = 1'b0;
  endtask

  // pulse events a number of clk cycles into the clear of every status bit
  task automatic clear_against_event(input int offset);
    @(negedge clk);
    error_events = 5'b11111;
    @(negedge clk);
    error_events = '0;
    fork
      axi_write(16'h0010, 32'h0000_1f00, 4'h2, OKAY);
      begin
        while (!clear_strobe) @(negedge clk);
        repeat (offset) @(negedge clk);
        error_events = 5'b00101;
        @(negedge clk);
        error_events = '0;
      end
    join
    wait_cycles(4);
    check(errors == 5'b00101, $sformatf("event %0d clk cycles into the clear left %05b", offset, errors));
  endtask

  // read coefficients of the active set while a set writes the other one
  task automatic read_during_lanes(input int pair);
    wait_cycles(ISSUE_CYCLE + LANE_DEPTH + 100);
    check(fresh_count % 1024 != 0, "lanes are writing");
    for (int bin = 5; bin < 1024; bin += 201)
      expect_read(16'h8000 + 16'(16 * bin) + 4, OKAY, lane_word(pair, 10'(bin))[63:32]);
  endtask

  // read a coefficient so that its fetch meets the commit, within a few cycles
  task automatic fetch_at_commit(input int lead);
    accept_pair();
    wait_cycles(ISSUE_CYCLE + 1024 * BIN_STEP + LANE_DEPTH - lead);
    axi_read(16'h8000 + 16'(16 * 9), word, response);
    check(response == OKAY && (word == lane_word(pair_number, 10'd9)[31:0]
                               || word == lane_word(pair_number - 1, 10'd9)[31:0]),
          $sformatf("read %0d cycles ahead of the commit gave 0x%08h", lead, word));
  endtask

  // take a pair during a set, which the ingest never sends
  task automatic accept_during_set();
    int pair;
    accept_pair();
    pair = pair_number;
    wait_cycles(100);
    $assertoff(0, u_seq);
    @(negedge clk);
    pair_accept = 1'b1;
    @(negedge clk);
    pair_accept = 1'b0;
    @(negedge clk);
    $asserton(0, u_seq);
    check(!start && stand_in_pair == pair, "a pair during a set starts nothing");
    while (!(commit_cycle > start_cycle)) @(negedge clk);
    check(committed_pair == pair, "the set in progress commits");
  endtask

  logic [31:0] word;
  logic [1:0]  response;
  longint      request_cycle;
  int          commits;

  initial begin
    $display("control_tb: reset both sides, LANES = %0d", LANES);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(8);
    check(!coef_valid && !model_valid && !rpl_busy && !set_busy && !active_valid, "idle after reset");
    expect_read(16'h0010, OKAY, 32'h0);
    expect_read(16'h8000, SLVERR, 32'h0);

    $display("control_tb: a request before the first commit waits for it");
    request_replay();
    check(rpl_busy, "rpl_busy the cycle after the request");
    wait_cycles(50);
    check(rpl_busy && replay_count == 0, "request held without a committed set");

    $display("control_tb: first set, settings latched at start");
    axi_write(16'h0004, 32'h6, 4'hf, OKAY);
    axi_write(16'h0008, 32'h1234, 4'hf, OKAY);
    axi_write(16'h000c, 32'h5555, 4'hf, OKAY);
    accept_pair();
    check(set_busy, "set_busy after pair_accept");
    check(noise_sel == 3'd6 && sigma2 == 16'h1234 && conv_thresh == 32'h5555, "settings latched at start");
    axi_write(16'h0004, 32'h1, 4'hf, OKAY);
    check(noise_sel == 3'd6, "a later write leaves the set's settings");
    expect_read(16'h0010, OKAY, 32'h4);
    while (!(commit_cycle > start_cycle)) @(negedge clk);
    $display("control_tb: last fresh word to commit %0d cycles", commit_cycle - last_fresh_cycle);
    check(commit_cycle - last_fresh_cycle == 1, "commit the cycle after the last fresh word");
    check(fresh_count == 1024, "1024 fresh words");
    wait_cycles(1);
    check(active_valid && active_set && !set_busy, "commit makes set 1 active");
    wait_cycles(10);
    check(first_replay_cycle > commit_cycle, "held request replays after the commit");
    $display("control_tb: commit to first replay word %0d cycles", first_replay_cycle - commit_cycle);
    while (rpl_busy) @(negedge clk);
    check(replay_count == 1024, "1024 replay words");
    check(cycle - last_replay_cycle == 1, "rpl_busy falls the cycle after the last word");
    expect_read(16'h0010, OKAY, 32'h0000_000b);
    expect_read(16'h0018, OKAY, 32'h0000_0001);
    expect_read(16'h0020, OKAY, {8'hff, 24'(1 | 24'h800000)});
    expect_read(16'h0024, OKAY, 32'hffff_ffff);
    expect_read(16'h0028, OKAY, 32'd3);
    expect_read(16'h002c, OKAY, 32'd100);
    commits = 1;

    $display("control_tb: request in an open window");
    request_replay();
    request_cycle = cycle - 1;
    wait_cycles(20);
    $display("control_tb: request to first replay word %0d cycles", first_replay_cycle - request_cycle);
    check(first_replay_cycle - request_cycle == 5, "request to first replay word");
    request_replay();
    while (rpl_busy) @(negedge clk);
    check(replay_count == 2048, "a request while busy is ignored");
    request_replay();
    wait_cycles(1);
    check(rpl_busy, "a request in the first cycle after busy is taken");
    while (rpl_busy) @(negedge clk);
    check(replay_count == 3072, "third replay");

    // pair_accept stands for the ingest's pulse in cycle L + 1, L being the pair's last beat
    $display("control_tb: request in the cycle of the last beat waits for the commit");
    @(negedge clk);
    rpl_req = 1'b1;
    @(negedge clk);
    rpl_req = 1'b0;
    pair_number++;
    pair_accept = 1'b1;
    @(negedge clk);
    pair_accept = 1'b0;
    wait_cycles(100);
    check(rpl_busy && replay_count == 3072, "request held while the set runs");
    read_during_lanes(1);
    while (!(commit_cycle > start_cycle)) @(negedge clk);
    check(!active_set, "second commit makes set 0 active");
    while (rpl_busy) @(negedge clk);
    $display("control_tb: commit to first replay word %0d cycles", first_replay_cycle - commit_cycle);
    check(first_replay_cycle - commit_cycle == 5, "commit to first replay word");
    check(replay_source == 2, "replay of the second set");
    commits++;

    $display("control_tb: coefficient reads through the window");
    for (int bin = 0; bin < 1024; bin += 111) begin
      expect_read(16'h8000 + 16'(16 * bin), OKAY, lane_word(2, 10'(bin))[31:0]);
      if (bin == 0)
        $display("control_tb: coefficient read latency %0d aclk cycles", read_latency);
      expect_read(16'h8000 + 16'(16 * bin) + 4, OKAY, lane_word(2, 10'(bin))[63:32]);
      expect_read(16'h8000 + 16'(16 * bin) + 8, OKAY, lane_word(2, 10'(bin))[95:64]);
    end

    $display("control_tb: coefficient reads against a replay");
    request_replay();
    wait_cycles(6);
    for (int bin = 3; bin < 1024; bin += 37) begin
      expect_read(16'h8000 + 16'(16 * bin) + 8, OKAY, lane_word(2, 10'(bin))[95:64]);
      if (!rpl_busy)
        request_replay();
    end
    while (rpl_busy) @(negedge clk);

    $display("control_tb: request in the cycle before the last beat replays the active set");
    request_replay();
    request_cycle = cycle - 1;
    accept_pair();
    while (!(commit_cycle > start_cycle)) @(negedge clk);
    check(first_replay_cycle - request_cycle == 5, "request before the last beat to first replay word");
    check(replay_source == 2 && active_set, "replay of set 0 ahead of the third set");
    commits++;

    $display("control_tb: a three-word read across a commit");
    expect_read(16'h8000 + 16'(16 * 77), OKAY, lane_word(3, 10'd77)[31:0]);
    run_pair();
    commits++;
    expect_read(16'h8000 + 16'(16 * 77) + 4, OKAY, lane_word(3, 10'd77)[63:32]);
    expect_read(16'h8000 + 16'(16 * 77) + 8, OKAY, lane_word(3, 10'd77)[95:64]);
    expect_read(16'h8000 + 16'(16 * 77), OKAY, lane_word(4, 10'd77)[31:0]);

    $display("control_tb: fetches around a commit");
    for (int lead = 0; lead < 12; lead++) begin
      fetch_at_commit(lead);
      commits++;
    end

    $display("control_tb: a pair during a set");
    accept_during_set();
    commits++;

    $display("control_tb: status events against the clear");
    for (int offset = 0; offset < 4; offset++)
      clear_against_event(offset);
    axi_write(16'h0010, 32'h0000_1f00, 4'h2, OKAY);
    wait_cycles(4);
    check(errors == 0, "clear with no event");

    $display("control_tb: dropped pairs");
    for (int drop = 0; drop < 3; drop++) begin
      @(negedge clk);
      pair_drop = 1'b1;
      error_events[4] = 1'b1;
      @(negedge clk);
      pair_drop = 1'b0;
      error_events[4] = 1'b0;
    end
    expect_read(16'h0018, OKAY, {16'd3, 16'(commits)});
    axi_read(16'h0010, word, response);
    check(response == OKAY && word[12:8] == 5'b10000, "ERR_OVERRUN set");

    $display("control_tb: core reset in a replay");
    request_replay();
    wait_cycles(300);
    reset_core(16);
    check(!rpl_busy && !active_valid && !set_busy, "core reset clears the replay and ACTIVE_VALID");
    expect_read(16'h0010, OKAY, 32'h0);
    expect_read(16'h0018, OKAY, 32'h0);
    expect_read(16'h002c, OKAY, 32'h0);
    expect_read(16'h8000, SLVERR, 32'h0);
    check(noise_sel_level == 3'd1, "core reset keeps the register file");

    $display("control_tb: core reset in a set, before and during the lanes");
    accept_pair();
    wait_cycles(500);
    reset_core(16);
    check(!set_busy && !lane_active, "core reset clears the set");
    accept_pair();
    wait_cycles(ISSUE_CYCLE + LANE_DEPTH + 300);
    reset_core(16);
    check(!set_busy && !coef_valid, "core reset stops the lanes' words");

    $display("control_tb: request across the end of a core reset");
    @(negedge clk);
    rpl_req = 1'b1;
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    while (rst) @(negedge clk);
    rpl_req = 1'b0;
    check(!rpl_busy, "no request taken while in reset");
    rpl_req = 1'b1;
    @(negedge clk);
    rpl_req = 1'b0;
    check(rpl_busy, "a request in the first cycle after the core reset is taken");
    run_pair();
    check(active_valid && active_set, "first commit after reset flips the set");
    while (rpl_busy) @(negedge clk);
    check(replay_source == pair_number, "replay after reset sends the new set");

    $display("control_tb: register reset during a set");
    axi_write(16'h0004, 32'h7, 4'hf, OKAY);
    accept_pair();
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (8) @(negedge aclk);
    aresetn = 1'b1;
    check(noise_sel == 3'd7, "the set keeps its latched setting");
    check(noise_sel_level == 3'd3, "the register file returns to reset values");
    while (!(commit_cycle > start_cycle)) @(negedge clk);
    expect_read(16'h0018, OKAY, 32'h0000_0002);

    $display("control_tb: %0d passed, %0d failed", passes, failures);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $error("control_tb failed");
    $finish;
  end

  // stop a hung run
  initial begin
    #100ms;
    $error("control_tb timed out");
    $finish;
  end

endmodule

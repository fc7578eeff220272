// Smoother unit testbench

module smoother_tb;

  localparam int MAX_SETS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic [2:0] noise_sel = '0;
  logic done;

  logic             raw_write = 1'b0;
  logic             raw_column = 1'b0;
  logic [5:0]       raw_addr = '0;
  logic [3:0][27:0] raw_wdata = '0;

  logic [7:0]       raw_ce;
  logic [7:0]       raw_we;
  logic [7:0][5:0]  raw_bank_addr;
  logic [7:0][27:0] raw_bank_wdata;
  logic [7:0][27:0] raw_bank_rdata;

  logic        entry_valid;
  logic [1:0]  entry_index;
  logic [6:0]  entry_pilot;
  logic [31:0] entry_data;
  logic [1:0]  smoothed_we;
  logic [6:0]  smoothed_addr;
  logic [63:0] smoothed_wdata;

  cei_smoother dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .noise_sel      (noise_sel),
    .done           (done),
    .raw_write      (raw_write),
    .raw_column     (raw_column),
    .raw_addr       (raw_addr),
    .raw_wdata      (raw_wdata),
    .raw_ce         (raw_ce),
    .raw_we         (raw_we),
    .raw_bank_addr  (raw_bank_addr),
    .raw_bank_wdata (raw_bank_wdata),
    .raw_bank_rdata (raw_bank_rdata),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_pilot    (entry_pilot),
    .entry_data     (entry_data),
    .smoothed_we    (smoothed_we),
    .smoothed_addr  (smoothed_addr),
    .smoothed_wdata (smoothed_wdata)
  );

  for (genvar b = 0; b < 8; b++) begin : g_raw
    cei_sram_64x28 u_raw (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (raw_ce[b]),
      .we      (raw_we[b]),
      .addr    (raw_bank_addr[b]),
      .wdata   (raw_bank_wdata[b]),
      .rdata   (raw_bank_rdata[b])
    );
  end

  always #5 clk = ~clk;

  // model vectors
  logic [3:0]   set_noise [MAX_SETS];
  logic [111:0] set_raw [MAX_SETS * 128];
  logic [31:0]  set_entry [MAX_SETS * 512];
  logic [63:0]  set_bank0 [MAX_SETS * 128];
  logic [63:0]  set_bank1 [MAX_SETS * 128];

  int sets;
  int reset_set;
  int current = 0;
  int cycle = 0;
  int start_cycle = 0;
  int entries_seen = 0;
  int bank0_seen = 0;
  int bank1_seen = 0;
  int done_seen = 0;
  int entry_errors = 0;
  int write_errors = 0;
  int order_errors = 0;
  int first_latency = -1;
  int done_latency = -1;
  int latency_errors = 0;
  bit checking = 1'b0;
  bit aborting = 1'b0;

  // check the entry stream and the bank write requests against the model
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && entry_valid) begin
      if (entries_seen == 0) begin
        if (first_latency < 0)
          first_latency = cycle - start_cycle;
        else if (first_latency != cycle - start_cycle)
          latency_errors++;
      end
      if ({entry_pilot, entry_index} != 9'(entries_seen))
        order_errors++;
      if (entry_data !== set_entry[current * 512 + entries_seen]) begin
        if (entry_errors < 8)
          $display("FAIL set %0d entry %0d (pilot %0d index %0d): got %08h, expected %08h", current,
                   entries_seen, entry_pilot, entry_index, entry_data, set_entry[current * 512 + entries_seen]);
        entry_errors++;
      end
      entries_seen++;
    end
    if (checking && smoothed_we[0]) begin
      if (smoothed_addr != 7'(bank0_seen) || smoothed_wdata !== set_bank0[current * 128 + bank0_seen]) begin
        if (write_errors < 8)
          $display("FAIL set %0d bank 0 write %0d: address %0d data %016h, expected %016h", current, bank0_seen,
                   smoothed_addr, smoothed_wdata, set_bank0[current * 128 + bank0_seen]);
        write_errors++;
      end
      bank0_seen++;
    end
    if (checking && smoothed_we[1]) begin
      if (smoothed_addr != 7'(bank1_seen) || smoothed_wdata !== set_bank1[current * 128 + bank1_seen]) begin
        if (write_errors < 8)
          $display("FAIL set %0d bank 1 write %0d: address %0d data %016h, expected %016h", current, bank1_seen,
                   smoothed_addr, smoothed_wdata, set_bank1[current * 128 + bank1_seen]);
        write_errors++;
      end
      bank1_seen++;
    end
    if (checking && done) begin
      if (done_latency < 0)
        done_latency = cycle - start_cycle;
      else if (done_latency != cycle - start_cycle)
        latency_errors++;
      done_seen++;
    end
    if (!checking && !aborting && !rst && (entry_valid || done || smoothed_we != 0))
      order_errors++;
  end

  // write one set into the raw banks through the ingest's port, with random gaps
  task automatic load_set(input int number);
    for (int column = 0; column < 2; column++) begin
      for (int beat = 0; beat < 64; beat++) begin
        while ($urandom_range(0, 3) == 0)
          @(posedge clk);
        #2;
        raw_write = 1'b1;
        raw_column = column[0];
        raw_addr = beat[5:0];
        raw_wdata = set_raw[number * 128 + column * 64 + beat];
        @(posedge clk);
        #2;
        raw_write = 1'b0;
        raw_wdata = 'x;
      end
    end
  endtask

  task automatic pulse_start(input logic [2:0] select);
    #2;
    start = 1'b1;
    noise_sel = select;
    @(posedge clk);
    start_cycle = cycle;
    #2;
    start = 1'b0;
  endtask

  task automatic run_set(input int number);
    current = number;
    entries_seen = 0;
    bank0_seen = 0;
    bank1_seen = 0;
    done_seen = 0;
    load_set(number);
    repeat ($urandom_range(1, 3)) @(posedge clk);
    checking = 1'b1;
    pulse_start(set_noise[number][2:0]);
    while (done_seen == 0)
      @(posedge clk);
    repeat ($urandom_range(1, 6)) @(posedge clk);
    checking = 1'b0;
    if (entries_seen != 512 || bank0_seen != 128 || bank1_seen != 128 || done_seen != 1) begin
      $display("FAIL set %0d: %0d entries, %0d and %0d bank writes, %0d done pulses", number, entries_seen,
               bank0_seen, bank1_seen, done_seen);
      order_errors++;
    end
  endtask

  // a raw write in the read sequence, which the pair spacing rules out
  task automatic collide();
    wait (start);
    repeat (100) @(posedge clk);
    #2;
    raw_write = 1'b1;
    @(posedge clk);
    #2;
    raw_write = 1'b0;
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("sets=%d", sets)) begin
      $display("FAIL smoother_tb needs +vectors= and +sets=");
      $fatal(1);
    end
    if (sets > MAX_SETS) begin
      $display("FAIL at most %0d sets", MAX_SETS);
      $fatal(1);
    end
    if (!$value$plusargs("reset_set=%d", reset_set))
      reset_set = -1;
    $readmemh({directory, "/smoother_noise_sel.hex"}, set_noise, 0, sets - 1);
    $readmemh({directory, "/smoother_raw.hex"}, set_raw, 0, sets * 128 - 1);
    $readmemh({directory, "/smoother_entry.hex"}, set_entry, 0, sets * 512 - 1);
    $readmemh({directory, "/smoother_bank0.hex"}, set_bank0, 0, sets * 128 - 1);
    $readmemh({directory, "/smoother_bank1.hex"}, set_bank1, 0, sets * 128 - 1);
    $display("smoother_tb: %0d sets from %s", sets, directory);

    // hold the core reset for its minimum length
    repeat (16) @(posedge clk);
    #2;
    rst = 1'b0;
    repeat (3) @(posedge clk);

    for (int number = 0; number < sets; number++) begin
      // abort one set with a reset in its read sequence, then run it again
      if (number == reset_set) begin
        load_set(number);
        aborting = 1'b1;
        pulse_start(set_noise[number][2:0]);
        repeat ($urandom_range(20, 520)) @(posedge clk);
        #2;
        rst = 1'b1;
        repeat (16) @(posedge clk);
        #2;
        rst = 1'b0;
        aborting = 1'b0;
        repeat (2) @(posedge clk);
        $display("smoother_tb: reset in set %0d", number);
      end
      if ($test$plusargs("collide") && number == 0)
        fork
          collide();
        join_none
      if ($test$plusargs("break_order") && number == 0)
        fork
          begin
            wait (entries_seen == 200);
            @(negedge clk);
            force dut.entry_index = 2'd2;
            @(negedge clk);
            release dut.entry_index;
          end
        join_none
      run_set(number);
      $display("smoother_tb: set %0d noise_sel %0d checked", number, set_noise[number]);
    end

    $display("smoother_tb: start to first entry %0d cycles, start to done %0d cycles", first_latency, done_latency);
    $display("smoother_tb: %0d entry errors, %0d write errors, %0d order errors, %0d latency errors",
             entry_errors, write_errors, order_errors, latency_errors);
    if (entry_errors + write_errors + order_errors + latency_errors == 0)
      $display("smoother_tb: PASS");
    else
      $display("smoother_tb: FAIL");
    $finish;
  end

endmodule

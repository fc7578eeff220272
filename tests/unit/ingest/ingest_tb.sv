// Ingest unit testbench

module ingest_tb;

  localparam int MAX_CYCLES = 262144;

  logic clk = 1'b0;
  logic rst;
  logic enable;
  logic pil_valid;
  logic pil_first;
  logic pil_ypol;
  logic [95:0] pil_data;

  logic             raw_write;
  logic             raw_column;
  logic [5:0]       raw_addr;
  logic [3:0][27:0] raw_wdata;
  logic             pair_accept;
  logic             pair_drop;
  logic             err_short;
  logic             err_long;
  logic             err_orphan_y;
  logic             err_repeated_x;
  logic             err_overrun;

  cei_ingest dut (
    .clk            (clk),
    .rst            (rst),
    .pil_valid      (pil_valid),
    .pil_first      (pil_first),
    .pil_ypol       (pil_ypol),
    .pil_data       (pil_data),
    .enable         (enable),
    .raw_write      (raw_write),
    .raw_column     (raw_column),
    .raw_addr       (raw_addr),
    .raw_wdata      (raw_wdata),
    .pair_accept    (pair_accept),
    .pair_drop      (pair_drop),
    .err_short      (err_short),
    .err_long       (err_long),
    .err_orphan_y   (err_orphan_y),
    .err_repeated_x (err_repeated_x),
    .err_overrun    (err_overrun)
  );

  // one stimulus word a cycle: {rst, enable, valid, first, ypol, data}
  logic [103:0] stimulus [MAX_CYCLES];
  int cycles;
  int log_file;
  string stimulus_path;
  string log_path;

  always #5 clk = ~clk;

  // log every event in the cycle it is present
  int cycle = 0;

  always @(posedge clk) begin
    if (raw_write)
      $fwrite(log_file, "%0d write %0d %0d %028h\n", cycle, raw_column, raw_addr, raw_wdata);
    if (pair_accept)
      $fwrite(log_file, "%0d accept\n", cycle);
    if (pair_drop)
      $fwrite(log_file, "%0d drop\n", cycle);
    if (err_short)
      $fwrite(log_file, "%0d short\n", cycle);
    if (err_long)
      $fwrite(log_file, "%0d long\n", cycle);
    if (err_orphan_y)
      $fwrite(log_file, "%0d orphan\n", cycle);
    if (err_repeated_x)
      $fwrite(log_file, "%0d repeated\n", cycle);
    if (err_overrun)
      $fwrite(log_file, "%0d overrun\n", cycle);
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL ingest_tb needs +stimulus=, +log= and +cycles=");
      $fatal(1);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("FAIL cannot write %s", log_path);
      $fatal(1);
    end
    $display("ingest_tb: %0d cycles from %s", cycles, stimulus_path);

    // apply each word between rising edges
    for (int c = 0; c < cycles; c++) begin
      {rst, enable, pil_valid, pil_first, pil_ypol, pil_data} = stimulus[c][100:0];
      @(posedge clk);
      #2;
    end
    repeat (4) @(posedge clk);
    $fclose(log_file);
    $display("ingest_tb: done at cycle %0d", cycle);
    $finish;
  end

endmodule

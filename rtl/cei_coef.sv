// Coefficient banks

module cei_coef (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // set control
  input  logic         commit,
  output logic         active_valid,
  output logic         active_set,

  // fresh words, written one cycle after write_valid from write_data
  input  logic         write_valid,
  input  logic [9:0]   write_bin,
  input  logic [95:0]  write_data,

  // replay reads, bin replay_bin of set replay_set read in the next cycle
  input  logic         replay_read,
  input  logic [9:0]   replay_bin,
  input  logic         replay_set,
  output logic         replay_data_valid,
  output logic [9:0]   replay_data_bin,
  output logic [95:0]  replay_data,

  // register interface fetch, four-phase handshake
  input  logic         fetch_request,
  input  logic [9:0]   fetch_bin,
  output logic         fetch_ack,
  output logic [95:0]  fetch_data
);

  localparam int PAIRS = 8;

  logic [PAIRS-1:0]       bank_ce;
  logic [PAIRS-1:0]       bank_we;
  logic [PAIRS-1:0][7:0]  bank_addr;
  logic [PAIRS-1:0][95:0] bank_rdata;

  logic                   active_set_next;
  logic [2:0]             write_pair;
  logic [2:0]             replay_pair;
  logic [2:0]             fetch_pair;
  logic [PAIRS-1:0]       write_hit;
  logic [PAIRS-1:0]       replay_hit;
  logic [PAIRS-1:0]       fetch_hit;

  logic                   fetch_open;
  logic                   fetch_live;
  logic                   fetch_pending;
  logic                   fetch_busy;
  logic                   fetch_take;
  logic                   fetch_go;
  logic [9:0]             fetch_bin_held;
  logic [PAIRS-1:0]       fetch_access_select;
  logic [PAIRS-1:0]       fetch_capture_select;
  logic                   fetch_capture;
  logic [95:0]            fetch_read_data;

  logic [PAIRS-1:0]       replay_access_select;
  logic [9:0]             replay_access_bin;
  logic [PAIRS-1:0]       replay_select;

  // commit
  assign active_set_next = active_set ^ commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_set <= 1'b0;
    end else begin
      active_valid <= active_valid | commit;
      active_set <= active_set_next;
    end
  end

  // take a fetch request
  // A request that drops before its acknowledge is withdrawn, and the fetch then ends
  // without one. After a reset of either side the request must be seen low first.
  assign fetch_busy = fetch_pending | (|fetch_access_select) | fetch_capture;
  assign fetch_take = fetch_request & fetch_open & ~fetch_busy & ~fetch_ack;

  always_ff @(posedge clk) begin
    if (fetch_take)
      fetch_bin_held <= fetch_bin;
  end

  // read the set that is active in the access cycle
  assign fetch_pair = {active_set_next, fetch_bin_held[1:0]};
  assign write_pair = {~active_set, write_bin[1:0]};
  assign replay_pair = {replay_set, replay_bin[1:0]};

  // let the replay keep its slot
  assign fetch_go = fetch_pending & fetch_request & ~(replay_read & (replay_pair == fetch_pair));

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      write_hit[pair] = write_valid & (write_pair == 3'(pair));
      replay_hit[pair] = replay_read & (replay_pair == 3'(pair));
      fetch_hit[pair] = fetch_go & (fetch_pair == 3'(pair));
    end
  end

  // register the bank ports
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= write_hit | replay_hit | fetch_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (write_hit[pair])
        bank_addr[pair] <= write_bin[9:2];
      else if (replay_hit[pair])
        bank_addr[pair] <= replay_bin[9:2];
      else if (fetch_hit[pair])
        bank_addr[pair] <= fetch_bin_held[9:2];
    end
  end

  // track replay reads
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_access_select <= '0;
      replay_select <= '0;
      replay_data_valid <= 1'b0;
    end else begin
      replay_access_select <= replay_hit;
      replay_select <= replay_access_select;
      replay_data_valid <= |replay_access_select;
    end
  end

  always_ff @(posedge clk) begin
    replay_access_bin <= replay_bin;
    replay_data_bin <= replay_access_bin;
  end

  // select the replay word
  always_comb begin
    replay_data = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      replay_data |= {96{replay_select[pair]}} & bank_rdata[pair];
  end

  // track the fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_open <= 1'b0;
      fetch_live <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_access_select <= '0;
      fetch_capture_select <= '0;
      fetch_capture <= 1'b0;
      fetch_ack <= 1'b0;
    end else begin
      fetch_open <= (fetch_open & ~fetch_take) | ~fetch_request;
      fetch_live <= (fetch_live | fetch_take) & fetch_request;
      fetch_pending <= fetch_take | (fetch_pending & fetch_request & ~fetch_go);
      fetch_access_select <= fetch_hit;
      fetch_capture_select <= fetch_access_select;
      fetch_capture <= |fetch_access_select;
      fetch_ack <= (fetch_ack | (fetch_capture & fetch_live)) & fetch_request;
    end
  end

  // capture the fetched word
  always_comb begin
    fetch_read_data = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      fetch_read_data |= {96{fetch_capture_select[pair]}} & bank_rdata[pair];
  end

  always_ff @(posedge clk) begin
    if (fetch_capture)
      fetch_data <= fetch_read_data;
  end

  // bank pairs, bits 63:0 low and 95:64 high
  cei_sram_256x64 u_bank_low_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[0][63:0])
  );

  cei_sram_256x32 u_bank_high_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[0][95:64])
  );

  cei_sram_256x64 u_bank_low_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[1][63:0])
  );

  cei_sram_256x32 u_bank_high_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[1][95:64])
  );

  cei_sram_256x64 u_bank_low_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[2][63:0])
  );

  cei_sram_256x32 u_bank_high_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[2][95:64])
  );

  cei_sram_256x64 u_bank_low_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[3][63:0])
  );

  cei_sram_256x32 u_bank_high_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[3][95:64])
  );

  cei_sram_256x64 u_bank_low_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_addr[4]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[4][63:0])
  );

  cei_sram_256x32 u_bank_high_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_addr[4]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[4][95:64])
  );

  cei_sram_256x64 u_bank_low_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_addr[5]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[5][63:0])
  );

  cei_sram_256x32 u_bank_high_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_addr[5]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[5][95:64])
  );

  cei_sram_256x64 u_bank_low_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_addr[6]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[6][63:0])
  );

  cei_sram_256x32 u_bank_high_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_addr[6]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[6][95:64])
  );

  cei_sram_256x64 u_bank_low_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_addr[7]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[7][63:0])
  );

  cei_sram_256x32 u_bank_high_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_addr[7]),
    .wdata   (write_data[95:64]),
    .rdata   (bank_rdata[7][95:64])
  );

  // check that a fetch reads the set active in its access cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |fetch_access_select |-> (fetch_access_select & (active_set ? 8'hf0 : 8'h0f)) != '0)
    else $error("fetch read the inactive set");

  // check that lane writes meet no read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (write_hit & (replay_hit | fetch_hit)) == '0)
    else $error("lane write and bank read on one pair");

endmodule

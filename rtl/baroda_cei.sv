// Baroda-CEI top

module baroda_cei
  import cei_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // west pilot stream
  input  logic        pil_valid,
  input  logic        pil_first,
  input  logic        pil_ypol,
  input  logic [95:0] pil_data,

  // east coefficient stream
  output logic        coef_valid,
  output logic        coef_replay,
  output logic [9:0]  coef_bin,
  output logic [95:0] coef_data,

  // east phase model
  output logic        model_valid,
  output logic [71:0] model_data,

  // east replay request
  input  logic        rpl_req,
  output logic        rpl_busy,

  // north register interface
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // north scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);


  // resets
  logic                     rst;
  logic                     areset;

  // ingest
  logic                     enable;
  logic                     raw_write;
  logic                     raw_column;
  logic [5:0]               raw_addr;
  logic [3:0][27:0]         raw_wdata;
  logic                     pair_accept;
  logic                     pair_drop;
  logic                     err_short;
  logic                     err_long;
  logic                     err_orphan_y;
  logic                     err_repeated_x;
  logic                     err_overrun;

  // smoother and raw banks
  logic                     start;
  logic [2:0]               noise_sel;
  // The sequencer waits on the fit alone, which follows the smoother's stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     smoother_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]               raw_ce;
  logic [7:0]               raw_we;
  logic [7:0][5:0]          raw_bank_addr;
  logic [7:0][27:0]         raw_bank_wdata;
  logic [7:0][27:0]         raw_bank_rdata;
  logic                     entry_valid;
  logic [1:0]               entry_index;
  logic [6:0]               entry_pilot;
  logic [31:0]              entry_data;
  logic [1:0]               smoothed_we;
  logic [6:0]               smoothed_addr;
  logic [63:0]              smoothed_wdata;

  // fit and smoothed banks
  logic [31:0]              conv_thresh;
  logic                     fit_done;
  logic                     feed_done;
  logic [1:0]               smoothed_bank_ce;
  logic [1:0]               smoothed_bank_we;
  logic [1:0][6:0]          smoothed_bank_addr;
  logic [1:0][63:0]         smoothed_bank_wdata;
  logic [1:0][63:0]         smoothed_bank_rdata;
  logic                     fit_model_valid;
  logic [71:0]              fit_model_data;
  logic [31:0]              conv_measure;
  logic                     conv_exceeded;
  logic                     pilot_valid;
  logic [6:0]               pilot_index;
  logic [127:0]             pilot_data;
  logic                     bin_valid;
  logic [9:0]               bin;

  // lanes
  logic                     lane_active;
  logic [15:0]              sigma2;
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0][9:0]    lane_bin;
  logic [LANES-1:0][95:0]   lane_data;

  // coefficient banks
  logic                     commit;
  logic                     active_valid;
  logic                     active_set;
  logic                     write_valid;
  logic [9:0]               write_bin;
  logic                     replay_read;
  logic [9:0]               replay_bin;
  logic                     replay_set;
  logic                     replay_data_valid;
  logic [9:0]               replay_data_bin;
  logic [95:0]              replay_data;
  logic                     fetch_request;
  logic [9:0]               fetch_bin;
  logic                     fetch_ack;
  logic [95:0]              fetch_data;

  // sequencer status
  logic                     set_busy;
  logic                     conv_status;
  logic [4:0]               errors;
  logic [15:0]              set_count;
  logic [15:0]              drop_count;
  logic [71:0]              model;
  logic [31:0]              correction;

  // register levels
  logic                     enable_level;
  logic [2:0]               noise_sel_level;
  logic [15:0]              sigma2_level;
  logic [31:0]              conv_thresh_level;
  logic                     clear_strobe;
  logic [4:0]               clear_mask;

  // synchronize the resets
  cei_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_sync    (rst)
  );

  cei_reset_sync u_axi_reset_sync (
    .clk           (aclk),
    .reset_n_async (aresetn),
    .reset_sync    (areset)
  );

  // west
  cei_ingest u_ingest (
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

  cei_sram_64x28 u_raw_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[0]),
    .we      (raw_we[0]),
    .addr    (raw_bank_addr[0]),
    .wdata   (raw_bank_wdata[0]),
    .rdata   (raw_bank_rdata[0])
  );

  cei_sram_64x28 u_raw_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[1]),
    .we      (raw_we[1]),
    .addr    (raw_bank_addr[1]),
    .wdata   (raw_bank_wdata[1]),
    .rdata   (raw_bank_rdata[1])
  );

  cei_sram_64x28 u_raw_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[2]),
    .we      (raw_we[2]),
    .addr    (raw_bank_addr[2]),
    .wdata   (raw_bank_wdata[2]),
    .rdata   (raw_bank_rdata[2])
  );

  cei_sram_64x28 u_raw_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[3]),
    .we      (raw_we[3]),
    .addr    (raw_bank_addr[3]),
    .wdata   (raw_bank_wdata[3]),
    .rdata   (raw_bank_rdata[3])
  );

  cei_sram_64x28 u_raw_bank_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[4]),
    .we      (raw_we[4]),
    .addr    (raw_bank_addr[4]),
    .wdata   (raw_bank_wdata[4]),
    .rdata   (raw_bank_rdata[4])
  );

  cei_sram_64x28 u_raw_bank_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[5]),
    .we      (raw_we[5]),
    .addr    (raw_bank_addr[5]),
    .wdata   (raw_bank_wdata[5]),
    .rdata   (raw_bank_rdata[5])
  );

  cei_sram_64x28 u_raw_bank_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[6]),
    .we      (raw_we[6]),
    .addr    (raw_bank_addr[6]),
    .wdata   (raw_bank_wdata[6]),
    .rdata   (raw_bank_rdata[6])
  );

  cei_sram_64x28 u_raw_bank_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (raw_ce[7]),
    .we      (raw_we[7]),
    .addr    (raw_bank_addr[7]),
    .wdata   (raw_bank_wdata[7]),
    .rdata   (raw_bank_rdata[7])
  );

  cei_sram_128x64 u_smoothed_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (smoothed_bank_ce[0]),
    .we      (smoothed_bank_we[0]),
    .addr    (smoothed_bank_addr[0]),
    .wdata   (smoothed_bank_wdata[0]),
    .rdata   (smoothed_bank_rdata[0])
  );

  cei_sram_128x64 u_smoothed_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (smoothed_bank_ce[1]),
    .we      (smoothed_bank_we[1]),
    .addr    (smoothed_bank_addr[1]),
    .wdata   (smoothed_bank_wdata[1]),
    .rdata   (smoothed_bank_rdata[1])
  );

  cei_smoother u_smoother (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .noise_sel      (noise_sel),
    .done           (smoother_done),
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

  cei_fit u_fit (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .start               (start),
    .conv_thresh         (conv_thresh),
    .fit_done            (fit_done),
    .feed_done           (feed_done),
    .entry_valid         (entry_valid),
    .entry_index         (entry_index),
    .entry_pilot         (entry_pilot),
    .entry_data          (entry_data),
    .smoothed_we         (smoothed_we),
    .smoothed_addr       (smoothed_addr),
    .smoothed_wdata      (smoothed_wdata),
    .smoothed_bank_ce    (smoothed_bank_ce),
    .smoothed_bank_we    (smoothed_bank_we),
    .smoothed_bank_addr  (smoothed_bank_addr),
    .smoothed_bank_wdata (smoothed_bank_wdata),
    .smoothed_bank_rdata (smoothed_bank_rdata),
    .model_valid         (fit_model_valid),
    .model_data          (fit_model_data),
    .conv_measure        (conv_measure),
    .conv_exceeded       (conv_exceeded),
    .pilot_valid         (pilot_valid),
    .pilot_index         (pilot_index),
    .pilot_data          (pilot_data),
    .bin_valid           (bin_valid),
    .bin                 (bin)
  );

  // lanes
  cei_lane #(
    .LANE (0)
  ) u_lane_0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (lane_active),
    .sigma2      (sigma2),
    .pilot_valid (pilot_valid),
    .pilot_index (pilot_index),
    .pilot_data  (pilot_data),
    .bin_valid   (bin_valid),
    .bin         (bin),
    .out_valid   (lane_valid[0]),
    .out_bin     (lane_bin[0]),
    .out_data    (lane_data[0])
  );

  if (LANES > 1) begin : g_lane_1
    cei_lane #(
      .LANE (1)
    ) u_lane_1 (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .active      (lane_active),
      .sigma2      (sigma2),
      .pilot_valid (pilot_valid),
      .pilot_index (pilot_index),
      .pilot_data  (pilot_data),
      .bin_valid   (bin_valid),
      .bin         (bin),
      .out_valid   (lane_valid[1]),
      .out_bin     (lane_bin[1]),
      .out_data    (lane_data[1])
    );
  end

  // east
  cei_coef u_coef (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .commit            (commit),
    .active_valid      (active_valid),
    .active_set        (active_set),
    .write_valid       (write_valid),
    .write_bin         (write_bin),
    .write_data        (coef_data),
    .replay_read       (replay_read),
    .replay_bin        (replay_bin),
    .replay_set        (replay_set),
    .replay_data_valid (replay_data_valid),
    .replay_data_bin   (replay_data_bin),
    .replay_data       (replay_data),
    .fetch_request     (fetch_request),
    .fetch_bin         (fetch_bin),
    .fetch_ack         (fetch_ack),
    .fetch_data        (fetch_data)
  );

  cei_east u_east (
    .clk               (clk),
    .rst               (rst),
    .lane_valid        (lane_valid),
    .lane_bin          (lane_bin),
    .lane_data         (lane_data),
    .fit_model_valid   (fit_model_valid),
    .fit_model_data    (fit_model_data),
    .pair_accept       (pair_accept),
    .set_busy          (set_busy),
    .active_valid      (active_valid),
    .active_set        (active_set),
    .write_valid       (write_valid),
    .write_bin         (write_bin),
    .replay_read       (replay_read),
    .replay_bin        (replay_bin),
    .replay_set        (replay_set),
    .replay_data_valid (replay_data_valid),
    .replay_data_bin   (replay_data_bin),
    .replay_data       (replay_data),
    .coef_valid        (coef_valid),
    .coef_replay       (coef_replay),
    .coef_bin          (coef_bin),
    .coef_data         (coef_data),
    .model_valid       (model_valid),
    .model_data        (model_data),
    .rpl_req           (rpl_req),
    .rpl_busy          (rpl_busy)
  );

  // control
  cei_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .pair_accept       (pair_accept),
    .pair_drop         (pair_drop),
    .err_short         (err_short),
    .err_long          (err_long),
    .err_orphan_y      (err_orphan_y),
    .err_repeated_x    (err_repeated_x),
    .err_overrun       (err_overrun),
    .fit_done          (fit_done),
    .feed_done         (feed_done),
    .conv_measure      (conv_measure),
    .conv_exceeded     (conv_exceeded),
    .coef_valid        (coef_valid),
    .coef_replay       (coef_replay),
    .coef_bin          (coef_bin),
    .model_data        (model_data),
    .enable_level      (enable_level),
    .noise_sel_level   (noise_sel_level),
    .sigma2_level      (sigma2_level),
    .conv_thresh_level (conv_thresh_level),
    .clear_strobe      (clear_strobe),
    .clear_mask        (clear_mask),
    .enable            (enable),
    .start             (start),
    .noise_sel         (noise_sel),
    .sigma2            (sigma2),
    .conv_thresh       (conv_thresh),
    .set_busy          (set_busy),
    .lane_active       (lane_active),
    .commit            (commit),
    .conv_status       (conv_status),
    .errors            (errors),
    .set_count         (set_count),
    .drop_count        (drop_count),
    .model             (model),
    .correction        (correction)
  );

  cei_axi u_axi (
    .aclk          (aclk),
    .areset        (areset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable_level),
    .noise_sel     (noise_sel_level),
    .sigma2        (sigma2_level),
    .conv_thresh   (conv_thresh_level),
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

  // tie the scan outputs until chains are inserted in layout
  assign scan_out = '0;

  // check the bin depth
  // A bin issued by the feeder must reach the east register as a fresh word exactly
  // LANE_DEPTH + 1 cycles later. A core reset lasts at least 16 cycles, more than half of
  // this window under the 28-cycle limit, so any reset inside it covers its middle cycle.
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(bin_valid && !rst, LANE_DEPTH + 1) && !$past(rst, (LANE_DEPTH + 1) / 2)
      |-> coef_valid && !coef_replay && coef_bin == $past(bin, LANE_DEPTH + 1))
    else $error("bin %0d missed its east register cycle", $past(bin, LANE_DEPTH + 1));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    coef_valid && !coef_replay |-> $past(bin_valid, LANE_DEPTH + 1) && coef_bin == $past(bin, LANE_DEPTH + 1))
    else $error("fresh bin %0d was not issued LANE_DEPTH + 1 cycles before", coef_bin);
  /* verilator lint_on TICKCOUNT */

  assert property (@(posedge clk) FEED_DEPTH + LANE_DEPTH + 1 <= 28)
    else $error("feeder and lane depth exceed 28 cycles");

endmodule

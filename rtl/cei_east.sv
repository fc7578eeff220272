// East output registers and replay

module cei_east
  import cei_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // lane words
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][9:0]   lane_bin,
  input  logic [LANES-1:0][95:0]  lane_data,

  // phase model from the fit
  input  logic                    fit_model_valid,
  input  logic [71:0]             fit_model_data,

  // replay window
  input  logic                    pair_accept,
  input  logic                    set_busy,
  input  logic                    active_valid,
  input  logic                    active_set,

  // coefficient banks
  output logic                    write_valid,
  output logic [9:0]              write_bin,
  output logic                    replay_read,
  output logic [9:0]              replay_bin,
  output logic                    replay_set,
  input  logic                    replay_data_valid,
  input  logic [9:0]              replay_data_bin,
  input  logic [95:0]             replay_data,

  // east ports
  output logic                    coef_valid,
  output logic                    coef_replay,
  output logic [9:0]              coef_bin,
  output logic [95:0]             coef_data,
  output logic                    model_valid,
  output logic [71:0]             model_data,
  input  logic                    rpl_req,
  output logic                    rpl_busy
);

  logic        lane_any;
  logic [9:0]  lane_bin_word;
  logic [95:0] lane_data_word;
  logic        replay_held;
  logic        window_open;
  logic        replay_start;
  logic        replay_last;

  // select the lane word
  always_comb begin
    lane_bin_word = '0;
    lane_data_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bin_word |= {10{lane_valid[lane]}} & lane_bin[lane];
      lane_data_word |= {96{lane_valid[lane]}} & lane_data[lane];
    end
  end

  assign lane_any = |lane_valid;

  // write the word into the next set as it enters the output register
  assign write_valid = lane_any;
  assign write_bin = lane_bin_word;

  // load the coefficient output register
  // Replay data is zero outside its valid cycle, so an OR merges the two sources.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_replay <= 1'b0;
    end else begin
      coef_valid <= lane_any | replay_data_valid;
      coef_replay <= ~lane_any & replay_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    coef_bin <= lane_bin_word | ({10{replay_data_valid}} & replay_data_bin);
    coef_data <= lane_data_word | replay_data;
  end

  // load the model output register
  // The data holds until the next set's model, because the sequencer reads it back at commit.
  always_ff @(posedge clk) begin
    if (rst)
      model_valid <= 1'b0;
    else
      model_valid <= fit_model_valid;
  end

  always_ff @(posedge clk) begin
    if (fit_model_valid)
      model_data <= fit_model_data;
  end

  // open the window between sets
  // The window closes when a pair is accepted rather than at its Y symbol's first beat,
  // because a Y symbol with gaps could otherwise keep it shut for good. A replay that starts
  // as late as the pair's last beat still ends before that set's first fresh word.
  assign window_open = ~set_busy & ~pair_accept;
  assign replay_start = replay_held & window_open & active_valid;
  assign replay_last = coef_valid & coef_replay & (&coef_bin);

  // take and hold a request
  // rpl_req reaches no logic but the two request flops, because the port budget leaves
  // little of the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_busy <= 1'b0;
      replay_held <= 1'b0;
    end else begin
      rpl_busy <= rpl_busy ? ~replay_last : rpl_req;
      replay_held <= replay_held ? ~replay_start : (rpl_req & ~rpl_busy);
    end
  end

  // step through the latched set
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_read <= 1'b0;
      replay_bin <= '0;
    end else begin
      replay_read <= replay_start | (replay_read & ~(&replay_bin));
      if (replay_start)
        replay_bin <= '0;
      else if (replay_read)
        replay_bin <= replay_bin + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start)
      replay_set <= active_set;
  end

  // check that fresh and replay words never meet
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lane_any && replay_data_valid))
    else $error("fresh and replay words in one cycle");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_valid))
    else $error("two lane words in one cycle");

endmodule

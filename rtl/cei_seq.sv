// Set sequencer and status

module cei_seq (
  input  logic         clk,
  input  logic         rst,

  // pair events and framing errors from the ingest
  input  logic         pair_accept,
  input  logic         pair_drop,
  input  logic         err_short,
  input  logic         err_long,
  input  logic         err_orphan_y,
  input  logic         err_repeated_x,
  input  logic         err_overrun,

  // fit progress
  input  logic         fit_done,
  input  logic         feed_done,
  input  logic [31:0]  conv_measure,
  input  logic         conv_exceeded,

  // east output register
  input  logic         coef_valid,
  input  logic         coef_replay,
  input  logic [9:0]   coef_bin,
  input  logic [71:0]  model_data,

  // register levels on aclk
  input  logic         enable_level,
  input  logic [2:0]   noise_sel_level,
  input  logic [15:0]  sigma2_level,
  input  logic [31:0]  conv_thresh_level,
  input  logic         clear_strobe,
  input  logic [4:0]   clear_mask,

  // set control
  output logic         enable,
  output logic         start,
  output logic [2:0]   noise_sel,
  output logic [15:0]  sigma2,
  output logic [31:0]  conv_thresh,
  output logic         set_busy,
  output logic         lane_active,
  output logic         commit,

  // status and readback
  output logic         conv_status,
  output logic [4:0]   errors,
  output logic [15:0]  set_count,
  output logic [15:0]  drop_count,
  output logic [71:0]  model,
  output logic [31:0]  correction
);

  logic        set_start;
  logic        last_fresh;
  logic        feed_seen;
  logic        words_seen;
  logic        feed_over;
  logic        words_over;
  logic        clear_seen;
  logic [4:0]  clear;
  logic [4:0]  events;

  // copy the enable level
  // This copy has no reset, so a symbol in the first cycle after the core reset already
  // sees the register's value.
  always_ff @(posedge clk)
    enable <= enable_level;

  // start a set on an accepted pair
  assign set_start = pair_accept & ~set_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      noise_sel <= 3'd3;
      sigma2 <= 16'h0100;
      conv_thresh <= 32'h0000_1000;
    end else begin
      start <= set_start;
      if (set_start) begin
        noise_sel <= noise_sel_level;
        sigma2 <= sigma2_level;
        conv_thresh <= conv_thresh_level;
      end
    end
  end

  // wait for the feeder and the last fresh word
  assign last_fresh = coef_valid & ~coef_replay & (&coef_bin);
  assign feed_over = feed_seen | feed_done;
  assign words_over = words_seen | last_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= 1'b0;
      feed_seen <= 1'b0;
      words_seen <= 1'b0;
      lane_active <= 1'b0;
      commit <= 1'b0;
    end else begin
      set_busy <= set_busy ? ~commit : pair_accept;
      feed_seen <= set_busy & ~commit & feed_over;
      words_seen <= set_busy & ~commit & words_over;
      lane_active <= set_busy & ~commit & (lane_active | fit_done);
      commit <= set_busy & ~commit & feed_over & words_over;
    end
  end

  // read back the completed set
  // The fit holds pass 4's measure until the next set's first correction, and the east
  // register holds the model until the next set's model, both long after the commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      model <= '0;
      correction <= '0;
      conv_status <= 1'b0;
      set_count <= '0;
    end else if (commit) begin
      model <= model_data;
      correction <= conv_measure;
      conv_status <= conv_exceeded;
      set_count <= set_count + 16'd1;
    end
  end

  // count dropped pairs
  always_ff @(posedge clk) begin
    if (rst)
      drop_count <= '0;
    else if (pair_drop)
      drop_count <= drop_count + 16'd1;
  end

  // clear status bits once a write
  // The strobe lasts one aclk cycle, two of clk. Only its first clk cycle clears, so an
  // event in the second one is kept.
  assign events = {err_overrun, err_repeated_x, err_orphan_y, err_long, err_short};
  assign clear = clear_mask & {5{clear_strobe & ~clear_seen}};

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
      errors <= '0;
    end else begin
      clear_seen <= clear_strobe;
      errors <= (errors & ~clear) | events;
    end
  end

  // check that no pair arrives during a set
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_accept && set_busy))
    else $error("pair accepted during a set");

endmodule

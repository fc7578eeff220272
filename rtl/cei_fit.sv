// Phase fit and pilot feeder

module cei_fit
  import cei_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // set control
  input  logic              start,
  input  logic [31:0]       conv_thresh,
  output logic              fit_done,
  output logic              feed_done,

  // smoothed entry stream from the smoother
  input  logic              entry_valid,
  input  logic [1:0]        entry_index,
  input  logic [6:0]        entry_pilot,
  input  logic [31:0]       entry_data,

  // smoothed bank write requests from the smoother
  input  logic [1:0]        smoothed_we,
  input  logic [6:0]        smoothed_addr,
  input  logic [63:0]       smoothed_wdata,

  // smoothed bank ports
  output logic [1:0]        smoothed_bank_ce,
  output logic [1:0]        smoothed_bank_we,
  output logic [1:0][6:0]   smoothed_bank_addr,
  output logic [1:0][63:0]  smoothed_bank_wdata,
  input  logic [1:0][63:0]  smoothed_bank_rdata,

  // phase model
  output logic              model_valid,
  output logic [71:0]       model_data,
  output logic [31:0]       conv_measure,
  output logic              conv_exceeded,

  // pilot feed to the lanes
  output logic              pilot_valid,
  output logic [6:0]        pilot_index,
  output logic [127:0]      pilot_data,

  // bin issue to the lanes
  output logic              bin_valid,
  output logic [9:0]        bin
);

  localparam int LAST_PASS = 3;
  localparam int CORDIC_STAGES = 15;

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd8388607)
      return 24'sd8388607;
    if (value < -25'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 24'(-value) : value;
  endfunction

  logic               fit_clk;
  logic               restart;

  // set control
  logic               busy;
  logic [1:0]         pass;
  logic               streaming;
  logic [6:0]         stream_count;
  logic               reading;
  logic               feeding;
  logic [6:0]         read_pointer;
  logic               bank_read;
  logic               feed_read;
  logic               read_returned;
  logic               feed_first;
  logic               feed_second;
  logic               feed_third;
  logic               model_updated;
  logic               phase_loading;
  logic               pass_ready;
  logic               next_pass;
  logic               feed_start;

  // multiplier operands {im, re}: a times b for H_xx H_yy, H_xy H_yx or entry times phasor
  // Each a is held twice, one copy for the products with the high byte of b and one for the
  // low, and each b twice, one copy for the products with the real part of a and one for the
  // imaginary. The copies halve the fan-out of the operands.
  logic [1:0][31:0]   operand_a [2];
  logic [1:0][31:0]   operand_b [2];
  logic               operand_valid;
  logic               partial_valid;
  logic               product_load;
  logic signed [23:0] product_high [2][4];
  logic signed [23:0] product_low [2][4];

  // pass datapath
  logic               det_valid;
  logic signed [33:0] det_re;
  logic signed [33:0] det_im;
  logic [4:0]         shift;
  logic               angle_valid;
  logic [15:0]        angle;
  logic               shared_done;
  logic               phasor_valid;
  logic [31:0]        phasor;
  logic [15:0]        phase;
  logic               issue;
  logic               sums_done;
  logic signed [31:0] residual_sum;
  logic signed [39:0] double_sum;
  logic signed [43:0] triple_sum;
  logic               correction_done;
  logic signed [23:0] correction_c0;
  logic signed [23:0] correction_c1;
  logic signed [23:0] correction_c2;

  // model
  logic signed [23:0] c0;
  logic signed [23:0] c1;
  logic signed [23:0] c2;

  // gate the clock between sets
  cei_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // a start abandons whatever runs and begins from the zero model
  assign restart = rst | start;

  // set sequence
  assign feed_read = feeding & shared_done;
  assign bank_read = reading | feed_read;
  assign next_pass = pass_ready && pass != 2'(LAST_PASS);
  assign feed_start = pass_ready && pass == 2'(LAST_PASS);

  always_ff @(posedge fit_clk) begin
    if (restart) begin
      busy <= start;
      pass <= '0;
      streaming <= start;
      stream_count <= '0;
      reading <= 1'b0;
      feeding <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (feed_done)
        busy <= 1'b0;

      // pass 1 takes the smoother's stream
      if (streaming && entry_valid && entry_index == 2'd3) begin
        stream_count <= stream_count + 7'd1;
        if (stream_count == 7'd127)
          streaming <= 1'b0;
      end

      // passes 2 to 4 read both banks, one pilot a cycle
      if (next_pass) begin
        pass <= pass + 2'd1;
        reading <= 1'b1;
        read_pointer <= '0;
      end else if (feed_start) begin
        feeding <= 1'b1;
        read_pointer <= '0;
      end else if (bank_read) begin
        read_pointer <= read_pointer + 7'd1;
        if (read_pointer == 7'd127)
          reading <= 1'b0;
      end

      if (feed_done)
        feeding <= 1'b0;
    end
  end

  // pulses after each correction
  always_ff @(posedge fit_clk) begin
    if (restart) begin
      model_updated <= 1'b0;
      phase_loading <= 1'b0;
      pass_ready <= 1'b0;
      model_valid <= 1'b0;
    end else begin
      model_updated <= correction_done;
      phase_loading <= model_updated;
      pass_ready <= phase_loading;
      model_valid <= model_updated && pass == 2'(LAST_PASS);
    end
  end

  assign fit_done = model_valid;

  // smoothed banks, the smoother writes during pass 1 only
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign smoothed_bank_ce[bank] = smoothed_we[bank] | bank_read;
    assign smoothed_bank_we[bank] = smoothed_we[bank];
    assign smoothed_bank_addr[bank] = smoothed_we[bank] ? smoothed_addr : read_pointer;
    assign smoothed_bank_wdata[bank] = smoothed_wdata;
  end

  // load the multiplier operands
  // The feeder takes entries H_xx and H_xy in the cycle after the read and H_yx and H_yy in the
  // next, from the same read data: the macro holds its output because no access follows a read
  // for at least one cycle.
  always_ff @(posedge fit_clk) begin
    if (streaming && entry_valid) begin
      case (entry_index)
        2'd0: operand_a[0] <= {2{entry_data}};
        2'd1: operand_b[1] <= {2{entry_data}};
        2'd2: operand_a[1] <= {2{entry_data}};
        default: operand_b[0] <= {2{entry_data}};
      endcase
    end else if (read_returned) begin
      operand_a[0] <= {2{smoothed_bank_rdata[0][31:0]}};
      operand_a[1] <= {2{smoothed_bank_rdata[1][31:0]}};
      if (!feeding) begin
        operand_b[0] <= {2{smoothed_bank_rdata[1][63:32]}};
        operand_b[1] <= {2{smoothed_bank_rdata[0][63:32]}};
      end
    end else if (feed_first) begin
      operand_a[0] <= {2{smoothed_bank_rdata[0][63:32]}};
      operand_a[1] <= {2{smoothed_bank_rdata[1][63:32]}};
    end
    if (phasor_valid) begin
      operand_b[0] <= {2{phasor}};
      operand_b[1] <= {2{phasor}};
    end
  end

  always_ff @(posedge fit_clk) begin
    if (restart) begin
      read_returned <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_second <= 1'b0;
      feed_third <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      read_returned <= bank_read;
      operand_valid <= (streaming && entry_valid && entry_index == 2'd3) || (read_returned && !feeding);
      partial_valid <= operand_valid;
      feed_first <= read_returned && feeding;
      feed_second <= feed_first;
      feed_third <= feed_second;
      pilot_valid <= feed_third;
    end
  end

  // multiply, first half
  // The normalize stage takes the products in the cycle after operand_valid, and the
  // derotation takes them at feed_second and feed_third.
  assign product_load = operand_valid | feed_first | feed_second;

  for (genvar unit = 0; unit < 2; unit++) begin : g_multiply
    cei_fit_complex_multiply u_multiply (
      .clk      (fit_clk),
      .load     (product_load),
      .a_high   (operand_a[unit][1]),
      .a_low    (operand_a[unit][0]),
      .b_for_re (operand_b[unit][1]),
      .b_for_im (operand_b[unit][0]),
      .high     (product_high[unit]),
      .low      (product_low[unit])
    );
  end

  // determinant and shift
  cei_fit_normalize u_normalize (
    .clk           (fit_clk),
    .rst           (restart),
    .partial_valid (partial_valid),
    .left_high     (product_high[0]),
    .left_low      (product_low[0]),
    .right_high    (product_high[1]),
    .right_low     (product_low[1]),
    .det_valid     (det_valid),
    .det_re        (det_re),
    .det_im        (det_im),
    .shift         (shift)
  );

  // angle of the determinant, or the feeder's phasor
  cei_fit_cordic #(
    .STAGES (CORDIC_STAGES)
  ) u_cordic (
    .clk          (fit_clk),
    .rst          (restart),
    .rotation     (feeding),
    .det_valid    (det_valid),
    .det_re       (det_re),
    .det_im       (det_im),
    .shift        (shift),
    .phase_valid  (issue),
    .phase        (phase),
    .angle_valid  (angle_valid),
    .angle        (angle),
    .shared_done  (shared_done),
    .phasor_valid (phasor_valid),
    .phasor       (phasor)
  );

  // model phase, stepped as each pilot meets it
  cei_fit_phase u_phase (
    .clk   (fit_clk),
    .rst   (restart),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2),
    .clear (start),
    .load  (model_updated),
    .step  (angle_valid | issue),
    .phase (phase)
  );

  // residual and sums
  cei_fit_residual u_residual (
    .clk          (fit_clk),
    .rst          (restart),
    .clear        (start | next_pass),
    .unwrap       (pass == 2'd0),
    .angle_valid  (angle_valid),
    .angle        (angle),
    .phase        (phase),
    .sums_done    (sums_done),
    .residual_sum (residual_sum),
    .double_sum   (double_sum),
    .triple_sum   (triple_sum)
  );

  // correction
  cei_fit_correct u_correct (
    .clk           (fit_clk),
    .rst           (restart),
    .start         (sums_done),
    .residual_sum  (residual_sum),
    .double_sum    (double_sum),
    .triple_sum    (triple_sum),
    .done          (correction_done),
    .correction_c0 (correction_c0),
    .correction_c1 (correction_c1),
    .correction_c2 (correction_c2)
  );

  // update the model, c0 wraps and c1, c2 saturate
  always_ff @(posedge fit_clk) begin
    if (start) begin
      c0 <= '0;
      c1 <= '0;
      c2 <= '0;
    end else if (correction_done) begin
      c0 <= c0 + correction_c0;
      c1 <= saturate(25'(c1) + 25'(correction_c1));
      c2 <= saturate(25'(c2) + 25'(correction_c2));
      conv_measure <= 32'(magnitude(correction_c0)) + (32'(magnitude(correction_c1)) << 7)
                    + (32'(magnitude(correction_c2)) << 6);
    end
  end

  always_ff @(posedge fit_clk) begin
    if (rst)
      conv_exceeded <= 1'b0;
    else if (model_updated)
      conv_exceeded <= conv_measure > conv_thresh;
  end

  assign model_data = {c2, c1, c0};

  // feeder schedule and bins
  cei_fit_feeder #(
    .ISSUE_TO_READ (CORDIC_STAGES + 1)
  ) u_feeder (
    .clk       (fit_clk),
    .rst       (restart),
    .start     (feed_start),
    .issue     (issue),
    .bin_valid (bin_valid),
    .bin       (bin),
    .done      (feed_done)
  );

  // derotated pilots
  cei_fit_derotate u_derotate (
    .clk          (fit_clk),
    .left_high    (product_high[0]),
    .left_low     (product_low[0]),
    .right_high   (product_high[1]),
    .right_low    (product_low[1]),
    .write_first  (feed_second),
    .write_second (feed_third),
    .pilot_data   (pilot_data)
  );

  always_ff @(posedge fit_clk) begin
    if (restart)
      pilot_index <= '0;
    else if (pilot_valid)
      pilot_index <= pilot_index + 7'd1;
  end

`ifndef SYNTHESIS
  logic [10:0] bins_issued;

  assign bins_issued = 11'(bin) + 11'(bin_valid);

  // a start comes only between sets
  assert property (@(posedge clk) disable iff (rst) start |-> !busy)
    else $error("fit: start during a set");

  // the smoother's stream runs in pilot order
  assert property (@(posedge clk) disable iff (rst)
    streaming && entry_valid |-> entry_pilot == stream_count)
    else $error("fit: entry of pilot %0d where pilot %0d was due", entry_pilot, stream_count);

  // the smoother's writes end before pass 2 reads the banks
  assert property (@(posedge clk) disable iff (rst)
    |smoothed_we |-> busy && pass == 2'd0 && !bank_read)
    else $error("fit: smoothed bank write outside pass 1");

  // no access in the cycle after a feeder read, whose data is taken twice
  assert property (@(posedge clk) disable iff (rst) feed_read |=> !(|smoothed_bank_ce))
    else $error("fit: smoothed bank access right after a feeder read");

  // FEED_DEPTH from a feeder read to pilot_valid
  assert property (@(posedge clk) disable iff (rst) pilot_valid == $past(feed_read, FEED_DEPTH))
    else $error("fit: feed depth, pilot_valid is not FEED_DEPTH cycles after a read");

  // pilot q comes before the issue of bin 8(q - 1), bin 0 for q = 0
  assert property (@(posedge clk) disable iff (rst)
    pilot_valid |-> bins_issued <= (pilot_index == 7'd0 ? 11'd0 : 11'({pilot_index - 7'd1, 3'd0})))
    else $error("fit: pilot window, pilot %0d after the issue of bin %0d", pilot_index, 8 * (pilot_index - 1));

  // pilot q comes no earlier than the issue of bin 8q - 14
  assert property (@(posedge clk) disable iff (rst)
    pilot_valid && pilot_index >= 7'd2 |-> bins_issued >= 11'({pilot_index, 3'd0}) - 11'd13)
    else $error("fit: pilot window, pilot %0d before the issue of bin %0d", pilot_index, 8 * pilot_index - 14);
`endif

endmodule

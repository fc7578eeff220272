// Fit unit testbench

module cei_fit_tb;
  import cei_pkg::*;

  localparam int MAX_SETS = 64;
  localparam int BIN_PERIOD = 2 / LANES;
  localparam int SET_TIMEOUT = 20000;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test
  logic              start = 1'b0;
  logic [31:0]       conv_thresh = '0;
  logic              fit_done;
  logic              feed_done;
  logic              entry_valid = 1'b0;
  logic [1:0]        entry_index = '0;
  logic [6:0]        entry_pilot = '0;
  logic [31:0]       entry_data = '0;
  logic [1:0]        smoothed_we = '0;
  logic [6:0]        smoothed_addr = '0;
  logic [63:0]       smoothed_wdata = '0;
  logic [1:0]        smoothed_bank_ce;
  logic [1:0]        smoothed_bank_we;
  logic [1:0][6:0]   smoothed_bank_addr;
  logic [1:0][63:0]  smoothed_bank_wdata;
  logic [1:0][63:0]  smoothed_bank_rdata;
  logic              model_valid;
  logic [71:0]       model_data;
  logic [31:0]       conv_measure;
  logic              conv_exceeded;
  logic              pilot_valid;
  logic [6:0]        pilot_index;
  logic [127:0]      pilot_data;
  logic              bin_valid;
  logic [9:0]        bin;

  cei_fit dut (.*);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    cei_sram_128x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (smoothed_bank_ce[bank]),
      .we      (smoothed_bank_we[bank]),
      .addr    (smoothed_bank_addr[bank]),
      .wdata   (smoothed_bank_wdata[bank]),
      .rdata   (smoothed_bank_rdata[bank])
    );
  end

  // vectors
  logic [31:0]  entry_words [MAX_SETS * 512];
  logic [31:0]  thresholds [MAX_SETS];
  logic [7:0]   controls [MAX_SETS];
  logic [71:0]  forced_models [MAX_SETS];
  logic [71:0]  expected_det [MAX_SETS * 128];
  logic [59:0]  expected_vector [MAX_SETS * 128];
  logic [15:0]  expected_angle [MAX_SETS * 128];
  logic [23:0]  expected_residual [MAX_SETS * 512];
  logic [119:0] expected_sums [MAX_SETS * 4];
  logic [71:0]  expected_correction [MAX_SETS * 4];
  logic [71:0]  expected_pass_model [MAX_SETS * 4];
  logic [71:0]  expected_model [MAX_SETS];
  logic [35:0]  expected_status [MAX_SETS];
  logic [127:0] expected_pilot [MAX_SETS * 128];

  string vectors;
  int    sets;
  int    seed;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input logic [127:0] actual, input logic [127:0] expected, input string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s: %h, expected %h", what, actual, expected));
  endtask

  // per-set progress, written by the monitors
  int  set_index = -1;
  int  det_count;
  int  start_count;
  int  angle_count;
  int  residual_count;
  int  sums_count;
  int  correction_count;
  int  update_count;
  int  model_count;
  int  pilot_count;
  int  bin_count;
  int  done_count;
  int  start_cycle;
  int  last_entry_cycle;
  int  fit_done_cycle;
  int  first_bin_cycle;
  int  feed_done_cycle;
  int  pilot_cycle [128];
  int  bin_cycle [1024];
  logic [71:0] force_value;

  // drive inputs just after a rising edge, clear of every sampling edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // one set: stream with the smoother's bank writes, force the model if asked, wait for the feed
  task automatic run_set(input int number);
    int gaps;
    int base;
    logic [31:0] word;

    set_index = number;
    det_count = 0;
    start_count = 0;
    angle_count = 0;
    residual_count = 0;
    sums_count = 0;
    correction_count = 0;
    update_count = 0;
    model_count = 0;
    pilot_count = 0;
    bin_count = 0;
    done_count = 0;
    gaps = int'(controls[number][3:0]);
    base = 512 * number;

    next_cycle();
    conv_thresh = thresholds[number];
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    repeat (8 + $urandom_range(0, 12)) next_cycle();

    for (int p = 0; p < 128; p++) begin
      if (gaps >= 1)
        repeat ($urandom_range(0, 3)) begin
          entry_valid = 1'b0;
          smoothed_we = '0;
          next_cycle();
        end
      for (int index = 0; index < 4; index++) begin
        if (gaps == 2 && index > 0)
          repeat ($urandom_range(0, 1)) begin
            entry_valid = 1'b0;
            smoothed_we = '0;
            next_cycle();
          end
        word = entry_words[base + 4 * p + index];
        entry_valid = 1'b1;
        entry_index = 2'(index);
        entry_pilot = 7'(p);
        entry_data = word;
        smoothed_we = index == 1 ? 2'b01 : index == 3 ? 2'b10 : 2'b00;
        smoothed_addr = 7'(p);
        smoothed_wdata = index == 1 ? {entry_words[base + 4 * p + 1], entry_words[base + 4 * p]}
                                     : {entry_words[base + 4 * p + 3], entry_words[base + 4 * p + 2]};
        next_cycle();
      end
    end
    entry_valid = 1'b0;
    smoothed_we = '0;

    if (controls[number][4]) begin
      @(negedge clk iff (dut.model_updated && dut.pass == 2'd3));
      #1;
      force_value = forced_models[number];
      force dut.c0 = force_value[23:0];
      force dut.c1 = force_value[47:24];
      force dut.c2 = force_value[71:48];
    end

    fork
      begin
        @(posedge clk iff (done_count == 1));
      end
      begin
        repeat (SET_TIMEOUT) @(posedge clk);
        fail($sformatf("set %0d timed out", number));
      end
    join_any
    disable fork;
    release dut.c0;
    release dut.c1;
    release dut.c2;
    repeat ($urandom_range(1, 6)) next_cycle();
  endtask

  // a set cut short by a core reset of the minimum length, after which every output is idle
  task automatic reset_in_set(input int number, input int cut);
    int base;
    int elapsed;

    set_index = -1;
    base = 512 * number;
    next_cycle();
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    elapsed = 1;
    for (int entry = 0; entry < 512 && elapsed < cut; entry++) begin
      entry_valid = 1'b1;
      entry_index = 2'(entry % 4);
      entry_pilot = 7'(entry / 4);
      entry_data = entry_words[base + entry];
      smoothed_we = entry % 4 == 1 ? 2'b01 : entry % 4 == 3 ? 2'b10 : 2'b00;
      smoothed_addr = 7'(entry / 4);
      smoothed_wdata = entry % 2 == 1 ? {entry_words[base + entry], entry_words[base + entry - 1]} : '0;
      next_cycle();
      elapsed++;
    end
    entry_valid = 1'b0;
    smoothed_we = '0;
    while (elapsed < cut) begin
      next_cycle();
      elapsed++;
    end

    $display("core reset %0d cycles into a set", cut);
    rst = 1'b1;
    repeat (16) begin
      next_cycle();
      check_idle("in reset");
    end
    rst = 1'b0;
    repeat (4) begin
      next_cycle();
      check_idle("after reset");
    end
  endtask

  task automatic check_idle(input string when);
    checks++;
    if (fit_done || feed_done || model_valid || pilot_valid || bin_valid || smoothed_bank_ce != 2'b00)
      fail($sformatf("outputs not idle %s", when));
  endtask

  // monitors sample at the falling edge, between the design's rising edges
  always @(negedge clk) begin
    if (!rst && set_index >= 0) begin
      int p;

      // stream marks
      if (start)
        start_cycle = cycle;
      if (entry_valid && entry_index == 2'd3 && entry_pilot == 7'd127)
        last_entry_cycle = cycle;

      // CORDIC start, in pilot order
      if (dut.u_cordic.stage_valid[0] && !dut.feeding) begin
        logic signed [19:0] x;
        logic signed [19:0] y;
        p = set_index * 128 + start_count % 128;
        x = expected_vector[p][19:0];
        y = expected_vector[p][39:20];
        check(128'(dut.u_cordic.stage_state[0]),
              128'({x < 0 ? -x : x, x < 0 ? -y : y, x < 0 ? 16'h8000 : 16'h0000}),
              $sformatf("set %0d CORDIC start %0d", set_index, start_count));
        start_count++;
      end

      // determinant and shift, the same in every pass
      if (dut.det_valid) begin
        p = set_index * 128 + det_count % 128;
        check(128'($signed(dut.det_re)), 128'($signed(expected_det[p][35:0])), $sformatf("set %0d det re %0d", set_index, det_count));
        check(128'($signed(dut.det_im)), 128'($signed(expected_det[p][71:36])), $sformatf("set %0d det im %0d", set_index, det_count));
        check(128'(dut.shift), 128'(expected_vector[p][59:40]), $sformatf("set %0d shift %0d", set_index, det_count));
        det_count++;
      end

      // angle, residual, sums, corrections and model of each pass
      if (dut.angle_valid) begin
        check(128'(dut.angle), 128'(expected_angle[set_index * 128 + angle_count % 128]),
              $sformatf("set %0d angle %0d", set_index, angle_count));
        angle_count++;
      end
      if (dut.u_residual.residual_valid) begin
        check(128'(dut.u_residual.residual[23:0]), 128'(expected_residual[set_index * 512 + residual_count]),
              $sformatf("set %0d residual %0d", set_index, residual_count));
        residual_count++;
      end
      if (dut.u_correct.running && dut.u_correct.step == 4'd0) begin
        logic [119:0] sums;
        sums = expected_sums[set_index * 4 + sums_count];
        check(128'(dut.residual_sum[31:0]), 128'(sums[31:0]), $sformatf("set %0d pass %0d S0", set_index, sums_count));
        check(128'(dut.u_correct.multiplicand_s1[39:0]), 128'(sums[71:32]), $sformatf("set %0d pass %0d S1", set_index, sums_count));
        check(128'(dut.u_correct.multiplicand_s2[44:0]), 128'(sums[116:72]), $sformatf("set %0d pass %0d S2", set_index, sums_count));
        sums_count++;
      end
      if (dut.correction_done) begin
        check(128'({dut.correction_c2, dut.correction_c1, dut.correction_c0}),
              128'(expected_correction[set_index * 4 + correction_count]),
              $sformatf("set %0d pass %0d correction", set_index, correction_count));
        correction_count++;
      end
      if (dut.model_updated) begin
        check(128'(model_data), 128'(expected_pass_model[set_index * 4 + update_count]),
              $sformatf("set %0d pass %0d model", set_index, update_count));
        update_count++;
      end

      // final model and status
      if (model_valid !== fit_done)
        fail("model_valid and fit_done differ");
      if (model_valid) begin
        check(128'(model_data), 128'(expected_model[set_index]), $sformatf("set %0d model_data", set_index));
        check(128'({conv_exceeded, conv_measure}), 128'(expected_status[set_index][32:0]),
              $sformatf("set %0d conv_exceeded and conv_measure", set_index));
        if (update_count != 4 || model_count != 0)
          fail($sformatf("set %0d model_valid after %0d updates", set_index, update_count));
        model_count++;
        fit_done_cycle = cycle;
      end

      // derotated pilots
      if (pilot_valid) begin
        if (model_count != 1 || pilot_count >= 128)
          fail($sformatf("set %0d pilot_valid out of place", set_index));
        else begin
          check(128'(pilot_index), 128'(pilot_count), $sformatf("set %0d pilot_index", set_index));
          check(pilot_data, expected_pilot[set_index * 128 + pilot_count], $sformatf("set %0d pilot %0d", set_index, pilot_count));
          pilot_cycle[pilot_count] = cycle;
        end
        pilot_count++;
      end

      // bins in order at the lane rate
      if (bin_valid) begin
        if (model_count != 1 || bin_count >= 1024)
          fail($sformatf("set %0d bin_valid out of place", set_index));
        else begin
          check(128'(bin), 128'(bin_count), $sformatf("set %0d bin", set_index));
          if (bin_count == 0)
            first_bin_cycle = cycle;
          else if (cycle - bin_cycle[bin_count - 1] != BIN_PERIOD)
            fail($sformatf("set %0d bin %0d issued %0d cycles after the last", set_index, bin_count,
                           cycle - bin_cycle[bin_count - 1]));
          bin_cycle[bin_count] = cycle;
        end
        bin_count++;
      end

      // end of the feed and the delivery window of every pilot
      if (feed_done) begin
        feed_done_cycle = cycle;
        if (bin_count != 1024 || pilot_count != 128 || cycle != bin_cycle[1023] + 1)
          fail($sformatf("set %0d feed_done with %0d bins and %0d pilots", set_index, bin_count, pilot_count));
        else
          for (int q = 0; q < 128; q++) begin
            checks++;
            if (pilot_cycle[q] >= bin_cycle[q == 0 ? 0 : 8 * (q - 1)])
              fail($sformatf("set %0d pilot %0d not before bin %0d", set_index, q, q == 0 ? 0 : 8 * (q - 1)));
            if (q >= 2 && pilot_cycle[q] < bin_cycle[8 * q - 14])
              fail($sformatf("set %0d pilot %0d before bin %0d", set_index, q, 8 * q - 14));
          end
        if (det_count != 512 || start_count != 512 || angle_count != 512 || residual_count != 512
            || correction_count != 4)
          fail($sformatf("set %0d counts det %0d start %0d angle %0d residual %0d correction %0d", set_index,
                         det_count, start_count, angle_count, residual_count, correction_count));
        $display("set %0d: stream end to fit_done %0d, fit_done to first bin %0d, start to fit_done %0d, start to feed_done %0d cycles",
                 set_index, fit_done_cycle - last_entry_cycle, first_bin_cycle - fit_done_cycle,
                 fit_done_cycle - start_cycle, feed_done_cycle - start_cycle);
        done_count++;
      end
    end
  end

  // hold checks
  // Each group must keep its value across a rising edge at which its stage took no item. A
  // pipeline copy whose input only changes with an item would reload an equal value, so the
  // dead registers of the datapath are filled with random values between items, and a copy
  // that loads without an item then changes too. The outputs are still checked, so a read of
  // a dead register fails the run as well.
  localparam int HOLD_WIDTH = 384;

`define HOLD_CHECK(label, held, load) \
  if (1) begin : label \
    logic [HOLD_WIDTH-1:0] previous; \
    logic                  loaded; \
    bit                    armed = 1'b0; \
    always @(negedge clk) begin \
      if (armed && !rst) begin \
        checks++; \
        if (!loaded && HOLD_WIDTH'(held) !== previous) \
          fail($sformatf("%m changed while its stage took no item")); \
      end \
      #2; \
      previous = HOLD_WIDTH'(held); \
      loaded = load; \
      armed = !rst; \
    end \
  end

  `HOLD_CHECK(hold_products,
              {dut.product_high[0][0], dut.product_high[0][1], dut.product_high[0][2], dut.product_high[0][3],
               dut.product_high[1][0], dut.product_high[1][1], dut.product_high[1][2], dut.product_high[1][3],
               dut.product_low[0][0], dut.product_low[0][1], dut.product_low[0][2], dut.product_low[0][3],
               dut.product_low[1][0], dut.product_low[1][1], dut.product_low[1][2], dut.product_low[1][3]},
              dut.operand_valid || dut.feed_first || dut.feed_second)
  `HOLD_CHECK(hold_sum, {dut.u_normalize.sum_re, dut.u_normalize.sum_im}, dut.u_normalize.partial_valid)
  `HOLD_CHECK(hold_det, {dut.u_normalize.det_re, dut.u_normalize.det_im, dut.u_normalize.shift},
              dut.u_normalize.sum_valid)
  `HOLD_CHECK(hold_shifted, {dut.u_cordic.shifted_re, dut.u_cordic.shifted_im, dut.u_cordic.shifted_negative},
              dut.u_cordic.det_valid)
  `HOLD_CHECK(hold_stage_0, {dut.u_cordic.stage_state[0], dut.u_cordic.stage_turn[0], dut.u_cordic.stage_flip[0]},
              dut.u_cordic.rotation ? dut.u_cordic.phase_valid : dut.u_cordic.shifted_valid)
  `HOLD_CHECK(hold_tail, {dut.u_cordic.tail_x_raw, dut.u_cordic.tail_y_raw, dut.u_cordic.tail_flip},
              dut.u_cordic.stage_valid[15] && dut.u_cordic.stage_rotation[15])
  `HOLD_CHECK(hold_theta, dut.u_residual.theta, dut.u_residual.angle_valid)
  `HOLD_CHECK(hold_digit,
              {dut.u_correct.digit[0], dut.u_correct.digit[1], dut.u_correct.digit[2], dut.u_correct.digit[3],
               dut.u_correct.digit[4], dut.u_correct.digit[5], dut.u_correct.digit[6], dut.u_correct.digit[7],
               dut.u_correct.digit[8], dut.u_correct.digit[9]},
              dut.u_correct.forming[1] || dut.u_correct.running)
  `HOLD_CHECK(hold_pair,
              {dut.u_correct.pair_c00, dut.u_correct.pair_c02, dut.u_correct.pair_c11, dut.u_correct.pair_c22,
               dut.u_correct.pair_c20},
              dut.u_correct.running)

  for (genvar stage = 1; stage < 16; stage++) begin : g_hold_stage
    `HOLD_CHECK(hold_stage,
                {dut.u_cordic.stage_state[stage], dut.u_cordic.stage_turn[stage], dut.u_cordic.stage_flip[stage]},
                dut.u_cordic.stage_valid[stage - 1])
  end

`undef HOLD_CHECK

  // fill the dead registers after the checks have sampled them
  // The values are drawn ahead of each force, since the forced expression is evaluated
  // again until the release.
  logic [127:0] fill [8];

  always @(negedge clk) begin
    #1;
    for (int index = 0; index < 8; index++)
      fill[index] = {$urandom, $urandom, $urandom, $urandom};
    if (!rst) begin
      if (!dut.u_normalize.sum_valid) begin
        force dut.u_normalize.sum_re = fill[0][33:0];
        force dut.u_normalize.sum_im = fill[0][67:34];
        release dut.u_normalize.sum_re;
        release dut.u_normalize.sum_im;
      end
      if (!dut.u_normalize.det_valid) begin
        force dut.u_normalize.det_re = fill[1][33:0];
        force dut.u_normalize.det_im = fill[1][67:34];
        force dut.u_normalize.shift = fill[1][72:68];
        release dut.u_normalize.det_re;
        release dut.u_normalize.det_im;
        release dut.u_normalize.shift;
      end
      if (!dut.u_cordic.shifted_valid) begin
        force dut.u_cordic.shifted_re = fill[2][19:0];
        force dut.u_cordic.shifted_im = fill[2][39:20];
        force dut.u_cordic.shifted_negative = fill[2][40];
        release dut.u_cordic.shifted_re;
        release dut.u_cordic.shifted_im;
        release dut.u_cordic.shifted_negative;
      end
      if (!dut.u_cordic.tail_valid) begin
        force dut.u_cordic.tail_x_raw = fill[3][19:0];
        force dut.u_cordic.tail_y_raw = fill[3][39:20];
        force dut.u_cordic.tail_flip = fill[3][40];
        release dut.u_cordic.tail_x_raw;
        release dut.u_cordic.tail_y_raw;
        release dut.u_cordic.tail_flip;
      end
      if (!dut.u_residual.theta_valid) begin
        force dut.u_residual.theta = fill[4][15:0];
        release dut.u_residual.theta;
      end
      if (!(dut.u_correct.running && dut.u_correct.step != 4'd0)) begin
        force dut.u_correct.pair_c00 = fill[5][39:0];
        force dut.u_correct.pair_c02 = fill[5][87:40];
        force dut.u_correct.pair_c11 = fill[6][47:0];
        force dut.u_correct.pair_c22 = fill[6][95:48];
        force dut.u_correct.pair_c20 = fill[7][39:0];
        release dut.u_correct.pair_c00;
        release dut.u_correct.pair_c02;
        release dut.u_correct.pair_c11;
        release dut.u_correct.pair_c22;
        release dut.u_correct.pair_c20;
      end
    end
  end

  // fill the products, the digits and the CORDIC stages one element at a time
  for (genvar unit = 0; unit < 2; unit++) begin : g_fill_multiply
    for (genvar index = 0; index < 4; index++) begin : g_part
      logic [47:0] value;

      always @(negedge clk) begin
        #1;
        value = {$urandom, $urandom};
        if (!rst && !(dut.partial_valid || dut.feed_second || dut.feed_third)) begin
          force dut.g_multiply[unit].u_multiply.high[index] = value[23:0];
          force dut.g_multiply[unit].u_multiply.low[index] = value[47:24];
          release dut.g_multiply[unit].u_multiply.high[index];
          release dut.g_multiply[unit].u_multiply.low[index];
        end
      end
    end
  end

  for (genvar index = 0; index < 10; index++) begin : g_fill_digit
    logic [2:0] value;

    always @(negedge clk) begin
      #1;
      value = 3'($urandom);
      if (!rst && !dut.u_correct.running) begin
        force dut.u_correct.digit[index] = value;
        release dut.u_correct.digit[index];
      end
    end
  end

  for (genvar stage = 0; stage < 16; stage++) begin : g_fill_stage
    logic [59:0] value;

    always @(negedge clk) begin
      #1;
      value = {$urandom, $urandom};
      if (!rst && !dut.u_cordic.stage_valid[stage]) begin
        force dut.u_cordic.stage_state[stage] = value[55:0];
        force dut.u_cordic.stage_turn[stage] = value[58:56];
        force dut.u_cordic.stage_flip[stage] = value[59];
        release dut.u_cordic.stage_state[stage];
        release dut.u_cordic.stage_turn[stage];
        release dut.u_cordic.stage_flip[stage];
      end
    end
  end

  // inject one fault to see the checks fail: depth, window or data
  string fault;
  logic [127:0] fault_data;

  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      $display("injecting fault: %s", fault);
      @(negedge clk iff (pilot_valid && pilot_index == 7'd5));
      case (fault)
        "depth": force dut.pilot_valid = 1'b0;
        "window": force dut.bin = 10'd1000;
        "data": begin
          fault_data = ~pilot_data;
          force dut.pilot_data = fault_data;
        end
        default: $fatal(1, "unknown fault %s", fault);
      endcase
      @(negedge clk);
      release dut.pilot_valid;
      release dut.bin;
      release dut.pilot_data;
    end
  end

  // read the vectors and run every set
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("sets=%d", sets))
      $fatal(1, "no +sets=N");
    if (sets > MAX_SETS)
      $fatal(1, "more than %0d sets", MAX_SETS);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh({vectors, "/entry.hex"}, entry_words);
    $readmemh({vectors, "/thresh.hex"}, thresholds);
    $readmemh({vectors, "/control.hex"}, controls);
    $readmemh({vectors, "/force_model.hex"}, forced_models);
    $readmemh({vectors, "/det.hex"}, expected_det);
    $readmemh({vectors, "/vector.hex"}, expected_vector);
    $readmemh({vectors, "/angle.hex"}, expected_angle);
    $readmemh({vectors, "/residual.hex"}, expected_residual);
    $readmemh({vectors, "/sums.hex"}, expected_sums);
    $readmemh({vectors, "/correction.hex"}, expected_correction);
    $readmemh({vectors, "/pass_model.hex"}, expected_pass_model);
    $readmemh({vectors, "/model.hex"}, expected_model);
    $readmemh({vectors, "/status.hex"}, expected_status);
    $readmemh({vectors, "/pilot.hex"}, expected_pilot);
    $display("fit unit test: %0d sets at LANES = %0d, FEED_DEPTH = %0d", sets, LANES, FEED_DEPTH);

    repeat (20) next_cycle();
    rst = 1'b0;
    repeat (5) next_cycle();

    for (int number = 0; number < sets; number++) begin
      run_set(number);
      if (number < 3)
        reset_in_set(number, $urandom_range(1, 2200));
    end

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors in %0d checks", errors, checks);
    $display("PASS: %0d sets, %0d checks", sets, checks);
    $finish;
  end

endmodule

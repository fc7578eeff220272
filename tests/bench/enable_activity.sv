// Baroda-CEI enable activity monitors

// counters bound, taken by the census
package baroda_cei_tb_enable_activity;
  int counters = 0;
endpackage

// count the cycles in which one register group's enable and its unit's clock gate are high
// Both are sampled at the edge of the unit's free-running clock, as the group's flops and the
// gate's latch take them. A value that changes across an edge whose enable was low shows an
// enable that misses one of the group's loads, so the run fails on it. The width comes in as
// a port, because a parameter may not take the width of a register inside a unit's submodule.
module baroda_cei_tb_enable_counter #(
  parameter string GROUP = "",
  parameter string ENABLE = "",
  parameter string CLOCK = "clk",
  parameter string GATE = "none",
  parameter int    VALUE_MAX = 256
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 enable,
  input logic                 gate,
  input int                   bits,
  input logic [VALUE_MAX-1:0] value
);
  string  unit;
  longint counted;
  longint high;
  longint open;
  longint high_closed;
  longint unknown;
  longint missed;
  bit     reset_seen;
  bit     follows;

  logic                 enable_before;
  logic [VALUE_MAX-1:0] value_before;

  // take the unit from the bound instance's path, below the bench's dut
  function automatic string unit_of(string path);
    int last;
    int first;
    last = path.len();
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        last = i;
    first = 0;
    for (int i = 0; i + 4 <= last; i++)
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    return path.substr(first, last - 1);
  endfunction

  initial begin
    unit = unit_of($sformatf("%m"));
    counted = 0;
    high = 0;
    open = 0;
    high_closed = 0;
    unknown = 0;
    missed = 0;
    reset_seen = 1'b0;
    follows = 1'b0;
    baroda_cei_tb_enable_activity::counters++;
    #0;
    if (bits < 1 || bits > VALUE_MAX)
      $error("enable activity: %s.%s has %0d bits, outside 1 to %0d", unit, GROUP, bits, VALUE_MAX);
  end

  // count from the end of reset
  // A two-state start leaves rst low before the synchronizer first asserts it, so the count
  // waits for a reset to be seen.
  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen = 1'b1;
    if (reset_seen && rst === 1'b0) begin
      if (follows && value !== value_before && enable_before !== 1'b1) begin
        missed++;
        if (missed == 1)
          $error("enable activity: %s.%s changed at %0t with its enable %b", unit, GROUP, $time, enable_before);
      end
      counted++;
      if (enable === 1'b1)
        high++;
      if (gate === 1'b1)
        open++;
      if (enable === 1'b1 && gate !== 1'b1)
        high_closed++;
      if ((enable !== 1'b0 && enable !== 1'b1) || (gate !== 1'b0 && gate !== 1'b1)) begin
        unknown++;
        if (unknown == 1)
          $error("enable activity: %s.%s has enable %b and gate %b at %0t", unit, GROUP, enable, gate, $time);
      end
      follows = 1'b1;
      enable_before = enable;
      value_before = value;
    end else begin
      follows = 1'b0;
    end
  end

  // print the group's line and judge it
  final begin
    real share;
    real gate_share;
    share = (counted == 0) ? 0.0 : real'(high) / real'(counted);
    gate_share = (counted == 0) ? 0.0 : real'(open) / real'(counted);
    $display("enable activity\t%s\t%s\t%0d\t%s\t%s\t%0d\t%0d\t%0.6f\t%s\t%0d\t%0.6f\t%0d\t%0d\t%0d",
             unit, GROUP, bits, CLOCK, ENABLE, high, counted, share, GATE, open, gate_share, high_closed,
             missed, unknown);
    if (counted == 0)
      $error("enable activity: %s.%s counted no cycle", unit, GROUP);
    if (missed != 0)
      $error("enable activity: %s.%s changed in %0d cycles with its enable low", unit, GROUP, missed);
    if (unknown != 0)
      $error("enable activity: %s.%s had an unknown enable or gate in %0d cycles", unit, GROUP, unknown);
  end
endmodule

// check that every counter is bound
// A bind to a module that the build lacks passes compilation without a word.
module baroda_cei_tb_enable_census (
  input logic clk
);
  localparam int LANE_GROUPS = 54;
  localparam int OTHER_GROUPS = 129;

  initial begin
    int expected;
    expected = OTHER_GROUPS + LANE_GROUPS * cei_pkg::LANES;
    repeat (2) @(negedge clk);
    $display("enable activity counters bound: %0d, expected %0d", baroda_cei_tb_enable_activity::counters, expected);
    if (baroda_cei_tb_enable_activity::counters != expected)
      $error("enable activity: %0d counters bound, expected %0d", baroda_cei_tb_enable_activity::counters, expected);
  end
endmodule

bind baroda_cei_tb baroda_cei_tb_enable_census u_enable_census (.clk(clk));

// bind one counter to a group of a unit
`define ENABLE_GROUP(target, instance, name, held, load, clock, reset, gate_pin, gate_name) \
  bind target baroda_cei_tb_enable_counter #( \
    .GROUP(name), .ENABLE(`"load`"), .CLOCK(`"clock`"), .GATE(gate_name) \
  ) instance (.clk(clock), .rst(reset), .enable(load), .gate(gate_pin), .bits($bits(held)), .value(held));

`define INGEST_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_ingest, instance, name, held, load, clk, rst, 1'b1, "none")
`define SMOOTHER_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_smoother, instance, name, held, load, clk, rst, u_gate.enable, "u_gate")
`define FIT_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_fit, instance, name, held, load, clk, rst, u_clock_gate.enable, "u_clock_gate")
`define LANE_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_lane, instance, name, held, load, clk, rst, u_clock_gate.enable, "u_clock_gate")
`define SEQ_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_seq, instance, name, held, load, clk, rst, 1'b1, "none")
`define COEF_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_coef, instance, name, held, load, clk, rst, 1'b1, "none")
`define EAST_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_east, instance, name, held, load, clk, rst, 1'b1, "none")
`define AXI_GROUP(instance, name, held, load) \
  `ENABLE_GROUP(cei_axi, instance, name, held, load, aclk, areset, 1'b1, "none")

// ingest framing and spacing
`INGEST_GROUP(u_enable_open, "open", open, rst || !beat_enable || beat_start || symbol_end)
`INGEST_GROUP(u_enable_closed, "closed", closed, rst || !beat_enable || beat_start || symbol_end || beat_extra)
`INGEST_GROUP(u_enable_column, "column", column, rst || beat_start)
`INGEST_GROUP(u_enable_count, "count", count, rst || beat_start || beat_next)
`INGEST_GROUP(u_enable_pilot_held, "pilot_held", pilot_held, rst || beat_start || beat_next)
`INGEST_GROUP(u_enable_writing, "writing", writing, rst || beat_start)
`INGEST_GROUP(u_enable_x_pending, "x_pending", x_pending, rst || !beat_enable || beat_start || x_end || y_end)
`INGEST_GROUP(u_enable_x_doomed, "x_doomed", x_doomed, rst || !beat_enable || !beat_start && x_end)
`INGEST_GROUP(u_enable_gap_count, "gap_count", gap_count, rst || pair_accept || !pair_gap_met)
`INGEST_GROUP(u_enable_raw_gap_met, "raw_gap_met", raw_gap_met,
              rst || pair_accept || !pair_gap_met && gap_count == 12'd599)
`INGEST_GROUP(u_enable_pair_gap_met, "pair_gap_met", pair_gap_met,
              rst || pair_accept || !pair_gap_met && gap_count == 12'd3327)

// smoother read sequence and entry stream
`SMOOTHER_GROUP(u_enable_busy, "busy", busy, rst || start || done)
`SMOOTHER_GROUP(u_enable_reading, "reading", reading,
                rst || start || reading && read_entry == 2'd3 && phase == TAIL && read_pilot == 7'd123)
`SMOOTHER_GROUP(u_enable_phase, "phase", phase,
                rst || start || reading && read_entry == 2'd3
                && (phase == PREFIX || phase == HEAD && read_pilot == 7'd1 || phase == MAIN && read_pilot == 7'd127))
`SMOOTHER_GROUP(u_enable_read_pilot, "read_pilot", read_pilot, rst || start || reading && read_entry == 2'd3)
`SMOOTHER_GROUP(u_enable_read_entry, "read_entry", read_entry, rst || start || reading)
`SMOOTHER_GROUP(u_enable_entry_pilot, "entry_pilot", entry_pilot, rst || entry_valid)
`SMOOTHER_GROUP(u_enable_entry_index, "entry_index", entry_index, rst || entry_valid)

// fit set sequence
`FIT_GROUP(u_enable_busy, "busy", busy, restart || feed_done)
`FIT_GROUP(u_enable_pass, "pass", pass, restart || next_pass)
`FIT_GROUP(u_enable_streaming, "streaming", streaming,
           restart || streaming && entry_valid && entry_index == 2'd3 && stream_count == 7'd127)
`FIT_GROUP(u_enable_stream_count, "stream_count", stream_count,
           restart || streaming && entry_valid && entry_index == 2'd3)
`FIT_GROUP(u_enable_reading, "reading", reading,
           restart || next_pass || !feed_start && bank_read && read_pointer == 7'd127)
`FIT_GROUP(u_enable_feeding, "feeding", feeding, restart || !next_pass && feed_start || feed_done)
`FIT_GROUP(u_enable_read_pointer, "read_pointer", read_pointer, restart || next_pass || feed_start || bank_read)

// fit multiplier operands
`FIT_GROUP(u_enable_operand_a_0, "operand_a[0]", operand_a[0],
           streaming && entry_valid ? entry_index == 2'd0 : read_returned || feed_first)
`FIT_GROUP(u_enable_operand_a_1, "operand_a[1]", operand_a[1],
           streaming && entry_valid ? entry_index == 2'd2 : read_returned || feed_first)
`FIT_GROUP(u_enable_operand_b_0, "operand_b[0]", operand_b[0],
           phasor_valid || (streaming && entry_valid ? entry_index == 2'd3 : read_returned && !feeding))
`FIT_GROUP(u_enable_operand_b_1, "operand_b[1]", operand_b[1],
           phasor_valid || (streaming && entry_valid ? entry_index == 2'd1 : read_returned && !feeding))

// fit model and feed
`FIT_GROUP(u_enable_c0, "c0", c0, start || correction_done)
`FIT_GROUP(u_enable_c1, "c1", c1, start || correction_done)
`FIT_GROUP(u_enable_c2, "c2", c2, start || correction_done)
`FIT_GROUP(u_enable_conv_measure, "conv_measure", conv_measure, !start && correction_done)
`FIT_GROUP(u_enable_conv_exceeded, "conv_exceeded", conv_exceeded, rst || model_updated)
`FIT_GROUP(u_enable_pilot_index, "pilot_index", pilot_index, restart || pilot_valid)
`FIT_GROUP(u_enable_derotate_pilot_data_low, "u_derotate.pilot_data[63:0]", u_derotate.pilot_data[63:0],
           u_derotate.write_first)
`FIT_GROUP(u_enable_derotate_pilot_data_high, "u_derotate.pilot_data[127:64]", u_derotate.pilot_data[127:64],
           u_derotate.write_second)

// fit correction
`FIT_GROUP(u_enable_correct_multiplicand_s1, "u_correct.multiplicand_s1", u_correct.multiplicand_s1,
           u_correct.start)
`FIT_GROUP(u_enable_correct_multiplicand_s2, "u_correct.multiplicand_s2", u_correct.multiplicand_s2,
           u_correct.start || u_correct.forming[0] || u_correct.forming[1])
`FIT_GROUP(u_enable_correct_accumulator_0, "u_correct.accumulator[0]", u_correct.accumulator[0],
           u_correct.forming[1] || u_correct.running && u_correct.step != 4'd0)
`FIT_GROUP(u_enable_correct_accumulator_1, "u_correct.accumulator[1]", u_correct.accumulator[1],
           u_correct.forming[1] || u_correct.running && u_correct.step != 4'd0)
`FIT_GROUP(u_enable_correct_accumulator_2, "u_correct.accumulator[2]", u_correct.accumulator[2],
           u_correct.forming[1] || u_correct.running && u_correct.step != 4'd0)
`FIT_GROUP(u_enable_correct_correction_c0, "u_correct.correction_c0", u_correct.correction_c0,
           u_correct.finishing)
`FIT_GROUP(u_enable_correct_correction_c1, "u_correct.correction_c1", u_correct.correction_c1,
           u_correct.finishing)
`FIT_GROUP(u_enable_correct_correction_c2, "u_correct.correction_c2", u_correct.correction_c2,
           u_correct.finishing)
`FIT_GROUP(u_enable_correct_running, "u_correct.running", u_correct.running,
           u_correct.rst || u_correct.forming[1] || u_correct.running && u_correct.step == 4'd11)
`FIT_GROUP(u_enable_correct_step, "u_correct.step", u_correct.step,
           u_correct.rst || u_correct.forming[1] || u_correct.running)

// fit residual sums
`FIT_GROUP(u_enable_residual_theta_previous, "u_residual.theta_previous", u_residual.theta_previous,
           u_residual.clear || u_residual.theta_valid)
`FIT_GROUP(u_enable_residual_residual, "u_residual.residual", u_residual.residual,
           u_residual.clear || u_residual.theta_valid)
`FIT_GROUP(u_enable_residual_residual_sum, "u_residual.residual_sum", u_residual.residual_sum,
           u_residual.clear || u_residual.residual_valid)
`FIT_GROUP(u_enable_residual_double_sum, "u_residual.double_sum", u_residual.double_sum,
           u_residual.clear || u_residual.single_valid)
`FIT_GROUP(u_enable_residual_triple_sum, "u_residual.triple_sum", u_residual.triple_sum,
           u_residual.clear || u_residual.double_valid)
`FIT_GROUP(u_enable_residual_pilot_count, "u_residual.pilot_count", u_residual.pilot_count,
           u_residual.rst || u_residual.clear || u_residual.double_valid)

// fit model phase
`FIT_GROUP(u_enable_phase_position, "u_phase.position", u_phase.position,
           u_phase.clear || u_phase.load || u_phase.load_second || u_phase.step)
`FIT_GROUP(u_enable_phase_difference, "u_phase.difference", u_phase.difference,
           u_phase.clear || u_phase.load || !u_phase.load_second && u_phase.step)

// fit feeder
`FIT_GROUP(u_enable_feeder_running, "u_feeder.running", u_feeder.running,
           u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.last_bin)
`FIT_GROUP(u_enable_feeder_feed_cycle, "u_feeder.feed_cycle", u_feeder.feed_cycle,
           u_feeder.rst || u_feeder.start || u_feeder.running)
`FIT_GROUP(u_enable_feeder_issued, "u_feeder.issued", u_feeder.issued,
           u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.issue)
`FIT_GROUP(u_enable_feeder_bins_started, "u_feeder.bins_started", u_feeder.bins_started,
           u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.fire)
`FIT_GROUP(u_enable_feeder_bin, "u_feeder.bin", u_feeder.bin,
           u_feeder.rst || u_feeder.start || u_feeder.bin_valid)

// fit multiplier products
`FIT_GROUP(u_enable_multiply_0_high, "g_multiply[0].u_multiply.high",
           {g_multiply[0].u_multiply.high[0], g_multiply[0].u_multiply.high[1],
            g_multiply[0].u_multiply.high[2], g_multiply[0].u_multiply.high[3]},
           operand_valid || feed_first || feed_second)
`FIT_GROUP(u_enable_multiply_0_low, "g_multiply[0].u_multiply.low",
           {g_multiply[0].u_multiply.low[0], g_multiply[0].u_multiply.low[1],
            g_multiply[0].u_multiply.low[2], g_multiply[0].u_multiply.low[3]},
           operand_valid || feed_first || feed_second)
`FIT_GROUP(u_enable_multiply_1_high, "g_multiply[1].u_multiply.high",
           {g_multiply[1].u_multiply.high[0], g_multiply[1].u_multiply.high[1],
            g_multiply[1].u_multiply.high[2], g_multiply[1].u_multiply.high[3]},
           operand_valid || feed_first || feed_second)
`FIT_GROUP(u_enable_multiply_1_low, "g_multiply[1].u_multiply.low",
           {g_multiply[1].u_multiply.low[0], g_multiply[1].u_multiply.low[1],
            g_multiply[1].u_multiply.low[2], g_multiply[1].u_multiply.low[3]},
           operand_valid || feed_first || feed_second)

// fit determinant
`FIT_GROUP(u_enable_normalize_sum, "u_normalize.{sum_re, sum_im}", {u_normalize.sum_re, u_normalize.sum_im},
           u_normalize.partial_valid)
`FIT_GROUP(u_enable_normalize_det, "u_normalize.{det_re, det_im, shift}",
           {u_normalize.det_re, u_normalize.det_im, u_normalize.shift}, u_normalize.sum_valid)

// fit CORDIC stages
`FIT_GROUP(u_enable_cordic_shifted, "u_cordic.{shifted_re, shifted_im, shifted_negative}",
           {u_cordic.shifted_re, u_cordic.shifted_im, u_cordic.shifted_negative}, u_cordic.det_valid)
`FIT_GROUP(u_enable_cordic_stage_0, "u_cordic.{stage_state, stage_turn, stage_flip}[0]",
           {u_cordic.stage_state[0], u_cordic.stage_turn[0], u_cordic.stage_flip[0]},
           u_cordic.rotation ? u_cordic.phase_valid : u_cordic.shifted_valid)
`FIT_GROUP(u_enable_cordic_stage_1, "u_cordic.{stage_state, stage_turn, stage_flip}[1]",
           {u_cordic.stage_state[1], u_cordic.stage_turn[1], u_cordic.stage_flip[1]},
           u_cordic.stage_valid[0])
`FIT_GROUP(u_enable_cordic_stage_2, "u_cordic.{stage_state, stage_turn, stage_flip}[2]",
           {u_cordic.stage_state[2], u_cordic.stage_turn[2], u_cordic.stage_flip[2]},
           u_cordic.stage_valid[1])
`FIT_GROUP(u_enable_cordic_stage_3, "u_cordic.{stage_state, stage_turn, stage_flip}[3]",
           {u_cordic.stage_state[3], u_cordic.stage_turn[3], u_cordic.stage_flip[3]},
           u_cordic.stage_valid[2])
`FIT_GROUP(u_enable_cordic_stage_4, "u_cordic.{stage_state, stage_turn, stage_flip}[4]",
           {u_cordic.stage_state[4], u_cordic.stage_turn[4], u_cordic.stage_flip[4]},
           u_cordic.stage_valid[3])
`FIT_GROUP(u_enable_cordic_stage_5, "u_cordic.{stage_state, stage_turn, stage_flip}[5]",
           {u_cordic.stage_state[5], u_cordic.stage_turn[5], u_cordic.stage_flip[5]},
           u_cordic.stage_valid[4])
`FIT_GROUP(u_enable_cordic_stage_6, "u_cordic.{stage_state, stage_turn, stage_flip}[6]",
           {u_cordic.stage_state[6], u_cordic.stage_turn[6], u_cordic.stage_flip[6]},
           u_cordic.stage_valid[5])
`FIT_GROUP(u_enable_cordic_stage_7, "u_cordic.{stage_state, stage_turn, stage_flip}[7]",
           {u_cordic.stage_state[7], u_cordic.stage_turn[7], u_cordic.stage_flip[7]},
           u_cordic.stage_valid[6])
`FIT_GROUP(u_enable_cordic_stage_8, "u_cordic.{stage_state, stage_turn, stage_flip}[8]",
           {u_cordic.stage_state[8], u_cordic.stage_turn[8], u_cordic.stage_flip[8]},
           u_cordic.stage_valid[7])
`FIT_GROUP(u_enable_cordic_stage_9, "u_cordic.{stage_state, stage_turn, stage_flip}[9]",
           {u_cordic.stage_state[9], u_cordic.stage_turn[9], u_cordic.stage_flip[9]},
           u_cordic.stage_valid[8])
`FIT_GROUP(u_enable_cordic_stage_10, "u_cordic.{stage_state, stage_turn, stage_flip}[10]",
           {u_cordic.stage_state[10], u_cordic.stage_turn[10], u_cordic.stage_flip[10]},
           u_cordic.stage_valid[9])
`FIT_GROUP(u_enable_cordic_stage_11, "u_cordic.{stage_state, stage_turn, stage_flip}[11]",
           {u_cordic.stage_state[11], u_cordic.stage_turn[11], u_cordic.stage_flip[11]},
           u_cordic.stage_valid[10])
`FIT_GROUP(u_enable_cordic_stage_12, "u_cordic.{stage_state, stage_turn, stage_flip}[12]",
           {u_cordic.stage_state[12], u_cordic.stage_turn[12], u_cordic.stage_flip[12]},
           u_cordic.stage_valid[11])
`FIT_GROUP(u_enable_cordic_stage_13, "u_cordic.{stage_state, stage_turn, stage_flip}[13]",
           {u_cordic.stage_state[13], u_cordic.stage_turn[13], u_cordic.stage_flip[13]},
           u_cordic.stage_valid[12])
`FIT_GROUP(u_enable_cordic_stage_14, "u_cordic.{stage_state, stage_turn, stage_flip}[14]",
           {u_cordic.stage_state[14], u_cordic.stage_turn[14], u_cordic.stage_flip[14]},
           u_cordic.stage_valid[13])
`FIT_GROUP(u_enable_cordic_stage_15, "u_cordic.{stage_state, stage_turn, stage_flip}[15]",
           {u_cordic.stage_state[15], u_cordic.stage_turn[15], u_cordic.stage_flip[15]},
           u_cordic.stage_valid[14])
`FIT_GROUP(u_enable_cordic_tail, "u_cordic.{tail_x_raw, tail_y_raw, tail_flip}",
           {u_cordic.tail_x_raw, u_cordic.tail_y_raw, u_cordic.tail_flip},
           u_cordic.stage_valid[15] && u_cordic.stage_rotation[15])

// fit residual angle and correction digits
`FIT_GROUP(u_enable_residual_theta, "u_residual.theta", u_residual.theta, u_residual.angle_valid)
`FIT_GROUP(u_enable_correct_digit, "u_correct.digit",
           {u_correct.digit[0], u_correct.digit[1], u_correct.digit[2], u_correct.digit[3], u_correct.digit[4],
            u_correct.digit[5], u_correct.digit[6], u_correct.digit[7], u_correct.digit[8], u_correct.digit[9]},
           u_correct.forming[1] || u_correct.running)
`FIT_GROUP(u_enable_correct_pair, "u_correct.{pair_c00, pair_c02, pair_c11, pair_c22, pair_c20}",
           {u_correct.pair_c00, u_correct.pair_c02, u_correct.pair_c11, u_correct.pair_c22, u_correct.pair_c20},
           u_correct.running)

// lane pilots and residual holds
// Build with ENABLE_ACTIVITY_FAULT defined to see the checks fail: residual_3 then takes the
// enable of the next stage, pilot[0] an unknown one, and the east's replay_set counts on a
// reset that never releases.
`ifdef ENABLE_ACTIVITY_FAULT
`LANE_GROUP(u_enable_pilot_0, "pilot[0]", pilot[0], pilot_valid && pilot_slot == 2'd0 && 1'bx)
`else
`LANE_GROUP(u_enable_pilot_0, "pilot[0]", pilot[0], pilot_valid && pilot_slot == 2'd0)
`endif
`LANE_GROUP(u_enable_pilot_1, "pilot[1]", pilot[1], pilot_valid && pilot_slot == 2'd1)
`LANE_GROUP(u_enable_pilot_2, "pilot[2]", pilot[2], pilot_valid && pilot_slot == 2'd2)
`ifdef ENABLE_ACTIVITY_FAULT
`LANE_GROUP(u_enable_residual_3, "residual_3", residual_3, issued[3])
`else
`LANE_GROUP(u_enable_residual_3, "residual_3", residual_3, issued[2])
`endif
`LANE_GROUP(u_enable_residual_5, "residual_5", residual_5, issued[4])
`LANE_GROUP(u_enable_residual_7, "residual_7", residual_7, issued[6])
`LANE_GROUP(u_enable_residual_9, "residual_9", residual_9, issued[8])
`LANE_GROUP(u_enable_residual_11, "residual_11", residual_11, issued[10])

// lane Gram holds
`LANE_GROUP(u_enable_gram_11_7, "gram_11_7", gram_11_7, issued[6])
`LANE_GROUP(u_enable_gram_22_7, "gram_22_7", gram_22_7, issued[6])
`LANE_GROUP(u_enable_gram_12_re_8, "gram_12_re_8", gram_12_re_8, issued[7])
`LANE_GROUP(u_enable_gram_12_im_8, "gram_12_im_8", gram_12_im_8, issued[7])
`LANE_GROUP(u_enable_gram_11_9, "gram_11_9", gram_11_9, issued[8])
`LANE_GROUP(u_enable_gram_22_9, "gram_22_9", gram_22_9, issued[8])
`LANE_GROUP(u_enable_gram_12_re_10, "gram_12_re_10", gram_12_re_10, issued[9])
`LANE_GROUP(u_enable_gram_12_im_10, "gram_12_im_10", gram_12_im_10, issued[9])
`LANE_GROUP(u_enable_gram_11_11, "gram_11_11", gram_11_11, issued[10])
`LANE_GROUP(u_enable_gram_22_11, "gram_22_11", gram_22_11, issued[10])
`LANE_GROUP(u_enable_gram_12_re_11, "gram_12_re_11", gram_12_re_11, issued[10])
`LANE_GROUP(u_enable_gram_12_im_11, "gram_12_im_11", gram_12_im_11, issued[10])

// lane reciprocal
`LANE_GROUP(u_enable_reciprocal_odd_a, "u_reciprocal.odd_a", u_reciprocal.odd_a, u_reciprocal.start)
`LANE_GROUP(u_enable_reciprocal_odd_b, "u_reciprocal.odd_b", u_reciprocal.odd_b, u_reciprocal.second_digit)
`LANE_GROUP(u_enable_reciprocal_carry_a, "u_reciprocal.carry_a", u_reciprocal.carry_a, u_reciprocal.start)
`LANE_GROUP(u_enable_reciprocal_digit_1, "u_reciprocal.digit_1", u_reciprocal.digit_1, u_reciprocal.first_digit)
`LANE_GROUP(u_enable_reciprocal_digits_2, "u_reciprocal.digits_2", u_reciprocal.digits_2,
            u_reciprocal.second_digit)
`LANE_GROUP(u_enable_reciprocal_carry_b, "u_reciprocal.carry_b", u_reciprocal.carry_b, u_reciprocal.second_digit)
`LANE_GROUP(u_enable_reciprocal_digits_3, "u_reciprocal.digits_3", u_reciprocal.digits_3,
            u_reciprocal.third_digit)
`LANE_GROUP(u_enable_reciprocal_quotient, "u_reciprocal.quotient",
            {u_reciprocal.quotient[0], u_reciprocal.quotient[1], u_reciprocal.quotient[2], u_reciprocal.quotient[3]},
            u_reciprocal.last_digit)

// lane exponent holds and output word
`LANE_GROUP(u_enable_exponent_12, "exponent_12", exponent_12, issued[11])
`LANE_GROUP(u_enable_exponent_14, "exponent_14", exponent_14, issued[13])
`LANE_GROUP(u_enable_exponent_16, "exponent_16", exponent_16, issued[15])
`LANE_GROUP(u_enable_exponent_18, "exponent_18", {exponent_18[0], exponent_18[1], exponent_18[2], exponent_18[3]},
            issued[17])
`LANE_GROUP(u_enable_out_data_low, "out_data[47:0]", out_data[47:0], issued[18])
`LANE_GROUP(u_enable_out_data_high, "out_data[95:48]", out_data[95:48], issued[19])

// lane bin number
`LANE_GROUP(u_enable_bin_number_1, "bin_number[1]", bin_number[1], issued[1])
`LANE_GROUP(u_enable_bin_number_2, "bin_number[2]", bin_number[2], issued[3])
`LANE_GROUP(u_enable_bin_number_3, "bin_number[3]", bin_number[3], issued[5])
`LANE_GROUP(u_enable_bin_number_4, "bin_number[4]", bin_number[4], issued[7])
`LANE_GROUP(u_enable_bin_number_5, "bin_number[5]", bin_number[5], issued[9])
`LANE_GROUP(u_enable_bin_number_6, "bin_number[6]", bin_number[6], issued[11])
`LANE_GROUP(u_enable_bin_number_7, "bin_number[7]", bin_number[7], issued[13])
`LANE_GROUP(u_enable_bin_number_8, "bin_number[8]", bin_number[8], issued[15])
`LANE_GROUP(u_enable_bin_number_9, "bin_number[9]", bin_number[9], issued[17])
`LANE_GROUP(u_enable_out_bin, "out_bin", out_bin, issued[19])

// lane issue decode and pilot select
`LANE_GROUP(u_enable_bin_1, "bin_1", bin_1, take)
`LANE_GROUP(u_enable_here_select_1, "here_select_1",
            {here_select_1[0], here_select_1[1], here_select_1[2], here_select_1[3], here_select_1[4],
             here_select_1[5], here_select_1[6], here_select_1[7]}, take)
`LANE_GROUP(u_enable_next_select_1, "next_select_1",
            {next_select_1[0], next_select_1[1], next_select_1[2], next_select_1[3], next_select_1[4],
             next_select_1[5], next_select_1[6], next_select_1[7]}, take)
`LANE_GROUP(u_enable_fraction_1, "fraction_1", fraction_1, take)
`LANE_GROUP(u_enable_here_2, "here_2",
            {here_2[0], here_2[1], here_2[2], here_2[3], here_2[4], here_2[5], here_2[6], here_2[7]},
            issued[1])
`LANE_GROUP(u_enable_step_2, "step_2",
            {step_2[0], step_2[1], step_2[2], step_2[3], step_2[4], step_2[5], step_2[6], step_2[7]},
            issued[1])
`LANE_GROUP(u_enable_fraction_2, "fraction_2",
            {fraction_2[0], fraction_2[1], fraction_2[2], fraction_2[3], fraction_2[4], fraction_2[5],
             fraction_2[6], fraction_2[7]}, issued[1])

// lane determinant
`LANE_GROUP(u_enable_determinant_exponent, "u_determinant.exponent", u_determinant.exponent, issued[10])
`LANE_GROUP(u_enable_determinant_mantissa, "u_determinant.mantissa", u_determinant.mantissa, issued[10])

// lane adjugate y gains
`LANE_GROUP(u_enable_adjugate_y_gain, "u_adjugate.y_gain",
            {u_adjugate.y_gain[0], u_adjugate.y_gain[1], u_adjugate.y_gain[2], u_adjugate.y_gain[3]},
            issued[11])

// sequencer settings and readback
`SEQ_GROUP(u_enable_noise_sel, "noise_sel", noise_sel, rst || set_start)
`SEQ_GROUP(u_enable_sigma2, "sigma2", sigma2, rst || set_start)
`SEQ_GROUP(u_enable_conv_thresh, "conv_thresh", conv_thresh, rst || set_start)
`SEQ_GROUP(u_enable_model, "model", model, rst || commit)
`SEQ_GROUP(u_enable_correction, "correction", correction, rst || commit)
`SEQ_GROUP(u_enable_conv_status, "conv_status", conv_status, rst || commit)
`SEQ_GROUP(u_enable_set_count, "set_count", set_count, rst || commit)
`SEQ_GROUP(u_enable_drop_count, "drop_count", drop_count, rst || pair_drop)

// coefficient bank addresses and fetch
`COEF_GROUP(u_enable_fetch_bin_held, "fetch_bin_held", fetch_bin_held, fetch_take)
`COEF_GROUP(u_enable_bank_addr_0, "bank_addr[0]", bank_addr[0], write_hit[0] || replay_hit[0] || fetch_hit[0])
`COEF_GROUP(u_enable_bank_addr_1, "bank_addr[1]", bank_addr[1], write_hit[1] || replay_hit[1] || fetch_hit[1])
`COEF_GROUP(u_enable_bank_addr_2, "bank_addr[2]", bank_addr[2], write_hit[2] || replay_hit[2] || fetch_hit[2])
`COEF_GROUP(u_enable_bank_addr_3, "bank_addr[3]", bank_addr[3], write_hit[3] || replay_hit[3] || fetch_hit[3])
`COEF_GROUP(u_enable_bank_addr_4, "bank_addr[4]", bank_addr[4], write_hit[4] || replay_hit[4] || fetch_hit[4])
`COEF_GROUP(u_enable_bank_addr_5, "bank_addr[5]", bank_addr[5], write_hit[5] || replay_hit[5] || fetch_hit[5])
`COEF_GROUP(u_enable_bank_addr_6, "bank_addr[6]", bank_addr[6], write_hit[6] || replay_hit[6] || fetch_hit[6])
`COEF_GROUP(u_enable_bank_addr_7, "bank_addr[7]", bank_addr[7], write_hit[7] || replay_hit[7] || fetch_hit[7])
`COEF_GROUP(u_enable_fetch_data, "fetch_data", fetch_data, fetch_capture)

// east model and replay
`EAST_GROUP(u_enable_model_data, "model_data", model_data, fit_model_valid)
`EAST_GROUP(u_enable_replay_bin, "replay_bin", replay_bin, rst || replay_start || replay_read)
`ifdef ENABLE_ACTIVITY_FAULT
`ENABLE_GROUP(cei_east, u_enable_replay_set, "replay_set", replay_set, replay_start, clk, 1'b1, 1'b1, "none")
`else
`EAST_GROUP(u_enable_replay_set, "replay_set", replay_set, replay_start)
`endif

// register interface channels
`AXI_GROUP(u_enable_write_select, "write_select", write_select, write_address_take)
`AXI_GROUP(u_enable_write_data, "write_data", write_data, write_data_take)
`AXI_GROUP(u_enable_write_strobe, "write_strobe", write_strobe, write_data_take)
`AXI_GROUP(u_enable_write_refused, "write_refused", write_refused, write_now)
`AXI_GROUP(u_enable_read_select, "read_select", read_select, read_take)
`AXI_GROUP(u_enable_read_bin, "read_bin", read_bin, read_take)
`AXI_GROUP(u_enable_read_word, "read_word", read_word, read_take)
`AXI_GROUP(u_enable_rdata, "s_axi_rdata", s_axi_rdata, read_answer)
`AXI_GROUP(u_enable_read_refused, "read_refused", read_refused, read_answer)

// register interface settings
`AXI_GROUP(u_enable_enable, "enable", enable, areset || write_now && write_select[SEL_CTRL] && write_strobe[0])
`AXI_GROUP(u_enable_noise_sel, "noise_sel", noise_sel,
           areset || write_now && write_select[SEL_NOISE_SEL] && write_strobe[0])
`AXI_GROUP(u_enable_sigma2_0, "sigma2[7:0]", sigma2[7:0],
           areset || write_now && write_select[SEL_SIGMA2] && write_strobe[0])
`AXI_GROUP(u_enable_sigma2_1, "sigma2[15:8]", sigma2[15:8],
           areset || write_now && write_select[SEL_SIGMA2] && write_strobe[1])
`AXI_GROUP(u_enable_conv_thresh_0, "conv_thresh[7:0]", conv_thresh[7:0],
           areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[0])
`AXI_GROUP(u_enable_conv_thresh_1, "conv_thresh[15:8]", conv_thresh[15:8],
           areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[1])
`AXI_GROUP(u_enable_conv_thresh_2, "conv_thresh[23:16]", conv_thresh[23:16],
           areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[2])
`AXI_GROUP(u_enable_conv_thresh_3, "conv_thresh[31:24]", conv_thresh[31:24],
           areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[3])
`AXI_GROUP(u_enable_clear_mask, "clear_mask", clear_mask, areset || write_now && write_select[SEL_STATUS])

// register interface held coefficient
`AXI_GROUP(u_enable_hold_valid, "hold_valid", hold_valid, areset || core_reset || fetch_done)
`AXI_GROUP(u_enable_hold_bin, "hold_bin", hold_bin, fetch_done)
`AXI_GROUP(u_enable_hold_data, "hold_data", hold_data, fetch_done)

`undef ENABLE_GROUP
`undef INGEST_GROUP
`undef SMOOTHER_GROUP
`undef FIT_GROUP
`undef LANE_GROUP
`undef SEQ_GROUP
`undef COEF_GROUP
`undef EAST_GROUP
`undef AXI_GROUP

// Lane unit testbench

`timescale 1ns / 1ps

module cei_lane_tb;
  import cei_pkg::*;

  localparam int MAX_VECTORS = 4096;
  localparam int MAX_SETS = 16;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;
  logic         active;
  logic [15:0]  sigma2;
  logic         pilot_valid;
  logic [6:0]   pilot_index;
  logic [127:0] pilot_data;
  logic         bin_valid;
  logic [9:0]   bin;
  logic         out_valid [LANES];
  logic [9:0]   out_bin [LANES];
  logic [95:0]  out_data [LANES];

  always #0.357 clk = !clk;

  for (genvar l = 0; l < LANES; l++) begin : lane
    cei_lane #(
      .LANE (l)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .active      (active),
      .sigma2      (sigma2),
      .pilot_valid (pilot_valid),
      .pilot_index (pilot_index),
      .pilot_data  (pilot_data),
      .bin_valid   (bin_valid),
      .bin         (bin),
      .out_valid   (out_valid[l]),
      .out_bin     (out_bin[l]),
      .out_data    (out_data[l])
    );
  end

  // Vectors
  logic [127:0] unit_pilot [MAX_VECTORS];
  logic [127:0] unit_next [MAX_VECTORS];
  logic [11:0]  unit_bin [MAX_VECTORS];
  logic [15:0]  unit_sigma2 [MAX_VECTORS];
  logic [95:0]  unit_coef [MAX_VECTORS];
  logic [15:0]  set_sigma2 [MAX_SETS];
  logic [127:0] set_pilot [MAX_SETS * PILOTS];
  logic [95:0]  set_coef [MAX_SETS * BINS];

  // Scoreboard
  typedef struct {
    logic [9:0]  bin;
    logic [95:0] data;
    longint      cycle;
  } expected_t;

  // Keep two queues at one lane too: Verilator mixes up the entries of a one-element
  // array of queues. LANES is 1 or 2.
  expected_t expected [2][$];
  longint    cycle = 0;
  int        compared = 0;
  int        mismatches = 0;
  int        dropped = 0;
  logic      checking = 1'b0;

  logic      rst_before = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_before <= rst;
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (checking && $isunknown(out_valid[l])) begin
        mismatches++;
        $error("lane %0d: out_valid unknown at cycle %0d", l, cycle);
      end
      else if (checking && rst && rst_before && out_valid[l]) begin
        mismatches++;
        $error("lane %0d: out_valid high in reset at cycle %0d", l, cycle);
      end
      else if (out_valid[l] === 1'b1 && !rst) begin
        if (expected[l].size() == 0) begin
          mismatches++;
          $error("lane %0d: word for bin %0d with none expected at cycle %0d", l, out_bin[l], cycle);
        end
        else begin
          expected_t want;
          want = expected[l].pop_front();
          compared++;
          if (out_bin[l] !== want.bin || out_data[l] !== want.data || cycle - want.cycle != longint'(LANE_DEPTH)) begin
            mismatches++;
            $error("lane %0d: bin %0d data %024h after %0d cycles, expected bin %0d data %024h after %0d",
                   l, out_bin[l], out_data[l], cycle - want.cycle, want.bin, want.data, LANE_DEPTH);
          end
        end
      end
    end
  end

  // Drive one cycle
  // Inputs change on the falling edge, so that the gated lane clock and the testbench
  // never race at the rising one.
  task automatic step(input logic write, input logic [6:0] index, input logic [127:0] data,
                      input logic issue, input logic [9:0] number, input logic [95:0] word);
    pilot_valid = write;
    pilot_index = write ? index : 7'($urandom);
    pilot_data = write ? data : {4{$urandom}};
    bin_valid = issue;
    bin = issue ? number : 10'($urandom);
    if (issue) begin
      expected_t entry;
      entry.bin = number;
      entry.data = word;
      entry.cycle = cycle;
      expected[int'(number) % LANES].push_back(entry);
    end
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, '0, '0, 1'b0, '0, '0);
    end
  endtask

  task automatic drain();
    while (expected[0].size() != 0 || expected[LANES - 1].size() != 0) begin
      idle(1);
    end
    idle(1);
  endtask

  // Independent bins from the model's lane vectors
  // Each bin brings its own pilot pair, written just before its issue, and the next bin's
  // pilots follow from the cycle after the issue, the earliest that the lane allows. SIGMA2
  // is a set constant, so it changes only with the lanes empty.
  task automatic run_unit(input int count);
    for (int v = 0; v < count; v++) begin
      logic [6:0] p;
      if (unit_sigma2[v] != sigma2) begin
        drain();
        sigma2 = unit_sigma2[v];
        idle(1);
      end
      p = unit_bin[v][9:3];
      step(1'b1, p, unit_pilot[v], 1'b0, '0, '0);
      if (p != 7'd127) begin
        step(1'b1, p + 7'd1, unit_next[v], 1'b0, '0, '0);
      end
      step(1'b0, '0, '0, 1'b1, unit_bin[v][9:0], unit_coef[v]);
      idle($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
    end
    drain();
  endtask

  // Whole sets in bin order, fed as the pilot feeder may
  // Pilot q comes at least one cycle before bin 8(q - 1) and not before bin 8q - 14.
  task automatic run_set(input int number, input int stall_percent, input logic reset_inside);
    int     next_pilot = 0;
    int     next_bin = 0;
    longint issued_at [LANES];
    int     delivered_at [PILOTS];
    for (int l = 0; l < LANES; l++) begin
      issued_at[l] = -10;
    end
    sigma2 = set_sigma2[number];
    idle(1);
    while (next_bin < BINS) begin
      logic write;
      logic issue;
      int   p;
      int   lane_number;

      // pilot within its window, early or late at random
      write = 1'b0;
      if (next_pilot < PILOTS && (next_pilot < 2 || next_bin > 8 * next_pilot - 14)) begin
        write = ($urandom_range(0, 99) < 60) || (next_bin >= 8 * (next_pilot - 1) - 1);
      end

      // bin when its pilots are in and its lane is free
      p = next_bin / 8;
      lane_number = next_bin % LANES;
      issue = (next_pilot > p + 1 || (p == PILOTS - 1 && next_pilot > p))
              && (p == 0 || longint'(delivered_at[p]) < cycle)
              && (p == PILOTS - 1 || longint'(delivered_at[p + 1]) < cycle)
              && (cycle - issued_at[lane_number] >= 2)
              && ($urandom_range(0, 99) >= stall_percent);

      if (write) begin
        delivered_at[next_pilot] = int'(cycle);
      end
      if (issue) begin
        issued_at[lane_number] = cycle;
      end
      step(write, 7'(next_pilot), write ? set_pilot[number * PILOTS + next_pilot] : '0,
           issue, 10'(next_bin), issue ? set_coef[number * BINS + next_bin] : '0);
      if (write) begin
        next_pilot++;
      end
      if (issue) begin
        next_bin++;
      end

      // reset with bins in flight, then go on from the next bin
      if (reset_inside && next_bin == 301 && issue) begin
        rst = 1'b1;
        idle(1);
        for (int l = 0; l < LANES; l++) begin
          dropped += expected[l].size();
          expected[l].delete();
        end
        idle(3);
        rst = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          issued_at[l] = cycle;
        end
        $display("lane test: reset at bin %0d dropped the bins in flight", next_bin);
      end
    end
    drain();
  endtask

  // Sequence
  initial begin
    string directory;
    int    unit_count;
    int    set_count;
    int    seed;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "lane test: +vectors=DIR is required");
    end
    if (!$value$plusargs("units=%d", unit_count) || !$value$plusargs("sets=%d", set_count)) begin
      $fatal(1, "lane test: +units=N and +sets=N are required");
    end
    if (unit_count > MAX_VECTORS || set_count > MAX_SETS) begin
      $fatal(1, "lane test: at most %0d unit vectors and %0d sets", MAX_VECTORS, MAX_SETS);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Load the vectors
    for (int i = 0; i < unit_count; i++) begin
      unit_coef[i] = 'x;
    end
    for (int i = 0; i < set_count * BINS; i++) begin
      set_coef[i] = 'x;
    end
    $readmemh({directory, "/lane_pilot.hex"}, unit_pilot, 0, unit_count - 1);
    $readmemh({directory, "/lane_next.hex"}, unit_next, 0, unit_count - 1);
    $readmemh({directory, "/lane_bin.hex"}, unit_bin, 0, unit_count - 1);
    $readmemh({directory, "/lane_sigma2.hex"}, unit_sigma2, 0, unit_count - 1);
    $readmemh({directory, "/lane_coef.hex"}, unit_coef, 0, unit_count - 1);
    $readmemh({directory, "/set_sigma2.hex"}, set_sigma2, 0, set_count - 1);
    $readmemh({directory, "/set_pilot.hex"}, set_pilot, 0, set_count * PILOTS - 1);
    $readmemh({directory, "/set_coef.hex"}, set_coef, 0, set_count * BINS - 1);
    if ($isunknown(unit_coef[unit_count - 1]) || $isunknown(set_coef[set_count * BINS - 1])) begin
      $fatal(1, "lane test: the vector files in %s are short", directory);
    end

    // Reset with the lane clock gated off
    rst = 1'b1;
    scan_en = 1'b0;
    active = 1'b0;
    sigma2 = '0;
    pilot_valid = 1'b0;
    pilot_index = '0;
    pilot_data = '0;
    bin_valid = 1'b0;
    bin = '0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (12) @(negedge clk);
    rst = 1'b0;
    idle(4);

    active = 1'b1;
    $display("lane test: %0d model vectors, LANE_DEPTH %0d", unit_count, LANE_DEPTH);
    run_unit(unit_count);
    $display("lane test: model vectors done, %0d words compared", compared);

    for (int s = 0; s < set_count; s++) begin
      int stall;
      stall = (s % 3 == 0) ? 0 : (s % 3 == 1) ? 20 : 60;
      run_set(s, stall, s == 2);
      $display("lane test: set %0d done (stalls %0d%%), %0d words compared", s, stall, compared);

      // stop the lane clock between sets
      active = 1'b0;
      idle(20);
      active = 1'b1;
      idle(1);
    end

    for (int l = 0; l < LANES; l++) begin
      if (expected[l].size() != 0) begin
        mismatches++;
        $error("lane %0d: %0d words never came", l, expected[l].size());
      end
    end
    $display("lane test: %0d words compared, %0d mismatches, %0d bins dropped by reset", compared, mismatches, dropped);
    if (mismatches != 0) begin
      $fatal(1, "lane test: FAIL");
    end
    $display("%0d passed, %0d failed", compared, mismatches);
    $finish;
  end

endmodule

// Baroda-CEI invariant checkers

// checker counts, taken at the bench's census
package baroda_cei_tb_invariants;
  int clock_gates;
  int sequencers;
  int fits;
  int lanes;
endpackage

// check that the feeder's done and its record come only inside a set
module baroda_cei_tb_seq_invariants (
  input logic clk,
  input logic rst,
  input logic feed_done,
  input logic feed_seen,
  input logic set_busy
);
  initial begin
    @baroda_cei_tb_power::census;
    baroda_cei_tb_invariants::sequencers++;
  end

  feed_in_set: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    feed_done || feed_seen |-> set_busy
  ) else $error("invariant: feed_done %0b or feed_seen %0b with set_busy low",
                  $sampled(feed_done), $sampled(feed_seen));
endmodule

// check the entry index and the start against the fit's own state
module baroda_cei_tb_fit_invariants (
  input logic       clk,
  input logic       rst,
  input logic       start,
  input logic       correction_done,
  input logic       streaming,
  input logic       entry_valid,
  input logic [1:0] entry_index
);
  initial begin
    @baroda_cei_tb_power::census;
    baroda_cei_tb_invariants::fits++;
  end

  last_entry_in_stream: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    entry_index == 2'd3 |-> streaming && entry_valid
  ) else $error("invariant: entry_index 3 with streaming %0b and entry_valid %0b",
                  $sampled(streaming), $sampled(entry_valid));

  start_apart_from_correction: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(start && correction_done)
  ) else $error("invariant: fit start in the cycle of correction_done");
endmodule

// check the issue spacing, the clock enable and the range of Vr Q in one lane
module baroda_cei_tb_lane_invariants #(
  parameter int LANE = 0
) (
  input logic               clk,
  input logic               rst,
  input logic               active,
  input logic               pilot_valid,
  input logic               bin_valid,
  input logic [9:0]         bin,
  input logic signed [42:0] product [4],
  input logic [5:0]         exponent [4]
);
  localparam int DEPTH = cei_pkg::LANE_DEPTH;

  logic           take;
  logic [DEPTH:1] in_flight;

  initial begin
    @baroda_cei_tb_power::census;
    baroda_cei_tb_invariants::lanes++;
  end

  // record the issues on the free-running clock
  // Entry k holds the issue of k cycles before, so entries DEPTH - 2 and DEPTH - 1 mark the
  // two cycles in which the output word takes a bin's rounded coefficients.
  assign take = bin_valid && (int'(bin) % cei_pkg::LANES == LANE);

  always_ff @(posedge clk) begin
    if (rst !== 1'b0)
      in_flight <= '0;
    else
      in_flight <= {in_flight[DEPTH-1:1], take};
  end

  issue_spacing: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    take |=> !take
  ) else $error("invariant: lane %0d takes bins in consecutive cycles", LANE);

  enabled_in_use: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (take || pilot_valid || (|in_flight)) |-> active
  ) else $error("invariant: lane %0d has a bin or pilot in flight while active is low", LANE);

  // check Vr Q against 32 bits where bit 31 leaves the saturation check
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    product_in_range: assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      (in_flight[DEPTH-2] || in_flight[DEPTH-1]) && exponent[unit] >= 6'd20 && exponent[unit] <= 6'd23
        |-> product[unit][42:31] == '0 || product[unit][42:31] == '1
    ) else $error("invariant: lane %0d unit %0d Vr Q 0x%h at exponent %0d is outside 32 bits",
                  LANE, unit, $sampled(product[unit]), $sampled(exponent[unit]));
  end
endmodule

// mark a design that keeps its hierarchy
module baroda_cei_tb_hierarchy_marker;
  initial begin
    @baroda_cei_tb_power::census;
    baroda_cei_tb_invariants::clock_gates++;
  end
endmodule

// count the checkers once the bench calls its census
// A bind to a module that the build lacks passes compilation without a word, so a missing
// checker fails the run here. Sign-off's mutant check runs this bench on the design
// flattened into one module, with no unit to bind into, so a design without a single
// cei_clock_gate instance is taken as such a netlist and expects no checker.
module baroda_cei_tb_invariant_census (
  input logic clk
);
  import baroda_cei_tb_invariants::*;

  initial begin
    int expected_units;
    int expected_lanes;
    string note;
    clock_gates = 0;
    sequencers = 0;
    fits = 0;
    lanes = 0;
    @baroda_cei_tb_power::census;
    @(negedge clk);
    expected_units = (clock_gates != 0) ? 1 : 0;
    expected_lanes = expected_units * cei_pkg::LANES;
    note = "";
    if (expected_units == 0)
      note = " in a flattened design";
    $display("invariant checkers bound: %0d (sequencer %0d, fit %0d, lanes %0d), expected %0d%s",
             sequencers + fits + lanes, sequencers, fits, lanes, 2 * expected_units + expected_lanes, note);
    if (sequencers != expected_units || fits != expected_units || lanes != expected_lanes)
      $error("invariant checkers: %0d sequencer, %0d fit and %0d lanes bound, expected %0d, %0d and %0d",
             sequencers, fits, lanes, expected_units, expected_units, expected_lanes);
  end
endmodule

// bind the checkers and the marker into the units, and the census into the bench
bind cei_seq baroda_cei_tb_seq_invariants u_invariants (
  .clk(clk), .rst(rst), .feed_done(feed_done), .feed_seen(feed_seen), .set_busy(set_busy)
);
bind cei_fit baroda_cei_tb_fit_invariants u_invariants (
  .clk(clk), .rst(rst), .start(start), .correction_done(correction_done), .streaming(streaming),
  .entry_valid(entry_valid), .entry_index(entry_index)
);
bind cei_lane baroda_cei_tb_lane_invariants #(.LANE(LANE)) u_invariants (
  .clk(clk), .rst(rst), .active(active), .pilot_valid(pilot_valid), .bin_valid(bin_valid), .bin(bin),
  .product(u_coefficient.product), .exponent(exponent_18)
);
bind cei_clock_gate baroda_cei_tb_hierarchy_marker u_invariant_marker ();
bind baroda_cei_tb baroda_cei_tb_invariant_census u_invariant_census (.clk(clk));

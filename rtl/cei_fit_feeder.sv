// Fit feeder schedule and bin issue

module cei_fit_feeder
  import cei_pkg::*;
#(
  parameter int ISSUE_TO_READ = 16
)
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,

  // phasor of the next pilot enters the CORDIC
  output logic       issue,

  // bin issue to the lanes
  output logic       bin_valid,
  output logic [9:0] bin,
  output logic       done
);

  // Pilot 0 enters at cycle 0 and pilot q >= 1 at 2 + PILOT_PERIOD (q - 1), so pilots 0 and 1
  // are ready early. Pilot q then reaches pilot_valid PILOT_LATENCY later, and bin b issues at
  // FIRST_BIN + BIN_PERIOD b. Pilot q >= 1 thus arrives 3 bin periods before bin 8q - 8, in the
  // middle of its window of 8q - 14 to 8q - 9.
  localparam int BIN_PERIOD = 2 / LANES;
  localparam int PILOT_PERIOD = 8 * BIN_PERIOD;
  localparam int PERIOD_BITS = $clog2(PILOT_PERIOD);
  localparam int PILOT_LATENCY = ISSUE_TO_READ + FEED_DEPTH;
  localparam int FIRST_BIN = 2 + PILOT_LATENCY + 3 * BIN_PERIOD;

  logic        running;
  logic [11:0] feed_cycle;
  logic [7:0]  issued;
  logic        bins_started;
  logic        last_bin;
  logic        fire;

  // phasor issue
  assign issue = running && (issued == 8'd0 ? feed_cycle == 12'd0
                                            : !issued[7] && feed_cycle[PERIOD_BITS-1:0] == PERIOD_BITS'(2));

  // bin issue, every cycle at two lanes and every other cycle at one
  assign last_bin = bin_valid && bin == 10'd1023;
  assign fire = running && !last_bin && (bins_started || feed_cycle == 12'(FIRST_BIN - 1))
             && (BIN_PERIOD == 1 || !bin_valid);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      running <= start;
      feed_cycle <= '0;
      issued <= '0;
      bins_started <= 1'b0;
      bin_valid <= 1'b0;
      bin <= '0;
      done <= 1'b0;
    end else begin
      done <= last_bin;
      bin_valid <= fire;
      if (bin_valid)
        bin <= bin + 10'd1;
      if (running) begin
        feed_cycle <= feed_cycle + 12'd1;
        if (issue)
          issued <= issued + 8'd1;
        if (fire)
          bins_started <= 1'b1;
        if (last_bin)
          running <= 1'b0;
      end
    end
  end

endmodule

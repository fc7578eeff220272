// Fit model phase generator

module cei_fit_phase (
  input  logic               clk,
  input  logic               rst,

  // model {c2, c1, c0}
  input  logic signed [23:0] c0,
  input  logic signed [23:0] c1,
  input  logic signed [23:0] c2,

  // clear to the zero model, load P(-127) over two cycles, or step k by 2
  input  logic               clear,
  input  logic               load,
  input  logic               step,

  // phi16 of the current pilot
  output logic [15:0]        phase
);

  logic [31:0] position;
  logic [31:0] difference;
  logic        load_second;
  logic [31:0] c0_wide;
  logic [31:0] c1_wide;
  logic [31:0] c2_wide;

  assign c0_wide = 32'(c0);
  assign c1_wide = 32'(c1);
  assign c2_wide = 32'(c2);

  // step P(k) by its differences, modulo 2^32
  // P(-127) = 256 c0 - 32512 c1 + 16129 c2 and P(-125) - P(-127) = 512 c1 - 504 c2.
  always_ff @(posedge clk) begin
    if (clear) begin
      position <= '0;
      difference <= '0;
    end else if (load) begin
      position <= (c0_wide << 8) + (c1_wide << 8) - (c1_wide << 15);
      difference <= (c1_wide << 9) - (c2_wide << 9) + (c2_wide << 3);
    end else if (load_second) begin
      position <= position + (c2_wide << 14) - (c2_wide << 8) + c2_wide;
    end else if (step) begin
      position <= position + difference;
      difference <= difference + (c2_wide << 3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_second <= 1'b0;
    else
      load_second <= load;
  end

  // round to 16 bits
  assign phase = position[31:16] + 16'(position[15]);

endmodule

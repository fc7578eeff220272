// Baroda-CEI power monitors

// count the accesses and clock edges of one SRAM macro
// It samples its pins on the macro's own gated clock, as the macro model does.
module baroda_cei_tb_macro_monitor #(
  parameter bit RAW = 1'b0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import baroda_cei_tb_power::*;

  initial begin
    @census;
    macros++;
    if (RAW)
      raw_banks++;
  end

  always @(posedge clk) begin
    if (ce_in !== 1'b1)
      idle_edges++;
    else if (RAW && we_in)
      raw_writes++;
    else if (RAW)
      raw_reads++;
  end
endmodule

// count the edges of the fit's gated clock
module baroda_cei_tb_gate_monitor (
  input logic GCLK
);
  import baroda_cei_tb_power::*;
  localparam string FIT_GATE = "u_fit.u_clock_gate.";

  bit fit;

  initial begin
    string path;
    fit = 1'b0;
    @census;
    path = $sformatf("%m");
    gates++;
    for (int i = 0; i + FIT_GATE.len() <= path.len(); i++)
      if (path.substr(i, i + FIT_GATE.len() - 1) == FIT_GATE)
        fit = 1'b1;
    if (fit)
      fit_gates++;
  end

  always @(posedge GCLK)
    if (fit)
      fit_edges++;
endmodule

bind fakeram7_64x28 baroda_cei_tb_macro_monitor #(.RAW(1'b1)) u_power_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 baroda_cei_tb_macro_monitor u_power_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 baroda_cei_tb_macro_monitor u_power_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 baroda_cei_tb_macro_monitor u_power_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R baroda_cei_tb_gate_monitor u_power_monitor (.GCLK(GCLK));

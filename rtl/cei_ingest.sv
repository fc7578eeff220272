// Pilot ingest and framing

module cei_ingest
  import cei_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // west pilot stream
  input  logic              pil_valid,
  input  logic              pil_first,
  input  logic              pil_ypol,
  input  logic [95:0]       pil_data,

  // live setting
  input  logic              enable,

  // raw bank writes: bank 4*column + 2*row + parity, one beat writes four banks
  output logic              raw_write,
  output logic              raw_column,
  output logic [5:0]        raw_addr,
  output logic [3:0][27:0]  raw_wdata,

  // pair events, one-cycle pulses
  output logic              pair_accept,
  output logic              pair_drop,
  output logic              y_open,

  // framing errors, one-cycle pulses
  output logic              err_short,
  output logic              err_long,
  output logic              err_orphan_y,
  output logic              err_repeated_x,
  output logic              err_overrun
);

endmodule

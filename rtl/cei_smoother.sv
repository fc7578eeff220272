// Pilot smoother

module cei_smoother
  import cei_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // set control
  input  logic              start,
  input  logic [2:0]        noise_sel,
  output logic              done,

  // raw bank writes from the ingest
  input  logic              raw_write,
  input  logic              raw_column,
  input  logic [5:0]        raw_addr,
  input  logic [3:0][27:0]  raw_wdata,

  // raw bank ports
  output logic [7:0]        raw_ce,
  output logic [7:0]        raw_we,
  output logic [7:0][5:0]   raw_bank_addr,
  output logic [7:0][27:0]  raw_bank_wdata,
  input  logic [7:0][27:0]  raw_bank_rdata,

  // smoothed entry stream, pilot-major
  output logic              entry_valid,
  output logic [1:0]        entry_index,
  output logic [6:0]        entry_pilot,
  output logic [31:0]       entry_data,

  // smoothed bank write requests
  output logic [1:0]        smoothed_we,
  output logic [6:0]        smoothed_addr,
  output logic [63:0]       smoothed_wdata
);

endmodule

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

endmodule

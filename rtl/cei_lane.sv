// Bin lane

module cei_lane
  import cei_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // set control
  input  logic              active,
  input  logic [15:0]       sigma2,

  // pilot feed
  input  logic              pilot_valid,
  input  logic [6:0]        pilot_index,
  input  logic [127:0]      pilot_data,

  // bin issue, taken when bin mod LANES equals LANE
  input  logic              bin_valid,
  input  logic [9:0]        bin,

  // coefficient word, LANE_DEPTH cycles after issue
  output logic              out_valid,
  output logic [9:0]        out_bin,
  output logic [95:0]       out_data
);

endmodule

// Baroda-CEI shared definitions

package cei_pkg;

  // sizing
  // One lane comes nearest the planned 80,000 cells: 74,568 at first synthesis, against
  // 114,529 with two.
  parameter int LANES = 1;

  // pilot grid
  parameter int BINS = 1024;
  parameter int PILOTS = 128;
  parameter int BEATS = 64;

  // sample widths
  parameter int IN_W = 12;
  parameter int LS_W = 14;
  parameter int SM_W = 16;
  parameter int COEF_W = 12;

  // angles: one turn is 2**16 angle units
  parameter int ANGLE_W = 16;
  parameter int MODEL_W = 24;

  // register interface
  parameter int AXI_ADDR_W = 16;
  parameter int AXI_DATA_W = 32;

  // pipeline depths, smoothed read to pilot register and bin issue to lane output
  parameter int FEED_DEPTH = 5;
  parameter int LANE_DEPTH = 20;

  // scan
  parameter int SCAN_CHAINS = 16;

endpackage

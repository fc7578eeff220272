// Baroda-CEI top

module baroda_cei
  import cei_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // west pilot stream
  input  logic        pil_valid,
  input  logic        pil_first,
  input  logic        pil_ypol,
  input  logic [95:0] pil_data,

  // east coefficient stream
  output logic        coef_valid,
  output logic        coef_replay,
  output logic [9:0]  coef_bin,
  output logic [95:0] coef_data,

  // east phase model
  output logic        model_valid,
  output logic [71:0] model_data,

  // east replay request
  input  logic        rpl_req,
  output logic        rpl_busy,

  // north register interface
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // north scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule

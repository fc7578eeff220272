// Register interface against its write-response reset mutant

module axi_miter
  import cei_pkg::*;
#(
  parameter int MIN_RESET = 2
)
(
  input logic                  aclk,
  input logic                  areset,
  input logic                  s_axi_awvalid,
  input logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input logic                  s_axi_wvalid,
  input logic [AXI_DATA_W-1:0] s_axi_wdata,
  input logic [3:0]            s_axi_wstrb,
  input logic                  s_axi_bready,
  input logic                  s_axi_arvalid,
  input logic [AXI_ADDR_W-1:0] s_axi_araddr,
  input logic                  s_axi_rready,
  input logic                  core_reset,
  input logic                  active_valid,
  input logic                  active_set,
  input logic                  set_busy,
  input logic                  conv_status,
  input logic [4:0]            errors,
  input logic [15:0]           set_count,
  input logic [15:0]           drop_count,
  input logic [71:0]           model,
  input logic [31:0]           correction,
  input logic                  fetch_ack,
  input logic [95:0]           fetch_data
);

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        enable;
    logic [2:0]  noise_sel;
    logic [15:0] sigma2;
    logic [31:0] conv_thresh;
    logic        clear_strobe;
    logic [4:0]  clear_mask;
    logic        fetch_request;
    logic [9:0]  fetch_bin;
  } ports_t;

  ports_t design_ports;
  ports_t mutant_ports;

  cei_axi u_design (
    .aclk, .areset, .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wdata, .s_axi_wstrb, .s_axi_bready,
    .s_axi_arvalid, .s_axi_araddr, .s_axi_rready, .core_reset, .active_valid, .active_set, .set_busy,
    .conv_status, .errors, .set_count, .drop_count, .model, .correction, .fetch_ack, .fetch_data,
    .s_axi_awready (design_ports.awready),
    .s_axi_wready  (design_ports.wready),
    .s_axi_bvalid  (design_ports.bvalid),
    .s_axi_bresp   (design_ports.bresp),
    .s_axi_arready (design_ports.arready),
    .s_axi_rvalid  (design_ports.rvalid),
    .s_axi_rdata   (design_ports.rdata),
    .s_axi_rresp   (design_ports.rresp),
    .enable        (design_ports.enable),
    .noise_sel     (design_ports.noise_sel),
    .sigma2        (design_ports.sigma2),
    .conv_thresh   (design_ports.conv_thresh),
    .clear_strobe  (design_ports.clear_strobe),
    .clear_mask    (design_ports.clear_mask),
    .fetch_request (design_ports.fetch_request),
    .fetch_bin     (design_ports.fetch_bin)
  );

  cei_axi_mutant u_mutant (
    .aclk, .areset, .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wdata, .s_axi_wstrb, .s_axi_bready,
    .s_axi_arvalid, .s_axi_araddr, .s_axi_rready, .core_reset, .active_valid, .active_set, .set_busy,
    .conv_status, .errors, .set_count, .drop_count, .model, .correction, .fetch_ack, .fetch_data,
    .s_axi_awready (mutant_ports.awready),
    .s_axi_wready  (mutant_ports.wready),
    .s_axi_bvalid  (mutant_ports.bvalid),
    .s_axi_bresp   (mutant_ports.bresp),
    .s_axi_arready (mutant_ports.arready),
    .s_axi_rvalid  (mutant_ports.rvalid),
    .s_axi_rdata   (mutant_ports.rdata),
    .s_axi_rresp   (mutant_ports.rresp),
    .enable        (mutant_ports.enable),
    .noise_sel     (mutant_ports.noise_sel),
    .sigma2        (mutant_ports.sigma2),
    .conv_thresh   (mutant_ports.conv_thresh),
    .clear_strobe  (mutant_ports.clear_strobe),
    .clear_mask    (mutant_ports.clear_mask),
    .fetch_request (mutant_ports.fetch_request),
    .fetch_bin     (mutant_ports.fetch_bin)
  );

  // count the cycles of each synchronized reset
  logic [3:0] age = 4'd0;
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge aclk) begin
    if (age != 4'd15)
      age <= age + 4'd1;
    if (!areset)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
  end

  // start in reset, and end no reset before MIN_RESET cycles
  // Data outputs are compared only under their valid, because the registers behind them
  // have no reset and start apart.
  always_comb begin
    if (age < 4'd8)
      assume (areset);
    if (!areset && reset_cycles != 4'd0)
      assume (reset_cycles >= 4'(MIN_RESET));
    if (age >= 4'd8) begin
      assert ({design_ports.awready, design_ports.wready, design_ports.bvalid, design_ports.arready,
               design_ports.rvalid, design_ports.enable, design_ports.noise_sel, design_ports.sigma2,
               design_ports.conv_thresh, design_ports.clear_strobe, design_ports.fetch_request}
              == {mutant_ports.awready, mutant_ports.wready, mutant_ports.bvalid, mutant_ports.arready,
                  mutant_ports.rvalid, mutant_ports.enable, mutant_ports.noise_sel, mutant_ports.sigma2,
                  mutant_ports.conv_thresh, mutant_ports.clear_strobe, mutant_ports.fetch_request});
      if (design_ports.bvalid)
        assert (design_ports.bresp == mutant_ports.bresp);
      if (design_ports.rvalid)
        assert (design_ports.rresp == mutant_ports.rresp && design_ports.rdata == mutant_ports.rdata);
      if (design_ports.clear_strobe)
        assert (design_ports.clear_mask == mutant_ports.clear_mask);
      if (design_ports.fetch_request)
        assert (design_ports.fetch_bin == mutant_ports.fetch_bin);
    end
  end

endmodule

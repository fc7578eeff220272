// Register interface

module cei_axi
  import cei_pkg::*;
(
  input  logic                  aclk,
  input  logic                  areset,

  // AXI4-Lite slave
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  // Bits 1:0 of the addresses are ignored, as the registers are whole words.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [AXI_DATA_W-1:0] s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [AXI_DATA_W-1:0] s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // settings, levels to the core
  output logic                  enable,
  output logic [2:0]            noise_sel,
  output logic [15:0]           sigma2,
  output logic [31:0]           conv_thresh,

  // status clear, one aclk cycle
  output logic                  clear_strobe,
  output logic [4:0]            clear_mask,

  // core levels on clk
  input  logic                  core_reset,
  input  logic                  active_valid,
  input  logic                  active_set,
  input  logic                  set_busy,
  input  logic                  conv_status,
  input  logic [4:0]            errors,
  input  logic [15:0]           set_count,
  input  logic [15:0]           drop_count,
  input  logic [71:0]           model,
  input  logic [31:0]           correction,

  // coefficient fetch, four-phase handshake
  output logic                  fetch_request,
  output logic [9:0]            fetch_bin,
  input  logic                  fetch_ack,
  input  logic [95:0]           fetch_data
);

  // register selects
  localparam int SEL_CTRL        = 0;
  localparam int SEL_NOISE_SEL   = 1;
  localparam int SEL_SIGMA2      = 2;
  localparam int SEL_CONV_THRESH = 3;
  localparam int SEL_STATUS      = 4;
  localparam int SEL_AXI_STATUS  = 5;
  localparam int SEL_COUNTS      = 6;
  localparam int SEL_MODEL_C0    = 7;
  localparam int SEL_MODEL_C1    = 8;
  localparam int SEL_MODEL_C2    = 9;
  localparam int SEL_CORRECTION  = 10;
  localparam int SEL_COEF        = 11;
  localparam int SELECTS         = 12;


  // decode a word address
  function automatic logic [SELECTS-1:0] decode(input logic [15:2] address);
    logic [SELECTS-1:0] select;
    select = '0;
    if (address[15:14] == 2'b10)
      select[SEL_COEF] = 1'b1;
    else if (address[15:6] == '0) begin
      case (address[5:2])
        4'h0: select[SEL_CTRL] = 1'b1;
        4'h1: select[SEL_NOISE_SEL] = 1'b1;
        4'h2: select[SEL_SIGMA2] = 1'b1;
        4'h3: select[SEL_CONV_THRESH] = 1'b1;
        4'h4: select[SEL_STATUS] = 1'b1;
        4'h5: select[SEL_AXI_STATUS] = 1'b1;
        4'h6: select[SEL_COUNTS] = 1'b1;
        4'h8: select[SEL_MODEL_C0] = 1'b1;
        4'h9: select[SEL_MODEL_C1] = 1'b1;
        4'ha: select[SEL_MODEL_C2] = 1'b1;
        4'hb: select[SEL_CORRECTION] = 1'b1;
        default: select = '0;
      endcase
    end
    return select;
  endfunction

  // write channel state
  logic               write_address_take;
  logic               write_data_take;
  logic               write_address_held;
  logic               write_data_held;
  logic               write_now;
  logic [SELECTS-1:0] write_select;
  logic [31:0]        write_data;
  logic [3:0]         write_strobe;
  logic               write_error;
  logic               write_address_held_next;
  logic               write_data_held_next;
  logic               write_response_next;
  logic               write_refused;
  logic               address_ready;
  logic               data_ready;
  logic               response_valid;

  // read channel state
  logic               read_take;
  logic               read_decode;
  logic               read_fetch;
  logic [SELECTS-1:0] read_select;
  logic [9:0]         read_bin;
  logic [1:0]         read_word;
  logic               read_core;
  logic               read_hit;
  logic               read_miss;
  logic               read_error;
  logic               fetch_abort;
  logic               fetch_done;
  logic               read_answer;
  logic               fetch_start;
  logic               read_fetch_next;
  logic               read_response_next;
  logic               read_ready;
  logic               read_valid;
  logic               read_refused;
  logic [31:0]        register_word;
  logic [31:0]        fetch_word;

  // held coefficient, words 1 and 2
  logic               hold_valid;
  logic [9:0]         hold_bin;
  logic [95:32]       hold_data;

  // hide the handshake registers while the synchronized reset is high
  // The registers clear one edge after the synchronizer asserts, and the bus must see no
  // ready or valid in that cycle either.
  assign s_axi_awready = address_ready & ~areset;
  assign s_axi_wready = data_ready & ~areset;
  assign s_axi_bvalid = response_valid & ~areset;
  assign s_axi_arready = read_ready & ~areset;
  assign s_axi_rvalid = read_valid & ~areset;

  // take write address and data in either order
  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign write_now = write_address_held & write_data_held;

  assign write_address_held_next = ~write_now & (write_address_held | write_address_take);
  assign write_data_held_next = ~write_now & (write_data_held | write_data_take);
  assign write_response_next = write_now | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (areset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      address_ready <= ~write_address_held_next & ~write_response_next;
      data_ready <= ~write_data_held_next & ~write_response_next;
      response_valid <= write_response_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_address_take)
      write_select <= decode(s_axi_awaddr[15:2]);
    if (write_data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // answer a write
  // The coefficient window and unmapped addresses refuse writes. Read-only registers
  // ignore them.
  assign write_error = write_select[SEL_COEF] | ~|write_select;

  always_ff @(posedge aclk) begin
    if (write_now)
      write_refused <= write_error;
  end

  // answer OKAY (00) or SLVERR (10)
  assign s_axi_bresp = {write_refused, 1'b0};
  assign s_axi_rresp = {read_refused, 1'b0};

  // write the settings
  always_ff @(posedge aclk) begin
    if (areset) begin
      enable <= 1'b1;
      noise_sel <= 3'd3;
      sigma2 <= 16'h0100;
      conv_thresh <= 32'h0000_1000;
    end else if (write_now) begin
      if (write_select[SEL_CTRL] && write_strobe[0])
        enable <= write_data[0];
      if (write_select[SEL_NOISE_SEL] && write_strobe[0])
        noise_sel <= write_data[2:0];
      for (int index = 0; index < 2; index++) begin
        if (write_select[SEL_SIGMA2] && write_strobe[index])
          sigma2[8*index +: 8] <= write_data[8*index +: 8];
      end
      for (int index = 0; index < 4; index++) begin
        if (write_select[SEL_CONV_THRESH] && write_strobe[index])
          conv_thresh[8*index +: 8] <= write_data[8*index +: 8];
      end
    end
  end

  // pulse the status clear
  always_ff @(posedge aclk) begin
    if (areset) begin
      clear_strobe <= 1'b0;
      clear_mask <= '0;
    end else begin
      clear_strobe <= write_now & write_select[SEL_STATUS];
      if (write_now && write_select[SEL_STATUS])
        clear_mask <= write_data[12:8] & {5{write_strobe[1]}};
    end
  end

  // take a read address
  assign read_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge aclk) begin
    if (read_take) begin
      read_select <= decode(s_axi_araddr[15:2]);
      read_bin <= s_axi_araddr[13:4];
      read_word <= s_axi_araddr[3:2];
    end
  end

  // sort the read
  assign read_core = |{read_select[SEL_COEF:SEL_MODEL_C0], read_select[SEL_COUNTS], read_select[SEL_STATUS]};
  assign read_hit = hold_valid & (hold_bin == read_bin);
  assign read_miss = read_select[SEL_COEF] & ((read_word == 2'd0) | ((read_word != 2'd3) & ~read_hit));
  assign read_error = ~|read_select | (read_core & core_reset) | (read_select[SEL_COEF] & ~active_valid);

  // end the fetch
  // The core's reset ends a fetch in flight at once, ahead of an acknowledge.
  assign fetch_abort = read_fetch & core_reset;
  assign fetch_done = read_fetch & fetch_request & fetch_ack & ~core_reset;

  assign fetch_start = read_decode & ~read_error & read_miss;
  assign read_answer = (read_decode & ~fetch_start) | fetch_abort | fetch_done;
  assign read_fetch_next = fetch_start | (read_fetch & ~fetch_abort & ~fetch_done);
  assign read_response_next = read_answer | (s_axi_rvalid & ~s_axi_rready);

  // raise the request only while the last acknowledge is low
  always_ff @(posedge aclk) begin
    if (areset) begin
      read_decode <= 1'b0;
      read_fetch <= 1'b0;
      fetch_request <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_decode <= read_take;
      read_fetch <= read_fetch_next;
      fetch_request <= read_fetch_next & (fetch_request | ~fetch_ack);
      read_ready <= ~read_take & ~read_fetch_next & ~read_response_next;
      read_valid <= read_response_next;
    end
  end

  assign fetch_bin = read_bin;

  // select a register word
  always_comb begin
    register_word = '0;
    register_word |= {32{read_select[SEL_CTRL]}} & {31'd0, enable};
    register_word |= {32{read_select[SEL_NOISE_SEL]}} & {29'd0, noise_sel};
    register_word |= {32{read_select[SEL_SIGMA2]}} & {16'd0, sigma2};
    register_word |= {32{read_select[SEL_CONV_THRESH]}} & conv_thresh;
    register_word |= {32{read_select[SEL_STATUS]}}
                     & {19'd0, errors, 4'd0, conv_status, set_busy, active_set, active_valid};
    register_word |= {32{read_select[SEL_AXI_STATUS]}} & {31'd0, core_reset};
    register_word |= {32{read_select[SEL_COUNTS]}} & {drop_count, set_count};
    register_word |= {32{read_select[SEL_MODEL_C0]}} & {{8{model[23]}}, model[23:0]};
    register_word |= {32{read_select[SEL_MODEL_C1]}} & {{8{model[47]}}, model[47:24]};
    register_word |= {32{read_select[SEL_MODEL_C2]}} & {{8{model[71]}}, model[71:48]};
    register_word |= {32{read_select[SEL_CORRECTION]}} & correction;
    register_word |= {32{read_select[SEL_COEF] & (read_word == 2'd1)}} & hold_data[63:32];
    register_word |= {32{read_select[SEL_COEF] & (read_word == 2'd2)}} & hold_data[95:64];
  end

  // select a fetched word
  always_comb begin
    case (read_word)
      2'd0: fetch_word = fetch_data[31:0];
      2'd1: fetch_word = fetch_data[63:32];
      default: fetch_word = fetch_data[95:64];
    endcase
  end

  // answer a read
  always_ff @(posedge aclk) begin
    if (read_answer) begin
      if (fetch_done) begin
        s_axi_rdata <= fetch_word;
        read_refused <= 1'b0;
      end else if (fetch_abort || read_error) begin
        s_axi_rdata <= '0;
        read_refused <= 1'b1;
      end else begin
        s_axi_rdata <= register_word;
        read_refused <= 1'b0;
      end
    end
  end

  // hold the fetched bin, dropped by either reset
  always_ff @(posedge aclk) begin
    if (areset || core_reset)
      hold_valid <= 1'b0;
    else if (fetch_done)
      hold_valid <= 1'b1;
  end

  always_ff @(posedge aclk) begin
    if (fetch_done) begin
      hold_bin <= read_bin;
      hold_data <= fetch_data[95:32];
    end
  end

endmodule

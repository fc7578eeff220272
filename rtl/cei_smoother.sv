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

  // taps x_(p-4) to x_(p+4) lie every four entries along the line
  localparam int LINE_DEPTH = 33;

  // read phases: x_0 for the reflection, x_4 down to x_1, x_0 to x_127, x_126 down to x_123
  typedef enum logic [1:0] {
    PREFIX,
    HEAD,
    MAIN,
    TAIL
  } phase_t;

  // outer taps t1 to t4 of each NOISE_SEL set
  function automatic logic [3:0][7:0] tap_set(input logic [2:0] select);
    case (select)
      3'd0: return {8'd0, 8'd0, 8'd0, 8'd0};
      3'd1: return {8'd0, 8'd0, 8'd10, 8'd210};
      3'd2: return {8'd0, 8'd5, 8'd55, 8'd248};
      3'd3: return {8'd5, 8'd29, 8'd105, 8'd226};
      3'd4: return {8'd19, 8'd57, 8'd124, 8'd197};
      3'd5: return {8'd41, 8'd80, 8'd128, 8'd170};
      3'd6: return {8'd64, 8'd95, 8'd126, 8'd148};
      default: return {8'd89, 8'd106, 8'd120, 8'd130};
    endcase
  endfunction

  // Recode the taps into radix-4 Booth digits. Each negated row needs a one at its
  // lowest bit, and these ones and the rounding half, at most 468, fill the low bits
  // of the x_p row. Digit 4 is bit 7 of the tap, which only t1 and t2 ever set.
  localparam int BOOTH_W = 59;

  function automatic logic [BOOTH_W-1:0] booth_set(input logic [2:0] select);
    logic [3:0][7:0] taps;
    logic [8:0]      bits;
    logic [3:0][3:0] one;
    logic [3:0][3:0] two;
    logic [3:0][3:0] negate;
    logic [8:0]      constant;
    taps = tap_set(select);
    one = '0;
    two = '0;
    negate = '0;
    constant = 9'd128;
    for (int k = 0; k < 4; k++) begin
      bits = {taps[k], 1'b0};
      for (int digit = 0; digit < 4; digit++) begin
        case (bits[2*digit +: 3])
          3'b001, 3'b010: one[k][digit] = 1'b1;
          3'b011: two[k][digit] = 1'b1;
          3'b100: begin
            two[k][digit] = 1'b1;
            negate[k][digit] = 1'b1;
          end
          3'b101, 3'b110: begin
            one[k][digit] = 1'b1;
            negate[k][digit] = 1'b1;
          end
          default: ;
        endcase
        if (negate[k][digit])
          constant = constant + (9'd1 << (2 * digit));
      end
    end
    return {one, two, negate, taps[1][7], taps[0][7], constant};
  endfunction

  // the bit that a recoded bit equals or complements in every tap set, or the bit itself
  function automatic int booth_source(input int index);
    for (int other = 0; other < index; other++) begin
      logic same;
      logic opposite;
      same = 1'b1;
      opposite = 1'b1;
      for (int select = 0; select < 8; select++) begin
        if (booth_set(3'(select))[other] != booth_set(3'(select))[index])
          same = 1'b0;
        if (booth_set(3'(select))[other] == booth_set(3'(select))[index])
          opposite = 1'b0;
      end
      if (same || opposite)
        return other;
    end
    return index;
  endfunction

  // clock the smoother from start to done, and through reset
  logic gated_clk;
  logic busy;

  cei_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read sequence, one entry a cycle
  logic       reading;
  phase_t     phase;
  logic [6:0] read_pilot;
  logic [1:0] read_entry;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      phase <= PREFIX;
      read_pilot <= '0;
      read_entry <= '0;
    end else if (start) begin
      busy <= 1'b1;
      reading <= 1'b1;
      phase <= PREFIX;
      read_pilot <= '0;
      read_entry <= '0;
    end else begin
      if (done)
        busy <= 1'b0;
      if (reading) begin
        read_entry <= read_entry + 2'd1;
        if (read_entry == 2'd3) begin
          case (phase)
            PREFIX: begin
              phase <= HEAD;
              read_pilot <= 7'd4;
            end
            HEAD: begin
              read_pilot <= read_pilot - 7'd1;
              if (read_pilot == 7'd1)
                phase <= MAIN;
            end
            MAIN: begin
              if (read_pilot == 7'd127) begin
                phase <= TAIL;
                read_pilot <= 7'd126;
              end else begin
                read_pilot <= read_pilot + 7'd1;
              end
            end
            default: begin
              read_pilot <= read_pilot - 7'd1;
              if (read_pilot == 7'd123)
                reading <= 1'b0;
            end
          endcase
        end
      end
    end
  end

  // grant the ingest's writes, which never meet a read by the pair spacing rules
  logic [2:0] read_bank;
  logic [7:0] read_select;

  assign read_bank = {read_entry, read_pilot[0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_select[b] = reading & (read_bank == 3'(b));
      raw_we[b] = raw_write & (raw_column == b[2]);
      raw_ce[b] = raw_we[b] | (read_select[b] & ~raw_write);
      raw_bank_addr[b] = raw_write ? raw_addr : read_pilot[6:1];
      raw_bank_wdata[b] = raw_wdata[b[1:0]];
    end
  end

  // follow each read to its data
  logic       reflect;
  logic       window_full;
  logic [2:0] data_bank;
  logic       data_reflect;
  logic       raw_reflect;
  logic [5:0] window_valid;

  assign reflect = (phase == HEAD) | (phase == TAIL);
  assign window_full = reading & ((phase == MAIN & |read_pilot[6:2]) | phase == TAIL);

  always_ff @(posedge gated_clk) begin
    data_bank <= read_bank;
    data_reflect <= reflect;
    raw_reflect <= data_reflect;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      window_valid <= '0;
    else
      window_valid <= {window_valid[4:0], window_full};
  end

  // register the read word
  logic [27:0] raw_entry;

  always_ff @(posedge gated_clk) begin
    raw_entry <= raw_bank_rdata[data_bank];
  end

  // hold the edge values x_0 or x_127 of the four entries, in step with the entry order
  logic [27:0] edge_ring [4];

  always_ff @(posedge gated_clk) begin
    edge_ring[0] <= raw_reflect ? edge_ring[3] : raw_entry;
    edge_ring[1] <= edge_ring[0];
    edge_ring[2] <= edge_ring[1];
    edge_ring[3] <= edge_ring[2];
  end

  // extend by odd reflection into the delay line
  logic signed [15:0] raw_re;
  logic signed [15:0] raw_im;
  logic signed [15:0] edge_re;
  logic signed [15:0] edge_im;
  logic [31:0]        delay_line [LINE_DEPTH];

  assign raw_re = 16'(signed'(raw_entry[13:0]));
  assign raw_im = 16'(signed'(raw_entry[27:14]));
  assign edge_re = 16'(signed'(edge_ring[3][13:0]));
  assign edge_im = 16'(signed'(edge_ring[3][27:14]));

  always_ff @(posedge gated_clk) begin
    if (raw_reflect) begin
      delay_line[0][15:0] <= (edge_re <<< 1) - raw_re;
      delay_line[0][31:16] <= (edge_im <<< 1) - raw_im;
    end else begin
      delay_line[0][15:0] <= raw_re;
      delay_line[0][31:16] <= raw_im;
    end
    for (int j = 1; j < LINE_DEPTH; j++)
      delay_line[j] <= delay_line[j-1];
  end

  // bits of the recoded taps that differ between tap sets
  function automatic logic [BOOTH_W-1:0] booth_varies();
    logic [BOOTH_W-1:0] varies;
    varies = '0;
    for (int select = 1; select < 8; select++)
      varies = varies | (booth_set(3'(select)) ^ booth_set(3'd0));
    return varies;
  endfunction

  localparam logic [BOOTH_W-1:0] BOOTH_VARIES = booth_varies();
  localparam logic [BOOTH_W-1:0] BOOTH_FIXED = booth_set(3'd0);

  // register each distinct recoded bit once, and keep the fixed ones as constants
  logic [BOOTH_W-1:0] booth_next;
  logic [BOOTH_W-1:0] booth;

  assign booth_next = booth_set(noise_sel);

  for (genvar b = 0; b < BOOTH_W; b++) begin : g_booth
    localparam int SOURCE = booth_source(b);
    if (!BOOTH_VARIES[b]) begin : g_fixed
      assign booth[b] = BOOTH_FIXED[b];
    end else if (SOURCE != b) begin : g_twin
      assign booth[b] = booth[SOURCE] ^ (BOOTH_FIXED[SOURCE] ^ BOOTH_FIXED[b]);
    end else begin : g_held
      always_ff @(posedge gated_clk) begin
        booth[b] <= booth_next[b];
      end
    end
  end

  // filter the real and imaginary parts
  logic [3:0][3:0]  booth_one;
  logic [3:0][3:0]  booth_two;
  logic [3:0][3:0]  booth_negate;
  logic [1:0]       booth_top;
  logic [8:0]       booth_constant;
  logic [3:0][15:0] later_re;
  logic [3:0][15:0] later_im;
  logic [3:0][15:0] earlier_re;
  logic [3:0][15:0] earlier_im;
  logic [15:0]      result_re;
  logic [15:0]      result_im;

  assign {booth_one, booth_two, booth_negate, booth_top, booth_constant} = booth;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      later_re[k-1] = delay_line[16 - 4 * k][15:0];
      later_im[k-1] = delay_line[16 - 4 * k][31:16];
      earlier_re[k-1] = delay_line[16 + 4 * k][15:0];
      earlier_im[k-1] = delay_line[16 + 4 * k][31:16];
    end
  end

  cei_smoother_filter u_filter_re (
    .clk            (gated_clk),
    .center         (delay_line[16][13:0]),
    .later          (later_re),
    .earlier        (earlier_re),
    .center_late    (delay_line[17][13:0]),
    .booth_one      (booth_one),
    .booth_two      (booth_two),
    .booth_negate   (booth_negate),
    .booth_top      (booth_top),
    .booth_constant (booth_constant),
    .result         (result_re)
  );

  cei_smoother_filter u_filter_im (
    .clk            (gated_clk),
    .center         (delay_line[16][29:16]),
    .later          (later_im),
    .earlier        (earlier_im),
    .center_late    (delay_line[17][29:16]),
    .booth_one      (booth_one),
    .booth_two      (booth_two),
    .booth_negate   (booth_negate),
    .booth_top      (booth_top),
    .booth_constant (booth_constant),
    .result         (result_im)
  );

  // entry stream
  logic [31:0] entry_previous;

  assign entry_data = {result_im, result_re};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_pilot <= '0;
      entry_index <= '0;
      done <= 1'b0;
    end else begin
      entry_valid <= window_valid[5];
      if (entry_valid)
        {entry_pilot, entry_index} <= {entry_pilot, entry_index} + 9'd1;
      done <= entry_valid & (entry_pilot == 7'(PILOTS - 1)) & (entry_index == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_previous <= entry_data;
  end

  // write a column once both of its entries are out
  assign smoothed_we[0] = entry_valid & (entry_index == 2'd1);
  assign smoothed_we[1] = entry_valid & (entry_index == 2'd3);
  assign smoothed_addr = entry_pilot;
  assign smoothed_wdata = {entry_data, entry_previous};

`ifndef SYNTHESIS
  // the pair spacing keeps ingest writes away from the read sequence
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(raw_write && reading))
    else $error("raw bank read and ingest write in the same cycle");

  // a set starts only when the previous one is done
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !busy)
    else $error("start while busy");

  // the tap set may settle in the first cycle of a set, then stays put
  assert property (@(posedge clk) disable iff (rst !== 1'b0) busy && $past(busy) |-> $stable(noise_sel))
    else $error("noise_sel changed during a set");

  // entries leave pilot-major on consecutive cycles, and done follows the last
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    entry_valid && {entry_pilot, entry_index} != 9'h1ff |=>
      entry_valid && {entry_pilot, entry_index} == $past({entry_pilot, entry_index}) + 9'd1)
    else $error("entry order broken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    entry_valid && !$past(entry_valid) |-> {entry_pilot, entry_index} == 9'd0)
    else $error("entry stream does not begin at pilot 0");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    done |-> $past(entry_valid && {entry_pilot, entry_index} == 9'h1ff))
    else $error("done without the last entry");
`endif

endmodule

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

  // framing errors, one-cycle pulses
  output logic              err_short,
  output logic              err_long,
  output logic              err_orphan_y,
  output logic              err_repeated_x,
  output logic              err_overrun
);

  // spacing after the last beat of the last accepted pair
  localparam int RAW_GAP = 600;
  localparam int PAIR_GAP = 3328;

  // PRBS7 x^7 + x^6 + 1 from all ones, bit k is b_k
  function automatic logic [2*PILOTS-1:0] prbs_bits();
    logic [6:0] state;
    logic       next;
    state = 7'h7f;
    for (int k = 0; k < 2 * PILOTS; k++) begin
      next = state[6] ^ state[5];
      state = {state[5:0], next};
      prbs_bits[k] = next;
    end
  endfunction

  localparam logic [2*PILOTS-1:0] PILOT_BITS = prbs_bits();

  // L = r conj(s) with s = (1 - 2 b_a) + j (1 - 2 b_q)
  function automatic logic [27:0] ls_entry(input logic [23:0] sample, input logic [1:0] pilot);
    logic signed [13:0] re;
    logic signed [13:0] im;
    logic signed [13:0] ls_re;
    logic signed [13:0] ls_im;
    re = 14'(signed'(sample[11:0]));
    im = 14'(signed'(sample[23:12]));
    case (pilot)
      2'b00: begin
        ls_re = re + im;
        ls_im = im - re;
      end
      2'b10: begin
        ls_re = re - im;
        ls_im = im + re;
      end
      2'b01: begin
        ls_re = im - re;
        ls_im = -im - re;
      end
      default: begin
        ls_re = -re - im;
        ls_im = re - im;
      end
    endcase
    return {ls_im, ls_re};
  endfunction

  // west input register
  logic        beat_valid;
  logic        beat_enable;
  logic        beat_first;
  logic        beat_ypol;
  logic [95:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_enable <= 1'b0;
    end else begin
      beat_valid <= pil_valid;
      beat_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= pil_first;
    beat_ypol <= pil_ypol;
    beat_data <= pil_data;
  end

  // framing state
  logic       open;
  logic       closed;
  logic       column;
  logic [5:0] count;
  logic       writing;
  logic       x_pending;
  logic       x_doomed;

  // spacing state
  logic [11:0] gap_count;
  logic        raw_gap_met;
  logic        pair_gap_met;

  // classify the registered beat
  logic beat;
  logic beat_start;
  logic beat_next;
  logic beat_extra;
  logic symbol_end;
  logic x_end;
  logic y_end;
  logic pair_end;
  logic pending_kept;
  logic start_writes;

  // Events are decoded from registers in the cycle after the beat at the pins. rst also
  // blocks the registered beat, so that no event leaves while the core is in reset.
  assign beat = beat_valid & beat_enable & ~rst;
  assign beat_start = beat & beat_first;
  assign beat_next = beat & ~beat_first & open;
  assign beat_extra = beat & ~beat_first & closed;
  assign symbol_end = beat_next & (count == 6'(BEATS - 1));
  assign x_end = symbol_end & ~column;
  assign y_end = symbol_end & column;
  assign pair_end = y_end & x_pending;

  // a new symbol abandons the pending X when it cuts the open symbol short
  assign pending_kept = x_pending & ~open;

  // write an X that keeps the raw gap, and a Y only behind a pending X that did
  assign start_writes = beat_ypol ? pending_kept & ~x_doomed : raw_gap_met;

  // events
  assign err_short = beat_start & open;
  assign err_long = beat_extra;
  assign err_orphan_y = y_end & ~x_pending;
  assign err_repeated_x = x_end & x_pending;
  assign pair_drop = pair_end & (x_doomed | ~pair_gap_met);
  assign pair_accept = pair_end & ~x_doomed & pair_gap_met;
  assign err_overrun = pair_drop;

  // track the open symbol
  always_ff @(posedge clk) begin
    if (rst || !beat_enable) begin
      open <= 1'b0;
      closed <= 1'b0;
    end else if (beat_start) begin
      open <= 1'b1;
      closed <= 1'b0;
    end else if (symbol_end) begin
      open <= 1'b0;
      closed <= 1'b1;
    end else if (beat_extra) begin
      closed <= 1'b0;
    end
  end

  // look up the pilots of the next beat along with the count
  logic [3:0] pilot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 1'b0;
      count <= '0;
      pilot_held <= PILOT_BITS[3:0];
      writing <= 1'b0;
    end else if (beat_start) begin
      column <= beat_ypol;
      count <= 6'd1;
      pilot_held <= PILOT_BITS[7:4];
      writing <= start_writes;
    end else if (beat_next) begin
      count <= count + 6'd1;
      pilot_held <= PILOT_BITS[4 * (count + 6'd1) +: 4];
    end
  end

  // track the pending X
  always_ff @(posedge clk) begin
    if (rst || !beat_enable) begin
      x_pending <= 1'b0;
      x_doomed <= 1'b0;
    end else if (beat_start) begin
      x_pending <= pending_kept;
    end else if (x_end) begin
      x_pending <= 1'b1;
      x_doomed <= ~writing;
    end else if (y_end) begin
      x_pending <= 1'b0;
    end
  end

  // count the spacing from the last accepted pair, both rules met after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= '0;
      raw_gap_met <= 1'b1;
      pair_gap_met <= 1'b1;
    end else if (pair_accept) begin
      gap_count <= 12'd1;
      raw_gap_met <= 1'b0;
      pair_gap_met <= 1'b0;
    end else if (!pair_gap_met) begin
      gap_count <= gap_count + 12'd1;
      if (gap_count == 12'(RAW_GAP - 1))
        raw_gap_met <= 1'b1;
      if (gap_count == 12'(PAIR_GAP - 1))
        pair_gap_met <= 1'b1;
    end
  end

  // form the LS entries and the bank write
  logic [3:0]       pilot;
  logic [3:0][27:0] entries;
  logic [3:0][26:0] entries_held;

  assign pilot = beat_start ? PILOT_BITS[3:0] : pilot_held;
  assign entries[0] = ls_entry(beat_data[23:0], pilot[1:0]);
  assign entries[1] = ls_entry(beat_data[71:48], pilot[3:2]);
  assign entries[2] = ls_entry(beat_data[47:24], pilot[1:0]);
  assign entries[3] = ls_entry(beat_data[95:72], pilot[3:2]);

  always_ff @(posedge clk) begin
    if (rst)
      raw_write <= 1'b0;
    else
      raw_write <= beat_start ? start_writes : beat_next & writing;
  end

  always_ff @(posedge clk) begin
    raw_column <= beat_start ? beat_ypol : column;
    raw_addr <= beat_start ? 6'd0 : count;
    for (int j = 0; j < 4; j++)
      entries_held[j] <= {entries[j][27:15], entries[j][13:0]};
  end

  // the lowest bits of L_re and L_im are both r_re ^ r_im, so one register holds them
  always_comb begin
    for (int j = 0; j < 4; j++)
      raw_wdata[j] = {entries_held[j][26:14], entries_held[j][0], entries_held[j][13:0]};
  end

endmodule

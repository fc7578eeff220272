// Baroda-CEI bin depth monitor

// measure each fresh word's depth from the smoothed-bank reads of its pilots
// Bound into the top, it follows the design's own signals at every edge of clk:
//   - the feeder's read strobe (u_fit.feed_read) with the smoothed banks' enables, write
//     enables and address, which give the cycle in which each pilot matrix is read;
//   - the lane's pilot_valid, pilot_index and pilot_slot, which give the pilot that each
//     pilot register holds, matched in order with the reads (one read, one matrix);
//   - the lane's pilot select (issued[1], with the here and next slot selects, the bin and
//     the fraction registered at issue), which gives the pilots that each bin reads;
//   - the east output register (coef_valid, coef_replay, coef_bin), which gives the cycle
//     of each fresh word.
// A bin interpolates between the pilot in its here slot and the one in its next slot. The
// bins of pilot 127 hold its value with fraction 0, and their next slot holds no successor,
// so they use pilot 127 alone, which is then both their earlier and their later pilot.
// Cycle numbers count the edges of clk; a signal high during cycle N is seen at edge N + 1,
// so depths are the differences M - R of the cycles in which the word is in the east
// register (M) and the read strobe is high (R). The monitor follows lane 0 and is written
// for LANES = 1, the size that the block is built at.
module baroda_cei_tb_bin_depth
  import cei_pkg::*;
(
  input logic            clk,
  input logic            rst,

  // feeder reads of the smoothed banks
  input logic            feed_start,
  input logic            feed_read,
  input logic [1:0]      bank_ce,
  input logic [1:0]      bank_we,
  input logic [1:0][6:0] bank_addr,

  // lane 0's pilot registers and pilot select
  input logic            pilot_valid,
  input logic [6:0]      pilot_index,
  input logic [1:0]      pilot_slot,
  input logic            select,
  input logic [9:0]      select_bin,
  input logic [2:0]      here_select,
  input logic [2:0]      next_select,
  input logic [2:0]      fraction,

  // east output register
  input logic            coef_valid,
  input logic            coef_replay,
  input logic [9:0]      coef_bin
);

  typedef struct {
    int     pilot;
    longint cycle;
    int     set;
  } read_t;

  // a bin between its pilot select and its east register
  typedef struct {
    int     bin;
    int     set;
    int     earlier_pilot;
    longint earlier_read;
    int     later_pilot;
    longint later_read;
    bit     hold;
  } bin_t;

  // one figure: its value and where it first occurs, with the count of words at it
  typedef struct {
    bit     seen;
    longint depth;
    int     bin;
    int     set;
    int     pilot;
    longint words;
    int     low_bin;
    int     high_bin;
  } figure_t;

  longint  cycle;
  bit      reset_seen;
  int      feed_set;
  read_t   reads[$];
  read_t   slot_pilot[3];
  bit      slot_loaded[3];
  bin_t    in_flight[$];

  // run figures and the current set's
  figure_t worst;
  figure_t later_worst;
  figure_t best;
  figure_t earlier_best;
  figure_t interpolated_later_worst;
  figure_t set_worst;
  figure_t set_later_worst;
  figure_t set_best;
  longint  words;
  longint  hold_words;
  int      sets;
  int      set_words;
  int      expected_bin;

  function automatic void clear_figure(ref figure_t figure);
    figure.seen = 1'b0;
    figure.words = 0;
  endfunction

  // take a word's depth into a figure, the largest when high is set, else the smallest
  function automatic void take(ref figure_t figure, input longint depth, input bit high, input int bin,
                               input int set, input int pilot);
    if (!figure.seen || (high ? depth > figure.depth : depth < figure.depth)) begin
      figure.seen = 1'b1;
      figure.depth = depth;
      figure.bin = bin;
      figure.set = set;
      figure.pilot = pilot;
      figure.words = 0;
      figure.low_bin = bin;
      figure.high_bin = bin;
    end
    if (depth == figure.depth) begin
      figure.words++;
      if (bin < figure.low_bin)
        figure.low_bin = bin;
      if (bin > figure.high_bin)
        figure.high_bin = bin;
    end
  endfunction

  function automatic void print_figure(string name, figure_t figure, string counted);
    $display("bin depth: %s %0d cycles (bin %0d of set %0d, from the read of pilot %0d, %s; %0d words at it, bins %0d to %0d)",
             name, figure.depth, figure.bin, figure.set, figure.pilot, counted, figure.words, figure.low_bin,
             figure.high_bin);
  endfunction

  function automatic int slot_of(logic [2:0] onehot);
    case (onehot)
      3'b001: return 0;
      3'b010: return 1;
      3'b100: return 2;
      default: return -1;
    endcase
  endfunction

  initial begin
    cycle = 0;
    reset_seen = 1'b0;
    feed_set = 0;
    words = 0;
    hold_words = 0;
    sets = 0;
    set_words = 0;
    expected_bin = 0;
    slot_loaded = '{default: 1'b0};
    clear_figure(worst);
    clear_figure(later_worst);
    clear_figure(best);
    clear_figure(earlier_best);
    clear_figure(interpolated_later_worst);
    clear_figure(set_worst);
    clear_figure(set_later_worst);
    clear_figure(set_best);
    if (LANES != 1)
      $error("bin depth: the monitor follows lane 0 only and is written for LANES = 1, not %0d", LANES);
  end

  always @(posedge clk) begin
    cycle++;
    if (rst === 1'b1) begin
      // a reset drops the reads, pilots and bins in flight, and the set in progress
      reset_seen = 1'b1;
      reads.delete();
      in_flight.delete();
      slot_loaded = '{default: 1'b0};
      set_words = 0;
      expected_bin = 0;
    end else if (reset_seen && rst === 1'b0) begin
      // the east register, in the cycle before this edge
      if (coef_valid === 1'b1 && coef_replay === 1'b0) begin
        bin_t   word;
        longint earlier_depth;
        longint later_depth;
        if (in_flight.size() == 0) begin
          $error("bin depth: fresh word of bin %0d in cycle %0d with no bin selected in the lane", coef_bin,
                 cycle - 1);
        end else begin
          word = in_flight.pop_front();
          if (int'(coef_bin) != word.bin)
            $error("bin depth: fresh word of bin %0d in cycle %0d, the lane selected bin %0d next", coef_bin,
                   cycle - 1, word.bin);
          if (int'(coef_bin) != expected_bin)
            $error("bin depth: fresh word of bin %0d where bin %0d was due", coef_bin, expected_bin);
          if (coef_bin == 10'd0)
            sets++;
          expected_bin = (int'(coef_bin) + 1) % BINS;
          earlier_depth = (cycle - 1) - word.earlier_read;
          later_depth = (cycle - 1) - word.later_read;
          words++;
          set_words++;
          if (word.hold)
            hold_words++;
          take(worst, earlier_depth, 1'b1, word.bin, sets, word.earlier_pilot);
          take(later_worst, later_depth, 1'b1, word.bin, sets, word.later_pilot);
          take(best, later_depth, 1'b0, word.bin, sets, word.later_pilot);
          take(earlier_best, earlier_depth, 1'b0, word.bin, sets, word.earlier_pilot);
          if (!word.hold)
            take(interpolated_later_worst, later_depth, 1'b1, word.bin, sets, word.later_pilot);
          take(set_worst, earlier_depth, 1'b1, word.bin, sets, word.earlier_pilot);
          take(set_later_worst, later_depth, 1'b1, word.bin, sets, word.later_pilot);
          take(set_best, later_depth, 1'b0, word.bin, sets, word.later_pilot);

          // close the set at its last bin
          if (coef_bin == 10'(BINS - 1)) begin
            if (set_words != BINS)
              $error("bin depth: set %0d ended with %0d fresh words, expected %0d", sets, set_words, BINS);
            $display("bin depth: set %0d, %0d words, worst %0d (bin %0d), later pilot only worst %0d (bin %0d), best %0d (bin %0d)",
                     sets, set_words, set_worst.depth, set_worst.bin, set_later_worst.depth, set_later_worst.bin,
                     set_best.depth, set_best.bin);
            set_words = 0;
            clear_figure(set_worst);
            clear_figure(set_later_worst);
            clear_figure(set_best);
          end
        end
      end

      // the lane's pilot select reads the pilot registers as they were before this edge's loads
      if (select === 1'b1) begin
        int   here;
        int   next;
        bin_t word;
        here = slot_of(here_select);
        next = slot_of(next_select);
        if (here < 0 || next < 0 || !slot_loaded[here] || !slot_loaded[next]) begin
          $error("bin depth: bin %0d selects slots %b and %b, not loaded pilot registers", select_bin, here_select,
                 next_select);
        end else begin
          word.bin = int'(select_bin);
          word.set = feed_set;
          word.earlier_pilot = slot_pilot[here].pilot;
          word.earlier_read = slot_pilot[here].cycle;
          word.hold = slot_pilot[next].pilot != slot_pilot[here].pilot + 1;
          if (word.hold) begin
            // no successor: the bin holds its pilot, with fraction 0
            if (fraction !== 3'd0)
              $error("bin depth: bin %0d takes pilot %0d, whose next slot holds pilot %0d, with fraction %0d",
                     select_bin, slot_pilot[here].pilot, slot_pilot[next].pilot, fraction);
            word.later_pilot = word.earlier_pilot;
            word.later_read = word.earlier_read;
          end else begin
            word.later_pilot = slot_pilot[next].pilot;
            word.later_read = slot_pilot[next].cycle;
          end
          if (slot_pilot[here].set != feed_set || slot_pilot[next].set != feed_set && !word.hold)
            $error("bin depth: bin %0d selects pilots read in feed %0d and %0d, the feeder runs feed %0d", select_bin,
                   slot_pilot[here].set, slot_pilot[next].set, feed_set);
          // the specification's pilots for the bin, a check on the slots followed
          if (word.earlier_pilot != int'(select_bin) / 8)
            $error("bin depth: bin %0d selects pilot %0d in its here slot", select_bin, word.earlier_pilot);
          if (word.hold && word.earlier_pilot != PILOTS - 1)
            $error("bin depth: bin %0d of pilot %0d has no successor in its next slot", select_bin,
                   word.earlier_pilot);
          in_flight.push_back(word);
        end
      end

      // the lane loads the matrix of the oldest read not yet delivered
      if (pilot_valid === 1'b1) begin
        read_t read;
        if (reads.size() == 0) begin
          $error("bin depth: pilot %0d loaded in cycle %0d with no feeder read before it", pilot_index, cycle - 1);
        end else begin
          read = reads.pop_front();
          if (read.pilot != int'(pilot_index))
            $error("bin depth: the lane loads pilot %0d from the read of address %0d", pilot_index, read.pilot);
          if (int'(pilot_slot) > 2)
            $error("bin depth: pilot %0d loaded into slot %0d", pilot_index, pilot_slot);
          else begin
            slot_pilot[pilot_slot] = read;
            slot_loaded[pilot_slot] = 1'b1;
          end
        end
      end

      // a feeder read of both smoothed banks at one address
      if (feed_start === 1'b1) begin
        feed_set++;
        if (reads.size() != 0)
          $error("bin depth: feed %0d starts with %0d reads not delivered", feed_set, reads.size());
      end
      if (feed_read === 1'b1) begin
        read_t read;
        if (bank_ce !== 2'b11 || bank_we !== 2'b00 || bank_addr[0] !== bank_addr[1])
          $error("bin depth: feeder read in cycle %0d with enables %b, write enables %b, addresses %0d and %0d",
                 cycle - 1, bank_ce, bank_we, bank_addr[0], bank_addr[1]);
        read.pilot = int'(bank_addr[0]);
        read.cycle = cycle - 1;
        read.set = feed_set;
        reads.push_back(read);
      end
    end
  end

  // print the run's figures, one line each
  final begin
    if (words == 0) begin
      $error("bin depth: no fresh word seen");
    end else begin
      $display("bin depth: words %0d in %0d sets, %0d of them bins of pilot 127 alone", words, sets, hold_words);
      print_figure("worst", worst, "the earlier pilot");
      print_figure("later pilot only worst", later_worst, "the later pilot");
      print_figure("best", best, "the later pilot");
      print_figure("earlier pilot best", earlier_best, "the earlier pilot");
      print_figure("interpolated bins later pilot only worst", interpolated_later_worst, "the later pilot");
    end
    if (set_words != 0)
      $error("bin depth: the run ended inside set %0d after %0d fresh words", sets + 1, set_words);
  end
endmodule

bind baroda_cei baroda_cei_tb_bin_depth u_bin_depth (
  .clk         (clk),
  .rst         (rst),
  .feed_start  (u_fit.feed_start),
  .feed_read   (u_fit.feed_read),
  .bank_ce     (smoothed_bank_ce),
  .bank_we     (smoothed_bank_we),
  .bank_addr   (smoothed_bank_addr),
  .pilot_valid (u_lane_0.pilot_valid),
  .pilot_index (u_lane_0.pilot_index),
  .pilot_slot  (u_lane_0.pilot_slot),
  .select      (u_lane_0.issued[1]),
  .select_bin  (u_lane_0.bin_1),
  .here_select (u_lane_0.here_select_1[0]),
  .next_select (u_lane_0.next_select_1[0]),
  .fraction    (u_lane_0.fraction_1),
  .coef_valid  (coef_valid),
  .coef_replay (coef_replay),
  .coef_bin    (coef_bin)
);

--- a/tb/baroda_cei_tb.sv
+++ b/tb/baroda_cei_tb.sv
@@ -43,6 +43,7 @@
   localparam int ERR_ORPHAN_Y = 10;
   localparam int ERR_REPEATED_X = 11;
   localparam int ERR_OVERRUN = 12;
+  localparam int CONV_SUPPRESSED = 13;
   localparam logic [31:0] ERROR_BITS = 32'h0000_1F00;
 
   // schedule limits
@@ -124,8 +125,9 @@
   string first_error;
 
   // case store
-  string case_names[12] = '{"workload", "delay_one", "edge_phase", "high_noise", "no_converge", "ripple", "rounding",
-                             "full_scale", "taps_2", "taps_5", "extreme", "reciprocal"};
+  string case_names[18] = '{"workload", "delay_one", "edge_phase", "high_noise", "no_converge", "ripple", "rounding",
+                             "full_scale", "taps_2", "taps_5", "extreme", "eco/equal", "eco/above", "eco/high_equal",
+                             "eco/high_above", "eco/unconverged", "eco/top_bit", "reciprocal"};
   typedef struct {
     string name;
     int first_set;
@@ -140,12 +142,14 @@
   logic [95:0] coef_store[$];
   logic [71:0] model_store[$];
   logic [35:0] status_store[$];
+  bit suppressed_store[$];
 
   // sets expected on the east port
   typedef struct {
     int set;
     longint last_beat;
     bit model_seen;
+    bit suppressed;
   } expect_t;
 
   expect_t expect_queue[$];
@@ -174,6 +178,9 @@
   longint done_last[$];
   int replay_log_set[$];
   longint replay_log_start[$];
+  bit fresh_suppressed;
+  longint set_latency;
+  bit suppressed_sticky;
 
   // core reset tracking
   bit rst_seen_low;
@@ -184,6 +191,8 @@
   int commits_expected;
   int drops_expected;
   int active_set_bit;
+  longint read_start_cycle;
+  longint write_start_cycle;
 
   // pilot port state
   bit idle_random;
@@ -277,7 +286,7 @@
         continue;
       if (line[line.len() - 1] == "\n")
         line = line.substr(0, line.len() - 2);
-      if (line.len() == 0)
+      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
         continue;
       if (line.len() != digits) begin
         finish_run($sformatf("%s: line %0d has %0d digits, expected %0d", path, line_number,
@@ -308,6 +317,7 @@
     logic [95:0] models[$];
     logic [95:0] statuses[$];
     logic [95:0] words[$];
+    logic [95:0] outcomes[$];
     case_t entry;
     string folder;
     foreach (cases[i])
@@ -321,12 +331,20 @@
     read_hex({folder, "/model.hex"}, 18, models);
     read_hex({folder, "/status.hex"}, 9, statuses);
     read_hex({folder, "/coef.hex"}, 24, words);
+
+    // the ECO cases give the model's outcome, the others are suppressed when CONV_EXCEEDED
+    if (name.len() > 4 && name.substr(0, 3) == "eco/")
+      read_hex({folder, "/east.hex"}, 1, outcomes);
+    else
+      foreach (statuses[i])
+        outcomes.push_back(statuses[i][32] ? 96'h0 : 96'h1);
     entry.name = name;
     entry.sets = models.size();
     if (settings.size() != 3 || entry.sets == 0 || pilots.size() != 128 * entry.sets
-        || statuses.size() != entry.sets || words.size() != 1024 * entry.sets) begin
-      finish_run($sformatf("case %s: inconsistent files (%0d settings, %0d pilot beats, %0d models, %0d statuses, %0d words)",
-                           name, settings.size(), pilots.size(), models.size(), statuses.size(), words.size()));
+        || statuses.size() != entry.sets || words.size() != 1024 * entry.sets || outcomes.size() != entry.sets) begin
+      finish_run($sformatf("case %s: inconsistent files (%0d settings, %0d pilot beats, %0d models, %0d statuses, %0d words, %0d outcomes)",
+                           name, settings.size(), pilots.size(), models.size(), statuses.size(), words.size(),
+                           outcomes.size()));
       return;
     end
     entry.noise_sel = settings[0][2:0];
@@ -341,6 +359,13 @@
       status_store.push_back(statuses[i][35:0]);
     foreach (words[i])
       coef_store.push_back(words[i]);
+    foreach (outcomes[i])
+      if (outcomes[i] > 96'h1) begin
+        finish_run($sformatf("case %s: east.hex line %0d is neither 0 nor 1", name, i));
+        return;
+      end
+    foreach (outcomes[i])
+      suppressed_store.push_back(outcomes[i] == 96'h0);
     index = cases.size();
     cases.push_back(entry);
     $display("case %s: %0d pairs, NOISE_SEL %0d, SIGMA2 0x%04h, CONV_THRESH 0x%08h",
@@ -363,7 +388,7 @@
       void'($fgets(line, file));
       if (line.len() > 0 && line[line.len() - 1] == "\n")
         line = line.substr(0, line.len() - 2);
-      if (line.len() == 0)
+      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
         continue;
       if (values.size() >= 3 || line.len() != widths[values.size()]
           || $sscanf(line, "%h", value) != 1) begin
@@ -447,6 +472,7 @@
     s_axi_araddr = address;
     s_axi_arvalid = 1'b1;
     s_axi_rready = (ready_delay == 0);
+    read_start_cycle = cycle;
 
     // address handshake
     waited = 0;
@@ -528,6 +554,7 @@
     data_done = 1'b0;
     waited = 0;
     next_aclk();
+    write_start_cycle = cycle;
 
     // address and data channels, one aclk cycle a step
     while (!(address_done && data_done)) begin
@@ -709,6 +736,7 @@
       entry.set = set;
       entry.last_beat = last_beat;
       entry.model_seen = 1'b0;
+      entry.suppressed = suppressed_store[set];
       expect_queue.push_back(entry);
       commits_expected++;
     endtask
@@ -852,11 +880,26 @@
       if (data[31:16] != 16'(drops_expected))
         fail($sformatf("set %0d: COUNTS reports %0d dropped pairs, expected %0d", set, data[31:16], drops_expected));
       read_status(data);
-      if (!data[ACTIVE_VALID])
-        fail($sformatf("set %0d: ACTIVE_VALID low after the commit", set));
-      if (active_set_bit >= 0 && data[ACTIVE_SET] == active_set_bit[0])
-        fail($sformatf("set %0d: ACTIVE_SET stayed %0d over the commit", set, active_set_bit));
-      active_set_bit = data[ACTIVE_SET];
+      if (suppressed_store[set]) begin
+        if (data[ACTIVE_VALID] !== (active_set_bit >= 0))
+          fail($sformatf("set %0d: ACTIVE_VALID %0d after the suppressed set, expected %0d kept", set,
+                         data[ACTIVE_VALID], active_set_bit >= 0));
+        if (data[ACTIVE_SET] !== ((active_set_bit >= 0) ? active_set_bit[0] : 1'b0))
+          fail($sformatf("set %0d: ACTIVE_SET %0d after the suppressed set, expected %0d kept", set,
+                         data[ACTIVE_SET], (active_set_bit >= 0) ? active_set_bit : 0));
+        if (data[CONV_SUPPRESSED] !== 1'b1)
+          fail($sformatf("set %0d: CONV_SUPPRESSED low after the suppressed set", set));
+        suppressed_sticky = 1'b1;
+      end else begin
+        if (!data[ACTIVE_VALID])
+          fail($sformatf("set %0d: ACTIVE_VALID low after the commit", set));
+        if (active_set_bit >= 0 && data[ACTIVE_SET] == active_set_bit[0])
+          fail($sformatf("set %0d: ACTIVE_SET stayed %0d over the commit", set, active_set_bit));
+        active_set_bit = data[ACTIVE_SET];
+        if (data[CONV_SUPPRESSED] !== suppressed_sticky)
+          fail($sformatf("set %0d: CONV_SUPPRESSED %0d after the commit, expected %0d", set, data[CONV_SUPPRESSED],
+                         suppressed_sticky));
+      end
       if (data[CONV_EXCEEDED] !== status_store[set][32])
         fail($sformatf("set %0d: CONV_EXCEEDED %0d, expected %0d", set, data[CONV_EXCEEDED], status_store[set][32]));
       model = model_store[set];
@@ -938,8 +981,16 @@
     rst_seen_low = 1'b0;
     rst_fall = -100;
     rst_rise = -100;
+    fresh_suppressed = 1'b0;
+    set_latency = -1;
+    suppressed_sticky = 1'b0;
   end
 
+  // cycles from a pair's last beat to the end of its set, from the last committed set
+  function automatic longint suppressed_span();
+    return (set_latency >= 0) ? set_latency : SET_LIMIT;
+  endfunction
+
   task automatic clear_east_state();
     fresh_active = 1'b0;
     replay_active = 1'b0;
@@ -966,6 +1017,8 @@
       rst_rise = cycle;
     end
     blind = !rst_n || cycle < rst_rise + 2;
+    if (!rst_n)
+      suppressed_sticky = 1'b0;
     quiet = (!rst_n && cycle >= rst_fall + 3) || (rst_n && cycle <= rst_rise + 1 && rst_rise - rst_fall >= 3);
 
     if (monitor_on) begin
@@ -983,6 +1036,15 @@
       fresh_word = coef_valid && !coef_replay;
       replay_word = coef_valid && coef_replay;
 
+      // a suppressed set ends when its last word would have left
+      while (expect_queue.size() != 0 && expect_queue[0].suppressed && !fresh_active
+             && cycle > expect_queue[0].last_beat + suppressed_span()) begin
+        done_last.push_back(expect_queue[0].last_beat + suppressed_span());
+        sets_done++;
+        $display("cycle %0d: set %0d suppressed, no word or model of it came", cycle, expect_queue[0].set);
+        void'(expect_queue.pop_front());
+      end
+
       // replay request and busy
       if ((request_held || replay_active) && !rpl_busy)
         fail("rpl_busy low while a request is held or a replay runs");
@@ -1042,7 +1104,10 @@
           else if (expect_queue.size() == 0)
             fail("fresh set that no accepted pair asked for");
           else begin
-            if (!expect_queue[0].model_seen)
+            fresh_suppressed = expect_queue[0].suppressed;
+            if (fresh_suppressed)
+              fail($sformatf("set %0d is suppressed, but its fresh words leave east", expect_queue[0].set));
+            else if (!expect_queue[0].model_seen)
               fail($sformatf("set %0d: no model_valid before its first fresh word", expect_queue[0].set));
             fresh_active = 1'b1;
             fresh_set = expect_queue[0].set;
@@ -1078,7 +1143,10 @@
                              fresh_set, set_cycles, SET_LIMIT));
             if (set_cycles > max_set_cycles)
               max_set_cycles = set_cycles;
-            active_set = fresh_set;
+            if (!fresh_suppressed) begin
+              active_set = fresh_set;
+              set_latency = set_cycles;
+            end
             done_last.push_back(cycle);
             sets_done++;
             $display("cycle %0d: set %0d complete, first word %0d and last word %0d cycles after the last beat",
@@ -1101,7 +1169,10 @@
             index = i;
         if (index < 0)
           fail("model_valid with no accepted pair waiting");
-        else begin
+        else if (expect_queue[index].suppressed) begin
+          expect_queue[index].model_seen = 1'b1;
+          fail($sformatf("set %0d is suppressed, but model_valid rose for it", expect_queue[index].set));
+        end else begin
           expect_queue[index].model_seen = 1'b1;
           if (model_data !== model_store[expect_queue[index].set])
             fail($sformatf("set %0d: model_data 0x%018h, expected 0x%018h", expect_queue[index].set,
@@ -2600,6 +2671,510 @@
     step::check_errors(0, "cases end");
   endtask
 
+  // ------------------------------------------------------------------
+  // ECO revision: common steps
+
+  localparam logic [31:0] CORE_MASK = 32'h0000_2007;
+
+  // ACTIVE_VALID, ACTIVE_SET and CONV_SUPPRESSED as the bench expects them, with SET_BUSY
+  function automatic logic [31:0] core_status(bit busy);
+    logic [31:0] value;
+    value = 32'h0;
+    value[ACTIVE_VALID] = (active_set_bit >= 0);
+    value[ACTIVE_SET] = (active_set_bit > 0);
+    value[SET_BUSY] = busy;
+    value[CONV_SUPPRESSED] = suppressed_sticky;
+    return value;
+  endfunction
+
+  // clear CONV_SUPPRESSED with byte strobe 1 alone
+  task automatic clear_suppressed(string what);
+    step::write_reg(STATUS, 32'h1 << CONV_SUPPRESSED, 4'h2);
+    suppressed_sticky = 1'b0;
+    step::check_reg(STATUS, 32'h0, 32'h1 << CONV_SUPPRESSED, what);
+  endtask
+
+  task automatic check_window(int set, string what);
+    step::check_bin(0, set, what);
+    step::check_bin(1023, set, what);
+    step::check_bin($urandom_range(1, 1022), set, what);
+  endtask
+
+  // the replay that a held request starts at the end of the set with this last beat
+  function automatic longint check_replay_after(longint pair_last, int expected_set, string what);
+    longint start;
+    int set;
+    start = replay_start_after(pair_last - 63, set);
+    if (start < 0)
+      fail($sformatf("%s: no replay started", what));
+    else if (set != expected_set)
+      fail($sformatf("%s: replay of set %0d, expected set %0d", what, set, expected_set));
+    else if (start <= pair_last + set_latency || start > pair_last + set_latency + OPEN_ALLOWANCE)
+      fail($sformatf("%s: replay started %0d cycles after the last beat, the set ends %0d cycles after it", what,
+                     start - pair_last, set_latency));
+    else
+      $display("cycle %0d: %s: replay of set %0d started %0d cycles after the last beat", cycle, what, set,
+               start - pair_last);
+    return start - pair_last;
+  endfunction
+
+  // one pair of a case, with another CONV_THRESH written in mid-set, and its status
+  task automatic eco_pair(int case_index, inout longint pair_last, input logic [31:0] midset_thresh);
+    int count;
+    count = sets_done + 1;
+    step::write_settings(case_index);
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(case_index, 0), pair_last, 64);
+    step::wait_until(pair_last + 40);
+    step::write_reg(CONV_THRESH, midset_thresh);
+    step::wait_sets(count);
+    step::check_commit(set_of(case_index, 0));
+    if (suppressed_store[set_of(case_index, 0)])
+      $display("cycle %0d: %s checked, suppressed", cycle, cases[case_index].name);
+    else
+      $display("cycle %0d: %s checked, committed", cycle, cases[case_index].name);
+  endtask
+
+  // ------------------------------------------------------------------
+  // test: eco_suppress
+
+  task automatic test_eco_suppress();
+    int workload;
+    int unconverged;
+    int high_above;
+    int equal;
+    int above;
+    int high_equal;
+    int top_bit;
+    int kept;
+    int replays;
+    longint pair_last;
+    longint offsets[3];
+    workload = find_case("workload");
+    unconverged = find_case("eco/unconverged");
+    high_above = find_case("eco/high_above");
+    equal = find_case("eco/equal");
+    above = find_case("eco/above");
+    high_equal = find_case("eco/high_equal");
+    top_bit = find_case("eco/top_bit");
+
+    // commit a set to keep
+    step::write_settings(workload);
+    pair_last = cycle + 200;
+    step::send_pair(set_of(workload, 0), pair_last, 64);
+    step::wait_sets(1);
+    step::check_commit(set_of(workload, 0));
+    kept = set_of(workload, 0);
+
+    // suppress a set, with a request in the cycle of its last beat, the first that waits for the set's end
+    // The write in mid-set would let the set commit if it reached the set's copy.
+    $display("cycle %0d: suppressed set after a committed one, request held over it", cycle);
+    step::write_settings(unconverged);
+    pair_last = next_pair_end(pair_last);
+    fork
+      step::send_pair(set_of(unconverged, 0), pair_last, 64);
+      step::request_replay(pair_last);
+      begin
+        step::wait_until(pair_last + 40);
+        step::write_reg(CONV_THRESH, 32'hFFFF_FFFF);
+        step::wait_until(pair_last + 1500);
+        if (!rpl_busy)
+          fail("request held over a suppressed set: rpl_busy low in mid-set");
+        step::check_reg(STATUS, core_status(1'b1), CORE_MASK, "in a suppressed set");
+        step::check_bin($urandom_range(1023), kept, "window in a suppressed set");
+      end
+    join
+    step::wait_sets(2);
+    step::check_commit(set_of(unconverged, 0));
+    wait_replay_start(1);
+    offsets[0] = check_replay_after(pair_last, kept, "request held over a suppressed set");
+    check_window(kept, "window after a suppressed set");
+
+    // suppress a second set at once, with a request in mid-set
+    $display("cycle %0d: second suppressed set, request in mid-set", cycle);
+    step::write_settings(high_above);
+    pair_last = next_pair_end(pair_last);
+    fork
+      step::send_pair(set_of(high_above, 0), pair_last, 64);
+      step::request_replay(pair_last + 1500);
+    join
+    step::wait_sets(3);
+    step::check_commit(set_of(high_above, 0));
+    wait_replay_start(2);
+    offsets[1] = check_replay_after(pair_last, kept, "request in a second suppressed set");
+
+    // commit the next set, with a request in mid-set for reference
+    $display("cycle %0d: committed set after the suppressed ones", cycle);
+    step::write_settings(workload);
+    pair_last = next_pair_end(pair_last);
+    fork
+      step::send_pair(set_of(workload, 1), pair_last, 64);
+      step::request_replay(pair_last + 1500);
+    join
+    step::wait_sets(4);
+    step::check_commit(set_of(workload, 1));
+    wait_replay_start(3);
+    offsets[2] = check_replay_after(pair_last, set_of(workload, 1), "request in the committed set after them");
+    if (offsets[0] != offsets[2] || offsets[1] != offsets[2])
+      fail($sformatf("replays after suppressed sets start %0d and %0d cycles after the last beat, after a commit %0d",
+                     offsets[0], offsets[1], offsets[2]));
+    check_window(set_of(workload, 1), "window after the commit that follows suppressed sets");
+
+    // run m equal to CONV_THRESH and one above it, with other values written in mid-set
+    $display("cycle %0d: m at CONV_THRESH and one above it", cycle);
+    clear_suppressed("plain clear of CONV_SUPPRESSED");
+    eco_pair(equal, pair_last, 32'h0);
+    eco_pair(above, pair_last, 32'hFFFF_FFFF);
+    replays = replay_log_start.size();
+    step::request_replay(cycle + 2);
+    wait_replay_start(replays + 1);
+    if (replay_log_set.size() <= replays)
+      fail("no replay after eco/above");
+    else if (replay_log_set[replays] != set_of(equal, 0))
+      fail($sformatf("replay after eco/above sends set %0d, expected the kept set %0d", replay_log_set[replays],
+                     set_of(equal, 0)));
+    check_window(set_of(equal, 0), "window after eco/above");
+    clear_suppressed("clear after eco/above");
+    eco_pair(high_equal, pair_last, 32'h0);
+    eco_pair(top_bit, pair_last, 32'h0);
+    step::check_errors(0, "eco_suppress end");
+  endtask
+
+  // ------------------------------------------------------------------
+  // test: eco_reset
+
+  task automatic test_eco_reset();
+    int workload;
+    int above;
+    int unconverged;
+    int count;
+    int replays;
+    int taken;
+    longint pair_last;
+    longint release_cycle;
+    workload = find_case("workload");
+    above = find_case("eco/above");
+    unconverged = find_case("eco/unconverged");
+
+    // commit a set, then suppress one to raise the sticky bit
+    step::write_settings(workload);
+    pair_last = cycle + 200;
+    step::send_pair(set_of(workload, 0), pair_last, 64);
+    step::wait_sets(1);
+    step::check_commit(set_of(workload, 0));
+    step::write_settings(unconverged);
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(unconverged, 0), pair_last, 64);
+    step::wait_sets(2);
+    step::check_commit(set_of(unconverged, 0));
+
+    // assert rst_n alone in mid-set of a suppressed set
+    // The next set's settings are written after this set has latched its own.
+    $display("cycle %0d: rst_n alone in a suppressed set", cycle);
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(unconverged, 0), pair_last, 64);
+    step::wait_until(pair_last + 100);
+    step::write_settings(above);
+    step::wait_until(pair_last + 2000);
+    fork
+      begin
+        rst_n = 1'b0;
+        repeat (CORE_RESET_CYCLES) next_clk();
+        rst_n = 1'b1;
+        release_cycle = cycle;
+      end
+      begin
+        step::wait_cycles(4);
+        step::check_slverr(STATUS, "STATUS in the core reset");
+      end
+    join
+    commits_expected = 0;
+    active_set_bit = -1;
+
+    // start a pair, a request and reads in the first cycle, for a suppressed first set
+    $display("cycle %0d: suppressed first set after the core reset", cycle);
+    step::wait_until(release_cycle + 2);
+    fork
+      begin
+        longint last;
+        step::send_symbol(set_of(above, 0), 1'b0, release_cycle + 2, 64, 0, last);
+        step::send_symbol(set_of(above, 0), 1'b1, last + 1, 64, 0, last);
+        step::expect_set(set_of(above, 0), last);
+        pair_last = last;
+      end
+      step::request_replay(release_cycle + 2);
+      begin
+        step::check_reg(STATUS, 32'h0, 32'hFFFF_FF01, "first read after the core reset");
+        step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "after the core reset");
+        step::check_slverr(COEF + 16'h0010, "window after the core reset");
+      end
+    join
+    if (!rpl_busy)
+      fail("request in the first cycle after the core reset was not taken");
+    count = sets_done + 1;
+    taken = requests_taken;
+    replays = replay_log_start.size();
+    step::request_replay(pair_last + 1000);
+    step::wait_until(pair_last + 1500);
+    step::check_slverr(COEF + 16'(16 * $urandom_range(1023) + 4), "window in the first set after the core reset");
+    step::check_reg(STATUS, 32'h1 << SET_BUSY, CORE_MASK, "in the first set after the core reset");
+    step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "in the first set after the core reset");
+    step::wait_sets(count);
+    step::check_commit(set_of(above, 0));
+    step::check_slverr(COEF + 16'(16 * $urandom_range(1023) + 8), "window after a suppressed first set");
+    step::wait_until(pair_last + set_latency + 2 * OPEN_ALLOWANCE);
+    if (!rpl_busy || replay_log_start.size() != replays || requests_taken != taken)
+      fail($sformatf("request over a suppressed first set: rpl_busy %b, %0d replays and %0d requests taken, expected 1, 0 and 0",
+                     rpl_busy, replay_log_start.size() - replays, requests_taken - taken));
+
+    // release the held request with a committed set
+    step::write_settings(workload);
+    count = sets_done + 1;
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(workload, 2), pair_last, 64);
+    step::wait_sets(count);
+    step::check_commit(set_of(workload, 2));
+    wait_replay_start(replays + 1);
+    void'(check_replay_after(pair_last, set_of(workload, 2), "request held over a suppressed first set"));
+    check_window(set_of(workload, 2), "window after the first commit");
+
+    // assert aresetn alone twice in a suppressed set, before its fit ends and over its end
+    // The first reset puts CONV_THRESH back to 0x1000, above m, which the set must not take.
+    $display("cycle %0d: aresetn alone in a suppressed set", cycle);
+    step::drain();
+    clear_suppressed("clear before the register resets");
+    step::write_settings(above);
+    count = sets_done + 1;
+    replays = replay_log_start.size();
+    pair_last = next_pair_end(pair_last);
+    fork
+      step::send_pair(set_of(above, 0), pair_last, 64);
+      step::request_replay(pair_last);
+    join
+    step::wait_until(pair_last + 400);
+    pulse_axi_reset(AXI_RESET_CYCLES);
+    next_aclk();
+    step::check_reg(NOISE_SEL, 32'h3, 32'h7, "first read after a register reset in a suppressed set");
+    check_register_reset_values("register reset in a suppressed set");
+    step::check_reg(STATUS, core_status(1'b1), CORE_MASK, "after a register reset in a suppressed set");
+    step::wait_until(pair_last + set_latency - 8);
+    pulse_axi_reset(AXI_RESET_CYCLES);
+    next_aclk();
+    step::check_reg(NOISE_SEL, 32'h3, 32'h7, "first read after a register reset at the end of a suppressed set");
+    step::wait_sets(count);
+    step::check_commit(set_of(above, 0));
+    wait_replay_start(replays + 1);
+    void'(check_replay_after(pair_last, set_of(workload, 2), "request held over register resets"));
+
+    // assert both resets in mid-set of a suppressed set, then access both sides in the first cycle
+    // The register reset leaves the workload's own settings.
+    $display("cycle %0d: both resets in a suppressed set", cycle);
+    step::write_settings(unconverged);
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(unconverged, 0), pair_last, 64);
+    step::wait_until(pair_last + 2000);
+    replays = replay_log_start.size();
+    fork
+      begin
+        rst_n = 1'b0;
+        repeat (CORE_RESET_CYCLES) next_clk();
+        rst_n = 1'b1;
+        release_cycle = cycle;
+        commits_expected = 0;
+        active_set_bit = -1;
+        step::wait_until(release_cycle + 2);
+        fork
+          begin
+            longint last;
+            step::send_symbol(set_of(workload, 3), 1'b0, release_cycle + 2, 64, 0, last);
+            step::send_symbol(set_of(workload, 3), 1'b1, last + 1, 64, 0, last);
+            step::expect_set(set_of(workload, 3), last);
+            pair_last = last;
+          end
+          step::request_replay(release_cycle + 2);
+        join
+      end
+      begin
+        pulse_axi_reset(AXI_RESET_CYCLES);
+        next_aclk();
+        step::check_reg(STATUS, 32'h0, 32'hFFFF_FF01, "first read after both resets");
+        check_register_reset_values("after both resets in a suppressed set");
+        step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "after both resets");
+        step::check_slverr(COEF + 16'h0020, "window after both resets");
+      end
+    join
+    count = sets_done + 1;
+    step::wait_sets(count);
+    step::check_commit(set_of(workload, 3));
+    wait_replay_start(replays + 1);
+    void'(check_replay_after(pair_last, set_of(workload, 3), "request in the first cycle after both resets"));
+    step::check_errors(0, "eco_reset end");
+  endtask
+
+  // ------------------------------------------------------------------
+  // test: eco_clear
+
+  // the next pair end that puts a register transfer, offset cycles later, on an aclk edge
+  // aclk rises on odd cycles, so the pair moves by one cycle where the offset needs it.
+  function automatic longint trial_pair_end(longint previous, int offset);
+    longint candidate;
+    candidate = next_pair_end(previous);
+    if ((candidate + offset) % 2 == 0)
+      candidate++;
+    return candidate;
+  endfunction
+
+  // the first index of a sweep that saw the event, where the sweep forms one step
+  function automatic int sweep_step(bit seen[$], int first_offset, string what);
+    int index_seen;
+    index_seen = -1;
+    foreach (seen[i]) begin
+      if (seen[i] && index_seen < 0)
+        index_seen = i;
+      if (!seen[i] && index_seen >= 0) begin
+        fail($sformatf("%s: offset %0d gives 0 after offset %0d gave 1", what, first_offset + i,
+                       first_offset + index_seen));
+        return -1;
+      end
+    end
+    if (index_seen <= 0) begin
+      fail($sformatf("%s: no step between offsets %0d and %0d", what, first_offset, first_offset + seen.size() - 1));
+      return -1;
+    end
+    $display("%s: the step lies between offsets %0d and %0d", what, first_offset + index_seen - 1,
+             first_offset + index_seen);
+    return first_offset + index_seen;
+  endfunction
+
+  // one set with a STATUS read sent offset cycles after its last beat
+  task automatic read_trial(int set, int offset, inout longint pair_last, output logic [31:0] status);
+    logic [1:0] response;
+    int count;
+    count = sets_done + 1;
+    pair_last = trial_pair_end(pair_last, offset);
+    fork
+      step::send_pair(set, pair_last, 64);
+      begin
+        step::wait_until(pair_last + offset - 1);
+        step::read_reg(STATUS, status, response);
+        if (read_start_cycle != pair_last + offset)
+          fail($sformatf("STATUS read sent %0d cycles after the last beat, planned %0d", read_start_cycle - pair_last,
+                         offset));
+      end
+    join
+    step::wait_sets(count);
+    step::check_commit(set);
+  endtask
+
+  task automatic test_eco_clear();
+    int workload;
+    int unconverged;
+    int first_offset;
+    int commit_step;
+    int event_step;
+    int clear_step;
+    longint pair_last;
+    logic [31:0] status;
+    logic [31:0] expected;
+    bit seen[$];
+    workload = find_case("workload");
+    unconverged = find_case("eco/unconverged");
+    step::write_settings(workload);
+
+    // commit a set, then suppress one
+    pair_last = cycle + 200;
+    step::send_pair(set_of(workload, 0), pair_last, 64);
+    step::wait_sets(1);
+    step::check_commit(set_of(workload, 0));
+    pair_last = next_pair_end(pair_last);
+    step::send_pair(set_of(unconverged, 0), pair_last, 64);
+    step::send_stray(1, pair_last + 10);
+    step::wait_sets(2);
+    step::check_commit(set_of(unconverged, 0));
+
+    // clear with byte strobe 1 off, then every bit but 13, then bit 13 alone beside ERR_ORPHAN_Y
+    $display("cycle %0d: plain clears of CONV_SUPPRESSED", cycle);
+    expected = core_status(1'b0) | (32'h1 << CONV_EXCEEDED) | (32'h1 << ERR_LONG);
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "before the clears");
+    step::write_reg(STATUS, 32'hFFFF_FFFF, 4'hD);
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "W1C of every bit without byte strobe 1");
+    step::write_reg(STATUS, 32'hFFFF_DFFF);
+    expected &= ~(32'h1 << ERR_LONG);
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "W1C of every bit but 13");
+    begin
+      longint last;
+      step::send_symbol(set_of(workload, 1), 1'b1, cycle + 4, 64, 0, last);
+    end
+    step::wait_cycles(8);
+    expected |= 32'h1 << ERR_ORPHAN_Y;
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "orphan Y beside CONV_SUPPRESSED");
+    step::write_reg(STATUS, 32'h1 << CONV_SUPPRESSED, 4'h2);
+    suppressed_sticky = 1'b0;
+    expected &= ~(32'h1 << CONV_SUPPRESSED);
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "W1C of bit 13 alone");
+    step::write_reg(STATUS, 32'h1 << CONV_SUPPRESSED, 4'h2);
+    step::check_reg(STATUS, expected, 32'hFFFF_FFFB, "W1C of bit 13 when it is clear");
+    step::write_reg(STATUS, 32'h1 << ERR_ORPHAN_Y);
+    step::check_errors(0, "after the plain clears");
+
+    // read STATUS at each cycle near the end of committed sets, then of suppressed sets
+    // The commit toggles ACTIVE_SET, and a suppressed set must raise CONV_SUPPRESSED in that cycle.
+    $display("cycle %0d: STATUS reads near the commit", cycle);
+    first_offset = int'(set_latency) - 24;
+    seen.delete();
+    for (int offset = first_offset; offset < first_offset + 40; offset++) begin
+      logic [31:0] status_before;
+      step::read_status(status_before);
+      read_trial(set_of(workload, 1 + offset % 5), offset, pair_last, status);
+      seen.push_back(status[ACTIVE_SET] != status_before[ACTIVE_SET]);
+    end
+    commit_step = sweep_step(seen, first_offset, "STATUS reads against a commit");
+    seen.delete();
+    for (int offset = first_offset; offset < first_offset + 40; offset++) begin
+      clear_suppressed($sformatf("clear before read trial %0d", offset));
+      read_trial(set_of(unconverged, 0), offset, pair_last, status);
+      seen.push_back(status[CONV_SUPPRESSED]);
+    end
+    event_step = sweep_step(seen, first_offset, "STATUS reads against a suppression");
+    if (commit_step != event_step)
+      fail($sformatf("a read first sees a commit %0d cycles after the last beat, a suppression %0d cycles after it",
+                     commit_step, event_step));
+
+    // write W1C of bit 13 at each cycle near the end of suppressed sets
+    // One of them lands in the cycle of the suppression, which must win over the clear. The sticky
+    // bit is set from the sets before, so each write that lands earlier clears it before the event.
+    $display("cycle %0d: W1C writes near the suppression", cycle);
+    first_offset = int'(set_latency) - 32;
+    seen.delete();
+    for (int offset = first_offset; offset < first_offset + 48; offset++) begin
+      int count;
+      count = sets_done + 1;
+      pair_last = trial_pair_end(pair_last, offset);
+      fork
+        step::send_pair(set_of(unconverged, 0), pair_last, 64);
+        begin
+          step::wait_until(pair_last + offset - 1);
+          step::write_reg(STATUS, 32'h1 << CONV_SUPPRESSED, 4'h2);
+          if (write_start_cycle != pair_last + offset)
+            fail($sformatf("W1C write sent %0d cycles after the last beat, planned %0d",
+                           write_start_cycle - pair_last, offset));
+        end
+      join
+      step::wait_sets(count);
+      step::wait_until(pair_last + set_latency + 64);
+      step::read_status(status);
+      if ((status & 32'hF) !== ((core_status(1'b0) | (32'h1 << CONV_EXCEEDED)) & 32'hF))
+        fail($sformatf("W1C trial %0d: STATUS 0x%08h", offset, status));
+      seen.push_back(!status[CONV_SUPPRESSED]);
+      suppressed_sticky = status[CONV_SUPPRESSED];
+    end
+    clear_step = sweep_step(seen, first_offset, "W1C writes against a suppression");
+    $display("cycle %0d: reads see the suppression from offset %0d, writes clear it from offset %0d", cycle, event_step,
+             clear_step);
+    step::check_reg(COUNTS, 32'(sets_done), 32'h0000_FFFF, "eco_clear end");
+    step::check_errors(0, "eco_clear end");
+  endtask
+
   // hold the design's assertions until the core reset has acted
   // A random or unknown start state is not judged before reset, and the synchronized
   // reset takes two clk edges to assert.
@@ -2665,6 +3240,9 @@
       "reset_axi": limit = 11000;
       "reset_both": limit = 56000;
       "cases": limit = 120000;
+      "eco_suppress": limit = 40000;
+      "eco_reset": limit = 40000;
+      "eco_clear": limit = 600000;
       default: limit = 0;
     endcase
     if (LANES == 1)
@@ -2691,6 +3269,9 @@
       "reset_axi": test_reset_axi();
       "reset_both": test_reset_both();
       "cases": test_cases();
+      "eco_suppress": test_eco_suppress();
+      "eco_reset": test_eco_reset();
+      "eco_clear": test_eco_clear();
       default: ;
     endcase
     step::drain();

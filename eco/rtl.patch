diff -ru a/rtl/baroda_cei.sv b/rtl/baroda_cei.sv
--- a/rtl/baroda_cei.sv
+++ b/rtl/baroda_cei.sv
@@ -122,7 +122,7 @@
   logic [LANES-1:0][95:0]   lane_data;
 
   // coefficient banks
-  logic                     commit;
+  logic                     bank_commit;
   logic                     active_valid;
   logic                     active_set;
   logic                     write_valid;
@@ -141,7 +141,7 @@
   // sequencer status
   logic                     set_busy;
   logic                     conv_status;
-  logic [4:0]               errors;
+  logic [5:0]               errors;
   logic [15:0]              set_count;
   logic [15:0]              drop_count;
   logic [71:0]              model;
@@ -153,7 +153,7 @@
   logic [15:0]              sigma2_level;
   logic [31:0]              conv_thresh_level;
   logic                     clear_strobe;
-  logic [4:0]               clear_mask;
+  logic [5:0]               clear_mask;
 
   // synchronize the resets
   cei_reset_sync u_core_reset_sync (
@@ -390,7 +390,7 @@
     .clk               (clk),
     .rst               (rst),
     .scan_en           (scan_en),
-    .commit            (commit),
+    .commit            (bank_commit),
     .active_valid      (active_valid),
     .active_set        (active_set),
     .write_valid       (write_valid),
@@ -416,6 +416,7 @@
     .lane_data         (lane_data),
     .fit_model_valid   (fit_model_valid),
     .fit_model_data    (fit_model_data),
+    .conv_exceeded     (conv_exceeded),
     .pair_accept       (pair_accept),
     .set_busy          (set_busy),
     .active_valid      (active_valid),
@@ -453,7 +454,6 @@
     .feed_done         (feed_done),
     .conv_measure      (conv_measure),
     .conv_exceeded     (conv_exceeded),
-    .coef_valid        (coef_valid),
     .coef_replay       (coef_replay),
     .coef_bin          (coef_bin),
     .model_data        (model_data),
@@ -470,7 +470,7 @@
     .conv_thresh       (conv_thresh),
     .set_busy          (set_busy),
     .lane_active       (lane_active),
-    .commit            (commit),
+    .bank_commit       (bank_commit),
     .conv_status       (conv_status),
     .errors            (errors),
     .set_count         (set_count),
@@ -526,12 +526,13 @@
 
   // check the bin depth
   // A bin issued by the feeder must reach the east register as a fresh word exactly
-  // LANE_DEPTH + 1 cycles later. A core reset lasts at least 16 cycles, more than half of
-  // this window under the 28-cycle limit, so any reset inside it covers its middle cycle.
+  // LANE_DEPTH + 1 cycles later, with coef_valid low only in a suppressed set. A core reset
+  // lasts at least 16 cycles, more than half of this window under the 28-cycle limit, so
+  // any reset inside it covers its middle cycle.
   /* verilator lint_off TICKCOUNT */
   assert property (@(posedge clk) disable iff (rst !== 1'b0)
     $past(bin_valid && !rst, LANE_DEPTH + 1) && !$past(rst, (LANE_DEPTH + 1) / 2)
-      |-> coef_valid && !coef_replay && coef_bin == $past(bin, LANE_DEPTH + 1))
+      |-> coef_valid == !$past(conv_exceeded) && !coef_replay && coef_bin == $past(bin, LANE_DEPTH + 1))
     else $error("bin %0d missed its east register cycle", $past(bin, LANE_DEPTH + 1));
 
   assert property (@(posedge clk) disable iff (rst !== 1'b0)
diff -ru a/rtl/cei_axi.sv b/rtl/cei_axi.sv
--- a/rtl/cei_axi.sv
+++ b/rtl/cei_axi.sv
@@ -38,7 +38,7 @@
 
   // status clear, one aclk cycle
   output logic                  clear_strobe,
-  output logic [4:0]            clear_mask,
+  output logic [5:0]            clear_mask,
 
   // core levels on clk
   input  logic                  core_reset,
@@ -46,7 +46,7 @@
   input  logic                  active_set,
   input  logic                  set_busy,
   input  logic                  conv_status,
-  input  logic [4:0]            errors,
+  input  logic [5:0]            errors,
   input  logic [15:0]           set_count,
   input  logic [15:0]           drop_count,
   input  logic [71:0]           model,
@@ -234,7 +234,7 @@
     end else begin
       clear_strobe <= write_now & write_select[SEL_STATUS];
       if (write_now && write_select[SEL_STATUS])
-        clear_mask <= write_data[12:8] & {5{write_strobe[1]}};
+        clear_mask <= write_data[13:8] & {6{write_strobe[1]}};
     end
   end
 
@@ -292,7 +292,7 @@
     register_word |= {32{read_select[SEL_SIGMA2]}} & {16'd0, sigma2};
     register_word |= {32{read_select[SEL_CONV_THRESH]}} & conv_thresh;
     register_word |= {32{read_select[SEL_STATUS]}}
-                     & {19'd0, errors, 4'd0, conv_status, set_busy, active_set, active_valid};
+                     & {18'd0, errors, 4'd0, conv_status, set_busy, active_set, active_valid};
     register_word |= {32{read_select[SEL_AXI_STATUS]}} & {31'd0, core_reset};
     register_word |= {32{read_select[SEL_COUNTS]}} & {drop_count, set_count};
     register_word |= {32{read_select[SEL_MODEL_C0]}} & {{8{model[23]}}, model[23:0]};
diff -ru a/rtl/cei_east.sv b/rtl/cei_east.sv
--- a/rtl/cei_east.sv
+++ b/rtl/cei_east.sv
@@ -11,9 +11,10 @@
   input  logic [LANES-1:0][9:0]   lane_bin,
   input  logic [LANES-1:0][95:0]  lane_data,
 
-  // phase model from the fit
+  // phase model and convergence decision from the fit
   input  logic                    fit_model_valid,
   input  logic [71:0]             fit_model_data,
+  input  logic                    conv_exceeded,
 
   // replay window
   input  logic                    pair_accept,
@@ -67,13 +68,15 @@
   assign write_bin = lane_bin_word;
 
   // load the coefficient output register
-  // Replay data is zero outside its valid cycle, so an OR merges the two sources.
+  // Replay data is zero outside its valid cycle, so an OR merges the two sources. Fresh
+  // words of a suppressed set still load coef_bin with coef_valid low, because the
+  // sequencer finds the end of the set from the last bin.
   always_ff @(posedge clk) begin
     if (rst) begin
       coef_valid <= 1'b0;
       coef_replay <= 1'b0;
     end else begin
-      coef_valid <= lane_any | replay_data_valid;
+      coef_valid <= (lane_any & ~conv_exceeded) | replay_data_valid;
       coef_replay <= ~lane_any & replay_data_valid;
     end
   end
@@ -85,11 +88,13 @@
 
   // load the model output register
   // The data holds until the next set's model, because the sequencer reads it back at commit.
+  // conv_exceeded comes from the same fit edge as fit_model_valid and gates it without a
+  // cycle of delay. A suppressed set still loads its model data.
   always_ff @(posedge clk) begin
     if (rst)
       model_valid <= 1'b0;
     else
-      model_valid <= fit_model_valid;
+      model_valid <= fit_model_valid & ~conv_exceeded;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/cei_seq.sv b/rtl/cei_seq.sv
--- a/rtl/cei_seq.sv
+++ b/rtl/cei_seq.sv
@@ -20,7 +20,6 @@
   input  logic         conv_exceeded,
 
   // east output register
-  input  logic         coef_valid,
   input  logic         coef_replay,
   input  logic [9:0]   coef_bin,
   input  logic [71:0]  model_data,
@@ -31,7 +30,7 @@
   input  logic [15:0]  sigma2_level,
   input  logic [31:0]  conv_thresh_level,
   input  logic         clear_strobe,
-  input  logic [4:0]   clear_mask,
+  input  logic [5:0]   clear_mask,
 
   // set control
   output logic         enable,
@@ -41,11 +40,11 @@
   output logic [31:0]  conv_thresh,
   output logic         set_busy,
   output logic         lane_active,
-  output logic         commit,
+  output logic         bank_commit,
 
   // status and readback
   output logic         conv_status,
-  output logic [4:0]   errors,
+  output logic [5:0]   errors,
   output logic [15:0]  set_count,
   output logic [15:0]  drop_count,
   output logic [71:0]  model,
@@ -58,9 +57,11 @@
   logic        words_seen;
   logic        feed_over;
   logic        words_over;
+  logic        commit;
+  logic        suppressed;
   logic        clear_seen;
-  logic [4:0]  clear;
-  logic [4:0]  events;
+  logic [5:0]  clear;
+  logic [5:0]  events;
 
   // copy the enable level
   // This copy has no reset, so a symbol in the first cycle after the core reset already
@@ -88,7 +89,9 @@
   end
 
   // wait for the feeder and the last fresh word
-  assign last_fresh = coef_valid & ~coef_replay & (&coef_bin);
+  // The bin alone marks the word, since coef_bin reads zero in a cycle without one and a
+  // suppressed set's words arrive with coef_valid low.
+  assign last_fresh = ~coef_replay & (&coef_bin);
   assign feed_over = feed_seen | feed_done;
   assign words_over = words_seen | last_fresh;
 
@@ -108,6 +111,12 @@
     end
   end
 
+  // commit the set only below the convergence threshold
+  // A suppressed set still raises commit at its end, which drops set_busy, opens the replay
+  // window and loads the readback as for a committed set. Only the bank switch is held back.
+  assign bank_commit = commit & ~conv_exceeded;
+  assign suppressed = commit & conv_exceeded;
+
   // read back the completed set
   // The fit holds pass 4's measure until the next set's first correction, and the east
   // register holds the model until the next set's model, both long after the commit.
@@ -136,8 +145,8 @@
   // clear status bits once a write
   // The strobe lasts one aclk cycle, two of clk. Only its first clk cycle clears, so an
   // event in the second one is kept.
-  assign events = {err_overrun, err_repeated_x, err_orphan_y, err_long, err_short};
-  assign clear = clear_mask & {5{clear_strobe & ~clear_seen}};
+  assign events = {suppressed, err_overrun, err_repeated_x, err_orphan_y, err_long, err_short};
+  assign clear = clear_mask & {6{clear_strobe & ~clear_seen}};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -153,4 +162,8 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_accept && set_busy))
     else $error("pair accepted during a set");
 
+  // check that the convergence decision holds while the set's words leave
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_active |-> $stable(conv_exceeded))
+    else $error("convergence decision changed during a set");
+
 endmodule

--- a/tb/baroda_cei_xcheck_tb.sv
+++ b/tb/baroda_cei_xcheck_tb.sv
@@ -136,11 +136,14 @@
     s_axi_araddr = 'x;
     s_axi_rready = 1'b0;
 
-    // a pair with known framing and unknown pilot values, then a replay request
-    $display("xcheck: pair with unknown pilot values");
+    // a pair with known framing and zero pilot values, then a replay request
+    // The ECO revision decides from the fit's measure whether the set leaves east, so
+    // unknown pilot values would make coef_valid and model_valid unknown by design.
+    $display("xcheck: pair with zero pilot values");
     for (int symbol = 0; symbol < 2; symbol++)
       for (int beat = 0; beat < 64; beat++) begin
         pil_valid = 1'b1;
+        pil_data = '0;
         pil_first = (beat == 0);
         pil_ypol = (symbol == 1);
         next_clk();
@@ -148,6 +151,7 @@
     pil_valid = 1'b0;
     pil_first = 'x;
     pil_ypol = 'x;
+    pil_data = 'x;
     repeat (100) next_clk();
     rpl_req = 1'b1;
     next_clk();

--- a/rtl/mrl_merge.sv
+++ b/rtl/mrl_merge.sv
@@ -26,6 +26,7 @@
     logic        checked;
     logic        failed;
     logic        forward;
+    logic        drop;              // hit whose word has bit 29 set
     logic        result_clk;
 
     // ROW SELECTION
@@ -35,9 +36,10 @@
     assign word = north_hit ? north_word : (south_hit ? south_word : 32'd0);
 
     // RPF CHECK
-    assign checked = hit && !word[28];
+    assign drop = hit && word[29];
+    assign checked = hit && !word[28] && !drop;
     assign failed = checked && (word[11:0] != line_iif);
-    assign forward = hit && !failed;
+    assign forward = hit && !failed && !drop;
 
     // OUTPUT REGISTER
     always_ff @(posedge clk) begin

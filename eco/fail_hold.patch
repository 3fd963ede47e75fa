--- a/rtl/orb_mbist.sv
+++ b/rtl/orb_mbist.sv
@@ -3,7 +3,9 @@
 // that is registered again at every macro pair, and a collar per macro compares
 // its read data in the next cycle and keeps a sticky fail bit. The memory test
 // select is set at a run start and cleared by the core reset, and either is
-// followed by eight cycles in which no macro enable is asserted.
+// followed by eight cycles in which no macro enable is asserted. The fail bits
+// are cleared by a run start alone: a core reset leaves them as they are, so
+// they stay steady for as long as the segment's synchronized done can read 1.
 
 module orb_mbist (
   input  logic              clk,
@@ -273,15 +275,19 @@
       if (reset) begin
         check <= 1'b0;
         expected <= 1'b0;
-        fail <= 1'b0;
       end else begin
         check <= stage_read[PAIR] & in_range;
         expected <= stage_data[PAIR];
-        if (stage_clear[PAIR]) begin
-          fail <= 1'b0;
-        end else if (check && mismatch) begin
-          fail <= 1'b1;
-        end
+      end
+    end
+
+    // Not in the core reset: the core clears done at a reset while the
+    // segment's synchronized done still reads 1 for two tdr_tck edges
+    always_ff @(posedge clk) begin
+      if (stage_clear[PAIR]) begin
+        fail <= 1'b0;
+      end else if (check && mismatch) begin
+        fail <= 1'b1;
       end
     end
 

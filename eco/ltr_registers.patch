# ============================================================================
# ltr_registers.patch : slip flags hold the RX open bits clear
# ============================================================================

--- a/rtl/top/ltr_registers.sv
+++ b/rtl/top/ltr_registers.sv
@@ -385,6 +385,13 @@
         link_open <= access_wdata[7:0];
       end
 
+      // RX ports of slipped buffers held closed
+      for (int c = 0; c < 4; c++) begin
+        if (sts_eb_slip[c]) begin
+          link_open[c] <= 1'b0;
+        end
+      end
+
       if (scalar_write) begin
         case (word)
           WORD_SETTLE: begin

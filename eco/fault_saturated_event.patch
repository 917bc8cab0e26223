--- a/rtl/facet_modulator.sv
+++ b/rtl/facet_modulator.sv
@@ -326,7 +326,7 @@
       fifo_release <= '0;
     end else begin
       underrun_event <= miss;
-      underrun_any <= miss != 2'b00;
+      underrun_any <= (miss & {underrun_count[1] != '1, underrun_count[0] != '1}) != 2'b00;
       fifo_release <= fifo_read;
     end
 

--- a/rtl/global_regs.sv
+++ b/rtl/global_regs.sv
@@ -40,7 +40,7 @@
       if (reg_write && reg_address == ADDRESS_IRQ_ENABLE) begin
         irq_enable <= reg_data[7:0];
       end
-      irq_status <= (irq_status & ~clear) | events;
+      irq_status <= (irq_status | events) & ~clear;
       irq <= (irq_status & irq_enable) != 8'h00;
     end
   end

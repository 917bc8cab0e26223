--- a/model/soroti_model_pkg.sv
+++ b/model/soroti_model_pkg.sv
@@ -37,9 +37,63 @@
   localparam int IRQ_TILE_OVERFLOW = 3;
   localparam int IRQ_BIST_DONE = 4;
   localparam int IRQ_ENABLE_REFUSED = 5;
+  localparam int UNDERRUN_COUNT_MAX = 65535;
 
   typedef logic [15:0] word_t;
 
+  // IRQ_STATUS, IRQ_ENABLE and IRQ. UNDERRUN is taken from the underrun counters as STATUS reads
+  // show them: a count that moved since the read before was an underrun, which sets the flag.
+  class interrupt_model;
+    int status;
+    int enable;
+    int counted[4][2];
+    bit saturated;
+
+    function new();
+      chip_reset();
+    endfunction
+
+    function void chip_reset();
+      status = 0;
+      enable = 0;
+      foreach (counted[s, b])
+        counted[s][b] = 0;
+      saturated = 0;
+    endfunction
+
+    function void set(int bit_index);
+      status |= 1 << bit_index;
+    endfunction
+
+    function void write(int address, int data);
+      if (address == ADDRESS_IRQ_ENABLE)
+        enable = data & 8'hff;
+      else if (address == ADDRESS_IRQ_STATUS)
+        status &= ~data;
+    endfunction
+
+    // A clearing write must follow the read of the counters that it answers, with no underrun in
+    // between, or the model keeps the flag that the chip has cleared.
+    function void counters(int counts[4][2]);
+      foreach (counts[s, b]) begin
+        if (counts[s][b] != counted[s][b])
+          set(IRQ_UNDERRUN);
+        if (counts[s][b] == UNDERRUN_COUNT_MAX)
+          saturated = 1;
+        counted[s][b] = counts[s][b];
+      end
+    endfunction
+
+    // a saturated counter no longer shows the underruns that set the flag
+    function bit underrun_known();
+      return !saturated;
+    endfunction
+
+    function bit irq();
+      return (status & enable) != 0;
+    endfunction
+  endclass
+
   // staged values of one station
   class station_setup;
     longint displacement[16];

diff -ruN a/rtl/facet_modulator.sv b/rtl/facet_modulator.sv
--- a/rtl/facet_modulator.sv
+++ b/rtl/facet_modulator.sv
@@ -23,6 +23,7 @@
   output logic [3:0]        pixel_data,
 
   output logic [1:0]        underrun_event,
+  output logic              underrun_any,
   output logic [15:0]       underrun_count0,
   output logic [15:0]       underrun_count1
 );
@@ -321,9 +322,11 @@
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       underrun_event <= '0;
+      underrun_any <= 1'b0;
       fifo_release <= '0;
     end else begin
       underrun_event <= miss;
+      underrun_any <= miss != 2'b00;
       fifo_release <= fifo_read;
     end
 
diff -ruN a/rtl/global_regs.sv b/rtl/global_regs.sv
--- a/rtl/global_regs.sv
+++ b/rtl/global_regs.sv
@@ -12,6 +12,7 @@
   input  logic        tile_overflow_event,
   input  logic        bist_done_event,
   input  logic [3:0]  enable_refused_event,
+  input  logic [3:0]  underrun_any,
   output logic [7:0]  irq_status,
   output logic        irq
 );
@@ -20,8 +21,7 @@
   logic [7:0] events;
   logic [7:0] clear;
 
-  // bit 0 stays reserved for the underrun flag
-  assign events[IRQ_UNDERRUN] = 1'b0;
+  assign events[IRQ_UNDERRUN] = underrun_any != 4'b0000;
   assign events[IRQ_FILL_DROPPED] = fill_dropped_event != 4'b0000;
   assign events[IRQ_PARSE_ERROR] = parse_error_event || screen_refused_event != 4'b0000;
   assign events[IRQ_TILE_OVERFLOW] = tile_overflow_event;
diff -ruN a/rtl/soroti_core.sv b/rtl/soroti_core.sv
--- a/rtl/soroti_core.sv
+++ b/rtl/soroti_core.sv
@@ -99,6 +99,7 @@
   logic [3:0]       fill_dropped_event;
   logic [3:0]       enable_refused_event;
   logic [3:0]       screen_refused_event;
+  logic [3:0]       underrun_any;
   logic [3:0][15:0] underrun_count0;
   logic [3:0][15:0] underrun_count1;
   logic [3:0][7:0]  fill_dropped_count;
@@ -229,6 +230,7 @@
     .tile_overflow_event (tile_overflow_event),
     .bist_done_event     (bist_done_event),
     .enable_refused_event(enable_refused_event),
+    .underrun_any        (underrun_any),
     .irq_status          (irq_status),
     .irq                 (irq)
   );
@@ -354,6 +356,7 @@
     .enable_refused_event(enable_refused_event[0]),
     .screen_refused_event(screen_refused_event[0]),
     .underrun_event      (),
+    .underrun_any        (underrun_any[0]),
     .underrun_count0     (underrun_count0[0]),
     .underrun_count1     (underrun_count1[0]),
     .fill_dropped_count  (fill_dropped_count[0]),
@@ -408,6 +411,7 @@
     .enable_refused_event(enable_refused_event[1]),
     .screen_refused_event(screen_refused_event[1]),
     .underrun_event      (),
+    .underrun_any        (underrun_any[1]),
     .underrun_count0     (underrun_count0[1]),
     .underrun_count1     (underrun_count1[1]),
     .fill_dropped_count  (fill_dropped_count[1]),
@@ -462,6 +466,7 @@
     .enable_refused_event(enable_refused_event[2]),
     .screen_refused_event(screen_refused_event[2]),
     .underrun_event      (),
+    .underrun_any        (underrun_any[2]),
     .underrun_count0     (underrun_count0[2]),
     .underrun_count1     (underrun_count1[2]),
     .fill_dropped_count  (fill_dropped_count[2]),
@@ -516,6 +521,7 @@
     .enable_refused_event(enable_refused_event[3]),
     .screen_refused_event(screen_refused_event[3]),
     .underrun_event      (),
+    .underrun_any        (underrun_any[3]),
     .underrun_count0     (underrun_count0[3]),
     .underrun_count1     (underrun_count1[3]),
     .fill_dropped_count  (fill_dropped_count[3]),
diff -ruN a/rtl/station.sv b/rtl/station.sv
--- a/rtl/station.sv
+++ b/rtl/station.sv
@@ -50,6 +50,7 @@
   output logic              enable_refused_event,
   output logic              screen_refused_event,
   output logic [1:0]        underrun_event,
+  output logic              underrun_any,
   output logic [15:0]       underrun_count0,
   output logic [15:0]       underrun_count1,
   output logic [7:0]        fill_dropped_count,
@@ -282,6 +283,7 @@
     .pixel_clock(pixel_clock),
     .pixel_data(pixel_data),
     .underrun_event(underrun_event),
+    .underrun_any(underrun_any),
     .underrun_count0(underrun_count0),
     .underrun_count1(underrun_count1)
   );

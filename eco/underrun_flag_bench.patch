--- a/tb/soroti_tb.sv
+++ b/tb/soroti_tb.sv
@@ -149,6 +149,7 @@
 
   // station tasks
   station_setup setups[4];
+  interrupt_model interrupts = new();
 
   function automatic station_setup new_setup(int station_index, int line_last, int epoch);
     station_setup setup;
@@ -193,6 +194,8 @@
   // configuration packets
   task automatic write_register(int target, int address, int data);
     word_t words[$];
+    if (target == TARGET_GLOBAL)
+      interrupts.write(address, data);
     words.push_back({2'b10, 3'(target), 3'b000, 8'(address)});
     words.push_back(16'(data));
     push_packet(words);
@@ -334,6 +337,8 @@
   // status over JTAG
   task automatic read_status(output status_t status);
     u_jtag.read_status(status);
+    if (status.valid)
+      interrupts.counters(status.underrun);
   endtask
 
   int irq_enable_value = 0;
@@ -399,6 +404,7 @@
     #(clk_period * real'($urandom_range(1000, 0)) / 1000.0);
     rst_n = 0;
     chip_in_reset = 1;
+    interrupts.chip_reset();
     for (int s = 0; s < 4; s++)
       beam_detect_generation[s]++;
   endtask
@@ -428,16 +434,24 @@
     status_t status;
     int zeroed;
     int total;
+    int expected;
     for (int s = 0; s < 4; s++)
       `ON_STATION(s, wait_idle())
     wait_tile_idle();
     read_status(status);
     total = underrun_total(status);
+
+    // UNDERRUN as the counters show it
+    expected = expected_irq_status | (interrupts.status & (1 << IRQ_UNDERRUN));
+    if (!interrupts.underrun_known()) begin
+      expected &= ~(1 << IRQ_UNDERRUN);
+      status.irq_status &= ~(1 << IRQ_UNDERRUN);
+    end
     zeroed = 0;
     for (int s = 0; s < 4; s++)
       zeroed += int'(pixels_zeroed[s][0] + pixels_zeroed[s][1]);
-    if (status.irq_status != expected_irq_status)
-      fail($sformatf("IRQ_STATUS %02h at the end, expected %02h", status.irq_status, expected_irq_status));
+    if (status.irq_status != expected)
+      fail($sformatf("IRQ_STATUS %02h at the end, expected %02h", status.irq_status, expected));
     for (int s = 0; s < 4; s++)
       if (status.fill_dropped[s] != ((expected_dropped >> (8 * s)) & 255))
         fail($sformatf("station %0d FILL_DROPPED %0d at the end", s, status.fill_dropped[s]));
@@ -1297,6 +1311,237 @@
     finish_run();
   endtask
 
+  // underrun flag, read over JTAG and seen on IRQ when enabled
+  task automatic check_flag(bit expected, string where, output status_t status);
+    read_status(status);
+    if (status.irq_status[IRQ_UNDERRUN] != expected)
+      fail($sformatf("%s: UNDERRUN %b, expected %b (IRQ_STATUS %02h)", where, status.irq_status[IRQ_UNDERRUN], expected, status.irq_status));
+    if (interrupts.status[IRQ_UNDERRUN] != expected)
+      fail($sformatf("%s: the model's UNDERRUN is %b", where, interrupts.status[IRQ_UNDERRUN]));
+    if (interrupts.enable == (1 << IRQ_UNDERRUN) && irq !== expected)
+      fail($sformatf("%s: IRQ %b with UNDERRUN enabled alone", where, irq));
+  endtask
+
+  // One station underruns in a sender stall and refills, with no other station printing. Beam 1
+  // prints one row below beam 0 on rows that fall along the line, so it reaches a new row pair first
+  // and underruns alone.
+  bit flag_set_before = 0;
+
+  task automatic flag_station(int station_index);
+    string name;
+    status_t status;
+    station_setup setup;
+    int counted_before[4][2];
+    int first_line;
+    name = station_index == 0 ? "C" : station_index == 1 ? "M" : station_index == 2 ? "Y" : "K";
+    setup = new_setup(station_index, 127, 20 + station_index);
+    set_curve(setup, 0.25 + 0.125 * station_index, 1.0, 0.0, 0.0, 41.0 + 2.0 * station_index, 1.0 / 32.0, 0.0, 1.0);
+    allow_underrun[station_index] = 1;
+    pixels_zeroed[station_index] = '{0, 0};
+    load_station(station_index, setup);
+    enable_station(station_index);
+    wait_tile_idle();
+
+    // a flag left by the page before survives this page start
+    check_flag(flag_set_before, $sformatf("%s: after its page start", name), status);
+    if (flag_set_before) begin
+      write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_UNDERRUN);
+      wait_tile_idle();
+      check_irq(0, $sformatf("%s: flag cleared", name));
+      check_flag(0, $sformatf("%s: flag cleared", name), status);
+    end
+    counted_before = status.underrun;
+
+    // the sender is held until a line shows pixels sent as 0
+    first_line = lines_done(station_index);
+    fork
+      print_pairs(station_index, 6, full_rate_period(setup) + 600);
+      begin
+        while (lines_done(station_index) < first_line + 1)
+          @(posedge clk);
+        sender_hold = 1;
+        while (pixels_zeroed[station_index][0] + pixels_zeroed[station_index][1] == 0 && lines_done(station_index) < first_line + 4)
+          @(posedge clk);
+        sender_hold = 0;
+      end
+    join
+    if (pixels_zeroed[station_index][0] + pixels_zeroed[station_index][1] == 0)
+      fail($sformatf("%s: the stall caused no underrun", name));
+    if (line_zeros(station_index, 0) != 0 || line_zeros(station_index, 1) != 0)
+      fail($sformatf("%s: last two line pairs not exact after the stall", name));
+
+    // set by this station alone, and still set with the FIFOs refilled
+    check_irq(1, $sformatf("%s: underrun with UNDERRUN enabled", name));
+    check_flag(1, $sformatf("%s: after the refill", name), status);
+    for (int s = 0; s < 4; s++)
+      for (int b = 0; b < 2; b++)
+        if (s != station_index && status.underrun[s][b] != counted_before[s][b])
+          fail($sformatf("%s: station %0d beam %0d counted %0d underruns", name, s, b, status.underrun[s][b] - counted_before[s][b]));
+    if (status.underrun[station_index][1] == counted_before[station_index][1])
+      fail($sformatf("%s: beam 1 counted no underrun", name));
+    note($sformatf("%s: %0d and %0d underruns counted, flag set", name, status.underrun[station_index][0] - counted_before[station_index][0],
+                   status.underrun[station_index][1] - counted_before[station_index][1]));
+
+    // the next page start reads the flag again after this disable
+    disable_station(station_index);
+    wait_fills_done();
+    `ON_STATION(station_index, page_off())
+    flag_set_before = 1;
+    allow_underrun[station_index] = 0;
+  endtask
+
+  // Clearing writes at random phases against a starved station, whose two beams underrun on the
+  // same edge every 18 cycles within a line. With the flag set and enabled, a write at edge w takes
+  // IRQ low from w + 1 to the next set edge plus one, so a low time of 1 to 17 cycles is normal. A
+  // write on the set edge itself must leave IRQ high (0 cycles), and 18 would mean it cleared the
+  // flag that the set should have kept. Longer low times span the gap between lines.
+  task automatic flag_order();
+    station_setup setup;
+    int low_cycles[19];
+    int gaps;
+    int samples;
+    int latency_ones;
+    int latency_twos;
+    int first_line;
+    setup = new_setup(0, 383, 30);
+    set_curve(setup, 0.5, 1.0, 0.0, 0.0, 12.0, 1.0 / 32.0, 0.0, 1.0);
+    allow_underrun[0] = 1;
+    load_station(0, setup);
+    enable_station(0);
+    foreach (low_cycles[n])
+      low_cycles[n] = 0;
+    gaps = 0;
+    samples = 0;
+    latency_ones = 0;
+    latency_twos = 0;
+    write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_UNDERRUN);
+    wait_tile_idle();
+    first_line = lines_done(0);
+    fork
+      print_pairs(0, 7, full_rate_period(setup) + 600);
+      begin
+        while (lines_done(0) < first_line + 1)
+          @(posedge clk);
+        ready_percent = 0;
+        while (irq !== 1'b1 && lines_done(0) < first_line + 4)
+          @(posedge clk);
+        while (samples < 180 && lines_done(0) < first_line + 6) begin
+          longint start;
+          longint fall;
+          longint rise;
+          repeat ($urandom_range(17, 0))
+            @(posedge tile_clk);
+          write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_UNDERRUN);
+          start = cycle;
+          fall = -1;
+          rise = -1;
+          while (cycle < start + 150 && rise < 0) begin
+            @(negedge clk);
+            if (fall < 0 && irq === 1'b0)
+              fall = cycle;
+            else if (fall >= 0 && irq === 1'b1)
+              rise = cycle;
+          end
+          if (fall < 0) begin
+            low_cycles[0]++;
+            samples++;
+          end else if (rise >= 0 && rise - fall <= 18) begin
+            low_cycles[rise - fall]++;
+            samples++;
+
+            // IRQ rises d + 1 edges after the edge that drove the missed pixel
+            if (station[0].u_laser.in_line && station[0].u_laser.first_rise < rise) begin
+              int phase;
+              phase = int'((rise - station[0].u_laser.first_rise + 8) % PIXEL_CYCLES);
+              if (phase == 1)
+                latency_ones++;
+              else if (phase == 2)
+                latency_twos++;
+              else
+                fail($sformatf("IRQ rose at cycle %0d, %0d cycles after a pixel slot", rise, phase + 1));
+            end
+          end else begin
+            gaps++;
+            while (irq !== 1'b1 && lines_done(0) < first_line + 6)
+              @(posedge clk);
+          end
+        end
+        ready_percent = 100;
+      end
+    join
+    begin
+      string counts;
+      counts = "";
+      foreach (low_cycles[n])
+        counts = {counts, $sformatf(" %0d", low_cycles[n])};
+      note($sformatf("clearing writes against underruns: IRQ low for 0 to 18 cycles:%s, %0d in gaps between lines", counts, gaps));
+    end
+    note($sformatf("flag set %0d cycle(s) after the counted underrun %0d times, %0d cycles %0d times", 1, latency_ones, 2, latency_twos));
+    if (low_cycles[18] != 0)
+      fail($sformatf("a clearing write on the edge of an underrun's set cleared the flag %0d times", low_cycles[18]));
+    for (int n = 0; n < 18; n++)
+      if (low_cycles[n] == 0)
+        fail($sformatf("no clearing write left IRQ low for %0d cycles, the sweep missed a phase", n));
+    if (latency_ones + latency_twos == 0)
+      fail("no IRQ rise timed against a pixel slot");
+    disable_station(0);
+    wait_fills_done();
+    `ON_STATION(0, page_off())
+  endtask
+
+  task automatic test_flag();
+    status_t status;
+    logic [15:0] result;
+    set_irq_enable(1 << IRQ_UNDERRUN);
+    check_irq(0, "after reset");
+    check_flag(0, "after reset", status);
+
+    for (int s = 0; s < 4; s++)
+      flag_station(s);
+    flag_order();
+
+    // memory BIST, a write of 0 to the bit, IRQ_ENABLE and reads leave the flag
+    check_flag(1, "before memory BIST", status);
+    u_jtag.mbist_start();
+    mbist_wait_done(result);
+    if (result[3:0] != 4'b1010 || result[15:4] != 0)
+      fail($sformatf("memory BIST result %h with the flag set", result));
+    check_flag(1, "after memory BIST", status);
+    if (!status.irq_status[IRQ_BIST_DONE])
+      fail("BIST_DONE not set");
+    write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_BIST_DONE);
+    wait_tile_idle();
+    check_flag(1, "after clearing BIST_DONE", status);
+    set_irq_enable(0);
+    check_irq(0, "UNDERRUN set but not enabled");
+    set_irq_enable(1 << IRQ_UNDERRUN);
+    check_irq(1, "UNDERRUN enabled while set");
+    check_flag(1, "read twice", status);
+
+    // RST_N clears it; a register write and an invalid header in the first cycle after reset
+    chip_reset_assert();
+    wait_cycles(50);
+    sender_first_word = 1;
+    write_register(TARGET_GLOBAL, ADDRESS_IRQ_ENABLE, (1 << IRQ_UNDERRUN) | (1 << IRQ_PARSE_ERROR));
+    begin
+      word_t words[$];
+      words.push_back(16'h0000);
+      push_packet(words);
+    end
+    chip_reset_release();
+    foreach (pixels_zeroed[s, b])
+      pixels_zeroed[s][b] = 0;
+    wait (sender_first_word == 0);
+    wait_tile_idle();
+    check_irq(1, "invalid header enabled in the first cycle after reset");
+    check_flag(0, "after RST_N", status);
+    if (status.irq_status != (1 << IRQ_PARSE_ERROR))
+      fail($sformatf("IRQ_STATUS %02h after RST_N and an invalid header", status.irq_status));
+    clear_irq_status();
+    set_irq_enable(0);
+    finish_run();
+  endtask
+
   // lines ending a few pixels into a block with a slow sender, and FIFOs kept nearly full on hits
   task automatic test_cache();
     station_setup setup;
@@ -1449,6 +1694,7 @@
     // directly, the tests and every task they call make one coroutine that g++ takes minutes to compile.
     case (test_name)
       "workload": fork test_workload(); join
+      "flag": fork test_flag(); join
       "resets": fork test_resets(); join
       "bist": fork test_bist(); join
       "packets": fork test_packets(); join

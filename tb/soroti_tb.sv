`timescale 1ns / 1ps

`define ON_STATION(index, call) \
  case (index) \
    0: station[0].u_laser.call; \
    1: station[1].u_laser.call; \
    2: station[2].u_laser.call; \
    default: station[3].u_laser.call; \
  endcase

module soroti_tb;
  import soroti_model_pkg::*;
  import soroti_tb_pkg::*;

  logic clk = 0;
  logic tile_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire irq;
  wire req_clk;
  wire [7:0] req_data;
  wire req_valid;
  wire req_ready;
  wire [15:0] tile_data;
  wire tile_valid;
  wire tile_afull;
  wire [3:0] bd;
  wire [3:0] pix_clk;
  wire [3:0] pix_data[4];
  wire [3:0] pix_data_c;
  wire [3:0] pix_data_m;
  wire [3:0] pix_data_y;
  wire [3:0] pix_data_k;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;
  wire trst_n;

  soroti_chip dut (
    .CLK(clk),
    .RST_N(rst_n),
    .TEST_MODE(test_mode),
    .SCAN_EN(scan_en),
    .IRQ(irq),
    .REQ_CLK(req_clk),
    .REQ_DATA(req_data),
    .REQ_VALID(req_valid),
    .REQ_READY(req_ready),
    .TILE_CLK(tile_clk),
    .TILE_DATA(tile_data),
    .TILE_VALID(tile_valid),
    .TILE_AFULL(tile_afull),
    .BD_C(bd[0]),
    .BD_M(bd[1]),
    .BD_Y(bd[2]),
    .BD_K(bd[3]),
    .PIX_CLK_C(pix_clk[0]),
    .PIX_CLK_M(pix_clk[1]),
    .PIX_CLK_Y(pix_clk[2]),
    .PIX_CLK_K(pix_clk[3]),
    .PIX_DATA_C(pix_data_c),
    .PIX_DATA_M(pix_data_m),
    .PIX_DATA_Y(pix_data_y),
    .PIX_DATA_K(pix_data_k),
    .TCK(tck),
    .TMS(tms),
    .TDI(tdi),
    .TDO(tdo),
    .TRST_N(trst_n)
  );

  assign pix_data[0] = pix_data_c;
  assign pix_data[1] = pix_data_m;
  assign pix_data[2] = pix_data_y;
  assign pix_data[3] = pix_data_k;

  tile_sender u_sender (
    .tile_clk(tile_clk),
    .rst_n(rst_n),
    .tile_afull(tile_afull),
    .tile_data(tile_data),
    .tile_valid(tile_valid)
  );

  tile_store u_store (
    .rst_n(rst_n)
  );

  request_receiver u_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .req_clk(req_clk),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_ready(req_ready)
  );

  jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  for (genvar s = 0; s < 4; s++) begin : station
    laser_station #(.STATION(s)) u_laser (
      .clk(clk),
      .rst_n(rst_n),
      .pix_clk(pix_clk[s]),
      .pix_data(pix_data[s]),
      .bd(bd[s])
    );
  end

  // clocks: CLK from +period_ns, TILE_CLK 100 MHz and TCK 10 MHz at unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  initial begin
    #1.3;
    forever #5.0 tile_clk = ~tile_clk;
  end

  always @(posedge clk)
    cycle++;

  // outputs in reset and unknowns after it
  always @(negedge clk) begin
    if (!rst_n) begin
      if (tile_afull !== 1'b1)
        fail("TILE_AFULL not 1 during reset");
      if (irq !== 1'b0)
        fail("IRQ not 0 during reset");
    end else if (!chip_in_reset) begin
      if ($isunknown({irq, tile_afull, req_clk, req_valid, req_data, pix_clk, pix_data[0], pix_data[1], pix_data[2], pix_data[3], tdo}))
        fail("unknown value on an output");
    end
  end

  bit run_finished = 0;

  // station tasks
  station_setup setups[4];

  function automatic station_setup new_setup(int station_index, int line_last, int epoch);
    station_setup setup;
    setup = new();
    setup.line_last = line_last;
    setup.epoch = epoch;
    setup.facets = 3;
    setup.holdoff = 1000;
    setup.facet_delay = '{20, 26, 32, 38, 8, 8, 8, 8};
    foreach (setup.screen[p, t])
      setup.screen[p][t] = 8'($urandom_range(255, 0));
    return setup;
  endfunction

  function automatic void set_curve(station_setup setup, real x0, real dx, real x3, real x_per_line,
                                    real y0, real dy, real y2, real y_per_line);
    surface curve;
    curve = new();
    curve.x_start[0] = x0;
    curve.x_start[1] = dx;
    curve.x_start[3] = x3;
    curve.x_line[0] = x_per_line;
    curve.y_start[0] = y0;
    curve.y_start[1] = dy;
    curve.y_start[2] = y2;
    curve.y_line[0] = y_per_line;
    curve.registers(setup.displacement);
  endfunction

  // BD period that keeps a station printing at full rate
  int line_gap = 0;

  function automatic int full_rate_period(station_setup setup);
    int longest;
    longest = 0;
    for (int f = 0; f <= setup.facets; f++)
      if (setup.delay(f) > longest)
        longest = setup.delay(f);
    return PIXEL_CYCLES * (setup.line_last + 1) + longest + LINE_END_OFFSET + 30 + line_gap;
  endfunction

  // configuration packets
  task automatic write_register(int target, int address, int data);
    word_t words[$];
    words.push_back({2'b10, 3'(target), 3'b000, 8'(address)});
    words.push_back(16'(data));
    push_packet(words);
  endtask

  task automatic write_screen(int station_index, station_setup setup, int last_position = 255);
    for (int p = 0; p <= last_position; p++) begin
      word_t words[$];
      words.push_back({2'b11, 2'(station_index), 4'b0000, 8'(p)});
      words.push_back({setup.screen[p][1], setup.screen[p][0]});
      words.push_back({8'h00, setup.screen[p][2]});
      push_packet(words);
    end
  endtask

  task automatic write_setup(int station_index, station_setup setup);
    write_register(station_index, ADDRESS_LINE_LAST, setup.line_last);
    write_register(station_index, ADDRESS_FACETS, setup.facets);
    write_register(station_index, ADDRESS_BD_HOLDOFF, setup.holdoff);
    for (int f = 0; f < 8; f++)
      write_register(station_index, ADDRESS_FACET_DELAY + f, setup.facet_delay[f]);
    // displacement words in a scrambled order, so a write that also lands in another word shows in the pixels
    for (int n = 0; n < 64; n++) begin
      int offset;
      offset = (37 * n + 13 + 16 * station_index) % 64;
      write_register(station_index, ADDRESS_DISPLACEMENT + offset, int'(setup.displacement[offset / 4][16 * (offset % 4) +: 16]));
    end
  endtask

  task automatic load_station(int station_index, station_setup setup);
    setups[station_index] = setup;
    write_screen(station_index, setup);
    write_setup(station_index, setup);
  endtask

  task automatic enable_station(int station_index);
    bit idle;
    case (station_index)
      0: idle = station[0].u_laser.page_is_off();
      1: idle = station[1].u_laser.page_is_off();
      2: idle = station[2].u_laser.page_is_off();
      default: idle = station[3].u_laser.page_is_off();
    endcase
    if (store_backlog() > 0)
      idle = 0;
    for (int k = 0; k < 8; k++)
      if (slot_waiting[station_index][k])
        idle = 0;
    fresh_page[station_index] = idle;
    page_slots[station_index] = '0;
    image_epoch[station_index] = setups[station_index].epoch;
    `ON_STATION(station_index, begin_page(setups[station_index]))
    write_register(station_index, ADDRESS_CTRL, 1);
  endtask

  task automatic disable_station(int station_index);
    `ON_STATION(station_index, end_page())
    write_register(station_index, ADDRESS_CTRL, 0);
  endtask

  task automatic wait_tile_idle();
    while (tile_queue.size() > 0)
      @(posedge tile_clk);
    repeat (60)
      @(posedge tile_clk);
  endtask

  // no request queued at the store and no fill on its way
  task automatic wait_fills_done();
    bit waiting;
    do begin
      waiting = tile_queue.size() > 0 || store_backlog() > 0;
      foreach (slot_waiting[s, k])
        if (slot_waiting[s][k])
          waiting = 1;
      repeat (20)
        @(posedge tile_clk);
    end while (waiting);
    repeat (200)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic print_pairs(int station_index, int pairs, int period = 0);
    int wanted_period;
    wanted_period = period > 0 ? period : full_rate_period(setups[station_index]);
    `ON_STATION(station_index, print_pairs(pairs, wanted_period))
  endtask

  task automatic pulse(int station_index, int expectation = 0, int high_cycles = 24);
    case (station_index)
      0: station[0].u_laser.pulse(expectation_t'(expectation), high_cycles);
      1: station[1].u_laser.pulse(expectation_t'(expectation), high_cycles);
      2: station[2].u_laser.pulse(expectation_t'(expectation), high_cycles);
      default: station[3].u_laser.pulse(expectation_t'(expectation), high_cycles);
    endcase
  endtask

  function automatic int lines_done(int station_index);
    case (station_index)
      0: return station[0].u_laser.lines_done;
      1: return station[1].u_laser.lines_done;
      2: return station[2].u_laser.lines_done;
      default: return station[3].u_laser.lines_done;
    endcase
  endfunction

  function automatic int printing_pair(int station_index);
    case (station_index)
      0: return station[0].u_laser.printing_pair();
      1: return station[1].u_laser.printing_pair();
      2: return station[2].u_laser.printing_pair();
      default: return station[3].u_laser.printing_pair();
    endcase
  endfunction

  function automatic longint accepted_s(int station_index);
    case (station_index)
      0: return station[0].u_laser.accepted_s;
      1: return station[1].u_laser.accepted_s;
      2: return station[2].u_laser.accepted_s;
      default: return station[3].u_laser.accepted_s;
    endcase
  endfunction

  function automatic int line_zeros(int station_index, int back);
    case (station_index)
      0: return station[0].u_laser.pair_zeros[station[0].u_laser.pair_zeros.size() - 1 - back];
      1: return station[1].u_laser.pair_zeros[station[1].u_laser.pair_zeros.size() - 1 - back];
      2: return station[2].u_laser.pair_zeros[station[2].u_laser.pair_zeros.size() - 1 - back];
      default: return station[3].u_laser.pair_zeros[station[3].u_laser.pair_zeros.size() - 1 - back];
    endcase
  endfunction

  // status over JTAG
  task automatic read_status(output status_t status);
    u_jtag.read_status(status);
  endtask

  int irq_enable_value = 0;

  task automatic set_irq_enable(int value);
    irq_enable_value = value;
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_ENABLE, value);
    wait_tile_idle();
  endtask

  // IRQ_STATUS read bit by bit through IRQ, much faster than a STATUS scan
  task automatic probe_irq_status(output int value);
    value = 0;
    for (int b = 0; b < 8; b++) begin
      write_register(TARGET_GLOBAL, ADDRESS_IRQ_ENABLE, 1 << b);
      while (tile_queue.size() > 0)
        @(posedge tile_clk);
      wait_cycles(30);
      if (irq === 1'b1)
        value |= 1 << b;
      else if (irq !== 1'b0)
        fail("IRQ unknown");
    end
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_ENABLE, irq_enable_value);
    wait_tile_idle();
  endtask

  task automatic check_irq_status(int expected, string where);
    int value;
    probe_irq_status(value);
    if (value != expected)
      fail($sformatf("%s: IRQ_STATUS %02h, expected %02h", where, value, expected));
  endtask

  task automatic check_irq(bit expected, string where);
    wait_cycles(40);
    if (irq !== expected)
      fail($sformatf("%s: IRQ %b, expected %b", where, irq, expected));
  endtask

  task automatic clear_irq_status();
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 8'hff);
    wait_tile_idle();
  endtask

  task automatic mbist_read(output logic [15:0] result);
    u_jtag.mbist_read(result);
  endtask

  task automatic mbist_wait_done(output logic [15:0] result);
    int polls;
    polls = 0;
    do begin
      u_jtag.idle(60);
      mbist_read(result);
      polls++;
    end while (!result[1] && polls < 50);
    if (!result[1])
      fail($sformatf("memory BIST not done after %0d polls (%h)", polls, result));
  endtask

  task automatic chip_reset_assert();
    #(clk_period * real'($urandom_range(1000, 0)) / 1000.0);
    rst_n = 0;
    chip_in_reset = 1;
    for (int s = 0; s < 4; s++)
      beam_detect_generation[s]++;
  endtask

  task automatic chip_reset_release();
    #(clk_period * real'($urandom_range(1000, 0)) / 1000.0);
    rst_n = 1;
    wait_cycles(20);
    chip_in_reset = 0;
  endtask

  task automatic power_on();
    logic [31:0] code;
    rst_n = 0;
    chip_in_reset = 1;
    #1000;
    u_jtag.reset_by_pin();
    u_jtag.read_idcode(code);
    if (code !== IDCODE)
      fail($sformatf("IDCODE %h after TAP reset", code));
    u_jtag.check_bypass();
    chip_reset_release();
  endtask

  // final status: counters, flags and the pixel totals
  task automatic finish_run(int expected_irq_status = 0, int expected_dropped = 0, bit print_figures = 0);
    status_t status;
    int zeroed;
    int total;
    for (int s = 0; s < 4; s++)
      `ON_STATION(s, wait_idle())
    wait_tile_idle();
    read_status(status);
    total = underrun_total(status);
    zeroed = 0;
    for (int s = 0; s < 4; s++)
      zeroed += int'(pixels_zeroed[s][0] + pixels_zeroed[s][1]);
    if (status.irq_status != expected_irq_status)
      fail($sformatf("IRQ_STATUS %02h at the end, expected %02h", status.irq_status, expected_irq_status));
    for (int s = 0; s < 4; s++)
      if (status.fill_dropped[s] != ((expected_dropped >> (8 * s)) & 255))
        fail($sformatf("station %0d FILL_DROPPED %0d at the end", s, status.fill_dropped[s]));
    if (zeroed > total)
      fail($sformatf("%0d pixels sent as 0 against %0d counted underruns", zeroed, total));
    if (beats_taken != 3 * (requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3]) + u_receiver.beat_index)
      fail($sformatf("%0d beats taken for %0d requests", beats_taken, requests_taken.sum()));
    if (beats_presented != beats_taken + (u_receiver.previous_valid && !u_receiver.previous_taken))
      fail($sformatf("chip presented %0d beats, receiver took %0d", beats_presented, beats_taken));
    note($sformatf("lines checked C %0d M %0d Y %0d K %0d, %0d pixels, requests %0d, tile words %0d",
                   lines_checked[0], lines_checked[1], lines_checked[2], lines_checked[3], pixels_checked,
                   requests_taken.sum(), tile_words_sent));
    note($sformatf("underrun counters %0d, pixels sent as 0 %0d", total, zeroed));
    if (print_figures) begin
      $display("FIGURE underruns %0d", total);
      $display("FIGURE bd_latency_cycles %0d", bd_latency_worst);
      if (total != 0 || zeroed != 0)
        fail($sformatf("peak workload underran %0d times", total));
      if (bd_latency_worst > 7)
        fail($sformatf("beam detect latency %0d cycles beyond the programmed delay", bd_latency_worst));
    end
    run_finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  function automatic int accepted_lines(int station_index);
    case (station_index)
      0: return station[0].u_laser.accepted_total;
      1: return station[1].u_laser.accepted_total;
      2: return station[2].u_laser.accepted_total;
      default: return station[3].u_laser.accepted_total;
    endcase
  endfunction

  function automatic int accepted_delay(int station_index);
    case (station_index)
      0: return station[0].u_laser.line_delay;
      1: return station[1].u_laser.line_delay;
      2: return station[2].u_laser.line_delay;
      default: return station[3].u_laser.line_delay;
    endcase
  endfunction

  // Beam detect as soon as the modulator is idle again: the edge whose first synchronizer sample
  // falls one cycle before the edge that ends the line. The first edge of a page is repeated until
  // both FIFOs are full.
  task automatic print_back_to_back(int station_index, int pairs);
    int target;
    int seen;
    longint next_s;
    target = accepted_lines(station_index) + pairs;
    while (accepted_lines(station_index) < target && errors < 20) begin
      seen = accepted_lines(station_index);
      pulse(station_index);
      wait_cycles(60);
      if (accepted_lines(station_index) == seen) begin
        if (seen > 0)
          fail($sformatf("station %0d ignored a beam detect edge as its modulator fell idle", station_index));
        wait_cycles(340);
        continue;
      end
      next_s = accepted_s(station_index) + accepted_delay(station_index) + LINE_END_OFFSET
             + PIXEL_CYCLES * setups[station_index].line_last - 1;
      while (cycle < next_s - 2)
        @(negedge clk);
    end
    `ON_STATION(station_index, wait_idle())
  endtask

  // Peak workload: four stations at the steepest skew, lines of 4,098 pixels back to back with the
  // beam-detect edges of all four together, the tile port busy with fills first and the store at the
  // slow end of its promise. Every line starts on the last column of block 0 and ends alone in block
  // 65, and beam 0 starts on an odd row. The first block of a line is then requested only at the
  // last pixel of the line before, and its second block at its own pixel 0, so all four stations
  // fetch their first three blocks together at every line-pair start. The skew has either sign: the
  // rows of C and M rise by 1/32 a pixel and those of Y and K fall (+falling=MASK, a bit a station,
  // chooses others). The stations' starting rows lie 2,048 apart, so M and K read row pairs above
  // 1,023; a falling station starts 128 rows further down, so that its lines cover the rows that a
  // rising station's would.
  task automatic test_workload();
    int pairs;
    int requested;
    int falling;
    pairs = 8;
    falling = 4'b1100;
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("falling=%d", falling));
    sender_random_reaction = 1;
    for (int s = 0; s < 4; s++) begin
      station_setup setup;
      real x0;
      real y0;
      setup = new_setup(s, 4097, 1);
      setup.holdoff = 0;
      setup.facet_delay = '{8, 8, 8, 8, 8, 8, 8, 8};
      x0 = 63.0 + real'($urandom_range(800, 0)) / 1024.0;
      y0 = 101.0 + 2048.0 * s + real'($urandom_range(960, 0)) / 1024.0;
      if (falling[s]) begin
        y0 += 128.0;
        set_curve(setup, x0, 1.0, 2.0e-12, 0.0, y0, -1.0 / 32.0, 0.0, 1.0);
      end else
        set_curve(setup, x0, 1.0, 2.0e-12, 0.0, y0, 1.0 / 32.0, 0.0, 1.0);

      // M crosses a 1/32 row step at pixel 256 of every line, where the low words of Y0 decide
      if (s == 1 && !falling[s]) begin
        setup.displacement[4] = (longint'(2048 * 32 + 3245) <<< 39) - (longint'(1) <<< 29);
        setup.displacement[5] = (longint'(1) <<< 39) + (longint'(1) <<< 21);
      end
      allow_underrun[s] = 1;
      load_station(s, setup);
    end
    sender_filler = 1;
    for (int s = 0; s < 4; s++)
      enable_station(s);

    // first edges together once every FIFO is full, which the stations show by asking for nothing
    do begin
      requested = requests_taken.sum();
      wait_fills_done();
      wait_cycles(2000);
    end while (requests_taken.sum() != requested);
    fork
      print_back_to_back(0, pairs);
      print_back_to_back(1, pairs);
      print_back_to_back(2, pairs);
      print_back_to_back(3, pairs);
    join
    sender_filler = 0;
    for (int s = 1; s < 4; s++)
      if (accepted_s(s) != accepted_s(0))
        fail($sformatf("station %0d started its last line at cycle %0d, C at %0d", s, accepted_s(s), accepted_s(0)));
    note($sformatf("tile port carried %0d words of packets and %0d filler words in %0.1f us", tile_words_sent,
                   filler_words_sent, $realtime / 1000.0));
    finish_run(0, 0, 1);
  endtask

  // Peak workload with one station behind: lines of 4,099 pixels back to back at the steepest skew,
  // every X0 on the last column of a block, with rows rising on M and Y and falling on C and K. The
  // starting rows put station M's pixel-1 strips last of the four stations' in the store's order, so
  // M asks for its fourth block about 2 us after the others. The store is at its 2 us promise and
  // holds READY low while it has twelve requests or more outstanding, so that the others' fifth
  // blocks are queued while M's fourth block still waits at the port. +place=N instead draws every
  // station's column block, row and sign from seed N, keeping X0 on the last column of its block.
  // The run then goes on with the placements of lines that start apart (apart_segment) as later pages.
  task automatic test_late_start();
    int pairs;
    int place;
    int requested;
    real x0[4] = '{3071.0319, 1599.6793, 191.3311, 3839.3365};
    real y0[4] = '{1917.6424, 5839.7655, 2878.9803, 1701.9144};
    real dy[4] = '{-1.0 / 32.0, 1.0 / 32.0, 1.0 / 32.0, -1.0 / 32.0};
    pairs = 7;
    place = 0;
    ready_low_backlog_permille = 20;
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("place=%d", place));
    void'($value$plusargs("ready_low=%d", ready_low_backlog_permille));
    if (place != 0) begin
      int state;
      state = $urandom(place);
      for (int s = 0; s < 4; s++) begin
        x0[s] = 64.0 * real'($urandom_range(60, 1)) - 1.0 + real'($urandom_range(9999, 0)) / 10000.0;
        y0[s] = 200.0 + real'($urandom_range(7000, 0)) + real'($urandom_range(9999, 0)) / 10000.0;
        dy[s] = $urandom_range(1, 0) == 1 ? 1.0 / 32.0 : -1.0 / 32.0;
      end
    end
    sender_random_reaction = 1;
    for (int s = 0; s < 4; s++) begin
      station_setup setup;
      setup = new_setup(s, 4098, 1);
      setup.facets = 0;
      setup.holdoff = 0;
      setup.facet_delay = '{8, 8, 8, 8, 8, 8, 8, 8};
      set_curve(setup, x0[s], 1.0, 0.0, 0.0, y0[s], dy[s], 0.0, 1.0);
      note($sformatf("station %0d X0 %0.4f Y0 %0.4f DY0 %0.5f", s, x0[s], y0[s], dy[s]));
      allow_underrun[s] = 1;
      load_station(s, setup);
    end
    sender_filler = 1;
    for (int s = 0; s < 4; s++)
      enable_station(s);

    // first edges together once every first fill has landed and the stations ask for nothing more
    do begin
      requested = requests_taken.sum();
      wait_fills_done();
      wait_cycles(2000);
    end while (requests_taken.sum() != requested);
    fork
      print_back_to_back(0, pairs);
      print_back_to_back(1, pairs);
      print_back_to_back(2, pairs);
      print_back_to_back(3, pairs);
    join
    sender_filler = 0;
    ready_low_backlog_permille = 0;

    // then, as later pages of the same run, the workload with the stations' lines starting apart: the
    // three fixed placements and drawn phase 60 (+together leaves them out)
    if (!$test$plusargs("together")) begin
      apart_segment(1, 0, 4, 2, 1);
      apart_segment(2, 0, 4, 2, 1);
      apart_segment(3, 0, 5, 5, 1);
      apart_segment(0, 60, 4, 2, 1);
    end
    finish_run(0, 0, 1);
  endtask

  // Peak workload with the stations' lines starting apart. Beam detect is asynchronous per station,
  // so the four stations' lines may start at any phase to one another. Every X0 lies on the last
  // column of a block, the skew is 1/32 a pixel of either sign, and the tile port is busy with fills
  // first while the store holds REQ_READY low at times beyond twelve outstanding requests. The first
  // edges come once every first fill has landed, each station's after its own delay from the first;
  // later edges come as soon as each modulator is idle, so each station keeps its phase. Placements
  // 1 to 3 are fixed; a phase seed N draws a placement, a line length, a start delay and delays of up
  // to 3,000 cycles (26 us). With restart set, the stations are disabled and the placement starts
  // as a new page of the same run.
  task automatic apart_segment(int case_index, int phase_seed, int pairs, int ready_low, bit restart);
    int requested;
    int line_last;
    int delay;
    int offset[4];
    real x0[4];
    real y0[4];
    real dy[4];
    if (phase_seed != 0) begin
      int state;
      state = $urandom(phase_seed);
      line_last = $urandom_range(4101, 4097);
      delay = $urandom_range(15, 8);
      for (int s = 0; s < 4; s++) begin
        x0[s] = 64.0 * real'($urandom_range(60, 1)) - 1.0 + real'($urandom_range(9999, 0)) / 10000.0;
        y0[s] = 200.0 + real'($urandom_range(7000, 0)) + real'($urandom_range(9999, 0)) / 10000.0;
        dy[s] = $urandom_range(1, 0) == 1 ? 1.0 / 32.0 : -1.0 / 32.0;
        offset[s] = $urandom_range(3000, 0);
      end
    end else begin
      case (case_index)
        2: begin
          line_last = 4101;
          delay = 15;
          x0 = '{1023.5327, 3711.2004, 191.0087, 2111.4322};
          y0 = '{236.9650, 5931.7155, 891.4572, 6792.1647};
          dy = '{-1.0 / 32.0, 1.0 / 32.0, 1.0 / 32.0, -1.0 / 32.0};
          offset = '{2584, 226, 176, 0};
        end
        3: begin
          line_last = 4099;
          delay = 14;
          x0 = '{2431.5870, 575.1084, 2367.0866, 3839.5496};
          y0 = '{131.3018, 3404.4145, 824.6941, 6253.2218};
          dy = '{1.0 / 32.0, 1.0 / 32.0, 1.0 / 32.0, -1.0 / 32.0};
          offset = '{981, 0, 28, 644};
        end
        default: begin
          line_last = 4100;
          delay = 9;
          x0 = '{447.4684, 63.5516, 2879.6468, 1471.4922};
          y0 = '{3476.0169, 2265.7450, 5793.5089, 6304.0956};
          dy = '{-1.0 / 32.0, -1.0 / 32.0, 1.0 / 32.0, 1.0 / 32.0};
          offset = '{369, 45, 0, 115};
        end
      endcase
    end
    if (restart) begin
      for (int s = 0; s < 4; s++)
        disable_station(s);
      wait_fills_done();
    end
    sender_random_reaction = 1;
    ready_low_backlog_permille = ready_low;
    note($sformatf("lines apart: placement %0d, phase seed %0d, LINE_LAST %0d FACET_DELAY %0d", case_index,
                   phase_seed, line_last, delay));
    for (int s = 0; s < 4; s++) begin
      station_setup setup;
      setup = new_setup(s, line_last, 1);
      setup.facets = 0;
      setup.holdoff = 0;
      setup.facet_delay = '{delay, delay, delay, delay, delay, delay, delay, delay};
      set_curve(setup, x0[s], 1.0, 0.0, 0.0, y0[s], dy[s], 0.0, 1.0);
      note($sformatf("station %0d X0 %0.4f Y0 %0.4f DY0 %0.5f first edge after %0d cycles", s, x0[s], y0[s],
                     dy[s], offset[s]));
      allow_underrun[s] = 1;
      load_station(s, setup);
    end
    sender_filler = 1;
    for (int s = 0; s < 4; s++)
      enable_station(s);

    do begin
      requested = requests_taken.sum();
      wait_fills_done();
      wait_cycles(2000);
    end while (requests_taken.sum() != requested);
    fork
      begin wait_cycles(offset[0]); print_back_to_back(0, pairs); end
      begin wait_cycles(offset[1]); print_back_to_back(1, pairs); end
      begin wait_cycles(offset[2]); print_back_to_back(2, pairs); end
      begin wait_cycles(offset[3]); print_back_to_back(3, pairs); end
    join
    sender_filler = 0;
    ready_low_backlog_permille = 0;
  endtask

  // one placement with lines apart: +case=1 to 3, or +phase=N for a drawn one
  task automatic test_apart();
    int pairs;
    int case_index;
    int phase_seed;
    int ready_low;
    pairs = 7;
    case_index = 1;
    phase_seed = 0;
    ready_low = 2;
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("case=%d", case_index));
    void'($value$plusargs("phase=%d", phase_seed));
    void'($value$plusargs("ready_low=%d", ready_low));
    apart_segment(case_index, phase_seed, pairs, ready_low, 0);
    finish_run(0, 0, 1);
  endtask

  // MBIST starts whose Update-DR meets RST_N, timed from the falling TCK edge in Update-DR; none may
  // run after the reset
  task automatic check_start_at_chip_reset();
    int offsets[] = '{-40, -25, -10, 5, 20, 35, 50, 65, 80, 95, 110, 125, 140, 200, 320};
    logic [255:0] data;
    logic [15:0] result;
    word_t words[$];
    u_jtag.select(u_jtag.INSTRUCTION_MBIST);
    foreach (offsets[i]) begin
      fork
        u_jtag.scan_dr(16, 256'h1, data);
        begin
          @(u_jtag.update_dr_entered);
          #(u_jtag.half_period + offsets[i]);
          rst_n = 0;
          chip_in_reset = 1;
          #400;
          chip_reset_release();
        end
      join
      mbist_read(result);
      if (result[3:0] != 4'b0000)
        fail($sformatf("MBIST %h after a start with RST_N falling %0d ns from its Update-DR", result, offsets[i]));
    end

    // the parser is not held, and no run has ended
    set_irq_enable(1 << IRQ_PARSE_ERROR);
    words.push_back(16'h0000);
    push_packet(words);
    wait_tile_idle();
    check_irq(1, "invalid header after starts that met RST_N");
    check_irq_status(1 << IRQ_PARSE_ERROR, "after starts that met RST_N");
    clear_irq_status();
    set_irq_enable(0);

    // the next start runs, and RST_N ends the run
    u_jtag.mbist_start();
    mbist_read(result);
    if (result[3:0] != 4'b0001)
      fail($sformatf("MBIST %h after a start following the resets", result));
    chip_reset_assert();
    #400;
    chip_reset_release();
    mbist_read(result);
    if (result[3:0] != 4'b0000)
      fail($sformatf("MBIST %h after RST_N during a run", result));
  endtask

  // TRST_N falls once the start's request has reached the CLK side's synchronizer but before CLK takes
  // the start bit; the start still runs, and RST_N then ends the run
  task automatic check_start_at_tap_reset();
    real delays[] = '{12.0, 16.0};
    logic [255:0] data;
    logic [15:0] result;
    foreach (delays[i]) begin
      u_jtag.select(u_jtag.INSTRUCTION_MBIST);
      u_jtag.scan_dr(16, 256'h1, data);
      u_jtag.reset_by_pin_after(delays[i]);
      mbist_read(result);
      if (result[3:0] != 4'b0001)
        fail($sformatf("MBIST %h after TRST_N fell %0.0f ns after the start left Update-DR", result, delays[i]));
      chip_reset_assert();
      #400;
      chip_reset_release();
      mbist_read(result);
      if (result[3:0] != 4'b0000)
        fail($sformatf("MBIST %h after RST_N during a run", result));
    end
  endtask

  // MBIST starts and STATUS captures placed in TCK edges from an RST_N edge. A start whose Update-DR
  // ends at the second edge after RST_N rises is refused by the TAP, and one at the fourth runs. A
  // capture at the third edge after RST_N falls still loads the snapshot from before the reset.
  task automatic check_reset_windows();
    int start_edges[] = '{2, 4};
    int capture_edges[] = '{3, 5};
    logic [255:0] data;
    logic [15:0] result;
    word_t words[$];

    // the Update-DR ends 21 TCK periods after the edge that idle() returns on
    u_jtag.select(u_jtag.INSTRUCTION_MBIST);
    foreach (start_edges[i]) begin
      rst_n = 0;
      chip_in_reset = 1;
      u_jtag.idle(2);
      fork
        u_jtag.scan_dr(16, 256'h1, data);
        begin
          #(100.0 * (22 - start_edges[i]) - real'($urandom_range(95, 5)));
          rst_n = 1;
        end
      join
      wait_cycles(20);
      chip_in_reset = 0;
      mbist_read(result);
      if (start_edges[i] == 2) begin
        if (result[3:0] != 4'b0100)
          fail($sformatf("MBIST %h after a start at the second TCK edge after RST_N rose", result));
        u_jtag.reset_by_pin();
        mbist_read(result);
        if (result[3:0] != 4'b0000)
          fail($sformatf("MBIST %h after TRST_N following a refusal by the TAP", result));
      end else begin
        if (result[3:0] != 4'b0001)
          fail($sformatf("MBIST %h after a start at the fourth TCK edge after RST_N rose", result));
        chip_reset_assert();
        #400;
        chip_reset_release();
      end
    end

    // the capture edge is 5 TCK periods after the edge that idle() returns on
    foreach (capture_edges[i]) begin
      words.delete();
      words.push_back(16'h0000);
      push_packet(words);
      wait_tile_idle();
      u_jtag.select(u_jtag.INSTRUCTION_STATUS);
      u_jtag.idle(8);
      fork
        begin
          u_jtag.idle(2);
          u_jtag.scan_dr(STATUS_BITS, '0, data);
        end
        begin
          #(100.0 * (6 - capture_edges[i]) - real'($urandom_range(95, 5)));
          rst_n = 0;
          chip_in_reset = 1;
        end
      join
      if (capture_edges[i] == 3 && (data[0] !== 1'b1 || data[8:1] !== 8'(1 << IRQ_PARSE_ERROR)))
        fail($sformatf("STATUS captured at the third TCK edge after RST_N fell: VALID %b, IRQ_STATUS %02h", data[0], data[8:1]));
      if (capture_edges[i] == 5 && data !== '0)
        fail($sformatf("STATUS captured at the fifth TCK edge after RST_N fell: VALID %b, IRQ_STATUS %02h", data[0], data[8:1]));
      #400;
      chip_reset_release();
    end
  endtask

  task automatic test_resets();
    status_t status;
    logic [15:0] result;
    logic [31:0] code;
    realtime release_time;
    int waited;

    check_start_at_chip_reset();
    check_start_at_tap_reset();
    check_reset_windows();

    // a STATUS snapshot requested as RST_N falls never completes, even when captured at once
    begin
      logic [255:0] data;
      fork
        u_jtag.scan_ir_dr(u_jtag.INSTRUCTION_STATUS, STATUS_BITS, data);
        begin
          @(u_jtag.update_ir_entered);
          #20;
          chip_reset_assert();
        end
      join
      if (data !== '0)
        fail($sformatf("STATUS captured two TCK cycles after RST_N fell: VALID %b, IRQ_STATUS %02h", data[0], data[8:1]));
      wait_cycles(50);
      chip_reset_release();
    end

    for (int s = 0; s < 4; s += 3) begin
      station_setup setup;
      setup = new_setup(s, 127, 3);
      set_curve(setup, 3.5 + 7.0 * s, 1.001, 0.0, 0.02, 10.25 + 3.0 * s, 1.0 / 32.0, -2.0e-5, 1.0);
      load_station(s, setup);
      enable_station(s);
    end
    fork
      print_pairs(0, 1);
      print_pairs(3, 1);
    join

    // chip reset with a fill and a request in flight
    fork
      print_pairs(0, 20);
      print_pairs(3, 20);
    join_none
    wait_cycles(3000);
    allow_underrun[0] = 1;
    allow_underrun[3] = 1;

    // Fills are held back at the sender until a request stops after its first beat, so that one is
    // still owed when the sender resumes. Free traffic gives that moment only at some FIFO depths.
    // The receiver's hold is set between CLK edges and between requests, because a hold set just
    // after a first beat would stop that request at its second.
    sender_hold = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(store_backlog() > 0 && !u_sender.in_packet && u_receiver.beat_index == 0) && waited < 20000);
    receiver_hold_mid_request = 1;
    while (u_receiver.beat_index != 1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    sender_hold = 0;
    while (!(u_receiver.beat_index == 1 && u_sender.in_fill) && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 60000)
      fail("no request and fill in flight together");
    note($sformatf("RST_N asserted with request beat %0d taken and tile packet %0d in flight", u_receiver.beat_index, last_packet_sent + 1));
    chip_reset_assert();
    receiver_hold_mid_request = 0;
    ready_percent = 100;
    wait_cycles(100);
    allow_underrun[0] = 0;
    allow_underrun[3] = 0;
    foreach (pixels_zeroed[s, b])
      pixels_zeroed[s][b] = 0;

    // TAP keeps running: a start is refused and STATUS is not valid while the CLK domain is in reset
    u_jtag.mbist_start();
    u_jtag.read_status(status, 0);
    if (status.valid)
      fail("STATUS VALID during chip reset");

    // first cycle after reset: a register write, then an invalid header that it enables onto IRQ
    begin
      word_t words[$];
      sender_first_word = 1;
      words.push_back({2'b10, 3'(TARGET_GLOBAL), 3'b000, 8'(ADDRESS_IRQ_ENABLE)});
      words.push_back(16'h0001 << IRQ_PARSE_ERROR);
      push_packet(words);
      words.delete();
      words.push_back(16'h0000);
      push_packet(words);
    end
    release_time = $realtime;
    chip_reset_release();
    wait (sender_first_word == 0);
    note($sformatf("first tile word %0.1f ns after RST_N rose", sender_first_word_time - release_time));
    wait_tile_idle();
    check_irq(1, "tile word in the first cycle after reset");

    // the TAP kept STATUS selected through the reset
    u_jtag.idle(4);
    begin
      logic [255:0] data;
      u_jtag.scan_dr(STATUS_BITS, '0, data);
      u_jtag.idle(4);
      u_jtag.scan_dr(STATUS_BITS, '0, data);
      status = decode_status(data);
    end
    if (!status.valid || status.irq_status != (1 << IRQ_PARSE_ERROR))
      fail($sformatf("STATUS after reset: VALID %b IRQ_STATUS %02h", status.valid, status.irq_status));
    for (int s = 0; s < 4; s++)
      if (status.underrun[s][0] != 0 || status.underrun[s][1] != 0 || status.fill_dropped[s] != 0 || status.state[s] != 0)
        fail($sformatf("station %0d status not at reset values after RST_N (state %h)", s, status.state[s]));
    mbist_read(result);
    if (result[0] || result[1])
      fail($sformatf("memory BIST ran from a start given in reset (%h)", result));
    clear_irq_status();
    check_irq(0, "after clearing PARSE_ERROR");
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_ENABLE, 0);

    // stations start again from their own loads
    for (int s = 0; s < 4; s += 3) begin
      load_station(s, setups[s]);
      enable_station(s);
    end
    fork
      print_pairs(0, 1);
      print_pairs(3, 1);
    join

    // TAP reset alone in mid-traffic
    fork
      print_pairs(0, 2);
      print_pairs(3, 2);
      begin
        wait_cycles(2500);
        u_jtag.reset_by_pin();
        u_jtag.read_idcode(code);
        if (code !== IDCODE)
          fail($sformatf("IDCODE %h in the first TCK cycles after TRST_N", code));
        u_jtag.check_pauses();
      end
    join

    // TAP reset during memory BIST
    disable_station(0);
    disable_station(3);
    wait_fills_done();
    `ON_STATION(0, page_off())
    `ON_STATION(3, page_off())
    u_jtag.mbist_start();
    mbist_read(result);
    if (!result[0])
      fail($sformatf("memory BIST not running after an accepted start (%h)", result));
    u_jtag.reset_by_pin();
    u_jtag.read_idcode(code);
    if (code !== IDCODE)
      fail($sformatf("IDCODE %h after TRST_N during BIST", code));
    mbist_wait_done(result);
    if (result[3:0] != 4'b1010 || result[15:4] != 0)
      fail($sformatf("memory BIST result %h after TRST_N during the run", result));
    finish_run(1 << IRQ_BIST_DONE);
  endtask

  // TILE_AFULL against the words taken while memory BIST holds the parser, so only the first word leaves
  // the FIFO (for the read register). Between edges k and k + 1 it must be 0 while fewer than the threshold
  // were taken up to edge k - 1, and 1 once the threshold and that first word were taken up to edge k - 2
  // (one cycle into the FIFO, one for the register).
  bit afull_watch = 0;
  int afull_taken = 0;
  int afull_counted[2] = '{0, 0};

  always @(negedge tile_clk)
    if (afull_watch) begin
      if (tile_afull !== 1'b0 && afull_counted[0] < TILE_AFULL_WORDS)
        fail($sformatf("TILE_AFULL %b with %0d words taken up to the edge before", tile_afull, afull_counted[0]));
      if (tile_afull !== 1'b1 && afull_counted[1] > TILE_AFULL_WORDS)
        fail($sformatf("TILE_AFULL %b with %0d words taken up to two edges before", tile_afull, afull_counted[1]));
      afull_counted[1] = afull_counted[0];
      afull_counted[0] = afull_taken;
      if (tile_valid === 1'b1)
        afull_taken++;
    end

  // a refusal by the CLK domain stands through station disables, polls and TRST_N
  task automatic check_refusal_kept();
    logic [15:0] result;
    mbist_read(result);
    if (result[2:0] != 3'b100)
      fail($sformatf("MBIST %h on a poll after the stations were disabled, refusal not kept", result));
    u_jtag.reset_by_pin();
    mbist_read(result);
    if (result[2:0] != 3'b100)
      fail($sformatf("MBIST %h after TRST_N, refusal not kept", result));
  endtask

  task automatic test_bist();
    logic [15:0] result;
    status_t status;
    for (int s = 0; s < 2; s++) begin
      station_setup setup;
      setup = new_setup(s, 127, 4);
      set_curve(setup, 1.5 + 9.0 * s, 0.999, 0.0, -0.01, 30.6 + 4.0 * s, 1.0 / 40.0, 1.0e-5, 1.0);
      load_station(s, setup);
      enable_station(s);
    end
    begin
      station_setup setup;
      setup = new_setup(3, 127, 4);
      set_curve(setup, 12.0, 1.002, 0.0, 0.0, 7.3, -1.0 / 64.0, 0.0, 1.0);
      setups[3] = setup;
    end

    // refused while printing
    fork
      print_pairs(0, 2);
      print_pairs(1, 2);
      begin
        wait_cycles(4000);
        u_jtag.mbist_start();
        mbist_read(result);
        if (result[2:0] != 3'b100)
          fail($sformatf("memory BIST start while printing not refused (%h)", result));
      end
    join

    // accepted once the stations are disabled and every fill is in
    disable_station(0);
    disable_station(1);
    wait_fills_done();
    `ON_STATION(0, page_off())
    `ON_STATION(1, page_off())
    check_refusal_kept();

    // ignored writes place the read pointer, one word ahead once the parser stops, at 4 to 7 modulo 8
    wait_tile_idle();
    for (longint words = tile_words_sent; words % 8 < 3 || words % 8 > 6; words += 2)
      write_register(TARGET_GLOBAL, 8'h02, 0);
    wait_tile_idle();
    if (tile_words_sent % 8 < 3 || tile_words_sent % 8 > 6)
      fail($sformatf("%0d tile words sent before memory BIST", tile_words_sent));
    u_jtag.mbist_start();

    // the snapshot of the start's own Update-DR shows its outcome, not the refusal before it
    begin
      logic [255:0] data;
      u_jtag.idle(5);
      u_jtag.scan_dr(16, '0, data);
      if (data[3:0] != 4'b0001)
        fail($sformatf("first MBIST read after an accepted start %h", data[15:0]));
    end
    mbist_read(result);
    if (result[2:0] != 3'b001)
      fail($sformatf("memory BIST start not accepted with the stations idle (%h)", result));
    u_jtag.mbist_start();

    // packets during the run wait in the tile FIFO, the sender reacting as late as allowed
    sender_reaction = 4;
    sender_random_reaction = 0;
    afull_taken = 0;
    afull_counted = '{0, 0};
    afull_watch = 1;
    load_station(3, setups[3]);
    enable_station(3);
    fork
      begin
        int waited;
        waited = 0;
        while (tile_afull !== 1'b1 && waited < 20000) begin
          @(posedge tile_clk);
          waited++;
        end
        if (tile_afull !== 1'b1)
          fail("TILE_AFULL never rose while BIST held the parser");
        repeat (100)
          @(posedge tile_clk);
        afull_watch = 0;
        note($sformatf("%0d tile words held in the FIFO during memory BIST", afull_taken));
      end
    join
    mbist_wait_done(result);
    if (result[3:0] != 4'b1010 || result[15:4] != 0)
      fail($sformatf("memory BIST result %h", result));
    wait_tile_idle();
    read_status(status);
    if (status.irq_status != (1 << IRQ_BIST_DONE))
      fail($sformatf("IRQ_STATUS %02h after BIST with held packets", status.irq_status));
    if (status.state[3][1:0] != 2'b11)
      fail($sformatf("station K state %h after its packets waited for BIST", status.state[3]));
    if (status.state[0][1] || status.state[1][1])
      fail("a screen stayed loaded through memory BIST");
    print_pairs(3, 2);

    // enable without a screen is refused, then printing after a reload
    write_register(0, ADDRESS_CTRL, 1);
    wait_tile_idle();
    pulse(0, 1);
    read_status(status);
    if (!status.irq_status[IRQ_ENABLE_REFUSED] || status.state[0][0])
      fail($sformatf("enable of C without a screen: IRQ_STATUS %02h state %h", status.irq_status, status.state[0]));
    clear_irq_status();
    load_station(0, setups[0]);
    enable_station(0);
    print_pairs(0, 2);

    // a sender that ignores TILE_AFULL while BIST holds the parser overflows the FIFO
    disable_station(0);
    disable_station(3);
    wait_fills_done();
    `ON_STATION(0, page_off())
    `ON_STATION(3, page_off())
    u_jtag.mbist_start();
    begin
      logic [255:0] data;
      u_jtag.idle(5);
      u_jtag.scan_dr(16, '0, data);
      if (data[3:0] != 4'b0001)
        fail($sformatf("first MBIST read after the second start %h, DONE of the first run still shown", data[15:0]));
    end
    mbist_read(result);
    if (result[2:0] != 3'b001)
      fail($sformatf("second memory BIST start not accepted (%h)", result));
    sender_ignores_afull = 1;
    for (int i = 0; i < 48; i++) begin
      word_t words[$];
      words.push_back(16'h0000);
      push_packet(words);
    end
    wait_tile_idle();
    sender_ignores_afull = 0;
    mbist_wait_done(result);
    if (result[3:0] != 4'b1010)
      fail($sformatf("second memory BIST result %h", result));
    wait_tile_idle();
    finish_run((1 << IRQ_BIST_DONE) | (1 << IRQ_PARSE_ERROR) | (1 << IRQ_TILE_OVERFLOW));
  endtask

  // Lines at half scale, where a block spans 128 pixels, over two blocks and with each line pair in
  // rows of its own, so that every block needs strips that only its prefetch can bring in time.
  int half_scale_done = 0;

  task automatic print_half_scale(int station_index);
    station_setup setup;
    setup = new_setup(station_index, 255, 15);
    set_curve(setup, 0.25 + 0.0625 * station_index, 0.5, 0.0, 0.0, 40.25 + 20.0 * station_index, 0.0, 0.0, 2.0);
    load_station(station_index, setup);
    enable_station(station_index);
    `ON_STATION(station_index, check_lead())
    print_pairs(station_index, 3);
    half_scale_done++;
  endtask

  // A second page at half scale whose lines move 32 columns right and two rows down at every line,
  // from an odd row, so the two lines of a pair lie half a block apart and share a row pair with
  // each other and with the next pair. The blocks that the beams read and the next ones want seven
  // strips at most, so the kept bits hold every strip until its last line has read it and each is
  // requested once. A beam entering a block must keep the strips of the next block found or
  // allocated before.
  task automatic print_shifted_lines(int station_index);
    station_setup setup;
    int disable_packet;
    int first;
    string repeated;
    disable_station(station_index);
    disable_packet = next_packet - 1;
    while (last_packet_sent < disable_packet)
      @(posedge tile_clk);
    wait_cycles(1000);
    setup = setups[station_index].copy();
    setup.epoch = 22;
    setup.line_last = 191;
    set_curve(setup, 150.5, 0.5, 0.0, 32.0, 103.5, 0.0, 0.0, 2.0);
    setups[station_index] = setup;
    write_setup(station_index, setup);
    first = station_requests[station_index].size();
    enable_station(station_index);
    print_pairs(station_index, 4);
    repeated = repeated_strip(station_index, first);
    if (repeated != "")
      fail($sformatf("station %0d, lines half a block apart: %s", station_index, repeated));
  endtask

  task automatic test_packets();
    status_t status;
    word_t words[$];
    int station_undefined[6] = '{8'h05, 8'h06, 8'h07, 8'h50, 8'h80, 8'hff};
    int global_undefined[4] = '{8'h02, 8'h07, 8'h40, 8'hff};

    // C, M and K print meanwhile
    fork
      begin
        print_half_scale(0);
        print_shifted_lines(0);
        half_scale_done++;
      end
      print_half_scale(1);
      print_half_scale(3);
    join_none
    check_irq(0, "after reset");

    // invalid headers
    words = '{16'h0000, 16'h1234};
    push_packet(words);
    wait_tile_idle();
    check_irq_status(1 << IRQ_PARSE_ERROR, "invalid headers");
    check_irq(0, "PARSE_ERROR not enabled");
    set_irq_enable(1 << IRQ_PARSE_ERROR);
    check_irq(1, "PARSE_ERROR enabled");
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_PARSE_ERROR);
    wait_tile_idle();
    check_irq(0, "PARSE_ERROR cleared");
    check_irq_status(0, "after write one to clear");

    // unknown targets
    for (int target = 5; target < 8; target++) begin
      write_register(target, ADDRESS_CTRL, 1);
      wait_tile_idle();
      check_irq(1, $sformatf("write to target %0d", target));
      write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_PARSE_ERROR);
      wait_tile_idle();
      check_irq(0, "cleared");
    end

    // a fill that no tag waits for; its data words read as headers would clear IRQ_ENABLE
    set_irq_enable((1 << IRQ_PARSE_ERROR) | (1 << IRQ_FILL_DROPPED));
    words.delete();
    words.push_back(fill_header(1, 3, 2));
    words.push_back(16'd5);
    for (int k = 0; k < 65; k++)
      words.push_back(k % 2 == 0 ? 16'hA000 : 16'h0000);
    push_packet(words);
    wait_tile_idle();
    check_irq(1, "stray fill");
    check_irq_status(1 << IRQ_FILL_DROPPED, "stray fill");
    write_register(TARGET_GLOBAL, ADDRESS_IRQ_STATUS, 1 << IRQ_FILL_DROPPED);
    wait_tile_idle();
    check_irq(0, "FILL_DROPPED cleared");
    words = '{16'h0000};
    push_packet(words);
    wait_tile_idle();
    check_irq(1, "IRQ_ENABLE kept through the dropped fill");
    clear_irq_status();

    // a screen write to an enabled station is ignored
    begin
      station_setup setup;
      station_setup zero_screen;
      setup = new_setup(2, 159, 5);
      set_curve(setup, 4.75, 1.0, 0.0, 0.0, 14.5, 1.0 / 32.0, 0.0, 1.0);
      load_station(2, setup);
      enable_station(2);
      print_pairs(2, 1);
      zero_screen = setup.copy();
      foreach (zero_screen.screen[p, t])
        zero_screen.screen[p][t] = 8'h00;
      write_screen(2, zero_screen, 15);
      wait_tile_idle();
      check_irq(1, "screen write to an enabled station");
      read_status(status);
      if (status.irq_status != (1 << IRQ_PARSE_ERROR) || status.state[2][1:0] != 2'b11)
        fail($sformatf("screen write to Y while enabled: IRQ_STATUS %02h state %h", status.irq_status, status.state[2]));
      clear_irq_status();

      // undefined addresses are ignored without an error
      foreach (station_undefined[n])
        write_register(2, station_undefined[n], 16'hffff);
      foreach (global_undefined[n])
        write_register(TARGET_GLOBAL, global_undefined[n], 16'hffff);
      wait_tile_idle();
      print_pairs(2, 2);
      check_irq_status(0, "undefined addresses");
      check_irq(0, "undefined addresses");
    end
    wait (half_scale_done == 4);
    finish_run(0, 1 << 8);
  endtask

  // integer engine against the real surface down a full page
  task automatic check_precision();
    surface curves[3];
    axis_trace trace;
    real worst;
    real coarse;
    longint registers[16];
    int lines[6] = '{0, 1, 2, 3300, 6600, 6601};
    trace = new();
    for (int n = 0; n < 3; n++)
      curves[n] = new();
    curves[0].x_start = '{12.3, 1.0008, 3.0e-8, 1.5e-12};
    curves[0].x_line = '{0.004, 2.0e-7, 0.0, 1.0e-17};
    curves[0].y_start = '{40.7, 1.0 / 32.0, -1.2e-7, 2.0e-13};
    curves[0].y_line = '{1.0, -1.0e-6, 1.0e-12, 1.0e-19};
    curves[1].x_start = '{0.0, 0.9975, -6.0e-8, -1.0e-12};
    curves[1].x_line = '{-0.01, 1.0e-7, 1.0e-12, -3.0e-17};
    curves[1].y_start = '{3.0, -1.0 / 32.0, 2.4e-7, 0.0};
    curves[1].y_line = '{1.0, 4.0e-7, -2.0e-12, 2.0e-18};
    curves[2].x_start = '{100.0, 1.0, 0.0, 2.0e-12};
    curves[2].x_line = '{0.0, 0.0, 0.0, 2.0e-16};
    curves[2].y_start = '{8.0, 1.0 / 32.0, 0.0, 0.0};
    curves[2].y_line = '{1.0, 0.0, 0.0, 0.0};
    for (int n = 0; n < 3; n++) begin
      worst = 0.0;
      curves[n].registers(registers);
      foreach (lines[m]) begin
        real error;
        error = surface_error(curves[n], registers, lines[m], COLUMNS, trace);
        if (error > worst)
          worst = error;
      end
      curves[n].registers(registers, 42);
      coarse = surface_error(curves[n], registers, 6601, COLUMNS, trace);
      note($sformatf("surface %0d: worst %0.5f pixel over 8192 pixels by 6602 lines, %0.3f with 42-bit increments", n, worst, coarse));
      if (worst > 1.0 / 64.0)
        fail($sformatf("surface %0d: engine %0.5f pixel off the real curve", n, worst));
      if (n < 2 && coarse <= 1.0 / 64.0)
        fail($sformatf("surface %0d: the precision check does not see 42-bit increments", n));
    end

    // the same registers stepped in doubles
    curves[0].registers(registers);
    for (int axis = 0; axis < 2; axis++) begin
      trace.run(registers, axis, 6601, COLUMNS);
      worst = 0.0;
      for (int i = 0; i < COLUMNS; i += 7) begin
        real error;
        error = to_real(trace.position[i], PIXEL_FRACTION) - real_position(registers, axis, 6601, i);
        if (error < 0.0)
          error = -error;
        if (error > worst)
          worst = error;
      end
      if (worst > 1.0 / 64.0)
        fail($sformatf("axis %0d: integer steps %0.5f pixel off the real-valued steps", axis, worst));
    end
  endtask

  task automatic commit_mid_line(int station_index, station_setup changed);
    int k;
    fork
      print_pairs(station_index, 5, full_rate_period(changed));
      begin
        while (printing_pair(station_index) != 2)
          @(posedge clk);
        wait_cycles(1100);
        k = printing_pair(station_index);
        write_setup(station_index, changed);
        write_register(station_index, ADDRESS_COMMIT, 0);
        `ON_STATION(station_index, expect_commit(changed, k + 1, k + 2))
      end
    join
  endtask

  task automatic test_config();
    status_t status;
    station_setup changed;
    station_setup second;
    int k;
    check_precision();

    // enable refused without a screen
    begin
      station_setup setup;
      setup = new_setup(0, 127, 6);
      set_curve(setup, 2.5, 1.0, 0.0, 0.0, 11.0, 1.0 / 36.0, 0.0, 1.0);
      setups[0] = setup;
      write_setup(0, setup);
      write_register(0, ADDRESS_CTRL, 1);
      wait_tile_idle();
      pulse(0, 1);
      read_status(status);
      if (status.irq_status != (1 << IRQ_ENABLE_REFUSED) || status.state[0] != 0)
        fail($sformatf("enable without screen: IRQ_STATUS %02h state %h", status.irq_status, status.state[0]));
      clear_irq_status();
    end

    // C and Y: commit written in the middle of a line
    setups[0].facets = 1;
    setups[0].facet_delay = '{24, 30, 8, 8, 8, 8, 8, 8};
    setups[0].holdoff = 2000;
    load_station(0, setups[0]);
    enable_station(0);
    begin
      station_setup setup;
      setup = new_setup(2, 127, 6);
      setup.facets = 1;
      setup.facet_delay = '{18, 34, 8, 8, 8, 8, 8, 8};
      setup.holdoff = 1800;
      set_curve(setup, 5.5, 1.0, 0.0, 0.0, 23.0, 1.0 / 30.0, 0.0, 1.0);
      load_station(2, setup);
      enable_station(2);
    end
    changed = setups[0].copy();
    changed.line_last = 143;
    changed.facet_delay = '{28, 36, 8, 8, 8, 8, 8, 8};
    set_curve(changed, 40.25, 0.995, 0.0, 0.0, 60.5, -1.0 / 50.0, 1.0e-5, 1.0);
    second = setups[2].copy();
    second.line_last = 151;
    second.holdoff = 2100;
    second.facet_delay = '{22, 12, 8, 8, 8, 8, 8, 8};
    set_curve(second, 30.0, 1.002, 0.0, 0.0, 44.5, 1.0 / 32.0, 0.0, 1.0);
    fork
      commit_mid_line(0, changed);
      commit_mid_line(2, second);
    join

    // M: commits written in the gap between lines, the second while the first still waits
    begin
      station_setup setup;
      int period;
      setup = new_setup(1, 127, 7);
      setup.facets = 1;
      setup.facet_delay = '{20, 44, 8, 8, 8, 8, 8, 8};
      set_curve(setup, 6.0, 1.0, 0.0, 0.01, 21.5, 1.0 / 32.0, 0.0, 1.0);
      load_station(1, setup);
      enable_station(1);
      changed = setup.copy();
      changed.line_last = 139;
      set_curve(changed, 9.0, 1.0, 0.0, 0.01, 25.75, 1.0 / 32.0, 0.0, 1.0);
      second = setup.copy();
      second.line_last = 119;
      second.facet_delay = '{32, 12, 8, 8, 8, 8, 8, 8};
      set_curve(second, 3.0, 1.003, 0.0, 0.0, 30.25, 1.0 / 34.0, 0.0, 1.0);
      period = full_rate_period(changed) + 1500;
      fork
        print_pairs(1, 6, period);
        begin
          int done;
          while (lines_done(1) < 2)
            @(posedge clk);
          k = 1;
          write_setup(1, changed);
          write_register(1, ADDRESS_COMMIT, 0);
          `ON_STATION(1, expect_commit(changed, k + 2, k + 2))
          while (lines_done(1) < 3)
            @(posedge clk);
          write_setup(1, second);
          write_register(1, ADDRESS_COMMIT, 0);
          `ON_STATION(1, expect_commit(second, k + 3, k + 3))
        end
      join
    end

    // page end and a new page with other values, image and screen
    disable_station(1);
    wait_fills_done();
    `ON_STATION(1, page_off())
    begin
      station_setup page;
      page = new_setup(1, 127, 8);
      page.facets = 2;
      page.facet_delay = '{40, 16, 60, 8, 8, 8, 8, 8};
      page.holdoff = 500;
      set_curve(page, 6.0, 1.0, 0.0, 0.01, 21.5, 1.0 / 32.0, 0.0, 1.0);
      load_station(1, page);
      enable_station(1);
      print_pairs(1, 2);
    end

    // disable in the middle of a line stops the laser outputs at once
    fork
      print_pairs(0, 1);
      begin
        while (printing_pair(0) < 0)
          @(posedge clk);
        wait_cycles(900);
        `ON_STATION(0, allow_cut_line())
        disable_station(0);
      end
    join
    if (station[0].u_laser.truncated_lines != 1)
      fail("disable in the middle of a line did not cut it");
    wait_fills_done();
    `ON_STATION(0, page_off())

    // a page cancelled in its first blocks, enabled again at once, leaves no strip behind
    begin
      station_setup page;
      page = new_setup(0, 127, 9);
      set_curve(page, 0.5, 1.0, 0.0, 0.0, 2.5, 1.0 / 32.0, 0.0, 1.0);
      load_station(0, page);
      enable_station(0);
      wait_tile_idle();
      wait_cycles(1500);
      disable_station(0);
      page = page.copy();
      page.epoch = 10;
      load_station(0, page);
      enable_station(0);
      print_pairs(0, 2);
    end
    finish_run();
  endtask

  // beam detect edge whose first synchronizer sample is at CLK edge s
  task automatic pulse_s(int station_index, longint s, int expectation = 0, int high_cycles = 24);
    while (cycle < s - 2)
      @(negedge clk);
    pulse(station_index, expectation, high_cycles);
  endtask

  // edges around the line, the start delay and both ends of the holdoff, one facet each
  task automatic probe_beam_detect(int station_index, int period);
    longint s0;
    int holdoff;
    holdoff = setups[station_index].holdoff;

    // early: before any strip can have arrived, so the FIFOs are not full
    wait_tile_idle();
    wait_cycles(20);
    pulse(station_index, 1);
    while (lines_done(station_index) == 0 && printing_pair(station_index) < 0) begin
      pulse(station_index);
      wait_cycles(376);
    end
    s0 = accepted_s(station_index);

    // facet 0: an edge inside the line, then one a cycle inside the holdoff
    pulse_s(station_index, s0 + 300, 0, 3);
    pulse_s(station_index, s0 + holdoff - 1, 0, 1);

    // facet 1 on the first edge past the holdoff
    pulse_s(station_index, s0 + holdoff + 1, 0, 3);
    wait_cycles(100);
    s0 = accepted_s(station_index);

    // facet 2 programmed below the least delay, after an edge on the last cycle of the holdoff
    pulse_s(station_index, s0 + holdoff, 0, 1);
    pulse_s(station_index, s0 + holdoff + 2, 0, 3);
    wait_cycles(100);
    s0 = accepted_s(station_index);

    // facet 3 with a bounce in its start delay
    pulse_s(station_index, s0 + holdoff + 40, 0, 3);
    pulse_s(station_index, s0 + holdoff + 46, 0, 3);
    wait_cycles(200);
    s0 = accepted_s(station_index);

    // a late edge after a long idle time, then regular lines
    pulse_s(station_index, s0 + 8000);
    wait_cycles(100);
    s0 = accepted_s(station_index);
    while (cycle < s0 + period)
      @(posedge clk);
    print_pairs(station_index, station_index == 3 ? 10 : 4, period);
  endtask

  task automatic test_beamdetect();
    int line_last[4] = '{31, 47, 63, 31};
    // holdoffs past 1,024 cycles, odd or with bit 1 set, where a count that skips or repeats a value shows
    int holdoff[4] = '{1030, 1200, 1500, 1101};
    int period[4] = '{1100, 1300, 1600, 1200};
    for (int s = 0; s < 4; s++) begin
      station_setup setup;
      setup = new_setup(s, line_last[s], 11);
      setup.facet_delay = '{8 + 4 * s, 40, 3 + s, 100 - 20 * s, 8, 8, 8, 8};
      setup.holdoff = holdoff[s];
      // Y at twice the specified skew, where the first block of a line spans four row pairs and
      // its prefetch takes three
      set_curve(setup, 8.5 + 2.0 * s, 1.0, 0.0, 0.0, 17.5 - 3.0 * s, s == 2 ? 1.0 / 16.0 : 1.0 / 32.0, 0.0, 1.0);

      // M's lines start one step of 2^-44 below a 1/32 column step and move left by 1/32 a line, so a
      // line start that gains a step in the engine's line adder shows in every pixel
      if (s == 1) begin
        setup.displacement[0] = to_fixed(10.5, PIXEL_FRACTION) - 1;
        setup.displacement[8] = -(longint'(1) <<< 39);
      end
      if (s == 3) begin
        setup.facets = 7;
        setup.facet_delay = '{8, 15, 2, 29, 36, 43, 50, 57};
      end
      load_station(s, setup);
    end
    wait_tile_idle();
    for (int s = 0; s < 4; s++)
      enable_station(s);
    fork
      probe_beam_detect(0, period[0]);
      probe_beam_detect(1, period[1]);
      probe_beam_detect(2, period[2]);
      probe_beam_detect(3, period[3]);
    join
    finish_run();
  endtask

  // forced underrun: the sender stops for at least 30 us, every FIFO drains, later lines are exact
  task automatic test_underrun();
    int stall_ns;
    station_setup changed;
    int k;
    int commit_packet;
    stall_ns = 30000;
    void'($value$plusargs("stall_ns=%d", stall_ns));
    for (int s = 0; s < 4; s++) begin
      station_setup setup;
      setup = new_setup(s, 255, 12);
      set_curve(setup, 0.25 + 0.125 * s, 1.0, 0.0, 0.0, 41.0 + 2.0 * s, 1.0 / 32.0, 0.0, s == 3 ? 0.0 : 1.0);
      allow_underrun[s] = 1;
      load_station(s, setup);
    end

    // K prints the same rows on every line, so its image does not depend on the line pair that
    // takes the commit below, and its four blocks need more strips than the cache holds
    changed = setups[3].copy();
    changed.facet_delay = '{30, 22, 44, 16, 8, 8, 8, 8};
    for (int s = 0; s < 4; s++)
      enable_station(s);
    fork
      print_pairs(0, 6, full_rate_period(setups[0]) + 1200);
      print_pairs(1, 6, full_rate_period(setups[1]) + 1200);
      print_pairs(2, 6, full_rate_period(setups[2]) + 1200);
      print_pairs(3, 6, full_rate_period(setups[3]) + 1200);
      begin
        while (lines_done(0) < 1 || lines_done(1) < 1 || lines_done(2) < 1 || lines_done(3) < 1)
          @(posedge clk);
        wait_cycles(2000);

        // K: new start delays committed while it prints a line pair. The engine takes them at the
        // next pair, whose first entry misses its slot in the stall, so the modulator applies them
        // one line pair later. The stall lasts at least until that slot has passed.
        while (printing_pair(3) < 0)
          @(posedge clk);
        k = printing_pair(3);
        for (int f = 0; f < 4; f++)
          write_register(3, ADDRESS_FACET_DELAY + f, changed.facet_delay[f]);
        write_register(3, ADDRESS_COMMIT, 0);
        commit_packet = next_packet - 1;
        while (last_packet_sent < commit_packet)
          @(posedge tile_clk);
        `ON_STATION(3, expect_commit(changed, k + 2, k + 2))
        note($sformatf("sender held, K at cycle %0d of line pair %0d", cycle - accepted_s(3), k));
        sender_hold = 1;
        #(stall_ns);
        while (lines_done(3) <= k || printing_pair(3) < 0)
          @(posedge clk);
        sender_hold = 0;
        note("sender released");
      end
    join
    for (int s = 0; s < 4; s++) begin
      string profile;
      profile = "";
      for (int n = 5; n >= 0; n--)
        profile = {profile, $sformatf(" %0d", line_zeros(s, n))};
      note($sformatf("station %0d pixels sent as 0 per line pair:%s", s, profile));
      if (pixels_zeroed[s][0] + pixels_zeroed[s][1] == 0)
        fail($sformatf("station %0d: the stall caused no underrun", s));
      if (line_zeros(s, 0) != 0 || line_zeros(s, 1) != 0 || line_zeros(s, 2) != 0)
        fail($sformatf("station %0d: last three line pairs not exact after the stall", s));
    end
    finish_run();
  endtask

  // lines ending a few pixels into a block with a slow sender, and FIFOs kept nearly full on hits
  task automatic test_cache();
    station_setup setup;
    sender_gap = 2;
    for (int s = 0; s < 4; s += 2) begin
      setup = new_setup(s, 196, 13);
      set_curve(setup, 0.0, 1.0, 0.0, 0.0, 9.5 + 6.0 * s, 1.0 / 32.0, 1.5e-5, 1.0);
      allow_underrun[s] = 1;
      load_station(s, setup);
    end
    setup = new_setup(1, 95, 13);
    set_curve(setup, 70.4, 0.0, 0.0, 0.0, 33.3, 0.0, 0.0, 1.0);
    load_station(1, setup);
    setup = new_setup(3, 127, 13);
    set_curve(setup, 20.0, 0.125, 0.0, 0.0, 4.0, 0.0, 0.0, 0.25);
    load_station(3, setup);
    for (int s = 0; s < 4; s++)
      enable_station(s);
    fork
      print_pairs(0, 5, full_rate_period(setups[0]) + 1500);
      print_pairs(2, 5, full_rate_period(setups[2]) + 1500);
      print_pairs(1, 3, full_rate_period(setups[1]) + 3000);
      print_pairs(3, 3, full_rate_period(setups[3]) + 3000);
    join
    finish_run();
  endtask

  // first strip that a station has requested twice
  function automatic string repeated_strip(int station_index, int first = 0);
    int asked[bit [18:0]];
    foreach (station_requests[station_index][n]) begin
      bit [18:0] strip;
      if (n < first)
        continue;
      strip = {7'(station_requests[station_index][n].column_block), 12'(station_requests[station_index][n].row_pair)};
      if (asked.exists(strip))
        return $sformatf("row pair %0d block %0d requested again at cycle %0d", station_requests[station_index][n].row_pair,
                         station_requests[station_index][n].column_block, station_requests[station_index][n].taken_cycle);
      asked[strip] = 1;
    end
    return "";
  endfunction

  // Both beams print the same source rows on every line, so they miss on the same strips at the
  // page start and at every block. Every line's strips fit in the cache, so each is requested once.
  task automatic test_shared_miss();
    station_setup setup;
    bit printed;
    string repeated;
    setup = new_setup(0, 127, 16);
    set_curve(setup, 0.25, 1.0, 0.0, 0.0, 12.5, 1.0 / 32.0, 0.0, 0.0);
    load_station(0, setup);
    wait_tile_idle();
    enable_station(0);
    printed = 0;
    repeated = "";
    fork
      begin
        print_pairs(0, 3);
        printed = 1;
      end
      begin
        int seen;
        seen = 0;
        while (!printed && repeated == "") begin
          @(posedge clk);
          if (requests_taken[0] != seen) begin
            seen = requests_taken[0];
            repeated = repeated_strip(0);
          end
        end
      end
    join_any
    if (repeated != "")
      fail($sformatf("C: %s", repeated));
    note($sformatf("C: %0d requests for %0d lines", requests_taken[0], lines_checked[0] * 2));
    if (requests_taken[0] == 0)
      fail("no strip was requested");
    finish_run();
  endtask

  // The station is disabled while its first requests wait at REQ_READY, and enabled again at once.
  // The requests must still leave and their fills be accepted, and the new page starts only then.
  task automatic test_disable_requests();
    station_setup setup;
    status_t status;
    int waited;
    setup = new_setup(0, 127, 17);
    set_curve(setup, 0.25, 1.0, 0.0, 0.01, 20.5, 1.0 / 32.0, 0.0, 1.0);
    load_station(0, setup);
    wait_tile_idle();
    ready_percent = 0;
    enable_station(0);
    wait_tile_idle();

    waited = 0;
    while (beats_presented == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (beats_presented == 0)
      fail("no request presented after the enable");
    wait_cycles(600);

    // disable and enable with every request still queued in the chip
    disable_station(0);
    setup = setup.copy();
    setup.epoch = 18;
    load_station(0, setup);
    enable_station(0);
    wait_tile_idle();
    if (requests_taken[0] != 0)
      fail($sformatf("%0d requests taken while REQ_READY was low", requests_taken[0]));
    read_status(status);
    if (status.state[0] != 4'b0111)
      fail($sformatf("C state %h with fills outstanding, expected the page start to wait (7)", status.state[0]));

    ready_percent = 100;
    waited = 0;
    while (requests_taken[0] == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_fills_done();
    note($sformatf("C: %0d requests taken once REQ_READY rose", requests_taken[0]));
    if (requests_taken[0] == 0)
      fail("requests queued at the disable never left the chip");
    read_status(status);
    if (status.state[0] != 4'b0011) begin
      fail($sformatf("C state %h once the fills were in, expected the new page running (3)", status.state[0]));
      finish_run();
    end
    print_pairs(0, 2);
    finish_run();
  endtask

  // Y and K starve behind screen loads for the disabled stations C and M, and commits written after
  // the loads change their line lengths, Y's from 85 to 186 pixels and K's from 201 to 101. Every
  // later line pair must print its own codes in place, or 0. The committed curves have no per-line
  // steps, so only the screen row tells a shifted line from its own. Y's stall is timed to end
  // between lines: a mark that left within a line would defer the commit and print new codes on a
  // line of the old length, which the laser model does not predict.
  task automatic test_commit_starve();
    station_setup grown;
    station_setup cut;
    station_setup filler[2];
    int loads;
    int lead;
    int pair_before[4];
    int commit_packet;
    loads = 16;
    lead = 1000;
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("lead=%d", lead));

    // Y walks down the page and misses on every line pair
    begin
      station_setup setup;
      setup = new_setup(2, 84, 19);
      set_curve(setup, 0.25, 1.0, 0.0, 0.0, 30.5, 1.0 / 32.0, 0.0, 1.0);
      allow_underrun[2] = 1;
      load_station(2, setup);
      grown = setup.copy();
      grown.line_last = 185;
      grown.facet_delay = '{28, 22, 40, 16, 8, 8, 8, 8};
      set_curve(grown, 0.25, 1.0, 0.0, 0.0, 90.5, 1.0 / 32.0, 0.0, 0.0);
    end

    // K prints the same rows on every line, on more strips than the cache holds
    begin
      station_setup setup;
      setup = new_setup(3, 200, 19);
      set_curve(setup, 0.625, 1.0, 0.0, 0.0, 47.0, 1.0 / 32.0, 0.0, 0.0);
      allow_underrun[3] = 1;
      load_station(3, setup);
      cut = setup.copy();
      cut.line_last = 100;
      cut.facet_delay = '{24, 36, 12, 30, 8, 8, 8, 8};
    end
    for (int s = 0; s < 2; s++)
      filler[s] = new_setup(s, 127, 19);
    enable_station(2);
    enable_station(3);

    fork
      print_pairs(2, 8, 3405);
      print_pairs(3, 7, 3800);
      begin
        while (printing_pair(2) < 0)
          @(posedge clk);
        while (cycle < accepted_s(2) + lead)
          @(posedge clk);
        pair_before[2] = lines_done(2);
        pair_before[3] = lines_done(3);
        for (int n = 0; n < loads; n++)
          write_screen(n % 2, filler[n % 2]);
        write_setup(2, grown);
        write_register(2, ADDRESS_COMMIT, 0);
        write_register(3, ADDRESS_LINE_LAST, cut.line_last);
        for (int f = 0; f < 4; f++)
          write_register(3, ADDRESS_FACET_DELAY + f, cut.facet_delay[f]);
        write_register(3, ADDRESS_COMMIT, 0);
        commit_packet = next_packet - 1;
        `ON_STATION(2, expect_commit(grown, pair_before[2] + 2, pair_before[2] + 6))
        `ON_STATION(3, expect_commit(cut, pair_before[3] + 2, pair_before[3] + 5))
        while (last_packet_sent < commit_packet)
          @(posedge tile_clk);
        note($sformatf("commits sent %0d cycles after Y's last accepted edge (%0d line pairs done) and %0d after K's (%0d done)",
                       cycle - accepted_s(2), lines_done(2), cycle - accepted_s(3), lines_done(3)));
      end
    join

    for (int s = 2; s < 4; s++) begin
      string profile;
      profile = "";
      for (int n = lines_done(s) - 1; n >= 0; n--)
        profile = {profile, $sformatf(" %0d", line_zeros(s, n))};
      note($sformatf("station %0d pixels sent as 0 per line pair:%s", s, profile));
      if (pixels_zeroed[s][0] + pixels_zeroed[s][1] == 0)
        fail($sformatf("station %0d: the screen loads caused no underrun", s));
      if (line_zeros(s, 0) != 0 || line_zeros(s, 1) != 0)
        fail($sformatf("station %0d: last two line pairs not exact after the stall", s));
    end
    finish_run();
  endtask

  // Lines of a pair two column blocks apart (IX0 of 130 or -135 columns), so that one beam's FIFO
  // fills while the other beam is still two blocks ahead of it, before the first line can start.
  // Every line needs strips of its own, so the lines are spaced out to let them arrive in time.
  bit extremes_done[4] = '{0, 0, 0, 0};

  task automatic print_far_lines(int station_index, real x0, real x_per_line);
    station_setup setup;
    setup = new_setup(station_index, 40, 19);
    set_curve(setup, x0, 1.0 + 0.0004 * (station_index == 0 ? 1.0 : -1.0), 0.0, x_per_line,
              30.5 + 4.0 * station_index, 1.0 / 32.0, 0.0, 1.0);
    load_station(station_index, setup);
    enable_station(station_index);
    print_pairs(station_index, 3, full_rate_period(setup) + 1500);
    extremes_done[station_index] = 1;
  endtask

  // First and second differences that leave their staged ranges along a line of 16 pixels: dx
  // passes 8 at pixel 2 on the first page, and d2x passes 1 at pixel 4 on the second. The first
  // edge of a page waits for full FIFOs, which hold five lines of each beam, so every line printed
  // here is in its FIFO before its edge. The second page keeps the screen of the first, and every
  // line reads the same rows, to keep the tile port free for the other stations.
  task automatic print_steep_lines(int station_index, real sign);
    station_setup setup;
    int disable_packet;
    setup = new_setup(station_index, 15, 19);
    setup.holdoff = 300;
    set_curve(setup, 2000.25 - 1000.0 * sign, 1.0, 0.0, 0.0, 12.5 + 3.0 * station_index, 1.0 / 32.0, 0.0, 0.0);
    setup.displacement[1] = to_fixed(7.9 * sign, REGISTER_FRACTION[1]);
    setup.displacement[2] = to_fixed(0.05 * sign, REGISTER_FRACTION[2]);
    load_station(station_index, setup);
    enable_station(station_index);
    print_pairs(station_index, 3);

    disable_station(station_index);
    disable_packet = next_packet - 1;
    while (last_packet_sent < disable_packet)
      @(posedge tile_clk);
    wait_cycles(50);
    setup = setup.copy();
    setup.epoch = 20;
    setup.displacement[1] = to_fixed(sign, REGISTER_FRACTION[1]);
    setup.displacement[2] = 0;
    setup.displacement[3] = to_fixed(0.3 * sign, REGISTER_FRACTION[3]);
    setups[station_index] = setup;
    write_setup(station_index, setup);
    enable_station(station_index);
    print_pairs(station_index, 3);
    extremes_done[station_index] = 1;
  endtask

  task automatic test_extremes();
    longint limit;
    limit = cycle + 30000;
    fork
      print_far_lines(0, 40.25, 130.0);
      print_far_lines(1, 1500.75, -135.0);
      print_steep_lines(2, 1.0);
      print_steep_lines(3, -1.0);
    join_none
    while (!(extremes_done[0] && extremes_done[1] && extremes_done[2] && extremes_done[3]) && cycle < limit)
      @(posedge clk);
    foreach (extremes_done[s])
      if (!extremes_done[s])
        fail($sformatf("station %0d: %0d line pairs printed in 30000 cycles", s, lines_done(s)));
    if (errors > 0)
      return;
    finish_run();
  endtask

  // A curve far steeper than printing needs, 1.25 rows a pixel, crosses about 26 row pairs in a
  // line of 41 pixels, many more strips than a block's slots hold. The station must keep requesting
  // and print every line, with underruns where the strips come late.
  task automatic test_steep();
    station_setup setup;
    int pairs;
    int quiet;
    int requests_seen;
    int lines_seen;
    bit printed;
    pairs = 4;
    store_latency_ns = 100.0;
    setup = new_setup(0, 40, 19);
    set_curve(setup, 10.3, 1.0, 0.0, 0.0, 300.7, -1.25, 0.0, 1.0);
    allow_underrun[0] = 1;
    load_station(0, setup);
    wait_tile_idle();
    enable_station(0);
    printed = 0;
    quiet = 0;
    requests_seen = 0;
    lines_seen = 0;
    fork
      begin
        print_pairs(0, pairs);
        printed = 1;
      end
      while (!printed && quiet < 30000) begin
        @(posedge clk);
        quiet++;
        if (requests_taken[0] != requests_seen || lines_checked[0] != lines_seen) begin
          requests_seen = requests_taken[0];
          lines_seen = lines_checked[0];
          quiet = 0;
        end
      end
    join_any
    note($sformatf("C: %0d requests, %0d line pairs printed, %0d pixels sent as 0", requests_taken[0], lines_checked[0],
                   pixels_zeroed[0][0] + pixels_zeroed[0][1]));
    if (!printed) begin
      fail($sformatf("C stopped: no request and no line for %0d cycles after %0d requests and %0d line pairs", quiet,
                     requests_taken[0], lines_checked[0]));
      return;
    end
    if (lines_checked[0] != pairs)
      fail($sformatf("C printed %0d line pairs, expected %0d", lines_checked[0], pairs));
    finish_run();
  endtask

  string test_name;
  int seed;

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("line_gap=%d", line_gap));
    void'($urandom(seed));
    #1;
    note($sformatf("test %s, seed %0d, CLK %0.3f ns", test_name, seed, clk_period));
    power_on();

    // each test runs in a fork of its own, so that Verilator emits it as a separate function. Called
    // directly, the tests and every task they call make one coroutine that g++ takes minutes to compile.
    case (test_name)
      "workload": fork test_workload(); join
      "resets": fork test_resets(); join
      "bist": fork test_bist(); join
      "packets": fork test_packets(); join
      "config": fork test_config(); join
      "beamdetect": fork test_beamdetect(); join
      "underrun": fork test_underrun(); join
      "cache": fork test_cache(); join
      "shared_miss": fork test_shared_miss(); join
      "disable_requests": fork test_disable_requests(); join
      "commit_starve": fork test_commit_starve(); join
      "extremes": fork test_extremes(); join
      "steep": fork test_steep(); join
      "late_start": fork test_late_start(); join
      "apart": fork test_apart(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!run_finished) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  end

  // watchdog in simulated time, and an early stop once errors pile up
  initial begin
    real limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_us = name == "late_start" ? 20000.0 : (name == "workload" || name == "apart") ? 8000.0 : 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      #(limit_us * 1000.0);
      wait (errors >= 25);
    join_any
    if (!run_finished) begin
      if (errors < 25)
        fail($sformatf("watchdog: test not finished after %0.0f us", limit_us));
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
  end

endmodule

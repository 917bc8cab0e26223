`timescale 1ns / 1ps

module facet_modulator_tb #(
  parameter int DEPTH = 16
);

  localparam int TRACE = 20000;
  localparam int LINES = 80;
  localparam int NEVER = 32'h7fffffff;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             active = 1'b0;
  logic             page_start = 1'b0;
  logic [12:0]      staged_line_last = '0;
  logic [2:0]       staged_facets = '0;
  logic [15:0]      staged_holdoff = '0;
  logic [7:0][15:0] staged_delay = {8{16'd8}};
  logic             commit_applied = 1'b0;
  logic             commit_blocked;
  logic             beam_detect = 1'b0;
  logic             pixel_clock;
  logic [3:0]       pixel_data;
  logic [1:0]       underrun_event;
  logic [15:0]      underrun_count0;
  logic [15:0]      underrun_count1;

  logic [1:0]       fifo_write = '0;
  logic [1:0][3:0]  fifo_write_data = '0;
  logic [1:0][3:0]  fifo_head;
  logic [1:0]       fifo_empty;
  logic [1:0]       fifo_full;
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_release;

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  always #4.3475 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar b = 0; b < 2; b++) begin : g_fifo
    beam_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(4)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .clear(page_start),
      .write(fifo_write[b]),
      .write_data(fifo_write_data[b]),
      .read(fifo_read[b]),
      .head(fifo_head[b]),
      .empty(fifo_empty[b]),
      .full(fifo_full[b])
    );
  end

  facet_modulator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active(active),
    .page_start(page_start),
    .staged_line_last(staged_line_last),
    .staged_facets(staged_facets),
    .staged_holdoff(staged_holdoff),
    .staged_delay(staged_delay),
    .commit_applied(commit_applied),
    .commit_blocked(commit_blocked),
    .fifo_head(fifo_head),
    .fifo_empty(fifo_empty),
    .fifo_full(fifo_full),
    .fifo_read(fifo_read),
    .fifo_release(fifo_release),
    .beam_detect(beam_detect),
    .pixel_clock(pixel_clock),
    .pixel_data(pixel_data),
    .underrun_event(underrun_event),
    .underrun_count0(underrun_count0),
    .underrun_count1(underrun_count1)
  );

  // output trace, index n holds the value after clock edge n
  logic       trace_clock [TRACE];
  logic [3:0] trace_data [TRACE];
  logic       trace_blocked [TRACE];

  always @(posedge clk) begin
    #1;
    if (cycle < TRACE) begin
      trace_clock[cycle] = pixel_clock;
      trace_data[cycle] = pixel_data;
      trace_blocked[cycle] = commit_blocked;
    end
  end

  // pixel stream of every line, codes 1 to 3 so that 0 marks a missed slot
  int feed_last [LINES];
  bit feed_mark [LINES];
  int feed_line [2];
  int feed_pixel [2];
  int hold_line [2][3];
  int hold_pixel [2][3];
  int hold_release [2][3];
  bit feed_enable [2];
  int pushed [2];
  int released [2];
  int underruns_seen [2];

  function automatic logic [1:0] code_of(int beam, int line, int pixel);
    return 2'(1 + (beam + 2 * line + pixel) % 3);
  endfunction

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bit held;
      held = 1'b0;
      for (int h = 0; h < 3; h++)
        if (feed_line[b] == hold_line[b][h] && feed_pixel[b] == hold_pixel[b][h] && cycle < hold_release[b][h])
          held = 1'b1;
      fifo_write[b] = 1'b0;
      if (rst_n && feed_enable[b] && !fifo_full[b] && !held) begin
        fifo_write[b] = 1'b1;
        fifo_write_data[b] = {feed_mark[feed_line[b]] && feed_pixel[b] == 0, feed_pixel[b] == 0,
                              code_of(b, feed_line[b], feed_pixel[b])};
        pushed[b]++;
        if (feed_pixel[b] == feed_last[feed_line[b]]) begin
          feed_pixel[b] = 0;
          feed_line[b]++;
        end else begin
          feed_pixel[b]++;
        end
      end
    end
  end

  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      if (fifo_release[b])
        released[b]++;
      if (underrun_event[b])
        underruns_seen[b]++;
    end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // beam detect rising edge; s is the edge at which the first synchronizer stage samples it high
  task automatic beam_detect_edge(output int s);
    @(negedge clk);
    beam_detect = 1'b1;
    s = cycle + 1;
    repeat (3) @(negedge clk);
    beam_detect = 1'b0;
  endtask

  task automatic beam_detect_at(int s);
    while (cycle < s - 1)
      @(negedge clk);
    beam_detect = 1'b1;
    @(negedge clk);
    beam_detect = 1'b0;
  endtask

  task automatic wait_edge(int edge_number);
    while (cycle < edge_number)
      @(posedge clk);
    #2;
  endtask

  // one line against the laser port table; missed[b] lists pixels expected as code 0
  task automatic check_line(int s, int delay, int line_last, int line, bit [1:0][31:0] missed,
                            string name);
    int first;
    int last;
    int rises;
    int errors;
    first = s + (delay < 8 ? 8 : delay) - 4;
    last = first + 18 * (line_last + 1);
    wait_edge(last + 20);
    rises = 0;
    errors = 0;
    for (int e = s; e <= last + 18; e++) begin
      logic       expected_clock;
      logic [3:0] expected_data;
      expected_clock = 1'b0;
      expected_data = '0;
      if (e >= first && e < last) begin
        int i;
        i = (e - first) / 18;
        expected_clock = (e - first) % 18 >= 9;
        for (int b = 0; b < 2; b++)
          expected_data[2 * b +: 2] = (i < 32 && missed[b][i]) ? 2'b00 : code_of(b, line, i);
      end
      if (trace_clock[e] && !trace_clock[e - 1])
        rises++;
      if (trace_clock[e] !== expected_clock || trace_data[e] !== expected_data) begin
        if (errors < 4)
          $display("  %s edge s+%0d: clock %b data %h, expected %b %h", name, e - s,
                   trace_clock[e], trace_data[e], expected_clock, expected_data);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: line timing and codes", name));
    check(rises == line_last + 1, $sformatf("%s: %0d rises for %0d pixels", name, rises, line_last + 1));
    check(trace_clock[first + 9] && !trace_clock[first + 8]
          && (trace_data[first] != trace_data[first - 1] || (missed[0][0] && missed[1][0])),
          $sformatf("%s: pixel 0 nine cycles before the first rise", name));
  endtask

  task automatic check_quiet(int from, int to, string name);
    int errors;
    wait_edge(to);
    errors = 0;
    for (int e = from; e <= to; e++)
      if (trace_clock[e] !== 1'b0 || trace_data[e] !== 4'h0)
        errors++;
    check(errors == 0, $sformatf("%s: outputs 0 from edge %0d to %0d", name, from, to));
  endtask

  // facets 0, 1, 2 in turn; facet 0 changes from 8 to 11 with the commit marked on line 16
  function automatic int delay_of(int line);
    if (line % 3 == 1)
      return 21;
    if (line % 3 == 2)
      return 3;
    return line >= 16 ? 11 : 8;
  endfunction

  // the second page restarts the facets at line 40
  function automatic int page_delay(int line);
    if ((line - 40) % 3 == 1)
      return 21;
    if ((line - 40) % 3 == 2)
      return 3;
    return 11;
  endfunction

  task automatic next_line(inout int s, inout int line, input int gap);
    line++;
    beam_detect_at(s + gap);
    s = s + gap;
  endtask

  initial begin
    int s;
    int s_ignored;
    int line;
    int end_edge;
    int count_before;
    int count1_before;
    int unused_s;

    for (int k = 0; k < LINES; k++) begin
      feed_last[k] = k < 16 ? 4 : k < 22 ? 6 : k >= 53 && k < 59 ? 9 : 2;
      feed_mark[k] = k == 16 || k == 22 || k == 53 || k == 59;
    end
    for (int b = 0; b < 2; b++) begin
      feed_line[b] = 0;
      feed_pixel[b] = 0;
      for (int h = 0; h < 3; h++) begin
        hold_line[b][h] = -1;
        hold_pixel[b][h] = -1;
        hold_release[b][h] = NEVER;
      end
      feed_enable[b] = 1'b0;
      pushed[b] = 0;
      released[b] = 0;
      underruns_seen[b] = 0;
    end

    // forced underruns: beam 0 at line 7 pixel 2, line 11 pixel 0 and line 22 pixel 0, beam 1 at line 9
    // pixel 0 and line 13 pixel 2, each held until the test releases it; beam 1's third hold is set
    // below
    hold_line[0] = '{7, 11, 22};
    hold_pixel[0] = '{2, 0, 0};
    hold_line[1] = '{9, 13, -1};
    hold_pixel[1] = '{0, 2, -1};

    // page start: lines of 5 pixels, three facets, facet 2 programmed below the least delay
    staged_line_last = 13'd4;
    staged_facets = 3'd2;
    staged_holdoff = 16'd150;
    staged_delay[0] = 16'd8;
    staged_delay[1] = 16'd21;
    staged_delay[2] = 16'd3;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    page_start = 1'b1;
    @(negedge clk);
    page_start = 1'b0;
    active = 1'b1;

    // first edge of a page needs both fifos full
    feed_enable[0] = 1'b1;
    wait (fifo_full[0]);
    beam_detect_edge(s_ignored);
    check_quiet(s_ignored, s_ignored + 60, "edge with beam 1 empty ignored");
    hold_line[1][2] = (DEPTH - 1) / 5;
    hold_pixel[1][2] = (DEPTH - 1) % 5;
    feed_enable[1] = 1'b1;
    wait (pushed[1] == DEPTH - 1);
    repeat (3) @(negedge clk);
    beam_detect_edge(s_ignored);
    check_quiet(s_ignored, s_ignored + 60, "edge with beam 1 one entry short ignored");
    hold_release[1][2] = cycle;
    wait (fifo_full[1]);
    @(negedge clk);

    // lines 0 to 2
    line = 0;
    beam_detect_edge(s);
    check_line(s, delay_of(line), 4, line, '0, "line 0, facet 0, delay 8");
    next_line(s, line, 151);
    check_quiet(s - 151 + 8 + 14 + 72, s + 21 - 5, "gap before line 1");
    check_line(s, delay_of(line), 4, line, '0, "line 1, facet 1, delay 21");
    next_line(s, line, 200);
    check_line(s, delay_of(line), 4, line, '0, "line 2, facet 2, delay 3 taken as 8");

    // the facet counter wraps; edges in the start delay and in the line are ignored
    next_line(s, line, 160);
    beam_detect_at(s + 3);
    beam_detect_at(s + 30);
    beam_detect_at(s + 80);
    check_line(s, delay_of(line), 4, line, '0, "line 3, facet 0, edges in delay and line");
    check_quiet(s + 8 + 14 + 72 + 1, s + 300, "no line from ignored edges");

    // holdoff of 150: an edge 150 cycles after the accepted one is ignored, 151 is taken
    next_line(s, line, 400);
    check_line(s, delay_of(line), 4, line, '0, "line 4");
    beam_detect_at(s + 150);
    next_line(s, line, 152);
    check_quiet(s - 152 + 21 + 14 + 72, s + 3, "edge at the last holdoff cycle ignored");
    check_line(s, delay_of(line), 4, line, '0, "line 5 after holdoff");
    next_line(s, line, 151);
    check_line(s, delay_of(line), 4, line, '0, "line 6 at the first cycle after holdoff");

    // underrun mid-line: beam 0 runs dry at pixel 2, its codes arrive after pixel 4's slot
    count_before = underrun_count0;
    next_line(s, line, 200);
    hold_release[0][0] = s + 21 - 4 + 18 * 4 + 1;
    check_line(s, delay_of(line), 4, line, {32'd0, 32'b11100}, "line 7, beam 0 misses pixels 2 to 4");
    check(underrun_count0 == count_before + 3, "underrun count of beam 0 up by 3");
    next_line(s, line, 200);
    check_line(s, delay_of(line), 4, line, '0, "line 8 exact after underrun");

    // underrun at pixels 0 and 1 of beam 1, the late line-start entry is dropped
    count_before = underrun_count1;
    next_line(s, line, 200);
    hold_release[1][0] = s + 8 - 4 + 18 + 1;
    check_line(s, delay_of(line), 4, line, {32'b00011, 32'd0}, "line 9, beam 1 misses pixels 0 and 1");
    check(underrun_count1 == count_before + 2, "underrun count of beam 1 up by 2");
    next_line(s, line, 200);
    check_line(s, delay_of(line), 4, line, '0, "line 10 exact");

    // a whole line missed on beam 0, its codes arrive after the line
    count_before = underrun_count0;
    next_line(s, line, 200);
    hold_release[0][1] = s + 8 - 4 + 18 * 4 + 20;
    check_line(s, delay_of(line), 4, line, {32'd0, 32'b11111}, "line 11, beam 0 missed");
    check(underrun_count0 == count_before + 5, "underrun count of beam 0 up by 5");
    next_line(s, line, 200);
    check_line(s, delay_of(line), 4, line, '0, "line 12 exact after a missed line");
    // beam 1's late code of pixel 2 reaches the head in the cycle of pixel 3's edge
    count_before = underrun_count1;
    next_line(s, line, 200);
    hold_release[1][1] = s + 21 - 4 + 18 * 3 - 2;
    check_line(s, delay_of(line), 4, line, {32'b01100, 32'd0}, "line 13, late code at a pixel edge");
    check(underrun_count1 == count_before + 2, "underrun count of beam 1 up by 2 again");

    // commit: from marked line 16, 7 pixels, facet 0 delay 11, holdoff 200
    staged_line_last = 13'd6;
    staged_delay[0] = 16'd11;
    staged_holdoff = 16'd200;
    @(negedge clk);
    commit_applied = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    check(commit_blocked == 1'b1, "commit blocked after commit applied");
    next_line(s, line, 200);
    check_line(s, delay_of(line), 4, line, '0, "line 14, old length");
    next_line(s, line, 160);
    check_line(s, delay_of(line), 4, line, '0, "line 15, old length");
    check(commit_blocked == 1'b1, "commit blocked until the marked line");
    next_line(s, line, 160);
    // a further commit taken during line 16's start delay must wait for its own mark (line 22)
    wait_edge(s + 5);
    staged_holdoff = 16'd201;
    @(negedge clk);
    commit_applied = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    staged_holdoff = 16'd200;
    check_line(s, delay_of(line), 6, line, '0, "line 16, marked, new length");
    check(trace_blocked[s + 1] && !trace_blocked[s + 2], "commit blocked falls at the marked line's edge");
    beam_detect_at(s + 200);
    next_line(s, line, 202);
    check_quiet(s - 202 + 21 + 14 + 108, s + 3, "edge at the new holdoff's last cycle ignored");
    check_line(s, delay_of(line), 6, line, '0, "line 17, facet 2");
    next_line(s, line, 201);
    check_line(s, delay_of(line), 6, line, '0, "line 18, facet 0, new delay 11");

    // deferred commit: line 22's marked entry comes late and is dropped, so the values wait an edge
    staged_line_last = 13'd2;
    @(negedge clk);
    commit_applied = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    for (int k = 19; k < 22; k++) begin
      next_line(s, line, 210);
      check_line(s, delay_of(line), 6, line, '0, $sformatf("line %0d, old length", line));
    end
    next_line(s, line, 210);
    hold_release[0][2] = s + 21 - 4 + 1;
    check_line(s, delay_of(line), 6, line, {32'b1111000, 32'b1111001}, "line 22, marked entry late, old length");
    check(commit_blocked == 1'b1, "commit waits for the next edge");
    next_line(s, line, 210);
    check_line(s, delay_of(line), 2, line, '0, "line 23, new length after the deferred commit");
    check(commit_blocked == 1'b0, "deferred commit applied");

    // disable stops the outputs at once
    next_line(s, line, 210);
    wait_edge(s + 11 - 4 + 30);
    check(pixel_clock == 1'b1, "line 24 running before disable");
    @(negedge clk);
    active = 1'b0;
    end_edge = cycle + 1;
    check_quiet(end_edge, end_edge + 40, "disable");

    // credits: every removed entry was released once
    check(released[0] == pushed[0] - int'(g_fifo[0].u_fifo.count),
          $sformatf("beam 0 released %0d of %0d pushed", released[0], pushed[0]));
    check(released[1] == pushed[1] - int'(g_fifo[1].u_fifo.count),
          $sformatf("beam 1 released %0d of %0d pushed", released[1], pushed[1]));
    check(underruns_seen[0] == int'(underrun_count0) && underruns_seen[1] == int'(underrun_count1),
          "underrun events match the counters");

    // a new page empties the fifos, waits for them to fill and restarts at facet 0
    feed_enable[0] = 1'b0;
    feed_enable[1] = 1'b0;
    @(negedge clk);
    page_start = 1'b1;
    for (int b = 0; b < 2; b++) begin
      feed_line[b] = 40;
      feed_pixel[b] = 0;
      hold_line[b] = '{52, 58, -1};
      hold_pixel[b] = '{1, 4, -1};
      hold_release[b] = '{NEVER, NEVER, NEVER};
    end
    @(negedge clk);
    page_start = 1'b0;
    active = 1'b1;
    check(fifo_empty == 2'b11, "page start empties both fifos");
    beam_detect_edge(unused_s);
    check_quiet(unused_s, unused_s + 60, "new page waits for full fifos");
    feed_enable[0] = 1'b1;
    feed_enable[1] = 1'b1;
    wait (fifo_full == 2'b11);
    @(negedge clk);
    line = 40;
    beam_detect_edge(s);
    check_line(s, 11, 2, line, '0, "new page, line 40 at facet 0");
    for (int k = 41; k < 52; k++) begin
      next_line(s, line, 260);
      check_line(s, page_delay(line), 2, line, '0, $sformatf("line %0d", line));
    end

    // Whole lines missed while the engine's lines grow. Both beams run dry at line 52 pixel 1 and
    // the engine commits lines of 10 pixels from line 53. Beam 0 is fed again between lines 55 and
    // 56, beam 1 only in line 56's start delay, so its line start comes after pixel 1's slot.
    staged_line_last = 13'd9;
    @(negedge clk);
    commit_applied = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    count_before = underrun_count0;
    count1_before = underrun_count1;
    next_line(s, line, 260);
    hold_release[0][0] = s + 3 * 260 + 100;
    hold_release[1][0] = s + 4 * 260 + 7;
    check_line(s, page_delay(line), 2, line, {32'b110, 32'b110}, "line 52, both beams run dry at pixel 1");
    for (int k = 53; k < 56; k++) begin
      next_line(s, line, 260);
      check_line(s, page_delay(line), 2, line, {32'b111, 32'b111}, $sformatf("line %0d missed", line));
    end
    next_line(s, line, 260);
    check_line(s, page_delay(line), 9, line, {32'b11, 32'd0}, "line 56 in place, new length, beam 1 late");
    check(underrun_count0 == count_before + 11 && underrun_count1 == count1_before + 13,
          $sformatf("underrun counts up by %0d and %0d, expected 11 and 13", underrun_count0 - count_before,
                    underrun_count1 - count1_before));
    check(commit_blocked == 1'b0, "commit of the grown lines applied");

    // Whole lines missed while the engine's lines shrink: both beams run dry at line 58 pixel 4, the
    // engine commits lines of 3 pixels from line 59, and both are fed again between lines 60 and 61.
    staged_line_last = 13'd2;
    @(negedge clk);
    commit_applied = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    next_line(s, line, 260);
    check_line(s, page_delay(line), 9, line, '0, "line 57 exact");
    count_before = underrun_count0;
    count1_before = underrun_count1;
    next_line(s, line, 260);
    hold_release[0][1] = s + 2 * 260 + 200;
    hold_release[1][1] = s + 2 * 260 + 200;
    check_line(s, page_delay(line), 9, line, {32'h3f0, 32'h3f0}, "line 58, both beams run dry at pixel 4");
    for (int k = 59; k < 61; k++) begin
      next_line(s, line, 260);
      check_line(s, page_delay(line), 9, line, {32'h3ff, 32'h3ff}, $sformatf("line %0d missed", line));
    end
    next_line(s, line, 260);
    check_line(s, page_delay(line), 2, line, '0, "line 61 in place, new length");
    next_line(s, line, 260);
    check_line(s, page_delay(line), 2, line, '0, "line 62 exact");
    check(underrun_count0 == count_before + 26 && underrun_count1 == count1_before + 26,
          $sformatf("underrun counts up by %0d and %0d, expected 26 each", underrun_count0 - count_before,
                    underrun_count1 - count1_before));

    // underrun counters saturate: lines of 8192 pixels with nothing fed after the first 16 codes
    for (int k = 70; k < LINES; k++)
      feed_last[k] = 8191;
    feed_enable[0] = 1'b0;
    feed_enable[1] = 1'b0;
    staged_line_last = 13'd8191;
    staged_holdoff = 16'd0;
    @(negedge clk);
    active = 1'b0;
    page_start = 1'b1;
    for (int b = 0; b < 2; b++) begin
      feed_line[b] = 70;
      feed_pixel[b] = 0;
    end
    @(negedge clk);
    page_start = 1'b0;
    active = 1'b1;
    feed_enable[0] = 1'b1;
    feed_enable[1] = 1'b1;
    wait (fifo_full == 2'b11);
    feed_enable[0] = 1'b0;
    feed_enable[1] = 1'b0;
    for (int k = 0; k < 9; k++) begin
      beam_detect_edge(s);
      wait_edge(s + 21 + 14 + 18 * 8191 + 2);
    end
    check(underrun_count0 == 16'hFFFF && underrun_count1 == 16'hFFFF,
          $sformatf("underrun counters saturate (%0d, %0d, events %0d, %0d)", underrun_count0, underrun_count1,
                    underruns_seen[0], underruns_seen[1]));
    check(underruns_seen[0] > 65535 && underruns_seen[1] > 65535, "underrun events go on after saturation");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

module laser_station #(
  parameter int STATION = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_clk,
  input  logic [3:0] pix_data,
  output logic       bd
);
  import soroti_model_pkg::*;
  import soroti_tb_pkg::*;

  localparam string NAME = STATION == 0 ? "C" : STATION == 1 ? "M" : STATION == 2 ? "Y" : "K";

  typedef enum int {PAGE_OFF, PAGE_UNSURE, PAGE_ON} page_state_t;

  typedef struct {
    longint s;
    realtime at;
    expectation_t expectation;
  } edge_t;

  typedef struct {
    int id;
    longint first_rise;
    realtime at;
  } start_t;

  // page as written by the bench
  station_setup segment_setup[$];
  int segment_pair[$];
  // commits in the order written; the head is the next to apply
  station_setup commit_setups[$];
  int commit_firsts[$];
  int commit_lasts[$];
  page_state_t page_state = PAGE_OFF;
  bit page_started = 0;
  bit truncate_ok = 0;
  int truncated_lines = 0;

  // modulator as seen at the ports
  int pair = 0;
  int facet = 0;
  longint accepted_s = -1000000;
  longint line_end = -1000000;
  bit line_open = 0;
  int lines_done = 0;
  edge_t edges[$];
  start_t starts[$];

  // the line in progress
  int line_id;
  int line_pair;
  int line_facet;
  longint line_s;
  int line_delay;

  line_model model = new();

  int accepted_total = 0;
  int pair_zeros[$];

  // prefetch lead, checked on pages whose strips each serve one block of one line
  bit lead_check = 0;
  longint lead_front[2];

  initial begin
    station_setup idle_setup;
    idle_setup = new();
    segment_setup.push_back(idle_setup);
    segment_pair.push_back(0);
    bd = 0;
  end

  function automatic station_setup setup_for(int line_pair_index);
    station_setup found;
    found = segment_setup[0];
    foreach (segment_pair[n])
      if (segment_pair[n] <= line_pair_index)
        found = segment_setup[n];
    return found;
  endfunction

  function automatic int segment_first(int line_pair_index);
    int first;
    first = 0;
    foreach (segment_pair[n])
      if (segment_pair[n] <= line_pair_index)
        first = segment_pair[n];
    return first;
  endfunction

  function automatic bit commit_possible(int line_pair_index);
    return commit_setups.size() > 0 && line_pair_index >= commit_firsts[0] && line_pair_index <= commit_lasts[0];
  endfunction

  // page control from the bench
  function automatic void begin_page(station_setup setup);
    segment_setup.delete();
    segment_pair.delete();
    segment_setup.push_back(setup.copy());
    segment_pair.push_back(0);
    commit_setups.delete();
    commit_firsts.delete();
    commit_lasts.delete();
    page_state = PAGE_ON;
    page_started = 0;
    pair = 0;
    facet = 0;
    accepted_s = -1000000;
    line_end = -1000000;
    truncate_ok = 0;
    lead_check = 0;
    lead_front = '{-1, -1};
  endfunction

  function automatic void check_lead();
    lead_check = 1;
  endfunction

  function automatic void end_page();
    page_state = PAGE_UNSURE;
  endfunction

  function automatic void allow_cut_line();
    truncate_ok = 1;
  endfunction

  function automatic void page_off();
    page_state = PAGE_OFF;
  endfunction

  function automatic bit page_is_off();
    return page_state == PAGE_OFF;
  endfunction

  function automatic void expect_commit(station_setup setup, int first, int last);
    commit_setups.push_back(setup.copy());
    commit_firsts.push_back(first);
    commit_lasts.push_back(last);
  endfunction

  function automatic void drop_commit();
    void'(commit_setups.pop_front());
    void'(commit_firsts.pop_front());
    void'(commit_lasts.pop_front());
  endfunction

  function automatic int printing_pair();
    return line_open ? line_pair : -1;
  endfunction

  // beam detect pulse at a random phase of CLK; s is the next CLK edge
  task automatic pulse(expectation_t expectation = CLASSIFY, int high_cycles = 24);
    edge_t entry;
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0));
    bd = 1;
    entry.s = cycle + 1;
    entry.at = $realtime;
    entry.expectation = expectation;
    edges.push_back(entry);
    repeat (high_cycles)
      @(posedge clk);
    #(clk_period * 0.3);
    bd = 0;
  endtask

  // beam detect every period cycles until the page has printed the wanted line pairs
  task automatic print_pairs(int pairs, int period, int retry = 400);
    int target;
    int generation;
    target = accepted_total + pairs;
    generation = beam_detect_generation[STATION];
    while (accepted_total < target && errors < 20 && generation == beam_detect_generation[STATION]) begin
      pulse();
      if (!page_started)
        repeat (retry - 24) @(posedge clk);
      else
        repeat (period - 24) @(posedge clk);
    end
    wait_idle();
  endtask

  task automatic wait_idle();
    while (line_open || edges.size() > 0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic expectation_t classify(edge_t entry, output string reason);
    int holdoff;
    reason = "";
    if (entry.expectation != CLASSIFY)
      return entry.expectation;
    if (page_state == PAGE_OFF) begin
      reason = "the station is disabled";
      return MUST_IGNORE;
    end
    if (page_state == PAGE_UNSURE || !page_started)
      return MAY_ACCEPT;
    // the modulator is idle from the edge after the one that ends the line, which the accepting
    // edge s + 2 can be
    if (line_open || entry.s <= line_end - 2) begin
      reason = "a line or start delay was in progress";
      return MUST_IGNORE;
    end
    if (entry.s <= line_end + 2)
      return MAY_ACCEPT;
    holdoff = setup_for(pair - 1).holdoff;
    if (entry.s - accepted_s <= holdoff) begin
      reason = "the holdoff had not run out";
      return MUST_IGNORE;
    end
    return CLASSIFY;
  endfunction

  // match every beam detect edge with the line start that it must or must not cause
  initial begin
    forever begin
      edge_t entry;
      int old_delay;
      int new_delay;
      expectation_t expectation;
      string reason;
      bit matched;
      wait (edges.size() > 0);
      entry = edges[0];
      old_delay = setup_for(pair).delay(facet);
      new_delay = commit_possible(pair) ? commit_setups[0].delay(facet) : old_delay;
      wait_cycle(entry.s + (old_delay > new_delay ? old_delay : new_delay) + FIRST_RISE_OFFSET + 1);
      if (edges.size() == 0)
        continue;
      void'(edges.pop_front());
      expectation = classify(entry, reason);
      while (starts.size() > 0 && starts[0].first_rise < entry.s + FIRST_RISE_OFFSET + LEAST_DELAY) begin
        fail($sformatf("%s: line started at cycle %0d without a matching beam detect", NAME, starts[0].first_rise));
        void'(starts.pop_front());
      end
      matched = starts.size() > 0 && (starts[0].first_rise == entry.s + old_delay + FIRST_RISE_OFFSET ||
                                      starts[0].first_rise == entry.s + new_delay + FIRST_RISE_OFFSET);
      if (matched) begin
        start_t start;
        int latency;
        start = starts.pop_front();
        if (expectation == MUST_IGNORE)
          fail($sformatf("%s: beam detect at cycle %0d accepted although %s", NAME, entry.s, reason));
        line_id = start.id;
        line_pair = pair;
        line_facet = facet;
        line_s = entry.s;
        line_delay = int'(start.first_rise - entry.s) - FIRST_RISE_OFFSET;
        latency = $rtoi($ceil((start.at - entry.at) / clk_period - line_delay - 0.000001));
        if (latency > bd_latency_worst)
          bd_latency_worst = latency;
        line_open = 1;
        page_started = 1;
        accepted_s = entry.s;
        accepted_total++;
        pair++;
        facet = (facet + 1) % (setup_for(line_pair).facets + 1);
      end else if (expectation == CLASSIFY) begin
        fail($sformatf("%s: beam detect at cycle %0d ignored (pair %0d, facet %0d, delay %0d)", NAME, entry.s, pair, facet, old_delay));
      end
    end
  end

  // port monitor, sampled between CLK edges
  logic previous_clock = 0;
  logic [3:0] previous_data = 0;
  logic [3:0] sampled_data;
  realtime sampled_time;
  bit in_line = 0;
  int rises = 0;
  int next_start_id = 1;
  int current_id = 0;
  longint first_rise = 0;
  longint last_rise = 0;
  longint last_fall = 0;
  longint pre_drive = -1;
  int changes_between_lines = 0;
  logic [3:0] data_at_fall;
  int codes[2][COLUMNS];

  always @(posedge pix_clk) begin
    sampled_data = pix_data;
    sampled_time = $realtime;
  end

  always @(negedge clk) begin
    bit rise;
    bit fall;
    if (!rst_n) begin
      if (pix_clk !== 1'b0 || pix_data !== 4'h0)
        fail($sformatf("%s: PIX_CLK %b PIX_DATA %h during reset", NAME, pix_clk, pix_data));
      if (in_line || line_open) begin
        in_line = 0;
        line_open = 0;
      end
      edges.delete();
      starts.delete();
      page_state = PAGE_OFF;
      pre_drive = -1;
      changes_between_lines = 0;
    end else begin
      rise = (pix_clk === 1'b1 && previous_clock === 1'b0);
      fall = (pix_clk === 1'b0 && previous_clock === 1'b1);
      if (pix_clk !== 1'b0 && pix_clk !== 1'b1)
        fail($sformatf("%s: PIX_CLK unknown", NAME));
      if (pix_data !== previous_data) begin
        if (pix_clk === 1'b1)
          fail($sformatf("%s: PIX_DATA changed while PIX_CLK was high", NAME));
        else if (!fall) begin
          pre_drive = cycle;
          changes_between_lines++;
        end
      end
      if (rise) begin
        if (!in_line) begin
          start_t start;
          if (changes_between_lines > 1 || (pre_drive >= 0 && pre_drive != cycle + FIRST_DATA_OFFSET - FIRST_RISE_OFFSET))
            fail($sformatf("%s: pixel 0 driven at cycle %0d for a first rise at %0d", NAME, pre_drive, cycle));
          in_line = 1;
          rises = 0;
          first_rise = cycle;
          current_id = next_start_id++;
          start.id = current_id;
          start.first_rise = cycle;
          start.at = sampled_time;
          starts.push_back(start);
        end else begin
          if (changes_between_lines > 0)
            fail($sformatf("%s: PIX_DATA changed at cycle %0d, away from a falling PIX_CLK edge", NAME, pre_drive));
          if (cycle != first_rise + PIXEL_CYCLES * rises)
            fail($sformatf("%s: PIX_CLK rise %0d at cycle %0d, expected %0d", NAME, rises, cycle, first_rise + PIXEL_CYCLES * rises));
        end
        pre_drive = -1;
        changes_between_lines = 0;
        if (rises < COLUMNS) begin
          codes[0][rises] = int'(sampled_data[1:0]);
          codes[1][rises] = int'(sampled_data[3:2]);
        end
        rises++;
        last_rise = cycle;
      end
      if (fall) begin
        if (cycle != last_rise + PIXEL_CYCLES / 2 && !truncate_ok)
          fail($sformatf("%s: PIX_CLK high for %0d cycles", NAME, cycle - last_rise));
        last_fall = cycle;
        data_at_fall = pix_data;
      end
      if (in_line && pix_clk === 1'b0 && cycle == last_fall + PIXEL_CYCLES / 2 + 1) begin
        in_line = 0;
        if ((truncate_ok ? pix_data : data_at_fall) !== 4'h0)
          fail($sformatf("%s: PIX_DATA %h after the last pixel", NAME, truncate_ok ? pix_data : data_at_fall));
        finish_line();
      end
    end
    previous_clock = pix_clk;
    previous_data = pix_data;
  end

  // Every strip that a block reads must have been requested before the beam began to send the block
  // in front of it, for a line's first block the last block of the beam's previous line. Only pages
  // whose blocks span more pixels than a beam FIFO holds tell a prefetch from a demand miss.
  function automatic void check_strip_lead(int beam, int count);
    int block;
    bit checked[bit [18:0]];
    block = -1;
    for (int i = 0; i < count; i++) begin
      longint rise;
      int rows[$];
      rise = first_rise + PIXEL_CYCLES * i;
      if (model.column[i] / 64 != block) begin
        if (i > 0)
          lead_front[beam] = first_rise + PIXEL_CYCLES * block_first(i - 1);
        block = model.column[i] / 64;
        checked.delete();
      end
      rows = '{model.row[i] / 2, (model.row[i] + 1) % 8192 / 2};
      foreach (rows[n]) begin
        bit [18:0] strip;
        longint requested;
        strip = {7'(block), 12'(rows[n])};
        if (checked.exists(strip) || lead_front[beam] < 0)
          continue;
        checked[strip] = 1;
        requested = -1;
        foreach (station_requests[STATION][k])
          if (station_requests[STATION][k].row_pair == rows[n] && station_requests[STATION][k].column_block == block
              && station_requests[STATION][k].taken_cycle <= rise)
            requested = station_requests[STATION][k].taken_cycle;
        if (requested < 0 || requested >= lead_front[beam])
          fail($sformatf("%s: line %0d pixel %0d reads row pair %0d block %0d, requested at cycle %0d, not before cycle %0d",
                         NAME, 2 * line_pair + beam, i, rows[n], block, requested, lead_front[beam]));
      end
    end
    lead_front[beam] = first_rise + PIXEL_CYCLES * block_first(count - 1);
  endfunction

  // first pixel of the run of one block that ends at pixel last
  function automatic int block_first(int last);
    int first;
    first = last;
    while (first > 0 && model.column[first - 1] / 64 == model.column[last] / 64)
      first--;
    return first;
  endfunction

  task automatic finish_line();
    station_setup setup;
    int count;
    int expected_count;
    int first;
    int mismatches;
    int zeros;
    string first_zero;
    count = rises;
    if (!line_open || line_id != current_id) begin
      fail($sformatf("%s: line of %0d pixels at cycle %0d has no accepted beam detect", NAME, count, first_rise));
      return;
    end
    line_open = 0;
    line_end = last_fall;
    lines_done++;
    if (truncate_ok) begin
      pre_drive = -1;
      changes_between_lines = 0;
    end

    // a commit is recognized by the line's length and its start delay
    if (commit_possible(line_pair)) begin
      if (count == commit_setups[0].line_last + 1 && line_delay == commit_setups[0].delay(line_facet)) begin
        segment_setup.push_back(commit_setups[0]);
        segment_pair.push_back(line_pair);
        note($sformatf("%s: commit applied at line pair %0d", NAME, line_pair));
        drop_commit();
      end else if (line_pair == commit_lasts[0]) begin
        fail($sformatf("%s: commit not applied by line pair %0d", NAME, commit_lasts[0]));
        drop_commit();
      end
    end else if (commit_setups.size() > 0 && line_pair > commit_lasts[0]) begin
      fail($sformatf("%s: commit not applied by line pair %0d", NAME, commit_lasts[0]));
      drop_commit();
    end

    setup = setup_for(line_pair);
    first = segment_first(line_pair);
    expected_count = setup.line_last + 1;
    if (line_delay != setup.delay(line_facet))
      fail($sformatf("%s: line pair %0d started %0d cycles after beam detect, facet %0d wants %0d", NAME, line_pair,
                     line_delay + FIRST_RISE_OFFSET, line_facet, setup.delay(line_facet) + FIRST_RISE_OFFSET));
    if (count < expected_count && truncate_ok)
      truncated_lines++;
    if (count != expected_count && !truncate_ok)
      fail($sformatf("%s: line pair %0d has %0d pixels, expected %0d", NAME, line_pair, count, expected_count));
    else if (count == expected_count && last_fall != line_s + line_delay + LINE_END_OFFSET + PIXEL_CYCLES * (count - 1))
      fail($sformatf("%s: line pair %0d ended at cycle %0d, expected %0d", NAME, line_pair, last_fall,
                     line_s + line_delay + LINE_END_OFFSET + PIXEL_CYCLES * (count - 1)));
    if (count > expected_count)
      count = expected_count;

    mismatches = 0;
    zeros = 0;
    for (int beam = 0; beam < 2; beam++) begin
      model.run(STATION, setup, 2 * line_pair + beam, 2 * (line_pair - first) + beam);
      if (lead_check && count == expected_count)
        check_strip_lead(beam, count);
      for (int i = 0; i < count; i++) begin
        pixels_checked++;
        if (codes[beam][i] == model.code[i])
          continue;
        if (codes[beam][i] == 0) begin
          pixels_zeroed[STATION][beam]++;
          if (zeros == 0)
            first_zero = $sformatf("line %0d pixel %0d", 2 * line_pair + beam, i);
          zeros++;
        end
        if (codes[beam][i] != 0 || !allow_underrun[STATION]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: line %0d pixel %0d code %0d, expected %0d (source row %0d column %0d, gray %0d)", NAME,
                           2 * line_pair + beam, i, codes[beam][i], model.code[i], model.row[i], model.column[i], model.gray[i]));
        end
      end
    end
    pair_zeros.push_back(zeros);
    if (zeros > 0)
      note($sformatf("%s: line pair %0d has %0d pixels sent as 0, the first at %s", NAME, line_pair, zeros, first_zero));
    if (mismatches > 3)
      fail($sformatf("%s: line pair %0d has %0d wrong pixels", NAME, line_pair, mismatches));
    lines_checked[STATION]++;
  endtask

endmodule

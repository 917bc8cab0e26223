module station_front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import soroti_pkg::*;

  localparam int STATION = 2;
  localparam int DEPTH = BEAM_FIFO_DEPTH;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;

  logic              page_start = 1'b0;
  logic              enable = 1'b0;
  logic              commit_request = 1'b0;
  logic [12:0]       staged_line_last = '0;
  logic [15:0][63:0] staged_displacement = '0;
  logic              page_start_done;
  logic              commit_applied;
  logic              commit_blocked = 1'b0;
  logic [1:0]        fifo_release = '0;

  logic              fill_header = 1'b0;
  logic [1:0]        fill_station = '0;
  logic [2:0]        fill_slot = '0;
  logic [11:0]       fill_row_pair = '0;
  logic [6:0]        fill_col_block = '0;
  logic              fill_word_valid = 1'b0;
  logic [15:0]       fill_word = '0;

  logic              request_valid;
  logic [2:0]        request_slot;
  logic [11:0]       request_row_pair;
  logic [6:0]        request_col_block;
  logic              request_taken = 1'b0;

  logic [15:0]       bank0_read_data;
  logic [15:0]       bank1_read_data;
  logic              bist_clear = 1'b0;
  logic              fill_outstanding;
  logic              fill_dropped_event;
  logic [7:0]        fill_dropped_count;

  logic              pixel_valid;
  logic              pixel_beam;
  logic              pixel_line_start;
  logic              pixel_commit_mark;
  logic [15:0]       pixel_bank0_word;
  logic [15:0]       pixel_bank1_word;
  logic              pixel_odd_row;
  logic [4:0]        pixel_fx;
  logic [4:0]        pixel_fy;
  logic [3:0]        pixel_x_mod16;
  logic [3:0]        pixel_line_mod16;

  always #4.3475 clk = !clk;

  station_front #(
    .STATION(STATION)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .page_start          (page_start),
    .enable              (enable),
    .commit_request      (commit_request),
    .staged_line_last    (staged_line_last),
    .staged_displacement (staged_displacement),
    .page_start_done     (page_start_done),
    .commit_applied      (commit_applied),
    .commit_blocked      (commit_blocked),
    .fifo_release        (fifo_release),
    .fill_header         (fill_header),
    .fill_station        (fill_station),
    .fill_slot           (fill_slot),
    .fill_row_pair       (fill_row_pair),
    .fill_col_block      (fill_col_block),
    .fill_word_valid     (fill_word_valid),
    .fill_word           (fill_word),
    .request_valid       (request_valid),
    .request_slot        (request_slot),
    .request_row_pair    (request_row_pair),
    .request_col_block   (request_col_block),
    .request_taken       (request_taken),
    .queue_ticket        (queue_ticket),
    .request_ticket      (request_ticket),
    .bist_enable         (1'b0),
    .bist_band_men       (1'b0),
    .bist_band_wen       (1'b0),
    .bist_band_ren       (1'b0),
    .bist_band_addr      ('0),
    .bist_band_din       ('0),
    .bank0_read_data     (bank0_read_data),
    .bank1_read_data     (bank1_read_data),
    .bist_clear          (bist_clear),
    .fill_outstanding    (fill_outstanding),
    .fill_dropped_event  (fill_dropped_event),
    .fill_dropped_count  (fill_dropped_count),
    .pixel_valid         (pixel_valid),
    .pixel_beam          (pixel_beam),
    .pixel_line_start    (pixel_line_start),
    .pixel_commit_mark   (pixel_commit_mark),
    .pixel_bank0_word    (pixel_bank0_word),
    .pixel_bank1_word    (pixel_bank1_word),
    .pixel_odd_row       (pixel_odd_row),
    .pixel_fx            (pixel_fx),
    .pixel_fy            (pixel_fy),
    .pixel_x_mod16       (pixel_x_mod16),
    .pixel_line_mod16    (pixel_line_mod16)
  );

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // source image, rows and columns modulo 8192
  function automatic logic [7:0] image(int row, int column);
    int r, c;
    r = row & 8191;
    c = column & 8191;
    return 8'((r * 37 + c * 11 + ((r * c) >> 4) + (c >> 6) * 101) & 255);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // reference displacement: start values stepped exactly per line, rounded down at pixel 0,
  // forward differences per pixel, all in the register widths
  int width [8] = '{58, 48, 49, 57, 58, 48, 49, 57};

  function automatic longint wrap(longint value, int bits);
    return (value << (64 - bits)) >>> (64 - bits);
  endfunction

  typedef struct {
    longint value;
    longint delta1;
    longint delta2;
    longint delta3;
  } axis_t;

  typedef struct {
    logic [15:0][63:0] staged;
    int                line_last;
  } setting_t;

  function automatic axis_t line_axis(setting_t s, int base, int line);
    axis_t a;
    longint start [4];
    for (int k = 0; k < 4; k++)
      start[k] = wrap(longint'(s.staged[base + k]) + longint'(line) * longint'(s.staged[base + 8 + k]),
                      width[base + k]);
    a.value = start[0];
    a.delta1 = start[1];
    a.delta2 = wrap(start[2] >>> 4, 45);
    a.delta3 = wrap(start[3] >>> 12, 45);
    return a;
  endfunction

  function automatic axis_t step_axis(axis_t a);
    axis_t n;
    n.value = wrap(a.value + a.delta1, 58);
    n.delta1 = wrap(a.delta1 + a.delta2, 48);
    n.delta2 = wrap(a.delta2 + a.delta3, 45);
    n.delta3 = a.delta3;
    return n;
  endfunction

  function automatic longint fixed(real value, int bits);
    return longint'($floor(value * (2.0 ** bits) + 0.5));
  endfunction

  function automatic setting_t make_setting(real x0, real dx0, real y0, real dy0, real ix0, real iy0, int line_last);
    setting_t s;
    s.staged = '0;
    s.staged[0] = 64'(fixed(x0, 44));
    s.staged[1] = 64'(fixed(dx0, 44));
    s.staged[4] = 64'(fixed(y0, 44));
    s.staged[5] = 64'(fixed(dy0, 44));
    s.staged[8] = 64'(fixed(ix0, 44));
    s.staged[12] = 64'(fixed(iy0, 44));
    s.line_last = line_last;
    return s;
  endfunction

  // bow and its drift down the page
  function automatic setting_t curved(setting_t s);
    setting_t c = s;
    c.staged[2] = 64'(fixed(2.0e-7, 48));
    c.staged[3] = 64'(fixed(-3.0e-10, 56));
    c.staged[6] = 64'(fixed(1.0e-7, 48));
    c.staged[7] = 64'(fixed(2.0e-10, 56));
    c.staged[9] = 64'(fixed(1.0e-6, 44));
    c.staged[10] = 64'(fixed(-1.0e-9, 48));
    c.staged[13] = 64'(fixed(-1.0e-6, 44));
    c.staged[15] = 64'(fixed(1.0e-13, 56));
    return c;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // pixel checker: each beam's stream in order against the reference; a commit mark switches the
  // beam to the committed values, and both beams must switch at the same line pair
  setting_t following;
  bit       following_valid = 1'b0;
  int       checked_pixels = 0;
  int       mismatches = 0;
  setting_t beam_setting [2];
  int       beam_load [2];
  int       beam_marked [2];
  int       beam_pair [2];
  int       beam_pixel [2];
  axis_t    beam_x [2];
  axis_t    beam_y [2];
  int       beam_pixels [2];
  longint   last_pixel_cycle [2];

  task automatic checker_reset(setting_t s);
    for (int b = 0; b < 2; b++) begin
      beam_setting[b] = s;
      beam_load[b] = 0;
      beam_marked[b] = -1;
      beam_pair[b] = 0;
      beam_pixel[b] = 0;
      beam_pixels[b] = 0;
    end
    checked_pixels = 0;
    mismatches = 0;
    following_valid = 1'b0;
  endtask

  // pixels count from the page start on, as in the station
  bit checking = 1'b0;

  always @(posedge clk)
    if (page_start_done)
      checking <= 1'b1;

  always @(posedge clk)
    if (rst_n && checking && pixel_valid) begin
      automatic int    b = int'(pixel_beam);
      automatic int    pair = beam_pair[b];
      automatic int    pixel = beam_pixel[b];
      automatic int    row, column, even_row, odd_row;
      automatic logic  [15:0] even_word, odd_word;
      automatic string problem = "";

      if (pixel == 0) begin
        if (pixel_commit_mark) begin
          if (following_valid) begin
            beam_setting[b] = following;
            beam_load[b] = pair;
            beam_marked[b] = pair;
          end else
            problem = "unexpected commit mark";
        end
        beam_x[b] = line_axis(beam_setting[b], 0, 2 * (pair - beam_load[b]) + b);
        beam_y[b] = line_axis(beam_setting[b], 4, 2 * (pair - beam_load[b]) + b);
      end else if (pixel_commit_mark)
        problem = "commit mark inside a line";
      column = int'((beam_x[b].value >>> 44) & 8191);
      row = int'((beam_y[b].value >>> 44) & 8191);
      even_row = (row & 1) ? row + 1 : row;
      odd_row = (row & 1) ? row : row + 1;
      even_word = {image(even_row, column + 1), image(even_row, column)};
      odd_word = {image(odd_row, column + 1), image(odd_row, column)};

      if (pixel_fx != 5'((beam_x[b].value >>> 39) & 31) || pixel_fy != 5'((beam_y[b].value >>> 39) & 31))
        problem = $sformatf("fractions %0d %0d", pixel_fx, pixel_fy);
      if (pixel_bank0_word != even_word || pixel_bank1_word != odd_word)
        problem = $sformatf("words %h %h, expected %h %h (row %0d column %0d)",
                            pixel_bank0_word, pixel_bank1_word, even_word, odd_word, row, column);
      if (pixel_odd_row != 1'(row & 1))
        problem = "odd row";
      if (pixel_line_start != (pixel == 0) || pixel_x_mod16 != 4'(pixel))
        problem = $sformatf("pixel index, line start %0d x %0d at pixel %0d", pixel_line_start, pixel_x_mod16, pixel);
      if (pixel_line_mod16 != 4'(2 * pair + b))
        problem = $sformatf("line %0d, expected %0d", pixel_line_mod16, 2 * pair + b);
      if (problem != "") begin
        mismatches++;
        if (mismatches <= 5)
          $display("FAIL at cycle %0d: beam %0d pair %0d pixel %0d: %s", cycle, b, pair, pixel, problem);
      end

      checked_pixels++;
      beam_pixels[b]++;
      last_pixel_cycle[b] = cycle;
      beam_x[b] = step_axis(beam_x[b]);
      beam_y[b] = step_axis(beam_y[b]);
      if (pixel == beam_setting[b].line_last) begin
        beam_pair[b] = pair + 1;
        beam_pixel[b] = 0;
      end else
        beam_pixel[b] = pixel + 1;
    end

  // demand lookups that found a strip missing
  int stall_cycles = 0;

  always @(posedge clk)
    if (dut.u_cache.u_lookup.demand && !dut.u_cache.u_lookup.consumed)
      stall_cycles++;

  // line pairs started after the first, and the one that took the commit
  int pair_starts = 0;
  int commit_pair = -1;
  int commit_pulses = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (commit_applied) begin
        commit_pair = pair_starts + 1;
        commit_pulses++;
      end
      if (dut.u_launch.pair_begin)
        pair_starts++;
    end

  // Strips of a line's first block when the line's pixel 0 launches: held in the tags, or requested
  // since the beam's previous line launched and given up again, or not requested at all.
  typedef struct {
    longint cycle;
    int     row_pair;
    int     block;
    bit     demand;
    int     beam;
  } allocation_t;

  allocation_t allocations [$];
  bit          first_block_check = 1'b0;
  int          first_block_lines = 0;
  int          first_block_strips = 0;
  int          first_block_evicted = 0;
  int          first_block_missing = 0;
  int          line_launches [2];
  longint      line_launch_cycle [2];

  always @(posedge clk)
    if (rst_n && dut.u_cache.allocate)
      allocations.push_back('{cycle, int'(dut.u_cache.allocate_pair), int'(dut.u_cache.allocate_block),
                              dut.u_cache.demand_want, int'(dut.u_cache.u_lookup.lookup_beam)});

  function automatic bit strip_held(int row_pair, int block);
    for (int s = 0; s < 8; s++)
      if ((dut.u_cache.u_tags.valid[s] || dut.u_cache.u_tags.pending[s])
          && int'(dut.u_cache.u_tags.pair[s]) == row_pair && int'(dut.u_cache.u_tags.block[s]) == block)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit strip_requested(int row_pair, int block, longint since);
    foreach (allocations[i])
      if (allocations[i].cycle >= since && allocations[i].row_pair == row_pair && allocations[i].block == block)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    if (rst_n && checking && dut.u_launch.step && dut.u_launch.launch_line_start) begin
      automatic int    b = int'(dut.u_launch.phase);
      automatic int    line = 2 * line_launches[b] + b;
      automatic axis_t x = line_axis(beam_setting[b], 0, line);
      automatic axis_t y = line_axis(beam_setting[b], 4, line);
      automatic int    block = int'((x.value >>> 44) & 8191) / 64;
      automatic int    row_pair;
      automatic int    evicted = 0;
      automatic int    missing = 0;
      automatic int    needed [$];

      if (first_block_check && line >= 2) begin
        for (int i = 0; i <= beam_setting[b].line_last; i++) begin
          if (int'((x.value >>> 44) & 8191) / 64 != block)
            break;
          for (int k = 0; k < 2; k++) begin
            row_pair = ((int'((y.value >>> 44) & 8191) + k) / 2) & 4095;
            if (!(row_pair inside {needed}))
              needed.push_back(row_pair);
          end
          x = step_axis(x);
          y = step_axis(y);
        end
        foreach (needed[i])
          if (!strip_held(needed[i], block)) begin
            if (strip_requested(needed[i], block, line_launch_cycle[b]))
              evicted++;
            else
              missing++;
          end
        first_block_lines++;
        first_block_strips += needed.size();
        first_block_evicted += evicted;
        first_block_missing += missing;
        if (missing != 0 && first_block_missing == missing)
          $display("  line %0d launched at cycle %0d with %0d of %0d first-block strips never requested",
                   line, cycle, missing, needed.size());
      end
      line_launches[b]++;
      line_launch_cycle[b] = cycle;
    end

  // Stage-1 entry of each beam: its launch, the lookups that ran and those that a fill write
  // cancelled. A valid strip taken as a victim while an entry needs it is logged.
  typedef struct {
    longint cycle;
    int     beam;
    int     row_pair;
    int     block;
    longint launched;
    int     lookups;
    int     cancelled;
  } eviction_t;

  eviction_t evictions [$];
  longint    exposures [$];
  longint    entry_launch [2];
  int        entry_lookups [2];
  int        entry_cancelled [2];
  logic [6:0] launch_block [2];

  function automatic bit entry_needs(logic [11:0] pair_even, logic [11:0] pair_odd, logic [6:0] block,
                                     int row_pair, int strip_block);
    return int'(block) == strip_block && (int'(pair_even) == row_pair || int'(pair_odd) == row_pair);
  endfunction

  always @(posedge clk)
    if (rst_n) begin
      automatic int looked = int'(dut.u_cache.u_lookup.lookup_beam);
      automatic int slot = int'(dut.u_cache.victim_slot);
      automatic bit needs [2];

      if (dut.u_cache.allocate && dut.u_cache.u_tags.valid[slot]) begin
        needs[looked] = dut.u_cache.u_lookup.current_valid
                     && entry_needs(dut.u_cache.u_lookup.current.pair_even, dut.u_cache.u_lookup.current.pair_odd,
                                    dut.u_cache.u_lookup.current.block, int'(dut.u_cache.u_tags.pair[slot]),
                                    int'(dut.u_cache.u_tags.block[slot]));
        needs[1 - looked] = dut.u_cache.u_lookup.parked_valid
                         && entry_needs(dut.u_cache.u_lookup.parked.pair_even, dut.u_cache.u_lookup.parked.pair_odd,
                                        dut.u_cache.u_lookup.parked.block, int'(dut.u_cache.u_tags.pair[slot]),
                                        int'(dut.u_cache.u_tags.block[slot]));
        for (int b = 0; b < 2; b++)
          if (needs[b])
            evictions.push_back('{cycle, b, int'(dut.u_cache.u_tags.pair[slot]), int'(dut.u_cache.u_tags.block[slot]),
                                  entry_launch[b], entry_lookups[b], entry_cancelled[b]});
      end

      // A prefetch allocates while a pixel waits whose every lookup a fill write has cancelled, and a
      // valid strip that the pixel needs lies in a block that the other beam has left.
      if (dut.u_cache.allocate && !dut.u_cache.demand_want)
        for (int b = 0; b < 2; b++) begin
          automatic bit         waiting = b == looked ? dut.u_cache.u_lookup.current_valid
                                                      : dut.u_cache.u_lookup.parked_valid;
          automatic logic [6:0] block = b == looked ? dut.u_cache.u_lookup.current.block
                                                    : dut.u_cache.u_lookup.parked.block;
          automatic logic [11:0] pair_even = b == looked ? dut.u_cache.u_lookup.current.pair_even
                                                         : dut.u_cache.u_lookup.parked.pair_even;
          automatic logic [11:0] pair_odd = b == looked ? dut.u_cache.u_lookup.current.pair_odd
                                                        : dut.u_cache.u_lookup.parked.pair_odd;
          if (waiting && entry_lookups[b] == 0 && entry_cancelled[b] > 0 && launch_block[1 - b] != block)
            for (int k = 0; k < 8; k++)
              if (dut.u_cache.u_tags.valid[k]
                  && entry_needs(pair_even, pair_odd, block, int'(dut.u_cache.u_tags.pair[k]), int'(dut.u_cache.u_tags.block[k])))
                exposures.push_back(cycle);
        end

      if (dut.u_cache.u_lookup.current_valid && dut.u_cache.u_lookup.lookup_enable) begin
        if (dut.u_cache.u_lookup.fill_write)
          entry_cancelled[looked]++;
        else
          entry_lookups[looked]++;
      end
      if (dut.u_launch.step) begin
        launch_block[dut.u_launch.phase] = dut.u_launch.launch_block;
        entry_launch[dut.u_launch.phase] = cycle;
        entry_lookups[dut.u_launch.phase] = 0;
        entry_cancelled[dut.u_launch.phase] = 0;
      end
    end

  // Launches while the other beam has started its next line but its last pixel of the previous
  // line still waits in stage 1, with the block distance to the other beam's next pixel and the
  // distance that the one-block rule computed.
  typedef struct {
    longint cycle;
    int     beam;
    int     pixel;
    int     block;
    int     other_waiting;
    int     other_next;
    int     rule_gap;
  } early_launch_t;

  early_launch_t early_launches [$];

  always @(posedge clk)
    if (rst_n && dut.u_launch.step && dut.u_launch.other_valid) begin
      automatic int b = int'(dut.u_launch.phase);

      if (dut.u_launch.line_active[1 - b] && dut.u_launch.pixel_index[1 - b] == '0)
        early_launches.push_back('{cycle, b, int'(dut.u_launch.pixel_index[b]), int'(dut.u_launch.launch_block),
                                   int'(dut.u_launch.other_block), int'(dut.u_launch.x_position[1 - b][17:11]),
                                   int'(dut.u_launch.block_gap)});
    end

  // ---------------------------------------------------------------------------------------------
  // back end: a FIFO occupancy per beam, written at pixel_valid, released at a set pace
  int  occupancy [2];
  int  occupancy_peak [2];
  int  release_period = 1;
  bit  release_hold = 1'b0;
  int  release_budget [2];
  int  release_timer [2];

  always @(posedge clk)
    if (!rst_n || page_start_done) begin
      occupancy = '{0, 0};
      fifo_release <= '0;
    end else begin
      automatic logic [1:0] released = '0;
      for (int b = 0; b < 2; b++) begin
        if (pixel_valid && int'(pixel_beam) == b)
          occupancy[b]++;
        if (occupancy[b] > occupancy_peak[b])
          occupancy_peak[b] = occupancy[b];
        release_timer[b]++;
        if (occupancy[b] > 0 && release_timer[b] >= release_period
            && (!release_hold || release_budget[b] > 0)) begin
          released[b] = 1'b1;
          occupancy[b]--;
          release_timer[b] = 0;
          if (release_hold)
            release_budget[b]--;
        end
      end
      fifo_release <= released;
    end

  // ---------------------------------------------------------------------------------------------
  // request port and tile store: requests answered in order after a latency
  typedef struct {
    int     slot;
    int     row_pair;
    int     block;
    longint due;
  } request_t;

  request_t requests [$];
  request_t request_log [$];

  // Deadline tickets (Soroti-RCU plan, Band cache protocol, Request order), from the plan's rules: the
  // ticket counts steps of 32 cycles; a beam's pixel in stage 1 is due 18 cycles for each code that
  // the beam has launched and not yet sent (BEAM_FIFO_DEPTH less its credit); a prefetch's first two
  // strips are due `lead` pixels later and each later strip 16 steps after the one before; each miss
  // queue entry holds the earliest ticket of itself and the entries queued after it.
  logic [8:0] queue_ticket;
  logic [8:0] request_ticket;
  int         ref_due_now [2];
  int         ref_prefetch_due [2];
  bit         ref_prefetch_later [2];
  int         ref_queue [$];
  int         deadline_errors = 0;
  int         deadline_pushes = 0;

  logic [13:0] stamp = '0;

  always @(posedge clk)
    stamp <= stamp + 1'b1;

  assign queue_ticket = stamp[13:5];

  function automatic bit ticket_before(int a, int b);
    return ((a - b) & 511) >= 256;
  endfunction

  always @(posedge clk)
    if (!rst_n || dut.u_cache.clear) begin
      ref_queue.delete();
      if (!rst_n)
        for (int b = 0; b < 2; b++) begin
          ref_due_now[b] = 0;
          ref_prefetch_due[b] = 0;
          ref_prefetch_later[b] = 1'b0;
        end
    end else begin
      automatic int beam = int'(dut.u_cache.u_lookup.lookup_beam);
      automatic int pushed;
      // the ticket that a push takes, before this edge's updates
      if (dut.u_cache.allocate) begin
        pushed = dut.u_cache.demand_want ? ref_due_now[beam] : ref_prefetch_due[int'(dut.u_cache.u_prefetch.beam)];
        deadline_pushes++;
        if (int'(dut.u_cache.u_queue.push_ticket) != pushed) begin
          if (deadline_errors < 5)
            $display("  cycle %0d: %s allocation pushed ticket %0d, the plan's rules give %0d", cycle,
                     dut.u_cache.demand_want ? "demand" : "prefetch", dut.u_cache.u_queue.push_ticket, pushed);
          deadline_errors++;
        end
      end
      if (ref_queue.size() > 0) begin
        automatic int earliest = ref_queue[0];
        foreach (ref_queue[i])
          if (ticket_before(ref_queue[i], earliest))
            earliest = ref_queue[i];
        if (int'(request_ticket) != earliest) begin
          if (deadline_errors < 5)
            $display("  cycle %0d: head ticket %0d, earliest queued %0d", cycle, request_ticket, earliest);
          deadline_errors++;
        end
      end
      if (request_taken && ref_queue.size() > 0)
        void'(ref_queue.pop_front());
      if (dut.u_cache.allocate)
        ref_queue.push_back(pushed);
      // prefetch state: an arm takes the lookup's beam, a strip done moves the next one on
      if (!dut.u_cache.u_prefetch.clear) begin
        automatic int arm_due = (ref_due_now[beam] + ((18 * int'(dut.u_cache.prefetch_arm_lead)) >> 5)) & 511;
        automatic bit done = dut.u_cache.u_prefetch.done;
        automatic int pb = int'(dut.u_cache.u_prefetch.beam);
        for (int b = 0; b < 2; b++)
          if (dut.u_cache.prefetch_arm && beam == b) begin
            ref_prefetch_due[b] = arm_due;
            ref_prefetch_later[b] = 1'b0;
          end else if (done && pb == b) begin
            if (ref_prefetch_later[b])
              ref_prefetch_due[b] = (ref_prefetch_due[b] + 16) & 511;
            ref_prefetch_later[b] = 1'b1;
          end
      end
      for (int b = 0; b < 2; b++)
        ref_due_now[b] = (int'(queue_ticket) + ((18 * (DEPTH - int'(dut.u_launch.credit[b]))) >> 5)) & 511;
    end
  int       store_latency = 40;
  bit       store_hold = 1'b0;
  int       slow_row_pair = -1;
  int       slow_block = -1;
  int       slow_extra = 0;
  int       request_gap = 0;
  int       duplicate_requests = 0;

  always @(posedge clk) begin
    request_taken <= 1'b0;
    if (request_gap > 0)
      request_gap--;
    else if (rst_n && request_valid && !request_taken) begin
      automatic request_t r;
      r.slot = int'(request_slot);
      r.row_pair = int'(request_row_pair);
      r.block = int'(request_col_block);
      r.due = cycle + store_latency;
      if (r.row_pair == slow_row_pair && r.block == slow_block)
        r.due += slow_extra;
      foreach (requests[i])
        if (requests[i].row_pair == r.row_pair && requests[i].block == r.block)
          duplicate_requests++;
      requests.push_back(r);
      request_log.push_back(r);
      request_taken <= 1'b1;
      request_gap = 6;
    end
  end

  bit bus_busy = 1'b0;

  task automatic send_fill(int station, int slot, int row_pair, int block, int gap_every);
    bus_busy = 1'b1;
    @(posedge clk);
    fill_header <= 1'b1;
    fill_station <= 2'(station);
    fill_slot <= 3'(slot);
    fill_row_pair <= 12'(row_pair);
    fill_col_block <= 7'(block);
    @(posedge clk);
    fill_header <= 1'b0;
    for (int k = 0; k <= 64; k++) begin
      fill_word_valid <= 1'b1;
      fill_word <= {image(2 * row_pair + 1, 64 * block + k), image(2 * row_pair, 64 * block + k)};
      @(posedge clk);
      if (gap_every != 0 && k % gap_every == gap_every - 1) begin
        fill_word_valid <= 1'b0;
        @(posedge clk);
      end
    end
    fill_word_valid <= 1'b0;
    bus_busy = 1'b0;
  endtask

  initial
    forever begin
      @(posedge clk);
      if (!store_hold && !bus_busy && requests.size() != 0 && requests[0].due <= cycle) begin
        automatic request_t r = requests.pop_front();

        send_fill(STATION, r.slot, r.row_pair, r.block, 7);
      end
    end

  // ---------------------------------------------------------------------------------------------
  // sequencing
  task automatic start_page(setting_t s);
    @(posedge clk);
    staged_displacement <= s.staged;
    staged_line_last <= 13'(s.line_last);
    checking <= 1'b0;
    checker_reset(s);
    request_log.delete();
    stall_cycles = 0;
    pair_starts = 0;
    commit_pair = -1;
    commit_pulses = 0;
    occupancy_peak = '{0, 0};
    line_launches = '{0, 0};
    allocations.delete();
    @(posedge clk);
    enable <= 1'b1;
    page_start <= 1'b1;
    @(posedge clk);
    page_start <= 1'b0;
  endtask

  task automatic stop_page();
    @(posedge clk);
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    while (fill_outstanding || requests.size() != 0 || bus_busy)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // reset, so that a case starts from the victim pointer and beam turn of reset
  task automatic restart_station();
    while (fill_outstanding || requests.size() != 0 || bus_busy)
      @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b0;
    release_timer = '{0, 0};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_pixels(int count, int limit);
    longint start = cycle;
    while (checked_pixels < count && cycle - start < limit)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  // identical lines, so the second line pair finds every strip and must launch one pixel per clock
  task automatic test_hit_rate();
    setting_t s;
    longint   first;
    longint   last;
    int       streak;
    int       alternations;
    int       pair_pixels;
    bit       previous_beam;
    $display("one pixel per clock on hits");
    s = make_setting(10.3, 1.0, 40.25, 0.0, 0.0, 0.0, 47);
    release_period = 1;
    release_hold = 1'b0;
    start_page(s);
    wait_pixels(96, 5000);
    check(checked_pixels >= 96, "first line pair complete");
    while (!(pixel_valid && (pixel_line_mod16 == 4'd2 || pixel_line_mod16 == 4'd3)))
      @(posedge clk);
    first = cycle;
    streak = 0;
    alternations = 0;
    pair_pixels = 0;
    previous_beam = !pixel_beam;
    while (pixel_valid && (pixel_line_mod16 == 4'd2 || pixel_line_mod16 == 4'd3)) begin
      streak++;
      pair_pixels++;
      if (pixel_beam != previous_beam)
        alternations++;
      previous_beam = pixel_beam;
      last = cycle;
      @(posedge clk);
    end
    $display("  line pair 2: %0d pixels in %0d consecutive cycles, %0d beam changes, %0d requests so far",
             pair_pixels, last - first + 1, alternations - 1, request_log.size());
    check(pair_pixels == 96, "96 pixels back to back");
    check(alternations == 96, "beams alternate on every pixel");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
  endtask

  // beam 1 of line pair 1 needs a strip that nobody has fetched, beam 0 hits throughout
  task automatic test_miss_holds_one_beam();
    setting_t s;
    longint   beam1_first;
    $display("a miss holds one beam while the other proceeds");
    s = make_setting(5.0, 1.0, 20.5, 0.0, 0.0, 1.0, 47);
    store_latency = 400;
    start_page(s);
    wait_pixels(96, 10000);
    check(checked_pixels == 96, "line pair 0 complete");
    while (!(pixel_valid && pixel_line_mod16 == 4'd3))
      @(posedge clk);
    beam1_first = cycle;
    $display("  line 2 (beam 0) done at cycle %0d, first pixel of line 3 (beam 1) at cycle %0d",
             last_pixel_cycle[0], beam1_first);
    check(beam_pixels[0] >= 96, "beam 0 finished line 2 while beam 1 waited for its fill");
    check(beam1_first > last_pixel_cycle[0] + 200, "beam 1 waited for the store");
    wait_pixels(192, 10000);
    store_latency = 40;
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
  endtask

  // FIFO model held near full: credits must stop launch at the depth, even with back-to-back hits
  task automatic test_credits();
    setting_t s;
    int       launchd_before;
    $display("credits near a full FIFO");
    s = curved(make_setting(3.5, 1.0, 8.5, 0.0, 0.0, 0.0, 199));
    release_hold = 1'b1;
    release_budget = '{0, 0};
    start_page(s);
    repeat (3000) @(posedge clk);
    $display("  held: occupancy %0d and %0d, peak %0d and %0d", occupancy[0], occupancy[1],
             occupancy_peak[0], occupancy_peak[1]);
    check(occupancy[0] == DEPTH && occupancy[1] == DEPTH, "both FIFOs filled to the depth");
    for (int round = 0; round < 20; round++) begin
      launchd_before = checked_pixels;
      release_budget = '{1 + round % 3, round % 2};

      // a released entry can launch the first pixel of a block that is not yet filled
      repeat (200) @(posedge clk);
      check(checked_pixels - launchd_before == 1 + round % 3 + round % 2, "one pixel per released entry");
    end
    check(occupancy_peak[0] == DEPTH && occupancy_peak[1] == DEPTH, "never above the depth");
    release_hold = 1'b0;
    release_period = 1;
    wait_pixels(4 * 200, 20000);
    check(occupancy_peak[0] == DEPTH && occupancy_peak[1] == DEPTH, "never above the depth when drained");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
  endtask

  // a fill that names a pending slot with another strip is dropped, then the real one is taken
  task automatic test_stale_fill();
    setting_t s;
    int       dropped;
    int       events;
    request_t r;
    $display("stale fill dropped");
    s = make_setting(70.0, 1.0, 100.0, 0.0, 0.0, 0.0, 31);
    store_hold = 1'b1;
    dropped = int'(fill_dropped_count);
    events = 0;
    start_page(s);
    while (requests.size() == 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    r = requests[0];
    fork
      begin
        send_fill(STATION, r.slot, r.row_pair + 1, r.block, 0);
        send_fill(STATION, r.slot, r.row_pair, r.block + 1, 0);
        send_fill(STATION, (r.slot + 1) % 8, r.row_pair, r.block, 0);
        send_fill((STATION + 1) % 4, r.slot, r.row_pair, r.block, 0);
        repeat (4) @(posedge clk);
      end
      forever begin
        @(posedge clk);
        if (fill_dropped_event)
          events++;
      end
    join_any
    disable fork;
    check(int'(fill_dropped_count) == dropped + 3, "three stale fills counted, another station's ignored");
    check(events == 3, "one drop event per stale fill");
    check(checked_pixels == 0, "no pixel from stale data");
    check(fill_outstanding, "the slot still waits for its fill");
    store_hold = 1'b0;
    wait_pixels(64, 5000);
    check(checked_pixels >= 64, "the real fill is accepted");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
  endtask

  // long lines over many blocks with skew: prefetch, victims and the one-block limit under pressure
  task automatic test_long_lines();
    setting_t s;
    int       past_end;
    int       last_block;
    int       prefetched;
    int       demanded;
    longint   long_start;
    $display("long lines with the steepest skew");
    long_start = cycle;
    s = curved(make_setting(30.5, 1.003, 61.0, 1.0 / 32.0, 0.4, 1.0, 700));
    store_latency = 120;
    release_period = 9;
    start_page(s);
    wait_pixels(8 * 701, 400000);
    check(checked_pixels >= 8 * 701, "eight lines complete");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
    last_block = int'((30.5 + 0.4 * 9 + 700 * 1.003 + 2.0) / 64.0);
    past_end = 0;
    foreach (request_log[i])
      if (request_log[i].block > last_block)
        past_end++;
    $display("  %0d requests, %0d past the last block, %0d lookups found a strip missing",
             request_log.size(), past_end, stall_cycles);
    check(past_end == 0, "no request past the line's last block");
    prefetched = 0;
    demanded = 0;
    foreach (allocations[i])
      if (allocations[i].cycle >= long_start) begin
        if (allocations[i].demand)
          demanded++;
        else
          prefetched++;
      end
    $display("  %0d strips allocated by the prefetch, %0d by demand misses", prefetched, demanded);
    // every strip of a block after its first is asked for by the prefetch too, so the demand lookup
    // seldom allocates
    check(prefetched >= 4 * demanded, "the prefetch allocates four strips for every demand miss or more");
    $display("  %0d pushes checked against the plan's deadline rules, %0d mismatches", deadline_pushes,
             deadline_errors);
    check(deadline_pushes > 100 && deadline_errors == 0, "every deadline ticket as the plan's rules give");
    release_period = 1;
    store_latency = 40;
  endtask

  // Lines that end inside a block: the first block of each beam's next line is requested before
  // that line launches, at either slope and for both beams, and its strips are still held then.
  // With the beams two source rows apart they compete for slots with the blocks that both beams are
  // still reading, and the other beam's prefetch would take them if they were not kept.
  task automatic test_next_line_prefetch();
    setting_t settings [3];
    $display("first block of the next line");
    settings[0] = curved(make_setting(20.5, 1.0, 100.25, 1.0 / 32.0, 0.3, 1.0, 150));
    settings[1] = curved(make_setting(40.75, 0.998, 900.5, -1.0 / 40.0, -0.2, 1.0, 200));
    settings[2] = curved(make_setting(20.5, 1.0, 100.25, 1.0 / 32.0, 0.3, 2.0, 150));
    store_latency = 120;
    release_period = 9;
    foreach (settings[k]) begin
      first_block_lines = 0;
      first_block_strips = 0;
      first_block_evicted = 0;
      first_block_missing = 0;
      first_block_check = 1'b1;
      start_page(settings[k]);
      wait_pixels(12 * (settings[k].line_last + 1), 400000);
      first_block_check = 1'b0;
      check(checked_pixels >= 12 * (settings[k].line_last + 1), "twelve lines complete");
      stop_page();
      check(mismatches == 0, "every pixel equals the reference");
      $display("  lines of %0d pixels, %0d rows per line: %0d lines, %0d first-block strips, %0d never requested, %0d given up before the line",
               settings[k].line_last + 1, settings[k].staged[12] >> 44, first_block_lines, first_block_strips,
               first_block_missing, first_block_evicted);
      check(first_block_lines >= 8, "first blocks checked on eight lines or more");
      check(first_block_missing == 0, "first-block strips requested before their line launches");
      check(first_block_evicted == 0, "first-block strips still held when their line launches");
    end
    release_period = 1;
    store_latency = 40;
  endtask

  // commit mid-line: the next line pair takes the staged values and carries the mark
  task automatic test_commit();
    setting_t s;
    setting_t t;
    $display("commit at a line pair");
    s = curved(make_setting(12.0, 1.0, 30.0, 0.0, 0.25, 0.5, 63));
    t = curved(make_setting(20.0, 0.99, 50.5, 0.0, -0.25, 1.0, 39));
    start_page(s);
    wait_pixels(200, 20000);
    @(posedge clk);
    staged_displacement <= t.staged;
    staged_line_last <= 13'(t.line_last);
    commit_blocked <= 1'b1;
    commit_request <= 1'b1;
    following = t;
    following_valid = 1'b1;
    @(posedge clk);
    commit_request <= 1'b0;
    repeat (1000) @(posedge clk);
    check(commit_pulses == 0 && pair_starts >= 2, "a blocked commit waits over line pairs");
    commit_blocked <= 1'b0;
    wait_pixels(checked_pixels + 4 * 64 + 8 * 40, 40000);
    $display("  commit took effect at line pair %0d, marks seen at pairs %0d and %0d",
             commit_pair, beam_marked[0], beam_marked[1]);
    check(commit_pulses == 1, "one commit applied");
    check(beam_marked[0] == commit_pair && beam_marked[1] == commit_pair, "both beams marked at that pair");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
  endtask

  // a disable and an immediate enable, at many points of a line and of a line pair start: the new
  // page waits for the fills that are out, starts from line 0 and gives no pixel of the old page
  task automatic test_reenable();
    setting_t s;
    int       waits;
    $display("enable again right after a disable");
    s = curved(make_setting(100.25, 1.0, 300.5, -1.0 / 32.0, 0.3, 1.0, 150));
    store_latency = 60;
    release_period = 3;
    waits = 0;
    for (int round = 0; round < 24; round++) begin
      start_page(s);
      wait_pixels(40 + 37 * round, 40000);
      repeat (round % 5) @(posedge clk);
      enable <= 1'b0;
      @(posedge clk);
      if (fill_outstanding)
        waits++;
      check(checked_pixels >= 40 + 37 * round && mismatches == 0, $sformatf("round %0d before the disable", round));
      start_page(s);
      while (!page_start_done)
        @(posedge clk);
      check(!fill_outstanding, "page start only once no fill is outstanding");
      wait_pixels(2 * 151, 40000);
      check(checked_pixels >= 2 * 151 && mismatches == 0, $sformatf("round %0d after the enable", round));
      stop_page();
    end
    $display("  %0d of 24 page starts waited for fills", waits);
    store_latency = 40;
    release_period = 1;
  endtask

  // drop counter saturates; BIST clears every tag
  task automatic test_counter_and_clear();
    int events;
    $display("drop counter and tag clear");
    events = 0;
    fork
      for (int i = 0; i < 300; i++) begin
        @(posedge clk);
        fill_header <= 1'b1;
        fill_station <= 2'(STATION);
        fill_slot <= 3'(i);
        fill_row_pair <= 12'(i);
        fill_col_block <= 7'(i);
        @(posedge clk);
        fill_header <= 1'b0;
      end
      forever begin
        @(posedge clk);
        if (fill_dropped_event)
          events++;
      end
    join_any
    repeat (4) @(posedge clk);
    disable fork;
    check(fill_dropped_count == 8'hFF, "drop counter saturates at 255");
    check(events == 300, "every dropped fill gives an event");
    check(dut.u_cache.u_tags.valid != '0, "tags valid after the earlier pages");
    @(posedge clk);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    @(posedge clk);
    check(dut.u_cache.u_tags.valid == '0 && dut.u_cache.u_tags.pending == '0, "BIST clear empties the tags");
  endtask

  // random skew, spacing, store latency and back-end pace: no lockup, every pixel right
  task automatic test_random(int seed);
    setting_t s;
    int       line_last;
    int       lines;
    real      x0, y0, dy, iy;
    void'($urandom(seed));
    $display("random run %0d", seed);
    line_last = 200 + $urandom_range(0, 900);
    x0 = real'($urandom_range(0, 8191)) + real'($urandom_range(0, 1023)) / 1024.0;
    y0 = real'($urandom_range(0, 8000)) + real'($urandom_range(0, 1023)) / 1024.0;
    dy = (real'($urandom_range(0, 2000)) - 1000.0) / 32000.0;
    iy = 0.5 + real'($urandom_range(0, 1000)) / 1000.0;
    s = curved(make_setting(x0, 0.97 + real'($urandom_range(0, 60)) / 1000.0, y0, dy,
                            (real'($urandom_range(0, 200)) - 100.0) / 100.0, iy, line_last));
    store_latency = 20 + $urandom_range(0, 300);
    release_period = 2 + $urandom_range(0, 18);
    lines = 6;
    start_page(s);
    for (int i = 0; i < 10; i++) begin
      wait_pixels((i + 1) * lines * (line_last + 1) / 10, 400000);
      release_hold = 1'b1;
      release_budget = '{0, 0};
      repeat ($urandom_range(0, 2000)) @(posedge clk);
      release_hold = 1'b0;
    end
    wait_pixels(lines * (line_last + 1), 400000);
    $display("  lines of %0d pixels, dy %f, store latency %0d: %0d pixels, %0d requests",
             line_last + 1, dy, store_latency, checked_pixels, request_log.size());
    check(checked_pixels >= lines * (line_last + 1), "progress without lockup");
    stop_page();
    check(mismatches == 0, "every pixel equals the reference");
    store_latency = 40;
    release_period = 1;
  endtask

  // A strip that a waiting lookup needs stays in the cache. Beam 1 starts 80 columns right of beam 0
  // and the one-block rule keeps it about one block ahead, and the two beams read three row pairs,
  // so three blocks fill the eight slots. With fills 400 cycles after their requests, fills stream in
  // as beam 0 enters each block, and their gaps fall on beam 1's lookups only. Beam 1 enters the next
  // block and its prefetch allocates slots before any lookup of beam 0's first pixel in the block has
  // run, while the strips that this pixel needs lie in a block that beam 1 has left. They are kept for
  // beam 0, so the prefetch takes other slots.
  task automatic test_f1_kept_strip();
    setting_t s;
    $display("f1_kept_strip: a strip that a waiting lookup needs is kept from the prefetch");
    restart_station();
    s = make_setting(30.25, 1.0, 41.0, 0.0, 80.0, 2.0, 500);
    store_latency = 400;
    release_period = 10;
    evictions.delete();
    exposures.delete();
    start_page(s);
    wait_pixels(4 * 501, 400000);
    stop_page();
    check(checked_pixels >= 4 * 501 && mismatches == 0, "every pixel equals the reference");

    foreach (evictions[i])
      $display("  cycle %0d: strip (%0d, %0d) evicted, beam %0d waiting since cycle %0d with %0d lookups run and %0d cancelled",
               evictions[i].cycle, evictions[i].row_pair, evictions[i].block, evictions[i].beam, evictions[i].launched,
               evictions[i].lookups, evictions[i].cancelled);
    $display("  %0d prefetch allocations while a waiting pixel's strip was exposed, the first at cycle %0d",
             exposures.size(), exposures.size() > 0 ? exposures[0] : -1);
    check(exposures.size() >= 1, "a prefetch allocates while the strip of a waiting pixel lies behind the other beam");
    check(evictions.size() == 0, "no valid strip taken from a waiting lookup");
    store_latency = 40;
    release_period = 1;
  endtask

  // The one-block rule right after a line pair start. Lines of 129 pixels at slope 0.999 cover
  // blocks 0 to 2 with only the last pixel in block 2, so no prefetch reaches that block and the
  // last pixels miss. Beam 0 reads row pair 20, beam 1 row pairs 20 and 21, and the store answers
  // strip (21, 2) 600 cycles late. Beam 0's next line reads row pair 21, which beam 1 has loaded,
  // so it runs on to block 2 while beam 1's last pixel still waits in stage 1, also in block 2.
  // Beam 1's next pixel is in block 0.
  task automatic test_f2_short_line();
    setting_t s;
    int       unheld;
    $display("f2_short_line: one-block rule after a line pair start");
    restart_station();
    s = make_setting(0.5, 0.999, 40.0, 0.0, 0.0, 1.0, 128);
    slow_row_pair = 21;
    slow_block = 2;
    slow_extra = 600;
    early_launches.delete();
    start_page(s);
    wait_pixels(4 * 129, 40000);
    stop_page();
    slow_row_pair = -1;
    slow_extra = 0;
    check(checked_pixels >= 4 * 129 && mismatches == 0, "every pixel equals the reference");

    unheld = 0;
    foreach (early_launches[i]) begin
      automatic int gap = (early_launches[i].block - early_launches[i].other_next) & 127;
      if (gap >= 2 && gap < 64) begin
        unheld++;
        $display("  cycle %0d: beam %0d pixel %0d launched in block %0d, other beam waits in block %0d and goes on in block %0d, rule distance %0d",
                 early_launches[i].cycle, early_launches[i].beam, early_launches[i].pixel, early_launches[i].block,
                 early_launches[i].other_waiting, early_launches[i].other_next, early_launches[i].rule_gap);
        check(early_launches[i].rule_gap == ((early_launches[i].block - early_launches[i].other_waiting) & 127),
              "the rule measures from the other beam's waiting pixel");
      end
    end
    check(unheld >= 1, "a launch two blocks past the other beam's next pixel is not held");
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    test_hit_rate();
    test_miss_holds_one_beam();
    test_credits();
    test_stale_fill();
    test_commit();
    test_long_lines();
    test_next_line_prefetch();
    test_reenable();
    test_counter_and_clear();
    for (int seed = 1; seed <= 6; seed++)
      test_random(seed);
    test_f1_kept_strip();
    test_f2_short_line();

    check(duplicate_requests == 0, "never two requests out for one strip");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

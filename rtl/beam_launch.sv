module beam_launch
  import soroti_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              page_start,
  input  logic              enable,
  input  logic              commit_request,
  input  logic              commit_blocked,
  input  logic [12:0]       staged_line_last,
  output logic              page_start_done,
  output logic              commit_applied,

  input  logic [1:0]        fifo_release,

  output logic              load_staged,
  output logic              start_pair,
  input  logic              pair_ready,
  input  logic              pair_busy,
  input  logic              phase,
  output logic              step,
  input  logic [1:0][18:0]  x_position,
  input  logic [1:0][18:0]  y_position,
  input  logic [1:0][14:0]  x_slope,
  input  logic [1:0][14:0]  y_slope,
  input  logic [1:0][18:0]  x_next_start,
  input  logic [1:0][18:0]  y_next_start,

  input  logic              fill_pending,
  input  logic              entry_full,
  input  logic              other_valid,
  input  logic [6:0]        other_block,
  output logic              cache_clear,
  output logic              lookup_enable,

  output logic [11:0]       launch_pair_even,
  output logic [11:0]       launch_pair_odd,
  output logic              launch_odd_row,
  output logic [6:0]        launch_block,
  output logic [5:0]        launch_word,
  output logic [4:0]        launch_fx,
  output logic [4:0]        launch_fy,
  output logic              launch_line_start,
  output logic              launch_commit_mark,
  output logic [3:0]        launch_x_mod16,
  output logic [3:0]        launch_line_mod16,
  output logic [11:0]       launch_prefetch_pair,
  output logic [1:0]        launch_prefetch_count,
  output logic              launch_prefetch_down,
  output logic [6:0]        launch_lead,
  output logic [1:0][7:0]   beam_behind,
  output logic [6:0]        next_line_block,
  output logic [11:0]       next_line_pair,
  output logic [1:0]        next_line_count,
  output logic              next_line_down
);

  localparam int CREDIT_W = $clog2(BEAM_FIFO_DEPTH + 1);

  logic                     armed;
  logic                     running;
  logic [1:0]               line_active;
  logic [1:0][12:0]         pixel_index;
  logic [1:0][CREDIT_W-1:0] credit;
  logic [2:0]               pair_count;
  logic                     commit_pending;
  logic                     pair_marked;
  logic [12:0]              line_last;

  logic                     page_begin;
  logic                     pair_begin;
  logic                     commit_now;
  logic                     other;
  logic [12:0]              index;
  logic [12:0]              column;
  logic [12:0]              row;
  logic [6:0]               block_gap;
  logic                     hold;

  // page start once no tag waits for a fill and a line pair start cut short by a disable has run
  // out; no lookup while armed
  assign page_begin = armed && enable && !fill_pending && !pair_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (!enable) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (page_start) begin
      armed <= 1'b1;
      running <= 1'b0;
    end else if (page_begin) begin
      armed <= 1'b0;
      running <= 1'b1;
    end

  assign page_start_done = page_begin;
  assign cache_clear = page_begin;
  assign lookup_enable = running && enable;

  // line pairs start together, after both beams have launched their lines
  assign pair_begin = running && enable && line_active == 2'b00 && !pair_busy;
  assign commit_now = pair_begin && commit_pending && !commit_blocked;
  assign start_pair = page_begin || pair_begin;
  assign load_staged = page_begin || commit_now;
  assign commit_applied = commit_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit_request)
      commit_pending <= 1'b1;
    else if (page_begin || commit_now)
      commit_pending <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_last <= '0;
      pair_count <= '0;
      pair_marked <= 1'b0;
    end else if (page_begin) begin
      line_last <= staged_line_last;
      pair_count <= '0;
      pair_marked <= 1'b0;
    end else if (pair_begin) begin
      if (commit_now)
        line_last <= staged_line_last;
      pair_count <= pair_count + 1'b1;
      pair_marked <= commit_now;
    end

  // launch of beam `phase`
  assign other = !phase;
  assign index = pixel_index[phase];
  assign column = x_position[phase][17:5];
  assign row = y_position[phase][17:5];

  // A beam may run ahead of the other by one column block at most, but only while the other beam can
  // step. A partner without credit waits for the modulator, which starts a page only once both FIFOs
  // are full, so holding against it can stop the station. The other beam's block is that of its pixel
  // waiting in stage 1, else that of its next pixel.
  assign block_gap = column[12:6] - (other_valid ? other_block : x_position[other][17:11]);
  assign hold = line_active[other] && credit[other] != '0 && !block_gap[6] && block_gap > 7'd1;

  assign step = running && enable && line_active[phase] && !entry_full && credit[phase] != '0 && !hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_active <= '0;
      pixel_index <= '0;
    end else if (!running || !enable) begin
      line_active <= '0;
      pixel_index <= '0;
    end else if (pair_ready) begin
      line_active <= 2'b11;
      pixel_index <= '0;
    end else if (step) begin
      pixel_index[phase] <= index + 1'b1;
      if (index == line_last)
        line_active[phase] <= 1'b0;
    end

  // credits: FIFO depth less entries held less codes in flight
  for (genvar b = 0; b < 2; b++) begin : g_credit
    logic taken;

    assign taken = step && phase == 1'(b);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        credit[b] <= CREDIT_W'(BEAM_FIFO_DEPTH);
      else if (page_begin)
        credit[b] <= CREDIT_W'(BEAM_FIFO_DEPTH);
      else if (taken && !fifo_release[b])
        credit[b] <= credit[b] - 1'b1;
      else if (fifo_release[b] && !taken)
        credit[b] <= credit[b] + 1'b1;
  end

  // each beam's codes launched and not yet sent, the pixels ahead of its next launch at the modulator
  for (genvar b = 0; b < 2; b++) begin : g_behind
    assign beam_behind[b] = 8'(BEAM_FIFO_DEPTH) - 8'(credit[b]);
  end

  // stage 1 entry
  assign launch_pair_odd = row[12:1];
  assign launch_pair_even = row[12:1] + 12'(row[0]);
  assign launch_odd_row = row[0];
  assign launch_block = column[12:6];
  assign launch_word = column[5:0];
  assign launch_fx = x_position[phase][4:0];
  assign launch_fy = y_position[phase][4:0];
  assign launch_line_start = index == '0;
  assign launch_commit_mark = pair_marked && index == '0;
  assign launch_x_mod16 = index[3:0];
  assign launch_line_mod16 = {pair_count, phase};

  // Prefetch of the next block only where the rest of the line reaches it: with slope dx at least
  // 1, 15/16 or 1/2, the remaining pixels must cover the distance d, 9d/8 + 1 or 2d.
  logic [7:0]  slope;
  logic [12:0] remaining;
  logic [6:0]  distance;
  logic        slope_one;
  logic        slope_most;
  logic        slope_half;
  logic        reaches;

  assign slope = x_slope[phase][14:7];
  assign remaining = line_last - index;
  assign distance = 7'd64 - 7'(column[5:0]);
  assign slope_one = !slope[7] && slope[6:4] != '0;
  assign slope_most = !slope[7] && (slope[6:4] != '0 || slope[3:0] == 4'hF);
  assign slope_half = !slope[7] && (slope[6:4] != '0 || slope[3]);
  assign reaches = (slope_one && remaining >= 13'(distance))
                || (slope_most && remaining >= 13'(distance) + 13'(distance[6:3]) + 13'd1)
                || (slope_half && remaining >= {5'b0, distance, 1'b0});

  // Row pairs from a block's entry to its exit, three at most, in the order in which the beam reaches
  // them: `pair` is the entry's row pair (the near end), and the prefetch steps from it down the
  // rows where they fall and up where they rise.
  typedef struct packed {
    logic [11:0] pair;
    logic [1:0]  count;
  } strips_t;

  function automatic strips_t block_strips(logic [12:0] entry_row, logic [12:0] exit_row, logic falling);
    logic [11:0] near_pair;
    logic [11:0] span;
    near_pair = falling ? entry_row[12:1] + 12'(entry_row[0]) : entry_row[12:1];
    span = falling ? near_pair - exit_row[12:1] : exit_row[12:1] + 12'(exit_row[0]) - near_pair;
    block_strips.pair = near_pair;
    block_strips.count = span > 12'd2 ? 2'd3 : 2'(span + 1'b1);
  endfunction

  // Next block at the present slope, from its entry 64 pixels on to its exit 128 pixels on. The
  // fractions only carry into the rows.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] entry_y;
  logic [17:0] exit_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] block_rise;
  strips_t     ahead;

  assign block_rise = {{3{y_slope[phase][14]}}, y_slope[phase]};
  assign entry_y = y_position[phase][17:0] + block_rise;
  assign exit_y = entry_y + block_rise;
  assign ahead = block_strips(entry_y[17:5], exit_y[17:5], y_slope[phase][14]);
  assign launch_prefetch_pair = ahead.pair;
  assign launch_prefetch_count = reaches ? ahead.count : 2'd0;
  assign launch_prefetch_down = y_slope[phase][14];

  // Pixels from this one to the first that the prefetch that it arms serves: the next block's first
  // at dx 1, or else the next line's first, at most 64 on.
  assign launch_lead = reaches ? distance : remaining < 13'd64 ? 7'(remaining) + 7'd1 : 7'd64;

  // First block of the next line of the beam looked up now, from its start to 64 pixels on at the
  // present slope, which the prefetch takes in place of a block past the line's end. The line
  // registers give that start only outside a line pair start. An entry left over from the previous
  // line gets none once its beam waits at pixel 0 of a new line, because the registers have moved
  // on to the line after. No prefetch with dx below 1/2.
  logic        other_half;
  logic        next_known;
  logic [17:0] next_rise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] next_end_y;
  /* verilator lint_on UNUSEDSIGNAL */
  strips_t     first;

  assign other_half = !x_slope[other][14] && x_slope[other][13:10] != '0;
  assign next_known = !pair_busy && !(line_active[other] && pixel_index[other] == '0) && other_half;
  assign next_rise = {{3{y_slope[other][14]}}, y_slope[other]};
  assign next_end_y = y_next_start[other][17:0] + next_rise;
  assign first = block_strips(y_next_start[other][17:5], next_end_y[17:5], y_slope[other][14]);
  assign next_line_block = x_next_start[other][17:11];
  assign next_line_pair = first.pair;
  assign next_line_count = next_known ? first.count : 2'd0;
  assign next_line_down = y_slope[other][14];

  // credits keep every beam FIFO within its depth
  assert property (@(posedge clk) !(step && credit[phase] == '0))
    else $error("launch without credit");
  assert property (@(posedge clk) !(fifo_release[0] && credit[0] == CREDIT_W'(BEAM_FIFO_DEPTH) && running))
    else $error("beam 0 credit above the FIFO depth");
  assert property (@(posedge clk) !(fifo_release[1] && credit[1] == CREDIT_W'(BEAM_FIFO_DEPTH) && running))
    else $error("beam 1 credit above the FIFO depth");

endmodule

module facet_modulator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              active,
  input  logic              page_start,
  input  logic [12:0]       staged_line_last,
  input  logic [2:0]        staged_facets,
  input  logic [15:0]       staged_holdoff,
  input  logic [7:0][15:0]  staged_delay,
  input  logic              commit_applied,
  output logic              commit_blocked,

  input  logic [1:0][3:0]   fifo_head,
  input  logic [1:0]        fifo_empty,
  input  logic [1:0]        fifo_full,
  output logic [1:0]        fifo_read,
  output logic [1:0]        fifo_release,

  input  logic              beam_detect,
  output logic              pixel_clock,
  output logic [3:0]        pixel_data,

  output logic [1:0]        underrun_event,
  output logic [15:0]       underrun_count0,
  output logic [15:0]       underrun_count1
);

  typedef enum logic [1:0] {
    IDLE,
    DELAY,
    LINE
  } line_state_t;

  typedef struct packed {
    logic [12:0]      line_last;
    logic [2:0]       facets;
    logic [15:0]      holdoff;
    logic [7:0][15:0] delay;
  } timing_t;

  localparam timing_t TIMING_RESET = '{line_last: '0, facets: '0, holdoff: '0, delay: {8{16'd8}}};
  localparam int MARK = 3;
  localparam int LINE_START = 2;

  line_state_t      state;
  logic [15:0]      delay_count;
  logic [4:0]       phase;
  logic [12:0]      pixel_index;
  logic [15:0]      holdoff_count;
  logic [2:0]       facet;
  logic             first_edge;

  timing_t          staged;
  timing_t          pending;
  timing_t          current;
  logic             pending_clock;
  logic             current_clock;
  logic             pending_valid;
  logic             mark_passed;
  logic             applied_mark_queued;

  logic             beam_detect_sync;
  logic             beam_detect_previous;
  logic             beam_detect_rise;
  logic             edge_accept;
  logic             head_marked;
  logic             mark_removed;
  logic             apply_commit;
  logic [2:0]       next_facets;
  logic [15:0]      next_delay;
  logic [15:0]      next_holdoff;
  logic [15:0]      start_count;

  logic             first_pixel_edge;
  logic             last_phase;
  logic             line_done;
  logic             pixel_edge;
  logic             last_pixel_edge;
  logic             line_end;
  logic             in_line;
  logic [1:0][1:0]  beam_code;
  logic [1:0]       miss;
  logic [1:0][15:0] underrun_count;

  // beam detect
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_beam_detect_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(beam_detect),
    .q(beam_detect_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beam_detect_previous <= 1'b0;
    else
      beam_detect_previous <= beam_detect_sync;

  assign beam_detect_rise = beam_detect_sync && !beam_detect_previous;

  // edge acceptance and commit
  assign edge_accept = active && beam_detect_rise && state == IDLE && holdoff_count == '0
                       && (!first_edge || fifo_full == 2'b11);
  assign head_marked = !fifo_empty[0] && fifo_head[0][MARK];
  assign mark_removed = fifo_read[0] && fifo_head[0][MARK];
  assign apply_commit = edge_accept && pending_valid && (head_marked || mark_passed);

  assign next_facets = apply_commit ? pending.facets : current.facets;
  assign next_delay = apply_commit ? pending.delay[facet] : current.delay[facet];
  assign next_holdoff = apply_commit ? pending.holdoff : current.holdoff;

  // Pixel 0 is driven D - 6 cycles after the accepting edge (s + 2), so the count starts at D - 7.
  // D below 8 is taken as 8.
  assign start_count = next_delay < 16'd8 ? 16'd1 : next_delay - 16'd7;

  assign commit_blocked = pending_valid;

  // line timing
  assign first_pixel_edge = state == DELAY && delay_count == '0;
  assign last_phase = state == LINE && phase == 5'd17;
  assign line_done = pixel_index == current.line_last;
  assign pixel_edge = first_pixel_edge || (last_phase && !line_done);
  assign last_pixel_edge = first_pixel_edge ? current.line_last == '0
                                            : last_phase && pixel_index + 13'd1 == current.line_last;
  assign line_end = last_phase && line_done;
  assign in_line = state == LINE && !line_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      delay_count <= '0;
      phase <= '0;
      pixel_index <= '0;
    end else if (!active) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (edge_accept) begin
            state <= DELAY;
            delay_count <= start_count;
          end
        end
        DELAY: begin
          if (delay_count == '0) begin
            state <= LINE;
            phase <= '0;
            pixel_index <= '0;
          end else begin
            delay_count <= delay_count - 1'b1;
          end
        end
        LINE: begin
          if (phase == 5'd17) begin
            phase <= '0;
            if (line_done)
              state <= IDLE;
            else
              pixel_index <= pixel_index + 1'b1;
          end else begin
            phase <= phase + 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end

  // holdoff, facet counter and page state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      holdoff_count <= '0;
    else if (!active)
      holdoff_count <= '0;
    else if (edge_accept)
      holdoff_count <= next_holdoff;
    else if (holdoff_count != '0)
      holdoff_count <= holdoff_count - 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      facet <= '0;
      first_edge <= 1'b1;
    end else if (page_start) begin
      facet <= '0;
      first_edge <= 1'b1;
    end else if (edge_accept) begin
      facet <= facet >= next_facets ? 3'd0 : facet + 1'b1;
      first_edge <= 1'b0;
    end

  // Timing values, current and waiting for a commit, are loaded through clock gates, which also open
  // while the reset is low so that every simulator clears them.
  assign staged = '{
    line_last: staged_line_last,
    facets: staged_facets,
    holdoff: staged_holdoff,
    delay: staged_delay
  };

  clock_gate u_gate_pending (
    .clk(clk),
    .enable(!rst_n || commit_applied),
    .test_enable(scan_en),
    .gated_clk(pending_clock)
  );

  clock_gate u_gate_current (
    .clk(clk),
    .enable(!rst_n || page_start || apply_commit),
    .test_enable(scan_en),
    .gated_clk(current_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n)
    if (!rst_n)
      pending <= TIMING_RESET;
    else
      pending <= staged;

  always_ff @(posedge current_clock or negedge rst_n)
    if (!rst_n)
      current <= TIMING_RESET;
    else
      current <= page_start ? staged : pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (page_start)
      pending_valid <= 1'b0;
    else if (commit_applied)
      pending_valid <= 1'b1;
    else if (apply_commit)
      pending_valid <= 1'b0;

  // A marked entry that leaves beam 0 before an accepted edge has seen it at the head defers the
  // commit to the next accepted edge. The entry that was seen stays queued until pixel 0 and must
  // not defer a later commit.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mark_passed <= 1'b0;
      applied_mark_queued <= 1'b0;
    end else if (page_start) begin
      mark_passed <= 1'b0;
      applied_mark_queued <= 1'b0;
    end else begin
      if (apply_commit)
        mark_passed <= 1'b0;
      else if (mark_removed && pending_valid && !applied_mark_queued)
        mark_passed <= 1'b1;
      if (apply_commit && head_marked && !mark_removed)
        applied_mark_queued <= 1'b1;
      else if (mark_removed)
        applied_mark_queued <= 1'b0;
    end

  // per beam fifo rules
  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic [15:0] due;
    logic [12:0] skip;
    logic        head_valid;
    logic        head_line_start;
    logic        start_due;
    logic        earlier_due;
    logic        drop_earlier;
    logic        drop_late;
    logic        send;
    logic        start_read;

    // due counts the line starts still owed up to the current line's own, skip the current line's
    // slots whose entries are still to come
    assign head_valid = !fifo_empty[b];
    assign head_line_start = fifo_head[b][LINE_START];
    assign start_due = due != '0;
    assign earlier_due = due > 16'd1;

    assign drop_earlier = active && head_valid && (head_line_start ? earlier_due : start_due);
    assign drop_late = active && head_valid && (head_line_start ? due == 16'd1 && in_line
                                                                : !start_due && skip != '0);
    assign send = active && pixel_edge && head_valid
                  && (first_pixel_edge ? head_line_start && due == 16'd1
                                       : !head_line_start && !start_due && skip == '0);
    assign miss[b] = active && pixel_edge && !send;
    assign start_read = fifo_read[b] && head_line_start;
    assign fifo_read[b] = drop_earlier || drop_late || send;
    assign beam_code[b] = send ? fifo_head[b][1:0] : 2'b00;

    // Due saturates rather than wraps: a wrap would realign the FIFO to the wrong line.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        due <= 16'd1;
      else if (page_start)
        due <= 16'd1;
      else if (last_pixel_edge && !start_read && due != '1)
        due <= due + 1'b1;
      else if (start_read && !last_pixel_edge)
        due <= due - 1'b1;

    // skip never passes LINE_LAST, so it needs no saturation
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        skip <= '0;
      else if (page_start || last_pixel_edge)
        skip <= '0;
      else if (miss[b] && !drop_late)
        skip <= skip + 1'b1;
      else if (drop_late && !miss[b])
        skip <= skip - 1'b1;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        underrun_count[b] <= '0;
      else if (miss[b] && underrun_count[b] != '1)
        underrun_count[b] <= underrun_count[b] + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      underrun_event <= '0;
      fifo_release <= '0;
    end else begin
      underrun_event <= miss;
      fifo_release <= fifo_read;
    end

  assign underrun_count0 = underrun_count[0];
  assign underrun_count1 = underrun_count[1];

  // laser outputs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pixel_clock <= 1'b0;
      pixel_data <= '0;
    end else if (!active) begin
      pixel_clock <= 1'b0;
      pixel_data <= '0;
    end else begin
      if (pixel_edge)
        pixel_data <= {beam_code[1], beam_code[0]};
      else if (line_end)
        pixel_data <= '0;
      if (state == LINE && phase == 5'd8)
        pixel_clock <= 1'b1;
      else if (last_phase)
        pixel_clock <= 1'b0;
    end

endmodule

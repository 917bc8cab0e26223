module station
  import soroti_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              reg_write,
  input  logic [7:0]        reg_address,
  input  logic [15:0]       reg_data,
  input  logic              screen_write,
  input  logic [7:0]        screen_position,
  input  logic [23:0]       screen_data,

  input  logic              fill_header,
  input  logic [1:0]        fill_station,
  input  logic [2:0]        fill_slot,
  input  logic [11:0]       fill_row_pair,
  input  logic [6:0]        fill_col_block,
  input  logic              fill_word_valid,
  input  logic [15:0]       fill_word,

  output logic              request_valid,
  output logic [2:0]        request_slot,
  output logic [11:0]       request_row_pair,
  output logic [6:0]        request_col_block,
  input  logic              request_taken,
  input  logic [8:0]        queue_ticket,
  output logic [8:0]        request_ticket,

  input  logic              bist_enable,
  input  logic              bist_band_men,
  input  logic              bist_band_wen,
  input  logic              bist_band_ren,
  input  logic [8:0]        bist_band_addr,
  input  logic [15:0]       bist_band_din,
  input  logic              bist_screen_men,
  input  logic              bist_screen_wen,
  input  logic              bist_screen_ren,
  input  logic [7:0]        bist_screen_addr,
  input  logic [31:0]       bist_screen_din,
  output logic [15:0]       bank0_read_data,
  output logic [15:0]       bank1_read_data,
  output logic [31:0]       screen_read_data,
  input  logic              bist_clear,

  output logic              enabled,
  output logic              fill_outstanding,
  output logic              fill_dropped_event,
  output logic              enable_refused_event,
  output logic              screen_refused_event,
  output logic [1:0]        underrun_event,
  output logic [15:0]       underrun_count0,
  output logic [15:0]       underrun_count1,
  output logic [7:0]        fill_dropped_count,
  output logic [3:0]        state,

  input  logic              beam_detect,
  output logic              pixel_clock,
  output logic [3:0]        pixel_data
);

  logic              page_start;
  logic              page_start_done;
  logic              page_active;
  logic              page_waiting;
  logic              commit_request;
  logic              commit_applied;
  logic              commit_blocked;
  logic              commit_waiting;
  logic              screen_accept;
  logic              screen_loaded;
  logic [12:0]       staged_line_last;
  logic [2:0]        staged_facets;
  logic [15:0]       staged_holdoff;
  logic [7:0][15:0]  staged_delay;
  logic [15:0][63:0] staged_displacement;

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

  logic              launch_valid;
  logic              gray_valid;
  logic [2:0]        gray_tag;
  logic [7:0]        gray;
  logic              code_valid;
  logic [2:0]        code_tag;
  logic [1:0]        code;

  logic [1:0]        fifo_write;
  logic [1:0][3:0]   fifo_head;
  logic [1:0]        fifo_empty;
  logic [1:0]        fifo_full;
  logic [1:0]        fifo_read;
  logic [1:0]        fifo_release;

  // registers
  station_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_data(reg_data),
    .screen_write(screen_write),
    .screen_position(screen_position),
    .bist_clear(bist_clear),
    .page_start_done(page_start_done),
    .commit_applied(commit_applied),
    .commit_blocked(commit_blocked),
    .enable(enabled),
    .page_start(page_start),
    .page_active(page_active),
    .page_waiting(page_waiting),
    .commit_request(commit_request),
    .commit_waiting(commit_waiting),
    .screen_accept(screen_accept),
    .screen_loaded(screen_loaded),
    .enable_refused_event(enable_refused_event),
    .screen_refused_event(screen_refused_event),
    .staged_line_last(staged_line_last),
    .staged_facets(staged_facets),
    .staged_holdoff(staged_holdoff),
    .staged_delay(staged_delay),
    .staged_displacement(staged_displacement)
  );

  assign state = {commit_waiting, page_waiting, screen_loaded, enabled};

  // displacement engine and band cache
  station_front #(
    .STATION(STATION)
  ) u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .page_start(page_start),
    .enable(enabled),
    .commit_request(commit_request),
    .staged_line_last(staged_line_last),
    .staged_displacement(staged_displacement),
    .page_start_done(page_start_done),
    .commit_applied(commit_applied),
    .commit_blocked(commit_blocked),
    .fifo_release(fifo_release),
    .fill_header(fill_header),
    .fill_station(fill_station),
    .fill_slot(fill_slot),
    .fill_row_pair(fill_row_pair),
    .fill_col_block(fill_col_block),
    .fill_word_valid(fill_word_valid),
    .fill_word(fill_word),
    .request_valid(request_valid),
    .request_slot(request_slot),
    .request_row_pair(request_row_pair),
    .request_col_block(request_col_block),
    .request_taken(request_taken),
    .queue_ticket(queue_ticket),
    .request_ticket(request_ticket),
    .bist_enable(bist_enable),
    .bist_band_men(bist_band_men),
    .bist_band_wen(bist_band_wen),
    .bist_band_ren(bist_band_ren),
    .bist_band_addr(bist_band_addr),
    .bist_band_din(bist_band_din),
    .bank0_read_data(bank0_read_data),
    .bank1_read_data(bank1_read_data),
    .bist_clear(bist_clear),
    .fill_outstanding(fill_outstanding),
    .fill_dropped_event(fill_dropped_event),
    .fill_dropped_count(fill_dropped_count),
    .pixel_valid(pixel_valid),
    .pixel_beam(pixel_beam),
    .pixel_line_start(pixel_line_start),
    .pixel_commit_mark(pixel_commit_mark),
    .pixel_bank0_word(pixel_bank0_word),
    .pixel_bank1_word(pixel_bank1_word),
    .pixel_odd_row(pixel_odd_row),
    .pixel_fx(pixel_fx),
    .pixel_fy(pixel_fy),
    .pixel_x_mod16(pixel_x_mod16),
    .pixel_line_mod16(pixel_line_mod16)
  );

  // Pixels that left the front end before a disable are dropped here, so that a quick re-enable
  // never sees codes of the old page.
  assign launch_valid = pixel_valid && page_active;

  // stages 3 and 4
  interpolator #(
    .TAG_W(3)
  ) u_interpolator (
    .clk(clk),
    .rst_n(rst_n),
    .flush(!page_active),
    .in_valid(launch_valid),
    .in_tag({pixel_commit_mark, pixel_line_start, pixel_beam}),
    .bank0_word(pixel_bank0_word),
    .bank1_word(pixel_bank1_word),
    .odd_row(pixel_odd_row),
    .fx(pixel_fx),
    .fy(pixel_fy),
    .out_valid(gray_valid),
    .out_tag(gray_tag),
    .gray(gray)
  );

  // screen read from stage 2, compare at stage 5
  halftone #(
    .TAG_W(3)
  ) u_halftone (
    .clk(clk),
    .rst_n(rst_n),
    .flush(!page_active),
    .screen_write(screen_accept),
    .screen_position(screen_position),
    .screen_data(screen_data),
    .read_valid(launch_valid),
    .read_position({pixel_line_mod16, pixel_x_mod16}),
    .gray_valid(gray_valid),
    .gray_tag(gray_tag),
    .gray(gray),
    .code_valid(code_valid),
    .code_tag(code_tag),
    .code(code),
    .bist_enable(bist_enable),
    .bist_men(bist_screen_men),
    .bist_wen(bist_screen_wen),
    .bist_ren(bist_screen_ren),
    .bist_addr(bist_screen_addr),
    .bist_din(bist_screen_din),
    .screen_read_data(screen_read_data)
  );

  // stage 6: beam fifos
  assign fifo_write[0] = code_valid && page_active && !code_tag[0];
  assign fifo_write[1] = code_valid && page_active && code_tag[0];

  for (genvar b = 0; b < 2; b++) begin : g_fifo
    beam_fifo #(
      .DEPTH(BEAM_FIFO_DEPTH),
      .WIDTH(4)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .clear(page_start_done),
      .write(fifo_write[b]),
      .write_data({code_tag[2:1], code}),
      .read(fifo_read[b]),
      .head(fifo_head[b]),
      .empty(fifo_empty[b]),
      .full(fifo_full[b])
    );
  end

  // laser port
  facet_modulator u_modulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(page_active),
    .page_start(page_start_done),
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

endmodule

module station_front #(
  parameter int STATION = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              page_start,
  input  logic              enable,
  input  logic              commit_request,
  input  logic [12:0]       staged_line_last,
  input  logic [15:0][63:0] staged_displacement,
  output logic              page_start_done,
  output logic              commit_applied,
  input  logic              commit_blocked,

  input  logic [1:0]        fifo_release,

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
  output logic [15:0]       bank0_read_data,
  output logic [15:0]       bank1_read_data,

  input  logic              bist_clear,
  output logic              fill_outstanding,
  output logic              fill_dropped_event,
  output logic [7:0]        fill_dropped_count,

  output logic              pixel_valid,
  output logic              pixel_beam,
  output logic              pixel_line_start,
  output logic              pixel_commit_mark,
  output logic [15:0]       pixel_bank0_word,
  output logic [15:0]       pixel_bank1_word,
  output logic              pixel_odd_row,
  output logic [4:0]        pixel_fx,
  output logic [4:0]        pixel_fy,
  output logic [3:0]        pixel_x_mod16,
  output logic [3:0]        pixel_line_mod16
);

  logic             load_staged;
  logic             start_pair;
  logic             pair_ready;
  logic             pair_busy;
  logic             phase;
  logic             step;
  logic [1:0][18:0] x_position;
  logic [1:0][18:0] y_position;
  logic [1:0][14:0] x_slope;
  logic [1:0][14:0] y_slope;
  logic [1:0][18:0] x_next_start;
  logic [1:0][18:0] y_next_start;

  logic             fill_pending;
  logic             entry_full;
  logic             other_valid;
  logic [6:0]       other_block;
  logic             tag_clear;
  logic             lookup_enable;

  logic [11:0]      launch_pair_even;
  logic [11:0]      launch_pair_odd;
  logic             launch_odd_row;
  logic [6:0]       launch_block;
  logic [5:0]       launch_word;
  logic [4:0]       launch_fx;
  logic [4:0]       launch_fy;
  logic             launch_line_start;
  logic             launch_commit_mark;
  logic [3:0]       launch_x_mod16;
  logic [3:0]       launch_line_mod16;
  logic [11:0]      launch_prefetch_pair;
  logic [1:0]       launch_prefetch_count;
  logic             launch_prefetch_down;
  logic [6:0]       launch_lead;
  logic [1:0][7:0]  beam_behind;
  logic [6:0]       next_line_block;
  logic [11:0]      next_line_pair;
  logic [1:0]       next_line_count;
  logic             next_line_down;

  // stage 0: page and line pair control, credits, beam turns
  beam_launch u_launch (
    .clk               (clk),
    .rst_n             (rst_n),
    .page_start        (page_start),
    .enable            (enable),
    .commit_request    (commit_request),
    .commit_blocked    (commit_blocked),
    .staged_line_last  (staged_line_last),
    .page_start_done   (page_start_done),
    .commit_applied    (commit_applied),
    .fifo_release      (fifo_release),
    .load_staged       (load_staged),
    .start_pair        (start_pair),
    .pair_ready        (pair_ready),
    .pair_busy         (pair_busy),
    .phase             (phase),
    .step              (step),
    .x_position        (x_position),
    .y_position        (y_position),
    .x_slope           (x_slope),
    .y_slope           (y_slope),
    .x_next_start      (x_next_start),
    .y_next_start      (y_next_start),
    .fill_pending      (fill_pending),
    .entry_full        (entry_full),
    .other_valid       (other_valid),
    .other_block       (other_block),
    .cache_clear       (tag_clear),
    .lookup_enable     (lookup_enable),
    .launch_pair_even   (launch_pair_even),
    .launch_pair_odd    (launch_pair_odd),
    .launch_odd_row     (launch_odd_row),
    .launch_block       (launch_block),
    .launch_word        (launch_word),
    .launch_fx          (launch_fx),
    .launch_fy          (launch_fy),
    .launch_line_start  (launch_line_start),
    .launch_commit_mark (launch_commit_mark),
    .launch_x_mod16     (launch_x_mod16),
    .launch_line_mod16  (launch_line_mod16),
    .launch_prefetch_pair (launch_prefetch_pair),
    .launch_prefetch_count (launch_prefetch_count),
    .launch_prefetch_down (launch_prefetch_down),
    .launch_lead       (launch_lead),
    .beam_behind       (beam_behind),
    .next_line_block   (next_line_block),
    .next_line_pair    (next_line_pair),
    .next_line_count   (next_line_count),
    .next_line_down    (next_line_down)
  );

  displacement_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .staged_displacement (staged_displacement),
    .load_staged         (load_staged),
    .start_pair          (start_pair),
    .pair_ready          (pair_ready),
    .pair_busy           (pair_busy),
    .phase               (phase),
    .step                (step),
    .x_position          (x_position),
    .y_position          (y_position),
    .x_slope             (x_slope),
    .y_slope             (y_slope),
    .x_next_start        (x_next_start),
    .y_next_start        (y_next_start)
  );

  // stages 1 and 2
  band_cache #(
    .STATION(STATION)
  ) u_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .lookup_enable      (lookup_enable),
    .tag_clear          (tag_clear),
    .bist_clear         (bist_clear),
    .launch              (step),
    .launch_pair_even    (launch_pair_even),
    .launch_pair_odd     (launch_pair_odd),
    .launch_odd_row      (launch_odd_row),
    .launch_block        (launch_block),
    .launch_word         (launch_word),
    .launch_fx           (launch_fx),
    .launch_fy           (launch_fy),
    .launch_line_start   (launch_line_start),
    .launch_commit_mark  (launch_commit_mark),
    .launch_x_mod16      (launch_x_mod16),
    .launch_line_mod16   (launch_line_mod16),
    .launch_prefetch_pair (launch_prefetch_pair),
    .launch_prefetch_count (launch_prefetch_count),
    .launch_prefetch_down (launch_prefetch_down),
    .launch_lead          (launch_lead),
    .beam_behind          (beam_behind),
    .next_line_block     (next_line_block),
    .next_line_pair      (next_line_pair),
    .next_line_count     (next_line_count),
    .next_line_down      (next_line_down),
    .entry_full         (entry_full),
    .other_valid        (other_valid),
    .other_block        (other_block),
    .fill_header        (fill_header),
    .fill_station       (fill_station),
    .fill_slot          (fill_slot),
    .fill_row_pair      (fill_row_pair),
    .fill_col_block     (fill_col_block),
    .fill_word_valid    (fill_word_valid),
    .fill_word          (fill_word),
    .request_valid      (request_valid),
    .request_slot       (request_slot),
    .request_row_pair   (request_row_pair),
    .request_col_block  (request_col_block),
    .request_taken      (request_taken),
    .queue_ticket       (queue_ticket),
    .request_ticket     (request_ticket),
    .bist_enable        (bist_enable),
    .bist_band_men      (bist_band_men),
    .bist_band_wen      (bist_band_wen),
    .bist_band_ren      (bist_band_ren),
    .bist_band_addr     (bist_band_addr),
    .bist_band_din      (bist_band_din),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_data    (bank1_read_data),
    .fill_pending       (fill_pending),
    .fill_dropped_event (fill_dropped_event),
    .fill_dropped_count (fill_dropped_count),
    .pixel_valid        (pixel_valid),
    .pixel_beam         (pixel_beam),
    .pixel_line_start   (pixel_line_start),
    .pixel_commit_mark  (pixel_commit_mark),
    .pixel_odd_row      (pixel_odd_row),
    .pixel_fx           (pixel_fx),
    .pixel_fy           (pixel_fy),
    .pixel_x_mod16      (pixel_x_mod16),
    .pixel_line_mod16   (pixel_line_mod16)
  );

  assign fill_outstanding = fill_pending;
  assign pixel_bank0_word = bank0_read_data;
  assign pixel_bank1_word = bank1_read_data;

endmodule

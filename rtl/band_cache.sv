module band_cache #(
  parameter int STATION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        phase,
  input  logic        lookup_enable,
  input  logic        tag_clear,
  input  logic        bist_clear,

  input  logic        launch,
  input  logic [11:0] launch_pair_even,
  input  logic [11:0] launch_pair_odd,
  input  logic        launch_odd_row,
  input  logic [6:0]  launch_block,
  input  logic [5:0]  launch_word,
  input  logic [4:0]  launch_fx,
  input  logic [4:0]  launch_fy,
  input  logic        launch_line_start,
  input  logic        launch_commit_mark,
  input  logic [3:0]  launch_x_mod16,
  input  logic [3:0]  launch_line_mod16,
  input  logic [11:0] launch_prefetch_pair,
  input  logic [1:0]  launch_prefetch_count,
  input  logic        launch_prefetch_down,
  input  logic [6:0]  launch_lead,
  input  logic [1:0][7:0] beam_behind,
  input  logic [6:0]  next_line_block,
  input  logic [11:0] next_line_pair,
  input  logic [1:0]  next_line_count,
  input  logic        next_line_down,
  output logic        entry_full,
  output logic        other_valid,
  output logic [6:0]  other_block,

  input  logic        fill_header,
  input  logic [1:0]  fill_station,
  input  logic [2:0]  fill_slot,
  input  logic [11:0] fill_row_pair,
  input  logic [6:0]  fill_col_block,
  input  logic        fill_word_valid,
  input  logic [15:0] fill_word,

  output logic        request_valid,
  output logic [2:0]  request_slot,
  output logic [11:0] request_row_pair,
  output logic [6:0]  request_col_block,
  input  logic        request_taken,
  input  logic [8:0]  queue_ticket,
  output logic [8:0]  request_ticket,

  input  logic        bist_enable,
  input  logic        bist_band_men,
  input  logic        bist_band_wen,
  input  logic        bist_band_ren,
  input  logic [8:0]  bist_band_addr,
  input  logic [15:0] bist_band_din,
  output logic [15:0] bank0_read_data,
  output logic [15:0] bank1_read_data,

  output logic        fill_pending,
  output logic        fill_dropped_event,
  output logic [7:0]  fill_dropped_count,

  output logic        pixel_valid,
  output logic        pixel_beam,
  output logic        pixel_line_start,
  output logic        pixel_commit_mark,
  output logic        pixel_odd_row,
  output logic [4:0]  pixel_fx,
  output logic [4:0]  pixel_fy,
  output logic [3:0]  pixel_x_mod16,
  output logic [3:0]  pixel_line_mod16
);

  logic             clear;
  logic [7:0]       tag_valid;
  logic [7:0]       tag_pending;
  logic [7:0][11:0] tag_pair;
  logic [7:0][6:0]  tag_block;
  logic [1:0][7:0]  in_use;
  logic             trailing_valid;
  logic [6:0]       trailing_block;
  logic [6:0]       entering_block;
  logic             entering_line;

  logic             use_update;
  logic             use_beam;
  logic             use_clear;
  logic [7:0]       use_set;
  logic             victim_found;
  logic [2:0]       victim_slot;
  logic             demand_want;
  logic [11:0]      demand_pair;
  logic [6:0]       demand_block;
  logic             prefetch_want;
  logic [11:0]      prefetch_pair;
  logic [6:0]       prefetch_block;
  logic [8:0]       prefetch_due;
  logic             allocate;
  logic [11:0]      allocate_pair;
  logic [6:0]       allocate_block;

  logic             prefetch_arm;
  logic [2:0]       prefetch_arm_count;
  logic [11:0]      prefetch_arm_pair;
  logic             prefetch_arm_down;
  logic [6:0]       prefetch_arm_block;
  logic [6:0]       prefetch_arm_lead;

  logic             bank_read;
  logic [8:0]       lookup_address0;
  logic [8:0]       lookup_address1;
  logic             fill_write;
  logic [8:0]       fill_address;
  logic [15:0]      fill_data0;
  logic [15:0]      fill_data1;
  logic             fill_done;
  logic [2:0]       fill_done_slot;

  assign clear = tag_clear || bist_clear;

  cache_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .allocate        (allocate),
    .allocate_slot   (victim_slot),
    .allocate_pair   (allocate_pair),
    .allocate_block  (allocate_block),
    .allocate_demand (demand_want),
    .use_update      (use_update),
    .use_beam        (use_beam),
    .use_clear       (use_clear),
    .use_set         (use_set),
    .fill_done       (fill_done),
    .fill_slot       (fill_done_slot),
    .valid           (tag_valid),
    .pending         (tag_pending),
    .pair            (tag_pair),
    .block           (tag_block),
    .in_use          (in_use)
  );

  // the lookup and the prefetch read their own copies of phase, equal to it on every cycle
  logic        phase_lookup;
  logic        phase_prefetch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_lookup <= 1'b0;
      phase_prefetch <= 1'b0;
    end else begin
      phase_lookup <= !phase;
      phase_prefetch <= !phase;
    end

  cache_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .phase                 (phase_lookup),
    .lookup_enable         (lookup_enable),
    .fill_write            (fill_write),
    .launch                 (launch),
    .launch_pair_even       (launch_pair_even),
    .launch_pair_odd        (launch_pair_odd),
    .launch_odd_row         (launch_odd_row),
    .launch_block           (launch_block),
    .launch_word            (launch_word),
    .launch_fx              (launch_fx),
    .launch_fy              (launch_fy),
    .launch_line_start      (launch_line_start),
    .launch_commit_mark     (launch_commit_mark),
    .launch_x_mod16         (launch_x_mod16),
    .launch_line_mod16      (launch_line_mod16),
    .launch_prefetch_pair   (launch_prefetch_pair),
    .launch_prefetch_count  (launch_prefetch_count),
    .launch_prefetch_down   (launch_prefetch_down),
    .launch_lead            (launch_lead),
    .next_line_block        (next_line_block),
    .next_line_pair         (next_line_pair),
    .next_line_count        (next_line_count),
    .next_line_down         (next_line_down),
    .entry_full            (entry_full),
    .other_valid           (other_valid),
    .other_block           (other_block),
    .tag_valid             (tag_valid),
    .tag_pending           (tag_pending),
    .tag_pair              (tag_pair),
    .tag_block             (tag_block),
    .use_update            (use_update),
    .use_beam              (use_beam),
    .use_clear             (use_clear),
    .use_set               (use_set),
    .allocate_want         (demand_want),
    .allocate_pair         (demand_pair),
    .allocate_block        (demand_block),
    .prefetch_arm          (prefetch_arm),
    .prefetch_arm_count    (prefetch_arm_count),
    .prefetch_arm_pair     (prefetch_arm_pair),
    .prefetch_arm_down     (prefetch_arm_down),
    .prefetch_arm_block    (prefetch_arm_block),
    .prefetch_arm_lead     (prefetch_arm_lead),
    .trailing_valid        (trailing_valid),
    .trailing_block        (trailing_block),
    .entering_block        (entering_block),
    .entering_line         (entering_line),
    .bank_read             (bank_read),
    .bank0_address         (lookup_address0),
    .bank1_address         (lookup_address1),
    .pixel_valid           (pixel_valid),
    .pixel_beam            (pixel_beam),
    .pixel_line_start      (pixel_line_start),
    .pixel_commit_mark     (pixel_commit_mark),
    .pixel_odd_row         (pixel_odd_row),
    .pixel_fx              (pixel_fx),
    .pixel_fy              (pixel_fy),
    .pixel_x_mod16         (pixel_x_mod16),
    .pixel_line_mod16      (pixel_line_mod16)
  );

  // victim choice, kept apart from the lookup
  cache_victim u_victim (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .demand         (demand_want),
    .valid          (tag_valid),
    .pending        (tag_pending),
    .in_use         (in_use),
    .lookup         (use_update),
    .lookup_beam    (use_beam),
    .lookup_strips  (use_set),
    .release_use    (use_clear),
    .entering       (prefetch_arm),
    .entering_block (entering_block),
    .entering_line  (entering_line),
    .block          (tag_block),
    .trailing_valid (trailing_valid),
    .trailing_block (trailing_block),
    .allocate       (allocate),
    .found          (victim_found),
    .slot           (victim_slot)
  );

  // Deadline tickets, in the request port's steps of 32 CLK cycles: a beam's pixel in stage 1 is due
  // at the modulator after the codes that the beam has launched before it, one every 18 cycles, so its
  // strips are due 18 x beam_behind cycles on (due_now). A prefetch's strips are due `lead` pixels
  // later, at the first pixel that needs them. Both take the next line to start as soon as the line
  // before ends, which a later beam detect only makes later.
  logic [1:0][8:0] due_now;
  logic [8:0]      arm_due;

  for (genvar b = 0; b < 2; b++) begin : g_due
    logic [12:0] ahead_cycles;

    assign ahead_cycles = {beam_behind[b], 4'b0} + {4'b0, beam_behind[b], 1'b0};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        due_now[b] <= '0;
      else
        due_now[b] <= queue_ticket + 9'(ahead_cycles[12:5]);
  end

  logic [10:0] lead_cycles;

  assign lead_cycles = {prefetch_arm_lead, 4'b0} + {3'b0, prefetch_arm_lead, 1'b0};
  assign arm_due = due_now[use_beam] + 9'(lead_cycles[10:5]);

  cache_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear || !lookup_enable),
    .phase          (phase_prefetch),
    .arm            (prefetch_arm),
    .arm_beam       (use_beam),
    .arm_count      (prefetch_arm_count),
    .arm_pair       (prefetch_arm_pair),
    .arm_down       (prefetch_arm_down),
    .arm_block      (prefetch_arm_block),
    .arm_due        (arm_due),
    .tag_valid      (tag_valid),
    .tag_pending    (tag_pending),
    .tag_pair       (tag_pair),
    .tag_block      (tag_block),
    .demand_want    (demand_want),
    .victim_found   (victim_found),
    .allocate_want  (prefetch_want),
    .allocate_pair  (prefetch_pair),
    .allocate_block (prefetch_block),
    .allocate_due   (prefetch_due)
  );

  // one slot a cycle, a demand miss before a prefetch
  assign allocate = (demand_want || prefetch_want) && victim_found;
  assign allocate_pair = demand_want ? demand_pair : prefetch_pair;
  assign allocate_block = demand_want ? demand_block : prefetch_block;

  fill_writer #(
    .STATION(STATION)
  ) u_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .fill_header        (fill_header),
    .fill_station       (fill_station),
    .fill_slot          (fill_slot),
    .fill_row_pair      (fill_row_pair),
    .fill_col_block     (fill_col_block),
    .fill_word_valid    (fill_word_valid),
    .fill_word          (fill_word),
    .tag_pending        (tag_pending),
    .tag_pair           (tag_pair),
    .tag_block          (tag_block),
    .bank_write         (fill_write),
    .bank_address       (fill_address),
    .bank0_data         (fill_data0),
    .bank1_data         (fill_data1),
    .fill_done          (fill_done),
    .fill_slot_done     (fill_done_slot),
    .fill_dropped_event (fill_dropped_event),
    .fill_dropped_count (fill_dropped_count)
  );

  // requests name the strip of a pending slot, which stays put until its fill
  logic [2:0] queue_slot;

  miss_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .push          (allocate),
    .push_slot     (victim_slot),
    .push_demand   (demand_want),
    .push_ticket_demand (due_now[use_beam]),
    .push_ticket_prefetch (prefetch_due),
    .pop           (request_taken),
    .request_valid (request_valid),
    .request_slot  (queue_slot),
    .request_ticket(request_ticket)
  );

  assign request_slot = queue_slot;
  assign request_row_pair = tag_pair[queue_slot];
  assign request_col_block = tag_block[queue_slot];
  assign fill_pending = tag_pending != '0;

  // banks: a fill write goes first and the lookup waits a cycle
  sram_512x16 u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (fill_write || bank_read),
    .wen         (fill_write),
    .ren         (!fill_write && bank_read),
    .addr        (fill_write ? fill_address : lookup_address0),
    .din         (fill_data0),
    .read_data   (bank0_read_data),
    .bist_enable (bist_enable),
    .bist_men    (bist_band_men),
    .bist_wen    (bist_band_wen),
    .bist_ren    (bist_band_ren),
    .bist_addr   (bist_band_addr),
    .bist_din    (bist_band_din)
  );

  sram_512x16 u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (fill_write || bank_read),
    .wen         (fill_write),
    .ren         (!fill_write && bank_read),
    .addr        (fill_write ? fill_address : lookup_address1),
    .din         (fill_data1),
    .read_data   (bank1_read_data),
    .bist_enable (bist_enable),
    .bist_men    (bist_band_men),
    .bist_wen    (bist_band_wen),
    .bist_ren    (bist_band_ren),
    .bist_addr   (bist_band_addr),
    .bist_din    (bist_band_din)
  );

  // every queued request belongs to a pending slot
  assert property (@(posedge clk) !(request_valid && !tag_pending[queue_slot]))
    else $error("request for a slot that waits for no fill");

endmodule

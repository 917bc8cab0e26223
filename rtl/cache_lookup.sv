module cache_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             phase,
  input  logic             lookup_enable,
  input  logic             fill_write,

  input  logic             launch,
  input  logic [11:0]      launch_pair_even,
  input  logic [11:0]      launch_pair_odd,
  input  logic             launch_odd_row,
  input  logic [6:0]       launch_block,
  input  logic [5:0]       launch_word,
  input  logic [4:0]       launch_fx,
  input  logic [4:0]       launch_fy,
  input  logic             launch_line_start,
  input  logic             launch_commit_mark,
  input  logic [3:0]       launch_x_mod16,
  input  logic [3:0]       launch_line_mod16,
  input  logic [11:0]      launch_prefetch_pair,
  input  logic [1:0]       launch_prefetch_count,
  input  logic             launch_prefetch_down,
  input  logic [6:0]       launch_lead,
  input  logic [6:0]       next_line_block,
  input  logic [11:0]      next_line_pair,
  input  logic [1:0]       next_line_count,
  input  logic             next_line_down,
  output logic             entry_full,
  output logic             other_valid,
  output logic [6:0]       other_block,

  input  logic [7:0]       tag_valid,
  input  logic [7:0]       tag_pending,
  input  logic [7:0][11:0] tag_pair,
  input  logic [7:0][6:0]  tag_block,
  output logic             use_update,
  output logic             use_beam,
  output logic             use_clear,
  output logic [7:0]       use_set,

  output logic             allocate_want,
  output logic [11:0]      allocate_pair,
  output logic [6:0]       allocate_block,

  output logic             prefetch_arm,
  output logic [2:0]       prefetch_arm_count,
  output logic [11:0]      prefetch_arm_pair,
  output logic             prefetch_arm_down,
  output logic [6:0]       prefetch_arm_block,
  output logic [6:0]       prefetch_arm_lead,
  output logic             trailing_valid,
  output logic [6:0]       trailing_block,
  output logic [6:0]       entering_block,
  output logic             entering_line,

  output logic             bank_read,
  output logic [8:0]       bank0_address,
  output logic [8:0]       bank1_address,

  output logic             pixel_valid,
  output logic             pixel_beam,
  output logic             pixel_line_start,
  output logic             pixel_commit_mark,
  output logic             pixel_odd_row,
  output logic [4:0]       pixel_fx,
  output logic [4:0]       pixel_fy,
  output logic [3:0]       pixel_x_mod16,
  output logic [3:0]       pixel_line_mod16
);

  typedef struct packed {
    logic [11:0] pair_even;
    logic [11:0] pair_odd;
    logic        odd_row;
    logic [6:0]  block;
    logic [5:0]  word;
    logic [4:0]  fx;
    logic [4:0]  fy;
    logic        line_start;
    logic        commit_mark;
    logic [3:0]  x_mod16;
    logic [3:0]  line_mod16;
    logic [11:0] prefetch_pair;
    logic [1:0]  prefetch_count;
    logic        prefetch_down;
    logic [6:0]  lead;
  } entry_t;

  // Stage 1 holds one entry of each beam. `current` belongs to beam !phase and is looked up now,
  // `parked` to beam phase, which may launch into it. They swap every cycle, so the lookup
  // compares straight from flip-flops with no beam mux in front of the tags.
  entry_t current;
  logic   current_valid;
  entry_t parked;
  logic   parked_valid;

  logic   lookup_beam;
  logic   demand;

  assign lookup_beam = !phase;
  assign demand = current_valid && lookup_enable && !fill_write;

  // tag compare for both banks: bank 0 uses the even row pair, bank 1 the odd one
  logic [7:0] strip_even;
  logic [7:0] strip_odd;
  logic [7:0] valid_even;
  logic [7:0] valid_odd;
  logic       hit_even;
  logic       hit_odd;
  logic       present_even;
  logic       present_odd;
  logic [2:0] slot_even;
  logic [2:0] slot_odd;

  for (genvar s = 0; s < 8; s++) begin : g_compare
    assign strip_even[s] = tag_pair[s] == current.pair_even && tag_block[s] == current.block;
    assign strip_odd[s] = tag_pair[s] == current.pair_odd && tag_block[s] == current.block;
  end

  assign valid_even = strip_even & tag_valid;
  assign valid_odd = strip_odd & tag_valid;
  assign hit_even = valid_even != '0;
  assign hit_odd = valid_odd != '0;
  assign present_even = (strip_even & (tag_valid | tag_pending)) != '0;
  assign present_odd = (strip_odd & (tag_valid | tag_pending)) != '0;

  always_comb begin
    slot_even = '0;
    slot_odd = '0;
    for (int s = 0; s < 8; s++) begin
      if (valid_even[s])
        slot_even = slot_even | 3'(s);
      if (valid_odd[s])
        slot_odd = slot_odd | 3'(s);
    end
  end

  // bank addresses, driven whether or not the lookup hits
  assign bank_read = current_valid && lookup_enable;
  assign bank0_address = {slot_even, current.word};
  assign bank1_address = {slot_odd, current.word};

  logic consumed;

  assign consumed = demand && hit_even && hit_odd;

  // block entry arms the prefetch of the next block
  logic [1:0]      block_known;
  logic [1:0][6:0] beam_block;
  logic            entering;

  assign entering = demand && (!block_known[lookup_beam] || beam_block[lookup_beam] != current.block);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_known <= '0;
      beam_block <= '0;
    end else if (!lookup_enable)
      block_known <= '0;
    else begin
      if (launch && launch_line_start)
        block_known[phase] <= 1'b0;
      if (demand) begin
        block_known[lookup_beam] <= 1'b1;
        beam_block[lookup_beam] <= current.block;
      end
    end

  // block of the beam that is behind, for the victim choice
  logic beam0_behind;

  assign beam0_behind = 7'(beam_block[0] - beam_block[1]) >= 7'd64;
  assign trailing_valid = block_known != 2'b00;
  assign trailing_block = block_known == 2'b01 || (block_known == 2'b11 && beam0_behind)
                        ? beam_block[0]
                        : beam_block[1];

  // In-use bits mark the strips of each beam's pixel in stage 1: those found at its lookups, valid or
  // pending, and its allocation. The pixel's first lookup drops the bits of the pixel before.
  logic [1:0] looked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      looked <= '0;
    else begin
      if (launch)
        looked[phase] <= 1'b0;
      if (demand)
        looked[lookup_beam] <= 1'b1;
    end

  assign use_update = demand;
  assign use_beam = lookup_beam;
  assign use_clear = !looked[lookup_beam];
  assign use_set = (strip_even | strip_odd) & (tag_valid | tag_pending);

  // an entry with no next block to fetch arms the first block of its beam's next line
  logic ahead;

  assign ahead = current.prefetch_count != '0;

  // The launch predicts the next block's rows from 64 to 128 pixels on, as the row pair where the
  // beam enters it (the near end) and a count of row pairs towards its exit, down the rows where
  // they fall. A line's first pixel can lie anywhere in its block, so there the next block begins
  // sooner, between this pixel's rows and that range: the prefetch then starts at this pixel's row
  // pair on the side of the range (the odd bank's where rows rise, the even bank's where they fall)
  // and reaches towards the range's far end. Every prefetch thus asks first for the strips that the
  // beam reaches first.
  logic        falling;
  logic [11:0] ahead_far;
  logic [11:0] widened_near;
  logic [11:0] widened_span;
  logic [2:0]  ahead_count;
  logic [11:0] ahead_pair;

  assign falling = current.prefetch_down;
  assign ahead_far = falling ? current.prefetch_pair - 12'(current.prefetch_count) + 12'd1
                             : current.prefetch_pair + 12'(current.prefetch_count) - 12'd1;
  assign widened_near = falling ? current.pair_even : current.pair_odd;
  assign widened_span = falling ? widened_near - ahead_far : ahead_far - widened_near;
  assign ahead_count = !current.line_start ? {1'b0, current.prefetch_count}
                     : widened_span > 12'd3 ? 3'd4
                     : 3'(widened_span) + 3'd1;
  assign ahead_pair = current.line_start ? widened_near : current.prefetch_pair;

  assign prefetch_arm = entering;
  assign entering_block = current.block;
  assign entering_line = current.line_start;
  assign prefetch_arm_count = ahead ? ahead_count : {1'b0, next_line_count};
  assign prefetch_arm_pair = ahead ? ahead_pair : next_line_pair;
  assign prefetch_arm_down = ahead ? falling : next_line_down;
  assign prefetch_arm_block = ahead ? current.block + 1'b1 : next_line_block;
  assign prefetch_arm_lead = current.lead;

  // a miss takes the odd-bank strip first
  assign allocate_want = demand && !(present_even && present_odd);
  assign allocate_pair = present_odd ? current.pair_even : current.pair_odd;
  assign allocate_block = current.block;

  // next stage-1 contents
  entry_t launched;

  assign launched = '{
    pair_even:      launch_pair_even,
    pair_odd:       launch_pair_odd,
    odd_row:        launch_odd_row,
    block:          launch_block,
    word:           launch_word,
    fx:             launch_fx,
    fy:             launch_fy,
    line_start:     launch_line_start,
    commit_mark:    launch_commit_mark,
    x_mod16:        launch_x_mod16,
    line_mod16:     launch_line_mod16,
    prefetch_pair:  launch_prefetch_pair,
    prefetch_count: launch_prefetch_count,
    prefetch_down:  launch_prefetch_down,
    lead:           launch_lead
  };

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current <= '0;
      current_valid <= 1'b0;
      parked <= '0;
      parked_valid <= 1'b0;
    end else begin
      current_valid <= lookup_enable && (launch || parked_valid);
      current <= launch ? launched : parked;
      parked_valid <= lookup_enable && current_valid && !consumed;
      parked <= current;
    end

  assign entry_full = parked_valid;
  assign other_valid = current_valid;
  assign other_block = current.block;

  // stage 2, then aligned with the read data captured beside the macros
  logic       read_valid;
  logic       read_line_start;
  logic       read_commit_mark;
  logic       read_odd_row;
  logic [4:0] read_fx;
  logic [4:0] read_fy;
  logic [3:0] read_x_mod16;
  logic [3:0] read_line_mod16;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_line_start <= 1'b0;
      read_commit_mark <= 1'b0;
      read_odd_row <= 1'b0;
      read_fx <= '0;
      read_fy <= '0;
      read_x_mod16 <= '0;
      read_line_mod16 <= '0;
    end else begin
      read_valid <= consumed;
      read_line_start <= current.line_start;
      read_commit_mark <= current.commit_mark;
      read_odd_row <= current.odd_row;
      read_fx <= current.fx;
      read_fy <= current.fy;
      read_x_mod16 <= current.x_mod16;
      read_line_mod16 <= current.line_mod16;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_line_start <= 1'b0;
      pixel_commit_mark <= 1'b0;
      pixel_odd_row <= 1'b0;
      pixel_fx <= '0;
      pixel_fy <= '0;
      pixel_x_mod16 <= '0;
      pixel_line_mod16 <= '0;
    end else begin
      pixel_valid <= read_valid;
      pixel_line_start <= read_line_start;
      pixel_commit_mark <= read_commit_mark;
      pixel_odd_row <= read_odd_row;
      pixel_fx <= read_fx;
      pixel_fy <= read_fy;
      pixel_x_mod16 <= read_x_mod16;
      pixel_line_mod16 <= read_line_mod16;
    end

  assign pixel_beam = pixel_line_mod16[0];

  // the entry in `current` is always the lookup beam's, and launch never overwrites a parked entry
  assert property (@(posedge clk) !(current_valid && current.line_mod16[0] != lookup_beam))
    else $error("stage 1 entry of the wrong beam");
  assert property (@(posedge clk) !(launch && parked_valid))
    else $error("launch into a full stage 1 entry");
  assert property (@(posedge clk) (valid_even & (valid_even - 1'b1)) == '0 && (valid_odd & (valid_odd - 1'b1)) == '0)
    else $error("one strip in two slots");

endmodule

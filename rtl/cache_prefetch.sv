module cache_prefetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             phase,

  input  logic             arm,
  input  logic             arm_beam,
  input  logic [2:0]       arm_count,
  input  logic [11:0]      arm_pair,
  input  logic             arm_down,
  input  logic [6:0]       arm_block,

  input  logic [7:0]       tag_valid,
  input  logic [7:0]       tag_pending,
  input  logic [7:0][11:0] tag_pair,
  input  logic [7:0][6:0]  tag_block,
  input  logic             demand_want,
  input  logic             victim_found,

  output logic             allocate_want,
  output logic [11:0]      allocate_pair,
  output logic [6:0]       allocate_block
);

  // per beam: up to four strips of the next block or of the next line's first block, one row pair
  // apart, from the near end of their range: the row pairs step down where the rows fall
  logic [1:0][2:0]  count;
  logic [1:0][11:0] pair;
  logic [1:0][6:0]  block;
  logic [1:0]       down;
  logic [1:0]       waiting;

  // One beam's next strip is compared with the tags in every cycle, beside the lookup. It is done
  // once present, and takes a slot only in a cycle in which the lookup takes none.
  logic       beam;
  logic [7:0] strip;
  logic       present;
  logic       done;

  assign waiting[0] = count[0] != '0;
  assign waiting[1] = count[1] != '0;
  assign beam = waiting[phase] ? phase : !phase;

  for (genvar s = 0; s < 8; s++) begin : g_compare
    assign strip[s] = tag_pair[s] == pair[beam] && tag_block[s] == block[beam];
  end

  assign present = (strip & (tag_valid | tag_pending)) != '0;
  assign allocate_want = waiting[beam] && !present && !demand_want;
  assign allocate_pair = pair[beam];
  assign allocate_block = block[beam];
  assign done = waiting[beam] && (present || (allocate_want && victim_found));

  for (genvar b = 0; b < 2; b++) begin : g_beam
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        count[b] <= '0;
        pair[b] <= '0;
        block[b] <= '0;
        down[b] <= 1'b0;
      end else if (clear)
        count[b] <= '0;
      else if (arm && arm_beam == 1'(b)) begin
        count[b] <= arm_count;
        pair[b] <= arm_pair;
        block[b] <= arm_block;
        down[b] <= arm_down;
      end else if (done && beam == 1'(b)) begin
        count[b] <= count[b] - 1'b1;
        pair[b] <= down[b] ? pair[b] - 1'b1 : pair[b] + 1'b1;
      end
  end

endmodule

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
  input  logic [8:0]       arm_due,

  input  logic [7:0]       tag_valid,
  input  logic [7:0]       tag_pending,
  input  logic [7:0][11:0] tag_pair,
  input  logic [7:0][6:0]  tag_block,
  input  logic             demand_want,
  input  logic             victim_found,

  output logic             allocate_want,
  output logic [11:0]      allocate_pair,
  output logic [6:0]       allocate_block,
  output logic [8:0]       allocate_due
);

  // per beam: up to four strips of the next block or of the next line's first block, one row pair
  // apart, from the near end of their range: the row pairs step down where the rows fall
  logic [1:0][2:0]  count;
  logic [1:0][11:0] pair;
  logic [1:0][6:0]  block;
  logic [1:0][8:0]  due;
  logic [1:0]       later;

  // Deadline tickets (Band cache protocol, Request order): the prefetch's first two strips are due at
  // the first pixel that it serves (arm_due), and each later one 16 steps (28 pixels) after the one
  // before. Its strips lie a row pair apart from the near end, and at the steepest specified skew the
  // beam's rows move by 1/32 row a pixel, so each strip after the second is first needed 32 pixels or
  // more after the one before.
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
  assign allocate_due = due[beam];
  assign done = waiting[beam] && (present || (allocate_want && victim_found));

  for (genvar b = 0; b < 2; b++) begin : g_beam
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        count[b] <= '0;
        pair[b] <= '0;
        block[b] <= '0;
        due[b] <= '0;
        later[b] <= 1'b0;
        down[b] <= 1'b0;
      end else if (clear)
        count[b] <= '0;
      else if (arm && arm_beam == 1'(b)) begin
        count[b] <= arm_count;
        pair[b] <= arm_pair;
        block[b] <= arm_block;
        due[b] <= arm_due;
        later[b] <= 1'b0;
        down[b] <= arm_down;
      end else if (done && beam == 1'(b)) begin
        count[b] <= count[b] - 1'b1;
        pair[b] <= down[b] ? pair[b] - 1'b1 : pair[b] + 1'b1;
        later[b] <= 1'b1;
        if (later[b])
          due[b] <= due[b] + 9'd16;
      end
  end

endmodule
